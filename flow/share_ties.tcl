# SHARED TIES
# Tie repair has given every tied pin a tie cell of its own. On the macros named in SHARED_TIE_MACRO, the
# tied pins of each macro and value are joined in order onto one tie for every SHARED_TIE_FANOUT pins,
# and the other ties are removed.
set block [ord::get_db_block]
set fanout $::env(SHARED_TIE_FANOUT)
set kept 0
set removed 0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $::env(SHARED_TIE_MACRO)} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set tied [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net == "NULL"} {
      continue
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
    if {[llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]] &&
        [llength [$net getITerms]] == 2} {
      dict lappend tied [[[lindex $drivers 0] getMaster] getName] [list [[$iterm getMTerm] getName] $iterm]
    }
  }

  dict for {tie_master pins} $tied {
    set shared_net NULL
    set count 0
    foreach pin [lsort -dictionary -index 0 $pins] {
      set iterm [lindex $pin 1]
      if {$count % $fanout == 0} {
        set shared_net [$iterm getNet]
        incr kept
      } else {
        set old_net [$iterm getNet]
        foreach other [$old_net getITerms] {
          if {[$other isOutputSignal]} {
            set old_tie [$other getInst]
          }
        }
        $iterm disconnect
        $iterm connect $shared_net
        odb::dbInst_destroy $old_tie
        odb::dbNet_destroy $old_net
        incr removed
      }
      incr count
    }
  }
}
utl::info FLW 50 "Shared ties on $::env(SHARED_TIE_MACRO): $kept ties kept, $removed removed."
