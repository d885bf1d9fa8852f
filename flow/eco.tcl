# Routed timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_unrepaired.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Print setup and hold at both corners
proc report_corners { label } {
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "eco: %s, %s corner, setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Extract the routed wires and read them at both corners
# The platform has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
proc extract_routed { spef_file } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
}

# Record each net's connections, so that the nets that repair touches can be found afterwards
proc net_connections { block } {
  set connections [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set location [$inst getLocation]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] \
        [lindex $location 0] [lindex $location 1] [$inst getOrient]]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

extract_routed $::env(RESULTS_DIR)/5_route_unrepaired.spef
report_corners "routed"

set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if { $setup_slack >= 0 && $hold_slack >= 0 } {
  puts "eco: timing met at both corners, the routed database is kept as it is"
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Repair on the extracted parasitics with the routed wires kept
remove_fillers
set before [net_connections $block]
global_route -start_incremental

# Remove the hold buffers on failing setup paths to clock gate enables. Hold repair after the tree can put its buffer
# on a net that an input port shares between a gate's enable and a late-clocked register, which costs the enable more
# than its cycle. The hold repair below puts a buffer back only ahead of the registers that need it, and it keeps
# setup met while it does.
set hold_buffers {}
foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100 -slack_max 0] {
  set endpoint_cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if { $endpoint_cell eq "" || ![string match ICG* [get_property $endpoint_cell ref_name]] } {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set cell [get_cells -quiet -of_objects $pin]
    if { $cell ne "" && [string match HB* [get_property $cell ref_name]] } {
      dict set hold_buffers [get_full_name $cell] $cell
    }
  }
}
if { [dict size $hold_buffers] > 0 } {
  puts "eco: removing [dict size $hold_buffers] hold buffers ahead of clock gate enables: [dict keys $hold_buffers]"
  remove_buffers {*}[dict values $hold_buffers]
}

if { $setup_slack < 0 } {
  repair_timing_helper -setup
}
if { [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]] < 0 } {
  # Free the HB delay cells for hold repair, as after the clock tree
  set delay_cells [get_lib_cells */HB*]
  unset_dont_use $delay_cells
  repair_timing_helper -hold
  set_dont_use $delay_cells
}
detailed_placement
check_placement -verbose

# Drop the wires of every net whose cells were added, resized or moved, so that the router routes them again
set after [net_connections $block]
set rerouted 0
dict for {name pins} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# Route the changed nets in detail with the flow's settings
set route_arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -verbose 1]
if { [env_var_exists_and_non_empty dbProcessNode] } {
  lappend route_arguments -db_process_node $::env(dbProcessNode)
}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER] } {
  lappend route_arguments -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if { [env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER] } {
  lappend route_arguments -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_arguments

# Fill the rows again and connect the new cells to the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_routed $::env(RESULTS_DIR)/5_route.spef
report_corners "after repair"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
