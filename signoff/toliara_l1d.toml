include = "signoff/toliara_l1d.limits.toml"
design = "design.json"

[vars]
flow_results = "build/flow/results/asap7/toliara_l1d/base"

[files]
synth = "build/synth/toliara_l1d.v"
def = "$flow_results/6_final.def"
gds = "$flow_results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/toliara_l1d_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/toliara_l1d_shift.sdc"]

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

# POWER
# The sources are the bumps that flow/feed_points.tcl finds on the M9 straps and writes to
# power_sources.toml beside the layout; they are copied here from that file.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["M9", 2.340, 4.940], ["M9", 2.340, 54.940], ["M9", 2.340, 104.940], ["M9", 52.340, 4.940], ["M9", 52.340, 54.940], ["M9", 52.340, 104.940], ["M9", 102.340, 4.940], ["M9", 102.340, 54.940], ["M9", 102.340, 104.940], ["M9", 152.340, 4.940], ["M9", 152.340, 54.940], ["M9", 152.340, 104.940], ["M9", 202.340, 4.940], ["M9", 202.340, 54.940]]
sources.VSS = [["M9", 4.840, 4.940], ["M9", 4.840, 54.940], ["M9", 4.840, 104.940], ["M9", 54.840, 4.940], ["M9", 54.840, 54.940], ["M9", 54.840, 104.940], ["M9", 104.840, 4.940], ["M9", 104.840, 54.940], ["M9", 104.840, 104.940], ["M9", 154.840, 4.940], ["M9", 154.840, 54.940], ["M9", 154.840, 104.940], ["M9", 204.840, 4.940], ["M9", 204.840, 54.940]]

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
reason = "asynchronous alarm level of the sensor"
