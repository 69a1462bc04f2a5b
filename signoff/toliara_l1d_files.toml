# The standard block: its netlist and routed layout, its data macro, and the bumps that feed its grid.
[vars]
flow_results = "build/flow/results/asap7/toliara_l1d/base"

[files]
synth = "build/synth/toliara_l1d.v"
def = "$flow_results/6_final.def"
gds = "$flow_results/6_final.gds"

# DATA MACRO
[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

# POWER
# The sources are the bumps that flow/feed_points.tcl finds on the M9 straps and writes to
# power_sources.toml beside the layout; they are copied here from that file.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["M9", 17.000, 2.250], ["M9", 17.000, 3.750], ["M9", 17.000, 5.250], ["M9", 17.000, 49.250], ["M9", 17.000, 50.750], ["M9", 17.000, 52.250], ["M9", 17.000, 53.750], ["M9", 17.000, 55.250], ["M9", 17.000, 99.250], ["M9", 17.000, 100.750], ["M9", 17.000, 102.250], ["M9", 17.000, 103.750], ["M9", 17.000, 105.250], ["M9", 67.000, 2.250], ["M9", 67.000, 3.750], ["M9", 67.000, 5.250], ["M9", 67.000, 49.250], ["M9", 67.000, 50.750], ["M9", 67.000, 52.250], ["M9", 67.000, 53.750], ["M9", 67.000, 55.250], ["M9", 67.000, 99.250], ["M9", 67.000, 100.750], ["M9", 67.000, 102.250], ["M9", 67.000, 103.750], ["M9", 67.000, 105.250], ["M9", 117.000, 2.250], ["M9", 117.000, 3.750], ["M9", 117.000, 5.250], ["M9", 117.000, 49.250], ["M9", 117.000, 50.750], ["M9", 117.000, 52.250], ["M9", 117.000, 53.750], ["M9", 117.000, 55.250], ["M9", 117.000, 99.250], ["M9", 117.000, 100.750], ["M9", 117.000, 102.250], ["M9", 117.000, 103.750], ["M9", 117.000, 105.250], ["M9", 167.000, 2.250], ["M9", 167.000, 3.750], ["M9", 167.000, 5.250], ["M9", 167.000, 49.250], ["M9", 167.000, 50.750], ["M9", 167.000, 52.250], ["M9", 167.000, 53.750], ["M9", 167.000, 55.250], ["M9", 217.000, 2.250], ["M9", 217.000, 3.750], ["M9", 217.000, 5.250], ["M9", 217.000, 49.250], ["M9", 217.000, 50.750], ["M9", 217.000, 52.250], ["M9", 217.000, 53.750], ["M9", 217.000, 55.250]]
sources.VSS = [["M9", 4.500, 12.750], ["M9", 4.500, 14.250], ["M9", 4.500, 15.750], ["M9", 4.500, 17.250], ["M9", 4.500, 18.750], ["M9", 4.500, 62.750], ["M9", 4.500, 64.250], ["M9", 4.500, 65.750], ["M9", 4.500, 67.250], ["M9", 4.500, 68.750], ["M9", 4.500, 112.750], ["M9", 4.500, 114.250], ["M9", 4.500, 115.750], ["M9", 4.500, 117.250], ["M9", 4.500, 118.750], ["M9", 54.500, 12.750], ["M9", 54.500, 14.250], ["M9", 54.500, 15.750], ["M9", 54.500, 17.250], ["M9", 54.500, 18.750], ["M9", 54.500, 62.750], ["M9", 54.500, 64.250], ["M9", 54.500, 65.750], ["M9", 54.500, 67.250], ["M9", 54.500, 68.750], ["M9", 54.500, 112.750], ["M9", 54.500, 114.250], ["M9", 54.500, 115.750], ["M9", 54.500, 117.250], ["M9", 54.500, 118.750], ["M9", 104.500, 12.750], ["M9", 104.500, 14.250], ["M9", 104.500, 15.750], ["M9", 104.500, 17.250], ["M9", 104.500, 18.750], ["M9", 104.500, 62.750], ["M9", 104.500, 64.250], ["M9", 104.500, 65.750], ["M9", 104.500, 67.250], ["M9", 104.500, 68.750], ["M9", 104.500, 112.750], ["M9", 104.500, 114.250], ["M9", 104.500, 115.750], ["M9", 104.500, 117.250], ["M9", 104.500, 118.750], ["M9", 154.500, 12.750], ["M9", 154.500, 14.250], ["M9", 154.500, 15.750], ["M9", 154.500, 17.250], ["M9", 154.500, 18.750], ["M9", 154.500, 62.750], ["M9", 154.500, 64.250], ["M9", 154.500, 65.750], ["M9", 154.500, 67.250], ["M9", 154.500, 68.750], ["M9", 154.500, 112.750], ["M9", 154.500, 114.250], ["M9", 154.500, 115.750], ["M9", 154.500, 117.250], ["M9", 154.500, 118.750], ["M9", 204.500, 12.750], ["M9", 204.500, 14.250], ["M9", 204.500, 15.750], ["M9", 204.500, 17.250], ["M9", 204.500, 18.750]]
