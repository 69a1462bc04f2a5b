# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "tsens_14x10"
lef = "macros/tsens_14x10.lef"
lib = { slow = "macros/tsens_14x10_ss.lib", typical = "macros/tsens_14x10_tt.lib", fast = "macros/tsens_14x10_ff.lib" }
model = ["tb/tsens_env_pkg.sv", "macros/tsens_14x10.sv"]

# GENERATED VIEWS
# The sensor's views are committed beside their generators, and make sensor_views writes them again.
[[rebuilt]]
committed = "macros/tsens_14x10.lef"
built = "build/macros/tsens_14x10.lef"

[[rebuilt]]
committed = "macros/tsens_14x10_*.lib"
built = "build/macros/tsens_14x10_*.lib"

# POWER
# The sources are the bumps that flow/feed_points.tcl finds on the M9 straps and writes to
# power_sources.toml beside the layout; they are copied here from that file.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["M9", 17.000, 2.250], ["M9", 17.000, 3.750], ["M9", 17.000, 5.250], ["M9", 17.000, 49.250], ["M9", 17.000, 50.750], ["M9", 17.000, 52.250], ["M9", 17.000, 53.750], ["M9", 17.000, 55.250], ["M9", 17.000, 99.250], ["M9", 17.000, 100.750], ["M9", 17.000, 102.250], ["M9", 17.000, 103.750], ["M9", 17.000, 105.250], ["M9", 67.000, 2.250], ["M9", 67.000, 3.750], ["M9", 67.000, 5.250], ["M9", 67.000, 49.250], ["M9", 67.000, 50.750], ["M9", 67.000, 52.250], ["M9", 67.000, 53.750], ["M9", 67.000, 55.250], ["M9", 67.000, 99.250], ["M9", 67.000, 100.750], ["M9", 67.000, 102.250], ["M9", 67.000, 103.750], ["M9", 67.000, 105.250], ["M9", 117.000, 2.250], ["M9", 117.000, 3.750], ["M9", 117.000, 5.250], ["M9", 117.000, 49.250], ["M9", 117.000, 50.750], ["M9", 117.000, 52.250], ["M9", 117.000, 53.750], ["M9", 117.000, 55.250], ["M9", 117.000, 99.250], ["M9", 117.000, 100.750], ["M9", 117.000, 102.250], ["M9", 117.000, 103.750], ["M9", 117.000, 105.250], ["M9", 167.000, 2.250], ["M9", 167.000, 3.750], ["M9", 167.000, 5.250], ["M9", 167.000, 49.250], ["M9", 167.000, 50.750], ["M9", 167.000, 52.250], ["M9", 167.000, 53.750], ["M9", 167.000, 55.250], ["M9", 217.000, 2.250], ["M9", 217.000, 3.750], ["M9", 217.000, 5.250], ["M9", 217.000, 49.250], ["M9", 217.000, 50.750], ["M9", 217.000, 52.250], ["M9", 217.000, 53.750], ["M9", 217.000, 55.250]]
sources.VSS = [["M9", 4.500, 12.750], ["M9", 4.500, 14.250], ["M9", 4.500, 15.750], ["M9", 4.500, 17.250], ["M9", 4.500, 18.750], ["M9", 4.500, 62.750], ["M9", 4.500, 64.250], ["M9", 4.500, 65.750], ["M9", 4.500, 67.250], ["M9", 4.500, 68.750], ["M9", 4.500, 112.750], ["M9", 4.500, 114.250], ["M9", 4.500, 115.750], ["M9", 4.500, 117.250], ["M9", 4.500, 118.750], ["M9", 54.500, 12.750], ["M9", 54.500, 14.250], ["M9", 54.500, 15.750], ["M9", 54.500, 17.250], ["M9", 54.500, 18.750], ["M9", 54.500, 62.750], ["M9", 54.500, 64.250], ["M9", 54.500, 65.750], ["M9", 54.500, 67.250], ["M9", 54.500, 68.750], ["M9", 54.500, 112.750], ["M9", 54.500, 114.250], ["M9", 54.500, 115.750], ["M9", 54.500, 117.250], ["M9", 54.500, 118.750], ["M9", 104.500, 12.750], ["M9", 104.500, 14.250], ["M9", 104.500, 15.750], ["M9", 104.500, 17.250], ["M9", 104.500, 18.750], ["M9", 104.500, 62.750], ["M9", 104.500, 64.250], ["M9", 104.500, 65.750], ["M9", 104.500, 67.250], ["M9", 104.500, 68.750], ["M9", 104.500, 112.750], ["M9", 104.500, 114.250], ["M9", 104.500, 115.750], ["M9", 104.500, 117.250], ["M9", 104.500, 118.750], ["M9", 154.500, 12.750], ["M9", 154.500, 14.250], ["M9", 154.500, 15.750], ["M9", 154.500, 17.250], ["M9", 154.500, 18.750], ["M9", 154.500, 62.750], ["M9", 154.500, 64.250], ["M9", 154.500, 65.750], ["M9", 154.500, 67.250], ["M9", 154.500, 68.750], ["M9", 154.500, 112.750], ["M9", 154.500, 114.250], ["M9", 154.500, 115.750], ["M9", 154.500, 117.250], ["M9", 154.500, 118.750], ["M9", 204.500, 12.750], ["M9", 204.500, 14.250], ["M9", 204.500, 15.750], ["M9", 204.500, 17.250], ["M9", 204.500, 18.750]]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["st_req_va[0]", "st_req_va[1]", "st_req_va[2]"]
reason = "a store names its 8-byte word by st_req_va[47:3] and its bytes by st_req_be, so the low address bits carry nothing"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan, and the chains are stitched by placement"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.core_ready"]
reason = "core reset, stretched by two cycles, into fabric_clk"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_hresetn"]
to = ["u_ahb_regs.u_fabric_reset_sync.meta"]
reason = "fabric reset level into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_hresetn"]
to = ["u_sensor_if.u_capture_reset_sync.meta"]
modes = ["func"]
reason = "fabric reset level into the sensor capture clock, which is fabric_clk itself in scan mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.request", "u_ahb_regs.acknowledge"]
reason = "request and acknowledge levels of the AHB handshake to the core-domain registers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.request_word", "u_ahb_regs.request_flush"]
reason = "loaded only while request and acknowledge are both low, and read by core_clk while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.response"]
reason = "loaded before acknowledge rises and still while it is high, read by fabric_clk once the synchronized acknowledge is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_if.code_toggle"]
reason = "toggle for each sensor code, into fabric_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_sensor_if.capture_ready"]
reason = "capture side out of reset, into fabric_clk, where it masks the code toggle"

[[crossing]]
scheme = "qualified"
from = ["u_sensor_if.code_q"]
reason = "sensor code held for 16 sensor clock cycles, loaded by fabric_clk after its toggle has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["u_tsens/alarm"]
reason = "asynchronous alarm level of the sensor, into the two-flop synchronizer u_sensor_if.u_alarm_sync on fabric_clk"

# HIT-WAY BENCH
# The cases of the hit-way data read, beside the locked testbench: loads around each fill beat on every bank
# and way, store lookups and drains on the hit way's macro, loads right after a line is installed, and store
# lookups around each fill beat.
[[extra_bench]]
top = "l1d_hitway_tb"
files = ["tb/l1d_bench_pkg.sv", "tests/bench/l1d_hitway_tb.sv"]
plusargs = ["+test=fill_collision +seed=1", "+test=fill_collision +seed=2", "+test=install +seed=1",
  "+test=install +seed=2", "+test=store_collision +seed=1", "+test=store_collision +seed=2", "+test=random +seed=1",
  "+test=random +seed=2", "+test=random +seed=3", "+test=random +seed=4", "+test=random +seed=5",
  "+test=lookup_fill +seed=1"]
