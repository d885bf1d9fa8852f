# Floorplan outline

source $::env(FLOW_DIR)/floorplan_lib.tcl

# Size the core from its width and aspect ratio
lassign [floorplan_core_size] core_width core_height
set margin $::env(FLOORPLAN_MARGIN)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Report the core width that the synthesized cell area, scan flops included, would need at the target utilization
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
set usable_area [expr { $core_width * $core_height - $keepout_area }]
set needed_area [expr { $cell_area / ($::env(TARGET_UTILIZATION) / 100.0) + $keepout_area }]
puts [format "floorplan: synthesized area %.0f um2 (macros and %.0f um2 of scan flops included) fills %.1f%% of the core less the keep-out" \
  $cell_area $scan_area [expr { 100.0 * $cell_area / $usable_area }]]
puts [format "floorplan: %.0f%% would need a core width of %.1f um" \
  $::env(TARGET_UTILIZATION) [expr { sqrt($needed_area * $::env(FLOORPLAN_ASPECT)) }]]
