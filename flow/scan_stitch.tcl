# Scan chain stitching

# Stitch the scan flip-flops into equal chains in placement order. The core is cut into one column of flops per
# chain, west to east, and each column is walked in an even number of lanes, up and down, so that every chain starts
# and ends near its pins on the south edge. SDFH has only QN, so each chain inverts at every stage.
source $::env(FLOW_DIR)/floorplan_lib.tcl

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set lane_width 3.0

# Find the clock root and active edge of a clock pin through buffers, inverters and clock gates
proc clock_source { iterm } {
  set edge rise
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      foreach bterm [$net getBTerms] {
        return [list [$bterm getName] $edge]
      }
      return [list [$net getName] $edge]
    }
    set master [[$driver getInst] getMaster]
    set master_name [$master getName]
    if { [string match ICG* $master_name] } {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif { [string match BUF* $master_name] || [string match HB* $master_name] } {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif { [string match INV* $master_name] } {
      set edge [expr { $edge eq "rise" ? "fall" : "rise" }]
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return [list "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $edge]
    }
  }
  return [list unknown $edge]
}

proc is_sequential { inst } {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

# Collect the scan flops with their place, clock and edge
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^SDF([HL])x} $master_name -> edge_letter] } {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] root edge
  if { $edge_letter eq "L" } {
    set edge [expr { $edge eq "rise" ? "fall" : "rise" }]
  }
  set x [dbu_to_um [expr { ([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2 }]]
  set y [dbu_to_um [expr { ([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2 }]]
  lappend flops [list $inst $x $y $root $edge]
}
set total [llength $flops]
if { $total < $chain_count } {
  utl::error FLW 941 "Only $total scan flip-flops for $chain_count chains"
}

# Find the cell that drives a pin through buffers and inverters
proc data_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return NULL
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] } {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# Mark the first stage of each synchronizer: a flop whose D comes from a flop of another clock
set first_stages [dict create]
foreach flop $flops {
  lassign $flop inst x y root edge
  set source [data_source [$inst findITerm D]]
  if { $source ne "NULL" && [is_sequential $source] } {
    set source_root [lindex [clock_source [$source findITerm CLK]] 0]
    if { $source_root ne $root } {
      dict set first_stages [$inst getName] 1
    }
  }
}

# Cut the flops into columns of equal count, west to east, and each column into lanes
set by_x [lsort -real -index 1 $flops]
set chains {}
set start 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { $total / $chain_count + ($chain < $total % $chain_count ? 1 : 0) }]
  set column [lrange $by_x $start [expr { $start + $length - 1 }]]
  incr start $length
  set column_width [expr { [lindex [lindex $column end] 1] - [lindex [lindex $column 0] 1] }]
  set lanes [expr { max(2, 2 * int(round($column_width / (2.0 * $lane_width)))) }]
  set order {}
  set lane_start 0
  for { set lane 0 } { $lane < $lanes } { incr lane } {
    set lane_length [expr { $length / $lanes + ($lane < $length % $lanes ? 1 : 0) }]
    set lane_flops [lrange $column $lane_start [expr { $lane_start + $lane_length - 1 }]]
    incr lane_start $lane_length
    if { $lane % 2 == 0 } {
      set lane_flops [lsort -real -index 2 $lane_flops]
    } else {
      set lane_flops [lsort -real -decreasing -index 2 $lane_flops]
    }
    lappend order {*}$lane_flops
  }

  # Move a synchronizer's first stage away from the end of the chain
  for { set position [expr { [llength $order] - 1 }] } { $position > 0 } { incr position -1 } {
    if { ![dict exists $first_stages [[lindex [lindex $order $position] 0] getName]] } {
      break
    }
  }
  if { $position != [llength $order] - 1 } {
    set last [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $last
  }
  lappend chains $order
}

# Place a new cell at a point and connect its pins
proc add_cell { master_name name x y connections } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus PLACED
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

proc new_net { name } {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

# Drop whatever drives a scan output now, a tie cell in the RTL
proc free_output { bterm } {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      $iterm disconnect
      set in_use 0
      foreach other [$inst getITerms] {
        if { [$other getNet] ne "NULL" && [$other isOutputSignal] } {
          set in_use 1
        }
      }
      if { !$in_use } {
        odb::dbInst_destroy $inst
      }
    }
  }
  return $net
}

proc pin_point { bterm } {
  set box [$bterm getBBox]
  return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]]]
}

# Stitch each chain: scan_in buffer, flops, lockup latches where clock or edge changes, scan_out buffer
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set buffer_master BUFx2_ASAP7_75t_R
set lockups 0
set scan_length 0.0
set records {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set order [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if { $in_port eq "NULL" || $out_port eq "NULL" } {
    utl::error FLW 942 "Ports scan_in\[$chain\] and scan_out\[$chain\] are needed"
  }
  lassign [pin_point $in_port] in_x in_y
  lassign [pin_point $out_port] out_x out_y
  set in_y [expr { max($in_y, $core_y0 + 0.5) }]
  set out_y [expr { max($out_y, $core_y0 + 0.5) }]

  set from_net [new_net scan_chain_${chain}_in]
  add_cell $buffer_master scan_in_buffer_$chain $in_x $in_y [list A [$in_port getNet] Y $from_net]
  set previous_x $in_x
  set previous_y $in_y
  set previous_clock {}
  set members {}
  foreach flop $order {
    lassign $flop inst x y root edge
    if { $previous_clock ne "" && $previous_clock ne [list $root $edge] } {
      # Hold the data for half a cycle where the clock or the edge changes
      lassign $previous_clock previous_root previous_edge
      set latch_master [expr { $previous_edge eq "rise" ? "DLLx1_ASAP7_75t_R" : "DHLx1_ASAP7_75t_R" }]
      set latch_net [new_net scan_chain_${chain}_lockup_$lockups]
      add_cell $latch_master scan_lockup_$lockups $previous_x $previous_y \
        [list D $from_net CLK $previous_clock_net Q $latch_net]
      set from_net $latch_net
      incr lockups
    }
    [$inst findITerm SI] connect $from_net
    set scan_length [expr { $scan_length + abs($x - $previous_x) + abs($y - $previous_y) }]
    set from_net [[$inst findITerm QN] getNet]
    if { $from_net eq "NULL" } {
      set from_net [new_net scan_chain_${chain}_[llength $members]]
      [$inst findITerm QN] connect $from_net
    }
    set previous_clock [list $root $edge]
    set previous_clock_net [[$inst findITerm CLK] getNet]
    set previous_x $x
    set previous_y $y
    lappend members [$inst getName]
  }
  set out_net [free_output $out_port]
  add_cell $buffer_master scan_out_buffer_$chain $out_x $out_y [list A $from_net Y $out_net]
  set scan_length [expr { $scan_length + abs($out_x - $previous_x) + abs($out_y - $previous_y) }]
  lappend records [list $chain [llength $members] $members]
}

# Write the chain definitions for the scan shift test
set lengths {}
set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "{"
puts $file "  \"design\": \"tenon_ogw\","
puts $file "  \"generated_by\": \"flow/scan_stitch.tcl\","
puts $file "  \"scan_enable\": \"scan_en\","
puts $file "  \"inverting_stages\": true,"
puts $file "  \"lockup_latches\": $lockups,"
puts $file "  \"chains\": \["
foreach record $records {
  lassign $record chain length members
  lappend lengths $length
  set quoted {}
  foreach name $members {
    lappend quoted "\"[string map {\\ \\\\ \" \\\"} $name]\""
  }
  set separator [expr { $chain < $chain_count - 1 ? "," : "" }]
  puts $file "    {\"chain\": $chain, \"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\", \"length\": $length,"
  puts $file "     \"flops\": \[[join $quoted {, }]\]}$separator"
}
puts $file "  \]"
puts $file "}"
close $file

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "scan stitch: %d flops in %d chains of %d to %d, %d lockup latches, %d first stages kept off chain ends" \
  $total $chain_count $shortest $longest $lockups [dict size $first_stages]]
puts [format "scan stitch: %.0f um of scan wiring estimated (Manhattan, flop to flop)" $scan_length]
puts "scan stitch: chains written to $::env(SCAN_CHAIN_FILE)"
