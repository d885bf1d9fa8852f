# Routed timing repair

# The stage chooses its swaps here, on the extracted route, and writes them to a list that flow/eco_apply.tcl applies
# to the routed database in a session of its own. extract_parasitics drops the detailed router's patches from the
# database, so a database written after it lost about 30,000 M2 end caps and notch fills in route-16.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_unrepaired.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(FLOW_DIR)/scan_mode.tcl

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

# Time the functional mode and scan mode at 1, where the bypass registers' paths are timed
proc report_modes { label } {
  foreach value {0 1} {
    hold_scan_mode $value
    report_corners "$label, scan mode at $value"
  }
  hold_scan_mode 0
}

# Return the worst setup slack at the slow corner and hold slack at the fast corner over both scan mode values
proc worst_slacks { } {
  set setup {}
  set hold {}
  foreach value {0 1} {
    hold_scan_mode $value
    lappend setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    lappend hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  }
  hold_scan_mode 0
  return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}

extract_routed $::env(RESULTS_DIR)/5_route_unrepaired.spef
report_modes "routed"

# Repair setup, slew and hold by threshold voltage swaps alone, on the extracted parasitics
# A cell's R, L and SL flavours share one outline and one set of pin shapes, so a swap leaves every routed wire and
# via where it is. The incremental detailed route after a repair that moved or added cells restarted a first pass over
# the whole die in run route-15 (1.6 million violations at 30% of the pass), so the stage moves, adds and resizes
# nothing. repair_timing itself crashed on route-16's routed database, inside the global router's callback on the first
# swap, so the stage swaps by its own loops: each round moves up to four cells of each failing path one flavour, faster
# for setup and slower for hold, and times again. A cell moves in one direction only.
set flavours {R L SL}
set originals [dict create]
set directions [dict create]

# Return the master one flavour faster (step 1) or slower (step -1) in the same outline, or nothing
proc flavour_master { master step } {
  if { ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> base flavour] } {
    return ""
  }
  set index [expr { [lsearch $::flavours $flavour] + $step }]
  if { $index < 0 || $index >= [llength $::flavours] } {
    return ""
  }
  set other [[ord::get_db] findMaster $base[lindex $::flavours $index]]
  if { $other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight] } {
    return ""
  }
  return $other
}

# Return whether a cell may move a flavour in a direction
proc may_swap { inst step } {
  set name [$inst getName]
  if { [dict exists $::directions $name] && [dict get $::directions $name] != $step } {
    return 0
  }
  return [expr { [flavour_master [$inst getMaster] $step] ne "" }]
}

# Move a cell one flavour, keeping its first master
proc swap_cell { inst step } {
  set name [$inst getName]
  if { ![dict exists $::originals $name] } {
    dict set ::originals $name [$inst getMaster]
    dict set ::directions $name $step
  }
  $inst swapMaster [flavour_master [$inst getMaster] $step]
}

# Return the data cells of a path that may move, the flavour farthest from the direction first
proc swap_candidates { path_end step } {
  set far [expr { $step > 0 ? "R" : "SL" }]
  set candidates {}
  foreach pin [[$path_end path] pins] {
    if { [$pin is_top_level_port] || ![$pin is_driver] } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set net [[$inst findITerm [$pin port_name]] getNet]
    if { $net eq "NULL" || [$net getSigType] eq "CLOCK" || ![may_swap $inst $step] } {
      continue
    }
    lappend candidates [list [string match "*_$far" [[$inst getMaster] getName]] $inst]
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $candidates] { lindex $entry 1 }]
}

# Repair setup to 10 ps over the limit. The sign-off read route-17's port path from hout_ready at least 5.2 ps worse
# than the flow did, since it counts the port budget from a mean clock arrival of its own.
set setup_margin 10.0

# Swap the cells of each failing path, round by round, with scan mode at 0 and then at 1
proc repair_paths { check path_delay corner step { margin 0 } } {
  set min_max [expr { $path_delay eq "max" ? "max" : "min" }]
  set scene [sta::find_scene $corner]
  foreach scan_mode_value {0 1} {
    hold_scan_mode $scan_mode_value
    for { set round 1 } { $round <= 20 } { incr round } {
      set path_ends [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $margin]
      if { [llength $path_ends] == 0 } {
        break
      }
      set round_swaps 0
      foreach path_end $path_ends {
        foreach inst [lrange [swap_candidates $path_end $step] 0 3] {
          swap_cell $inst $step
          incr round_swaps
        }
      }
      puts [format "eco: %s, scan mode at %d, round %d, %d endpoints under %.1f ps, %d swaps, WNS now %.1f ps" $check \
        $scan_mode_value $round [llength $path_ends] $margin $round_swaps [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]]
      if { $round_swaps == 0 } {
        break
      }
    }
  }
  hold_scan_mode 0
}

# Return the pins over their slew limit at the slow corner, from the timer's report
proc slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow -digits 4
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if { [regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)$} [string trim $line] -> pin_name] } {
      lappend pins $pin_name
    } elseif { [string match "*VIOLATED*" $line] } {
      utl::error FLW 927 "eco: unread slew report line: $line"
    }
  }
  return [lsort -unique $pins]
}

# Swap the driver of each pin over its slew limit one flavour faster, round by round
proc repair_slew { } {
  for { set round 1 } { $round <= 3 } { incr round } {
    set pins [slew_violators]
    if { [llength $pins] == 0 } {
      break
    }
    set round_swaps 0
    foreach pin_name $pins {
      set pin [sta::find_pin $pin_name]
      if { $pin eq "NULL" } {
        utl::error FLW 928 "eco: the timer finds no pin $pin_name"
      }
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set inst [sta::sta_to_db_inst [$driver instance]]
        if { $inst ne "NULL" && [may_swap $inst 1] } {
          swap_cell $inst 1
          incr round_swaps
        }
      }
    }
    puts "eco: slew, round $round, [llength $pins] pins over their limit, $round_swaps driver swaps"
    if { $round_swaps == 0 } {
      break
    }
  }
  puts "eco: slew, [llength [slew_violators]] pins over their limit at the slow corner"
}

# Balance the port registers' clock arrivals and mend the clock slew first, so that the data repair below sees the
# clocks that the layout will have
source $::env(FLOW_DIR)/clock_balance.tcl
report_modes "clocks balanced"

lassign [worst_slacks] setup_slack hold_slack
set swap_list $::env(RESULTS_DIR)/5_4_eco_swaps.txt
set slew_pins [llength [slew_violators]]
puts "eco: $slew_pins pins over their slew limit at the slow corner"
if { $setup_slack >= $setup_margin && $hold_slack >= 0 && $slew_pins == 0 && [dict size $clock_originals] == 0 } {
  puts "eco: timing and slew met at both corners with scan mode at 0 and 1, setup by $setup_margin ps, no swap"
  close [open $swap_list w]
  exit
}

repair_paths setup max slow 1 $setup_margin
repair_slew
repair_paths hold min fast -1

# Put back each swap that leaves a path failing the other way, with scan mode at 0 or 1: a faster cell on a path that
# misses hold at either corner, then a slower cell on a path that misses setup at the slow corner
proc put_back { path_delay corner step } {
  set path_ends [find_timing_paths -path_delay $path_delay -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0]
  foreach path_end $path_ends {
    foreach pin [[$path_end path] pins] {
      if { [$pin is_top_level_port] } {
        continue
      }
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if { [dict exists $::directions $name] && [dict get $::directions $name] == $step } {
        [$::block findInst $name] swapMaster [dict get $::originals $name]
        dict unset ::originals $name
        dict unset ::directions $name
        puts "eco: swap of $name put back, it is on a path that misses $path_delay at the $corner corner"
      }
    }
  }
}
foreach scan_mode_value {0 1} {
  hold_scan_mode $scan_mode_value
  foreach corner $::env(CORNERS) {
    put_back min $corner 1
  }
  put_back max slow -1
}
hold_scan_mode 0

# Put back each slower driver of a pin over its slew limit
foreach pin_name [slew_violators] {
  foreach driver [get_pins -of_objects [get_nets -of_objects [sta::find_pin $pin_name]] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    if { $inst eq "NULL" } {
      continue
    }
    set name [$inst getName]
    if { [dict exists $directions $name] && [dict get $directions $name] == -1 } {
      $inst swapMaster [dict get $originals $name]
      dict unset originals $name
      dict unset directions $name
      puts "eco: swap of $name put back, it drives a pin over its slew limit"
    }
  }
}
puts "eco: [dict size $originals] threshold voltage swaps kept"
puts "eco: [llength [slew_violators]] pins over their slew limit at the slow corner after repair"

# Time the swapped design on the extracted parasitics, which the swaps leave as they are
report_modes "after repair"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay min -scenes fast -group_path_count 10 -format end

# Write the clock and data swaps, one instance and its new master a line
set file [open $swap_list w]
foreach name [lsort [concat [dict keys $clock_originals] [dict keys $originals]]] {
  puts $file "$name [[[$block findInst $name] getMaster] getName]"
}
close $file
puts "eco: [expr { [dict size $clock_originals] + [dict size $originals] }] swaps written to $swap_list"
