# Macro placement

source $::env(FLOW_DIR)/floorplan_lib.tcl

set block [ord::get_db_block]
set halo [um_to_dbu $::env(MACRO_HALO)]
set placed 0

# Find each planned macro by its master and instance name, and place it
foreach entry [macro_plan] {
  lassign $entry name master_name orient x y
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 911 "Macro $name is not in the netlist"
  }
  if { [[$inst getMaster] getName] ne $master_name } {
    utl::error FLW 912 "Macro $name is a [[$inst getMaster] getName], the plan has a $master_name"
  }
  $inst setOrient $orient
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst -$halo -$halo $halo $halo
  lassign [inst_box $inst] box_x0 box_y0
  if { abs($box_x0 - $x) > 0.0005 || abs($box_y0 - $y) > 0.0005 } {
    utl::error FLW 913 "Macro $name landed at ($box_x0, $box_y0), not ($x, $y)"
  }
  puts [format "macros: %-48s %-17s %-2s at (%.3f, %.3f)" $name $master_name $orient $x $y]
  incr placed
}

# Stop on any macro that the plan does not place
foreach inst [block_macros] {
  if { [$inst getPlacementStatus] ne "FIRM" } {
    utl::error FLW 914 "Macro [$inst getName] ([[$inst getMaster] getName]) is not in the plan"
  }
}
puts "macros: $placed placed"
