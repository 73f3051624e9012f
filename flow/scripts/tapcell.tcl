# ROWS UNDER HARD BLOCKAGES
# tapcell cuts rows around macros only, so rows under a keep-out are cut here first;
# otherwise taps land inside it.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] <= [$box xMin] || [$area xMin] >= [$box xMax] || [$area yMax] <= [$box yMin] || [$area yMin] >= [$box yMax]} continue
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set row_end [$area xMax]
    set west_sites [expr {([$box xMin] - $x) / $spacing}]
    set east_x [expr {$x + (([$box xMax] - $x + $spacing - 1) / $spacing) * $spacing}]
    set east_sites [expr {($row_end - $east_x) / $spacing}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient $direction $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient $direction $east_sites $spacing
    }
  }
}

# TAPS
# Taps every 25 um in each row, and at both ends of every row, keep all cells within 30 um of a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
