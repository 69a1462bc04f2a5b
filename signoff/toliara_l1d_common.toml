# MACROS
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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_hmastlock", "ahb_hburst", "ahb_hprot", "ahb_hsize[2]", "ahb_htrans[0]",
  "ahb_haddr[8]", "ahb_haddr[9]", "ahb_haddr[10]", "ahb_haddr[11]", "ahb_haddr[12]",
  "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]", "ahb_haddr[18]",
  "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]", "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]",
  "ahb_haddr[25]", "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]",
  "ahb_haddr[31]", "ahb_hwdata[1]", "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]",
  "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
  "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "AHB-Lite inputs that this slave does not need: word registers in a 256-byte window decoded from haddr[7:2], every access taken as a single word except the byte lanes of a SENSOR_STATUS write (hsize[1:0], haddr[1:0]), no protection or locking, htrans[1] alone tells an active transfer, and the register fields hold hwdata[25], [21:16], [15:8] and [0] only; hsize[2] names transfers wider than the 32-bit bus, which AHB-Lite does not allow here"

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
reason = "loaded once for each request, at the edge at which acknowledge rises, and held until the next request, since after a reset the core end serves only once it has seen request low; read by fabric_clk while request and the synchronized acknowledge are high"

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
# and way, store lookups and drains on the hit way's macro, loads right after a line is installed, store
# lookups around each fill beat, held drains around an L2 invalidate or victim clear of their way, core
# resets right after a fill beat or a drain takes its bank, two L2 invalidates back to back around a fill's
# tag write, and one-cycle core resets with a credit or a fill beat on the pins.
[[extra_bench]]
top = "l1d_hitway_tb"
files = ["tb/l1d_bench_pkg.sv", "tests/bench/l1d_hitway_tb.sv"]
plusargs = ["+test=fill_collision +seed=1", "+test=fill_collision +seed=2", "+test=install +seed=1",
  "+test=install +seed=2", "+test=store_collision +seed=1", "+test=store_collision +seed=2", "+test=random +seed=1",
  "+test=random +seed=2", "+test=random +seed=3", "+test=random +seed=4", "+test=random +seed=5",
  "+test=lookup_fill +seed=1", "+test=clear_drain +seed=1", "+test=reset_write +seed=1",
  "+test=inv_back_to_back +seed=1", "+test=reset_credit +seed=1", "+test=reset_fill +seed=1"]

# AHB-LITE BENCH
# Core-domain reads of the AHB-Lite slave around both resets, beside the locked testbench: a counter read with
# a core reset of 1 to 3 cycles from 0 to 19 core_clk cycles after its address phase, an ahb_hresetn pulse of
# 1 to 3 cycles during a read and a read in the first cycle after it, and reads from fabric_clk cycle 1 to 6
# after a core reset, each at 23 phases of fabric_clk. Runs that name no period take core_clk's from the design.
[[extra_bench]]
top = "l1d_ahb_tb"
files = ["tb/l1d_bench_pkg.sv", "tests/bench/l1d_ahb_tb.sv"]
plusargs = ["+test=reset_read +seed=1 +period_ns=0.909", "+test=reset_read +seed=2 +period_ns=1.000",
  "+test=reset_read +seed=3", "+test=ahb_reset +seed=1 +period_ns=0.909", "+test=ahb_reset +seed=2",
  "+test=reset_first +seed=1 +period_ns=0.909", "+test=reset_first +seed=2"]
