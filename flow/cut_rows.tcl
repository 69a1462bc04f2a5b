# Rows that reach into a keep-out box are cut back to its edges, so that no tap or endcap lands inside it.
proc cut_rows {x_min y_min x_max y_max} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_min || [$box yMin] >= $y_max || [$box xMax] <= $x_min || [$box xMin] >= $x_max} {
      continue
    }
    set site [$row getSite]
    set name [$row getName]
    lassign [$row getOrigin] origin_x origin_y
    set orient [$row getOrient]
    set step [$row getSpacing]
    set row_end [$box xMax]
    odb::dbRow_destroy $row

    set west_sites [expr {($x_min - $origin_x) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block $name $site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$origin_x + (($x_max - $origin_x + $step - 1) / $step) * $step}]
    set east_sites [expr {($row_end - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orient HORIZONTAL $east_sites $step
    }
  }
}
