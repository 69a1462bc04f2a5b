# ARGUMENTS
lassign $argv design_file netlist reports
set macro_libs [lrange $argv 3 end]
set_thread_count 4

# DESIGN DESCRIPTION
set handle [open $design_file]
set description [read $handle]
close $handle
regexp {"top"\s*:\s*"([^"]+)"} $description -> top
regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> file_list
regexp {"sdc"\s*:\s*\[\s*"([^"]+)"} $description -> sdc
set sources [lmap {quoted name} [regexp -all -inline {"([^"]+)"} $file_list] {set name}]

# LIBRARIES
# Flops come from LVT alone. Macros go last, because the first library sets the units.
set kit $env(FLOW_HOME)/platforms/asap7
read_liberty $kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {L R SL} {
  read_liberty $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
  read_liberty $kit/lib/NLDM/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
read_liberty {*}$macro_libs

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELLS
# Every flop must be a DFFHQNx1 to x3, whose scan twin SDFHx1 to x3 the layout swaps in.
# DFFHQx4 has no scan twin, and the other flops and latches have no place in this design.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
read_rtl -top $top {*}$sources
link_design $top

# The instantiated clock gates stay, even where an enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, so the tree's insertion delay cancels at the ports.
set_clock_latency 0 [all_clocks]

# SYNTHESIS
file mkdir $reports
synthesize -stages $reports/stages
report_results
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
report_estimate -path_count 4 > $reports/estimate.txt
write_register_record -flat $reports/registers.tsv
write_netlist -flat $netlist
