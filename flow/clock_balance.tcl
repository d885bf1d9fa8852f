# Routed clock balance by threshold voltage swaps

# Sourced by flow/eco.tcl before the data path repair, on the extracted route with both corners loaded. It swaps clock
# buffers and clock gates only, records each swap in clock_originals, and leaves the routed wires as they are.
#
# The register tree of route-18 reached the output registers in the die's lower right corner through level 7 buffers
# up to 90 um from their leaves, so those registers were clocked up to 54 ps after the mean of all registers, over the
# limit of 47.15 ps for port registers, and the gated leaves of the template bypass register reached 68 ps of clock
# slew at the typical corner. The stage speeds up the clock paths of port registers that arrive late and slows down
# those that arrive early, until each is within 35 ps of the mean at both corners or the three cells above it are at
# the end of their flavours. It measures a register's clock latency midway between its early and late arrival, and the
# mean by mean_clock_arrival, as the port budgets do.
set clock_skew_target 35.0

# Hold clock pins to 58 ps of slew at the slow corner. At the typical corner, where the limit of 60 ps applies, the
# same pins of route-18 read 4.6 ps less.
set clock_slew_target 58.0

set clock_originals [dict create]

# Read the clock arrival helper that the constraints use for the port budgets, since the stage's constraints were
# written out without it
source /opt/signoff/sdc.tcl

# Return the clock pins of the registers that capture from a data input or launch to a data output on clk
# The clock, test and JTAG ports are left out, and so is every register that tck clocks.
proc port_clock_pins { } {
  set inputs {}
  foreach port [all_inputs] {
    if { ![regexp {^(clk|tck|tdi|tms|trst_n|scan_en|scan_in\[\d+\])$} [get_full_name $port]] } {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { ![regexp {^(tdo|scan_out\[\d+\])$} [get_full_name $port]] } {
      lappend outputs $port
    }
  }
  set cells [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to $outputs -flat -startpoints_only -only_cells]]
  set pins {}
  foreach cell [lsort -unique $cells] {
    if { ![regexp {^(DFF|SDF)} [get_property $cell ref_name]] } {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "is_clock == 1"]
    if { [llength $pin] == 1 && [lsearch -exact [get_full_name [get_property $pin clocks]] clk] >= 0 } {
      lappend pins $pin
    }
  }
  if { [llength $pins] == 0 } {
    utl::error FLW 961 "clock balance: no port register found"
  }
  return $pins
}

# Return a register clock pin's latency at a corner in ps, midway between its early and late arrival of the rising edge
proc register_latency { pin corner } {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner } {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if { [llength $times] == 0 } {
    utl::error FLW 962 "clock balance: no arrival of clk at [get_full_name $pin] at the $corner corner"
  }
  return [sta::time_sta_ui [expr { ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2 }]]
}

# Return the mean clock latency of all registers at a corner and each pin's distance from it, in ps
proc port_clock_offsets { pins corner } {
  set mean [mean_clock_arrival clk $corner]
  return [list $mean [lmap pin $pins { expr { [register_latency $pin $corner] - $mean } }]]
}

# Print the spread of the port registers' clock arrivals at each corner
proc report_port_clocks { label pins } {
  foreach corner $::env(CORNERS) {
    lassign [port_clock_offsets $pins $corner] mean offsets
    set over [llength [lsearch -all -inline -not [lmap offset $offsets { expr { abs($offset) > $::clock_skew_target } }] 0]]
    puts [format "clock balance: %s, %s corner, %d port registers against a mean of %.1f ps, from %+.1f to %+.1f ps, %d beyond %.0f ps" \
      $label $corner [llength $pins] $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $over \
      $::clock_skew_target]
  }
}

# Return the cell that drives the net of a pin, or nothing for a port
proc clock_driver { pin } {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if { [llength $driver] != 1 } {
    return ""
  }
  return [sta::sta_to_db_inst [$driver instance]]
}

# Move a clock cell one flavour, keeping its first master; a cell moves in one direction only
proc swap_clock_cell { inst step } {
  set name [$inst getName]
  if { [dict exists $::clock_originals $name] } {
    if { [lindex [dict get $::clock_originals $name] 1] != $step } {
      return 0
    }
  }
  set master [flavour_master [$inst getMaster] $step]
  if { $master eq "" } {
    return 0
  }
  if { ![dict exists $::clock_originals $name] } {
    dict set ::clock_originals $name [list [$inst getMaster] $step]
  }
  $inst swapMaster $master
  return 1
}

# Swap one cell on the clock path of a pin, the nearest to the register that can still move that way, within three
# levels of the register. A path with a cell that this round already moved is left for the next round, so that
# registers on one leaf move their path one step a round.
proc swap_clock_path { pin step } {
  for { set level 0 } { $level < 3 } { incr level } {
    set inst [clock_driver $pin]
    if { $inst eq "" || $inst eq "NULL" || ![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] } {
      return ""
    }
    if { [dict exists $::round_swapped [$inst getName]] } {
      return ""
    }
    if { [swap_clock_cell $inst $step] } {
      dict set ::round_swapped [$inst getName] 1
      return [$inst getName]
    }
    set input [$inst findITerm [expr { [regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A" }]]
    set pin [sta::find_pin [$input getName]]
  }
  return ""
}

# Speed up the driver of every clock net whose register, clock gate or macro clock pins exceed the slew target, which
# the slow corner sets
proc balance_clock_slew { } {
  set swapped {}
  foreach net [$::block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if { $pin eq "NULL" } {
        continue
      }
      set slew [get_property $pin slew_max_rise]
      if { $slew > $::clock_slew_target } {
        set inst [clock_driver $pin]
        if { $inst ne "" && $inst ne "NULL" && [swap_clock_cell $inst 1] } {
          lappend swapped [$inst getName]
          puts [format "clock balance: %s drives %s at %.1f ps of slew, one flavour faster" [$inst getName] \
            [$iterm getName] $slew]
        }
        break
      }
    }
  }
  return [llength $swapped]
}

set port_clock_pins [port_clock_pins]
report_port_clocks "routed" $port_clock_pins
puts "clock balance: [balance_clock_slew] clock drivers swapped for slew"

# Swap round by round: the clock paths of registers later than the mean by more than the target one flavour faster,
# those earlier one flavour slower, at either corner, then time again
for { set round 1 } { $round <= 8 } { incr round } {
  set late {}
  set early {}
  foreach corner $::env(CORNERS) {
    lassign [port_clock_offsets $port_clock_pins $corner] mean offsets
    foreach pin $port_clock_pins offset $offsets {
      if { $offset > $clock_skew_target } {
        lappend late $pin
      } elseif { $offset < -$clock_skew_target } {
        lappend early $pin
      }
    }
  }
  if { [llength $late] + [llength $early] == 0 } {
    break
  }
  set round_swaps {}
  set round_swapped [dict create]
  foreach pin [lsort -unique $late] {
    lappend round_swaps [swap_clock_path $pin 1]
  }
  foreach pin [lsort -unique $early] {
    lappend round_swaps [swap_clock_path $pin -1]
  }
  set round_swaps [lsort -unique [lsearch -all -inline -not $round_swaps ""]]
  puts "clock balance: round $round, [llength [lsort -unique $late]] registers late and\
    [llength [lsort -unique $early]] early, [llength $round_swaps] swaps"
  if { [llength $round_swaps] == 0 } {
    break
  }
}
report_port_clocks "balanced" $port_clock_pins
puts "clock balance: [dict size $clock_originals] clock cells swapped"
