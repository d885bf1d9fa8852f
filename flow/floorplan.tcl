# Floorplan outline

source $::env(FLOW_DIR)/floorplan_lib.tcl

# Sum the synthesized cell area, counting each flip-flop at the size of its scan twin
set cell_area 0.0
set scan_area 0.0
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr { [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]] }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavor] } {
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
    if { $scan_master ne "NULL" } {
      set scan_area [expr { $scan_area + [dbu_to_um [$scan_master getWidth]] * [dbu_to_um [$scan_master getHeight]] - $area }]
    }
  }
}
set cell_area [expr { $cell_area + $scan_area }]
set keepout_area [expr { $::env(KEEPOUT_SIZE) ** 2 }]
set needed_area [expr { $cell_area / ($::env(TARGET_UTILIZATION) / 100.0) + $keepout_area }]
set needed_width [expr { sqrt($needed_area * $::env(FLOORPLAN_ASPECT)) }]
puts [format "floorplan: synthesized area %.0f um2 (macros and %.0f um2 of scan flops included)" $cell_area $scan_area]
puts [format "floorplan: %.0f%% needs a core width of %.1f um" $::env(TARGET_UTILIZATION) $needed_width]

# Size the core from its width and aspect ratio; until the outline is frozen the width follows the measured area
set width $::env(FLOORPLAN_CORE_WIDTH)
if { $width eq "auto" } {
  set width $needed_width
}
lassign [floorplan_core_size $width] core_width core_height
set margin $::env(FLOORPLAN_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

set usable_area [expr { $core_width * $core_height - $keepout_area }]
puts [format "floorplan: the synthesized area fills %.1f%% of the core less the keep-out" \
  [expr { 100.0 * $cell_area / $usable_area }]]
