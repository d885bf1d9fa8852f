# Functional ECO on the routed design

# The stage starts from the base run's detailed route before its routed repair (copied in as 5_route_base.odb by
# make functional-eco), changes a few cells and routes the nets that it touched. It writes 5_route_unrepaired.odb of
# its own variant, on which the routed repair and the final stage then run as in the base flow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Look up a net, an instance or a master, and stop on a name that the database lacks
proc find_object { kind name } {
  set block [ord::get_db_block]
  switch $kind {
    net { set object [$block findNet $name] }
    instance { set object [$block findInst $name] }
    master { set object [[ord::get_db] findMaster $name] }
  }
  if { $object eq "NULL" } {
    utl::error FLW 931 "functional eco: no $kind $name in the database"
  }
  return $object
}

# Add a cell at a location, with its pins on the given nets
proc add_cell { name master_name x y connections } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [find_object master $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach { pin net } $connections {
    [$inst findITerm $pin] connect $net
  }
  puts "functional eco: added $name ($master_name) at [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] um"
  return $inst
}

# Record the nets whose pins change, for rerouting
set touched_nets {}
proc touch { net } {
  lappend ::touched_nets [$net getName]
}

# Free the filler sites and start the incremental global route
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} {M2 0.6 M3 0.45 M4 0.3 M5 0.15 M6 0.15 M7 0.15} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -allow_congestion

# Open the input in idle, and keep it closed when a stopped start's clear ends with a new start pending
# Synthesis made the controller's state register one-hot: state[2] is STATE_CLEAR_RUN, state[5] STATE_IDLE and
# state[6] STATE_CLEAR_STOP. The equivalence check compares next states for every value of the registers, reachable or
# not, so the hold register's new next state equals the resynthesized RTL's in every such value:
#   next = keep & hold & !reset | !clear_stop & !clear_run & idle & request & !reset
#   keep = busy & (clear_stop | clear_run) | clear_stop & request | !clear_stop & !clear_run & !idle
set hold_register [find_object instance {u_bist_controller.bist_hold_input$_SDFFE_PN0P_}]
set hold_next_old [[$hold_register findITerm D] getNet]
set clear_stop_n [find_object net _018976_]
set clear_run_n [find_object net _018980_]
set idle_n [find_object net _018977_]
set request_n [find_object net _019129_]
set in_clear [find_object net _085870_]
set idle [find_object net _085799_]
set idle_request [find_object net _085802_]
set hold_not_reset [find_object net _030347_]
set not_busy [find_object net _083742_]

# Check that each net still comes from the register or gate that the term assumes, since another synthesis numbers
# its nets afresh
proc check_driver { net pattern } {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    utl::error FLW 933 "functional eco: net [$net getName] has no driver"
  }
  set found "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  if { ![string match $pattern $found] } {
    utl::error FLW 934 "functional eco: net [$net getName] comes from $found, not $pattern"
  }
}
proc check_gate { net master_pattern input_nets } {
  set gate [[$net getFirstOutput] getInst]
  if { ![string match $master_pattern [[$gate getMaster] getName]] } {
    utl::error FLW 935 "functional eco: net [$net getName] comes from [[$gate getMaster] getName], not $master_pattern"
  }
  set inputs {}
  foreach iterm [$gate getITerms] {
    if { [$iterm isInputSignal] } { lappend inputs [$iterm getNet] }
  }
  foreach input $input_nets {
    if { [lsearch -exact $inputs $input] < 0 } {
      utl::error FLW 936 "functional eco: net [$input getName] is not an input of the gate of [$net getName]"
    }
  }
}
check_driver $clear_stop_n {u_bist_controller.state\\\[6\\\]$_DFF_P_/QN}
check_driver $clear_run_n {u_bist_controller.state\\\[2\\\]$_DFF_P_/QN}
check_driver $idle_n {u_bist_controller.state\\\[5\\\]$_DFF_P_/QN}
check_driver $request_n {u_bist_controller.u_request_synchronizer.data_out$_DFF_P_/QN}
check_gate $in_clear NAND2* [list $clear_stop_n $clear_run_n]
check_gate $idle INV* [list $idle_n]
check_gate $idle_request AND2* [list $idle]
check_gate $hold_not_reset NOR2* [list [[$hold_register findITerm QN] getNet]]
check_gate $not_busy AND2* [list [[[find_object instance {u_bist_controller.table_init_start$_SDFF_PN0_}] findITerm QN] getNet]]

# Remove the old next-state gates, each once nothing reads its output
proc remove_unread { net } {
  while { $net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } { break }
    set gate [$driver getInst]
    if { [[$gate getMaster] isSequential] } { break }
    set inputs {}
    foreach iterm [$gate getITerms] {
      if { [$iterm isInputSignal] } { lappend inputs [$iterm getNet] }
    }
    puts "functional eco: removed [$gate getName] ([[$gate getMaster] getName]), whose output [$net getName] nothing reads"
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    foreach input $inputs {
      touch $input
      remove_unread $input
    }
    set net NULL
  }
}

# Build the new next state beside the hold register
lassign [$hold_register getLocation] hold_x hold_y
set stop_request [odb::dbNet_create $block eco_stop_request]
set open_state [odb::dbNet_create $block eco_open_state]
set busy [odb::dbNet_create $block eco_busy]
set keep [odb::dbNet_create $block eco_hold_keep]
set hold_next [odb::dbNet_create $block eco_bist_hold_next]
add_cell eco_stop_request_nor NOR2x1_ASAP7_75t_R $hold_x $hold_y \
  [list A $clear_stop_n B $request_n Y $stop_request]
add_cell eco_open_state_and AND3x1_ASAP7_75t_R $hold_x $hold_y \
  [list A $clear_stop_n B $clear_run_n C $idle_n Y $open_state]
add_cell eco_busy_inv INVx1_ASAP7_75t_R $hold_x $hold_y [list A $not_busy Y $busy]
add_cell eco_hold_keep_ao AO211x2_ASAP7_75t_R $hold_x $hold_y \
  [list A1 $busy A2 $in_clear B $stop_request C $open_state Y $keep]
add_cell eco_bist_hold_next_ao AO32x1_ASAP7_75t_R $hold_x $hold_y \
  [list A1 $clear_stop_n A2 $clear_run_n A3 $idle_request B1 $keep B2 $hold_not_reset Y $hold_next]
[$hold_register findITerm D] disconnect
[$hold_register findITerm D] connect $hold_next
foreach net [list $clear_stop_n $clear_run_n $idle_n $request_n $in_clear $idle_request $hold_not_reset $not_busy \
  $stop_request $open_state $busy $keep $hold_next] {
  touch $net
}
remove_unread $hold_next_old
set new_cells [lmap name {eco_stop_request_nor eco_open_state_and eco_busy_inv eco_hold_keep_ao
  eco_bist_hold_next_ao} { find_object instance $name }]

# Move the two template bypass leaf buffers to their registers
# The tree builder placed each of them about 44 um west of its four registers, and the leaf wire then gave those
# clock pins up to 67 ps of slew at the typical corner, over the 60 ps limit. Each buffer moves to 2 um west of its
# registers' centre, and its input wire takes the distance instead.
set moved {}
foreach name {clkbuf_5_11__f_u_option_engine.u_rewriter.u_copy_bypass.bypass_clock
              clkbuf_5_13__f_u_option_engine.u_rewriter.u_copy_bypass.bypass_clock} {
  set buffer [find_object instance $name]
  set leaf [[$buffer findITerm Y] getNet]
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$leaf getITerms] {
    if { [$iterm isOutputSignal] } { continue }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr sinks
  }
  set x [expr { $sum_x / $sinks - 2000 }]
  set y [expr { $sum_y / $sinks }]
  lassign [$buffer getLocation] old_x old_y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend moved $buffer
  touch $leaf
  touch [[$buffer findITerm A] getNet]
  puts [format "functional eco: moved %s from %.3f %.3f to %.3f %.3f um, %d sinks" $name \
    [expr { $old_x / 1000.0 }] [expr { $old_y / 1000.0 }] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }] $sinks]
}

# Legalize only the new and moved cells
set changed [concat $moved $new_cells]
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $changed {
  lassign [$inst getLocation] x y
  puts [format "functional eco: %s legalized at %.3f %.3f um" [$inst getName] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}
check_placement

# Stop here with ECO_EDIT_ONLY set, writing the edited netlist for a check of the new logic
if { [info exists ::env(ECO_EDIT_ONLY)] } {
  write_verilog $::env(RESULTS_DIR)/5_6_eco_edit.v
  puts "functional eco: edited netlist written, routing skipped"
  exit
}

# Take the wires off the touched nets and route them again
set rerouted 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if { $net eq "NULL" } { continue }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "functional eco: $rerouted nets to route again"
global_route -end_incremental -allow_congestion -verbose

# Clear the clock nets' spacing rules before the detailed route
# The tree gave each clock net a non-default rule of double spacing, which the base route meets only in part: on the
# loaded database the router finds about 1,600 spacing markers on clock nets in M1 and M2, and each of its passes then
# sweeps the whole die for 35 to 40 minutes. Without the rules, the router holds these nets to the LEF spacing, as the
# sign-off's routing check does, and its later passes work only where a rule is broken.
set cleared 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "functional eco: cleared the non-default rule of $cleared nets"

set route_args [list \
  -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 20 \
  -verbose 1]
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if { ![design_is_routed] } {
  utl::error FLW 932 "functional eco: the detailed route left unrouted nets"
}

# Fill the free sites again and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_route_unrepaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
