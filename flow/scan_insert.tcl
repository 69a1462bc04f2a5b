set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable == "NULL"} {
  utl::error FLW 1 "scan_en drives nothing, so the scan flops would have no shift enable."
}

# FLOP SWAP
# The kit's scan flop has the plain flop's clock, data and inverted output plus SE and SI, so each flop is
# rebuilt as its scan twin of the same drive and Vt under its own name. SI stays open until the chains are
# stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  if {$twin == "NULL"} {
    utl::error FLW 2 "$master_name of [$inst getName] has no scan twin."
  }
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net != "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF|^DHL|^DLL}]]
if {$left > 0} {
  utl::error FLW 3 "$left flops or latches are left without a scan twin."
}
utl::info FLW 4 "Swapped $swapped flops for scan flops."
