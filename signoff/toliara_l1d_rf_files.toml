# The register-file derivative: its netlist and routed layout, its data macro, and the bumps that feed its grid.
[vars]
flow_results = "build/rf/flow/results/asap7/toliara_l1d/base"

[files]
synth = "build/rf/synth/toliara_l1d.v"
def = "$flow_results/6_final.def"
gds = "$flow_results/6_final.gds"

# DATA MACRO
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# POWER
# The sources are the bumps that flow/feed_points.tcl finds on the M9 straps of this outline and writes to
# power_sources.toml beside the layout; they are copied here from that file.
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["M9", 10.520, 2.320], ["M9", 10.520, 3.820], ["M9", 10.520, 5.320], ["M9", 10.520, 49.320], ["M9", 10.520, 50.820], ["M9", 10.520, 52.320], ["M9", 10.520, 53.820], ["M9", 10.520, 55.320], ["M9", 10.520, 99.320], ["M9", 10.520, 100.820], ["M9", 10.520, 102.320], ["M9", 10.520, 103.820], ["M9", 10.520, 105.320], ["M9", 60.520, 2.320], ["M9", 60.520, 3.820], ["M9", 60.520, 5.320], ["M9", 60.520, 49.320], ["M9", 60.520, 50.820], ["M9", 60.520, 52.320], ["M9", 60.520, 53.820], ["M9", 60.520, 55.320], ["M9", 60.520, 99.320], ["M9", 60.520, 100.820], ["M9", 60.520, 102.320], ["M9", 60.520, 103.820], ["M9", 60.520, 105.320], ["M9", 110.520, 2.320], ["M9", 110.520, 3.820], ["M9", 110.520, 5.320], ["M9", 110.520, 49.320], ["M9", 110.520, 50.820], ["M9", 110.520, 52.320], ["M9", 110.520, 53.820], ["M9", 110.520, 55.320], ["M9", 110.520, 99.320], ["M9", 110.520, 100.820], ["M9", 110.520, 102.320], ["M9", 110.520, 103.820], ["M9", 110.520, 105.320], ["M9", 160.520, 2.320], ["M9", 160.520, 3.820], ["M9", 160.520, 5.320], ["M9", 160.520, 49.320], ["M9", 160.520, 50.820], ["M9", 160.520, 52.320], ["M9", 160.520, 53.820], ["M9", 160.520, 55.320], ["M9", 210.520, 2.320], ["M9", 210.520, 3.820], ["M9", 210.520, 5.320], ["M9", 210.520, 49.320], ["M9", 210.520, 50.820], ["M9", 210.520, 52.320], ["M9", 210.520, 53.820], ["M9", 210.520, 55.320]]
sources.VSS = [["M9", 3.020, 10.320], ["M9", 3.020, 11.820], ["M9", 3.020, 13.320], ["M9", 3.020, 14.820], ["M9", 3.020, 16.320], ["M9", 3.020, 60.320], ["M9", 3.020, 61.820], ["M9", 3.020, 63.320], ["M9", 3.020, 64.820], ["M9", 3.020, 66.320], ["M9", 3.020, 110.320], ["M9", 3.020, 111.820], ["M9", 3.020, 113.320], ["M9", 3.020, 114.820], ["M9", 53.020, 10.320], ["M9", 53.020, 11.820], ["M9", 53.020, 13.320], ["M9", 53.020, 14.820], ["M9", 53.020, 16.320], ["M9", 53.020, 60.320], ["M9", 53.020, 61.820], ["M9", 53.020, 63.320], ["M9", 53.020, 64.820], ["M9", 53.020, 66.320], ["M9", 53.020, 110.320], ["M9", 53.020, 111.820], ["M9", 53.020, 113.320], ["M9", 53.020, 114.820], ["M9", 103.020, 10.320], ["M9", 103.020, 11.820], ["M9", 103.020, 13.320], ["M9", 103.020, 14.820], ["M9", 103.020, 16.320], ["M9", 103.020, 60.320], ["M9", 103.020, 61.820], ["M9", 103.020, 63.320], ["M9", 103.020, 64.820], ["M9", 103.020, 66.320], ["M9", 103.020, 110.320], ["M9", 103.020, 111.820], ["M9", 103.020, 113.320], ["M9", 103.020, 114.820], ["M9", 153.020, 10.320], ["M9", 153.020, 11.820], ["M9", 153.020, 13.320], ["M9", 153.020, 14.820], ["M9", 153.020, 16.320], ["M9", 153.020, 60.320], ["M9", 153.020, 61.820], ["M9", 153.020, 63.320], ["M9", 153.020, 64.820], ["M9", 153.020, 66.320], ["M9", 153.020, 110.320], ["M9", 153.020, 111.820], ["M9", 153.020, 113.320], ["M9", 153.020, 114.820], ["M9", 203.020, 10.320], ["M9", 203.020, 11.820], ["M9", 203.020, 13.320], ["M9", 203.020, 14.820], ["M9", 203.020, 16.320]]
