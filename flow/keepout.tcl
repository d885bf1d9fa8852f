# Process monitor keep-out

source $::env(FLOW_DIR)/floorplan_lib.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [keepout_box] x0 y0 x1 y1
set box_dbu [list [um_to_dbu $x0] [um_to_dbu $y0] [um_to_dbu $x1] [um_to_dbu $y1]]

# Block placement and M1 to M4 routing over the keep-out
odb::dbBlockage_create $block {*}$box_dbu
foreach layer_name {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$box_dbu
}

# Cut every row that crosses the keep-out, so that no cell or rail lands in it
set cut 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  lassign $box_dbu kx0 ky0 kx1 ky1
  if { [$row_box yMax] <= $ky0 || [$row_box yMin] >= $ky1 || [$row_box xMax] <= $kx0 || [$row_box xMin] >= $kx1 } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set row_x0 [$row_box xMin]
  set row_x1 [$row_box xMax]
  set row_y [$row_box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr { ($kx0 - $row_x0) / $site_width }]
  if { $west_sites > 0 } {
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orient HORIZONTAL $west_sites $site_width
  }
  set east_start [expr { $row_x0 + int(ceil(double($kx1 - $row_x0) / $site_width)) * $site_width }]
  set east_sites [expr { ($row_x1 - $east_start) / $site_width }]
  if { $east_sites > 0 } {
    odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $site_width
  }
  incr cut
}
puts [format "keep-out: (%.3f, %.3f) to (%.3f, %.3f), %d rows cut" $x0 $y0 $x1 $y1 $cut]
