# Power grid checks and bump list

source $::env(FLOW_DIR)/floorplan_lib.tcl

# Stop on an illegal macro
set faults [check_macro_legality]
if { $faults > 0 } {
  utl::error FLW 921 "$faults macros are illegal"
}

# Stop on an open supply: only fixed instances are placed yet
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
  puts "power grid: $net_name connected"
}

# Supply shape rules

# Return the rectangles that a net's special wires draw on a layer, with the pads of their vias
proc supply_rects { net_name layer_name } {
  set net [[ord::get_db_block] findNet $net_name]
  if { $net eq "NULL" } {
    utl::error FLW 923 "Supply net $net_name is missing"
  }
  set rects {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] } {
        if { [[$shape getTechLayer] getName] eq $layer_name } {
          lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        continue
      }
      set via [$shape getBlockVia]
      if { $via eq "NULL" } {
        set via [$shape getTechVia]
      }
      set origin [$via getBBox]
      set dx [expr { [$shape xMin] - [$origin xMin] }]
      set dy [expr { [$shape yMin] - [$origin yMin] }]
      set boxes [$via getBoxes]
      if { [llength $boxes] == 0 } {
        utl::error FLW 924 "Via [$via getName] of $net_name has no shapes to check"
      }
      foreach box $boxes {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" && [$layer getName] eq $layer_name } {
          lappend rects [list [expr { [$box xMin] + $dx }] [expr { [$box yMin] + $dy }] \
            [expr { [$box xMax] + $dx }] [expr { [$box yMax] + $dy }]]
        }
      }
    }
  }
  if { [llength $rects] == 0 } {
    utl::error FLW 925 "No $layer_name shapes found on supply net $net_name"
  }
  return $rects
}

# Merge intervals that overlap or touch
proc merge_intervals { intervals } {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if { [llength $merged] > 0 && $low <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max([lindex $merged end 1], $high) }]
    } else {
      lappend merged [list $low $high]
    }
  }
  return $merged
}

# Return the boundary edges between two merged coverages, as {low high side}: side 0 where only the first is
# metal, side 1 where only the second is
proc coverage_edges { first second } {
  set points {}
  foreach interval [concat $first $second] {
    lappend points {*}$interval
  }
  set points [lsort -integer -unique $points]
  set edges {}
  for { set index 1 } { $index < [llength $points] } { incr index } {
    set low [lindex $points [expr { $index - 1 }]]
    set high [lindex $points $index]
    set in_first 0
    set in_second 0
    foreach interval $first {
      if { [lindex $interval 0] <= $low && [lindex $interval 1] >= $high } {
        set in_first 1
      }
    }
    foreach interval $second {
      if { [lindex $interval 0] <= $low && [lindex $interval 1] >= $high } {
        set in_second 1
      }
    }
    if { $in_first == $in_second } {
      continue
    }
    set side $in_second
    if { [llength $edges] > 0 && [lindex $edges end 1] == $low && [lindex $edges end 2] == $side } {
      lset edges end 1 $high
    } else {
      lappend edges [list $low $high $side]
    }
  }
  return $edges
}

# Split rectangles into groups whose spans on one axis (0 for x, 1 for y) overlap or touch
proc touching_groups { rects axis } {
  set groups {}
  set group {}
  set reach ""
  foreach rect [lsort -integer -index $axis $rects] {
    set low [lindex $rect $axis]
    set high [lindex $rect [expr { $axis + 2 }]]
    if { $reach ne "" && $low > $reach } {
      lappend groups $group
      set group {}
    }
    lappend group $rect
    set reach [expr { $reach eq "" ? $high : max($reach, $high) }]
  }
  if { [llength $group] > 0 } {
    lappend groups $group
  }
  return $groups
}

# Sweep one axis of a group: the merged cross-section of each band between breakpoints, and the edges at each
# breakpoint, as {position low high side}
proc sweep_group { rects axis } {
  set other [expr { 1 - $axis }]
  set points {}
  foreach rect $rects {
    lappend points [lindex $rect $axis] [lindex $rect [expr { $axis + 2 }]]
  }
  set points [lsort -integer -unique $points]
  set bands {}
  for { set index 1 } { $index < [llength $points] } { incr index } {
    set low [lindex $points [expr { $index - 1 }]]
    set high [lindex $points $index]
    set spans {}
    foreach rect $rects {
      if { [lindex $rect $axis] <= $low && [lindex $rect [expr { $axis + 2 }]] >= $high } {
        lappend spans [list [lindex $rect $other] [lindex $rect [expr { $other + 2 }]]]
      }
    }
    lappend bands [list $low $high [merge_intervals $spans]]
  }
  set edges {}
  set previous {}
  foreach point $points band [concat $bands [list {}]] {
    set next [lindex $band 2]
    foreach edge [coverage_edges $previous $next] {
      lappend edges [list $point {*}$edge]
    }
    set previous $next
  }
  return [list $bands $edges]
}

# Return the widest x run of the merged shapes with where it lies, and the boundary edges of the merged shapes:
# horizontal edges as {y x0 x1 side} (side 1 where the metal lies above) and vertical ones as {x y0 y1 side}
# (side 1 where the metal lies right)
proc merged_geometry { rects } {
  set widest {0 {}}
  set horizontal {}
  set vertical {}
  foreach row [touching_groups $rects 1] {
    lassign [sweep_group $row 1] bands edges
    lappend horizontal {*}$edges
    foreach band $bands {
      lassign $band y0 y1 spans
      foreach span $spans {
        lassign $span x0 x1
        if { $x1 - $x0 > [lindex $widest 0] } {
          set widest [list [expr { $x1 - $x0 }] [list $x0 $y0 $x1 $y1]]
        }
      }
    }
    foreach column [touching_groups $row 0] {
      lassign [sweep_group $column 0] bands edges
      lappend vertical {*}$edges
    }
  }
  return [list $widest $horizontal $vertical]
}

# Return pairs of facing edges closer than the spacing: an edge with metal below or left, and one with metal above
# or right that overlaps it beyond the gap
proc facing_gaps { edges spacing } {
  set starts [dict create]
  foreach edge $edges {
    lassign $edge position low high side
    if { $side == 0 } {
      dict lappend starts [expr { $position / $spacing }] $edge
    }
  }
  set gaps {}
  foreach edge $edges {
    lassign $edge position low high side
    if { $side == 0 } {
      continue
    }
    set bucket [expr { $position / $spacing }]
    foreach key [list [expr { $bucket - 1 }] $bucket] {
      if { ![dict exists $starts $key] } {
        continue
      }
      foreach start [dict get $starts $key] {
        lassign $start start_position start_low start_high
        set gap [expr { $position - $start_position }]
        if { $gap > 0 && $gap < $spacing && min($high, $start_high) > max($low, $start_low) } {
          lappend gaps [list $gap $start $edge]
        }
      }
    }
  }
  return $gaps
}

proc format_um { values } {
  return [join [lmap value $values { format %.3f [dbu_to_um $value] }] ","]
}

# Check the stack pads and straps that the kit's deck measures on M7 and M8: no M7 run wider than 0.64 um across
# (M7.W.2), no merged M8 edge shorter than 0.04 um (M8.L.1), 0.04 um between facing M8 edges (M8.S.1), and more beside
# short edges (M8.S.4 to M8.S.6)
set m7_width_limit [um_to_dbu 0.64]
set m8_edge_limit [um_to_dbu 0.04]
set m8_spacing [um_to_dbu 0.04]
set shape_faults 0
set m8_edges {}
foreach net_name {VDD VSS} {
  set m7_rects [supply_rects $net_name M7]
  lassign [merged_geometry $m7_rects] widest
  lassign $widest width box
  if { $width > $m7_width_limit } {
    puts "supply shapes: $net_name M7 runs [format %.3f [dbu_to_um $width]] um across at ([format_um $box]),\
      over 0.640 um"
    incr shape_faults
  }
  puts "supply shapes: $net_name [llength $m7_rects] M7 shapes, widest run [format %.3f [dbu_to_um $width]] um"

  set m8_rects [supply_rects $net_name M8]
  lassign [merged_geometry $m8_rects] widest horizontal vertical
  set short 0
  foreach edge [concat $horizontal $vertical] {
    lassign $edge position low high
    if { $high - $low < $m8_edge_limit } {
      if { $short < 5 } {
        puts "supply shapes: $net_name M8 edge of [format %.3f [dbu_to_um [expr { $high - $low }]]] um at\
          [format_um [list $position $low $high]] (position, from, to)"
      }
      incr short
    }
  }
  puts "supply shapes: $net_name [llength $m8_rects] M8 shapes, [llength $horizontal] horizontal and\
    [llength $vertical] vertical merged edges, $short shorter than 0.040 um"
  incr shape_faults $short
  lappend m8_edges [list $horizontal $vertical]
}

# Check spacing across both nets, since the other net's strap is the nearest neighbour of most stack pads
set horizontal [concat [lindex $m8_edges 0 0] [lindex $m8_edges 1 0]]
set vertical [concat [lindex $m8_edges 0 1] [lindex $m8_edges 1 1]]
set gaps [concat [facing_gaps $horizontal $m8_spacing] [facing_gaps $vertical $m8_spacing]]
foreach gap [lrange $gaps 0 4] {
  lassign $gap size first second
  puts "supply shapes: M8 gap of [format %.3f [dbu_to_um $size]] um between edges [format_um [lrange $first 0 2]] and\
    [format_um [lrange $second 0 2]] (position, from, to)"
}
puts "supply shapes: [llength $gaps] M8 gaps under 0.040 um"
incr shape_faults [llength $gaps]

# Check the wider spacing that the deck asks beside short M8 edges: 60 nm where either facing edge is 60 to 80 nm
# long (M8.S.4), 80 nm for 80 to 120 nm (M8.S.5) and 120 nm for 120 to 500 nm (M8.S.6). Bridge sides and strap ends
# at the cuts in a strap are such edges. M8.S.6 is only counted, because stock blocks break it too and the sign-off
# does not judge it.
foreach rule {{M8.S.4 0.060 0.060 0.080 1} {M8.S.5 0.080 0.080 0.120 1} {M8.S.6 0.120 0.120 0.500 0}} {
  lassign $rule rule_name spacing shortest longest judged
  set shortest [um_to_dbu $shortest]
  set longest [um_to_dbu $longest]
  set spacing_dbu [um_to_dbu $spacing]
  set count 0
  foreach gap [concat [facing_gaps $horizontal $spacing_dbu] [facing_gaps $vertical $spacing_dbu]] {
    lassign $gap size first second
    set qualifies 0
    foreach edge [list $first $second] {
      set length [expr { [lindex $edge 2] - [lindex $edge 1] }]
      if { $length >= $shortest && $length < $longest } {
        set qualifies 1
      }
    }
    if { !$qualifies } {
      continue
    }
    if { $count < 5 } {
      puts "supply shapes: $rule_name gap of [format %.3f [dbu_to_um $size]] um between edges\
        [format_um [lrange $first 0 2]] and [format_um [lrange $second 0 2]] (position, from, to)"
    }
    incr count
  }
  if { $judged } {
    puts "supply shapes: $count M8 gaps under $spacing um beside an edge of the $rule_name length"
    incr shape_faults $count
  } else {
    puts "supply shapes: $count M8 gaps under $spacing um beside an edge of the $rule_name length, counted only"
  }
}
if { $shape_faults > 0 } {
  utl::error FLW 926 "$shape_faults supply shape faults on M7 and M8"
}
puts "supply shapes: M7 and M8 pass"

# Lay the bumps on a 50 um checkerboard, anchored by a VDD bump at the centre of the core's width, half a pitch north
# of the middle of the macro band. Two rows then lie over the macros, and the column at the core's centre has a VDD
# bump just north of the header buffer macros and a VSS bump just south of them. Anchored at the middle of the band,
# the header buffer macros were the worst points of both rails in run route-11.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [dbu_to_um [$die xMax]]
set die_y1 [dbu_to_um [$die yMax]]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [macro_band_box] band_x0 band_y0 band_x1 band_y1
set pitch $::env(BUMP_PITCH)
set half [expr { $::env(BUMP_SIZE) / 2.0 }]
set anchor_x [expr { ($core_x0 + $core_x1) / 2.0 }]
set anchor_y [expr { ($band_y0 + $band_y1 + $pitch) / 2.0 }]
set bumps {}
for { set column -5 } { $column <= 5 } { incr column } {
  for { set row -5 } { $row <= 5 } { incr row } {
    set x [expr { $anchor_x + $column * $pitch }]
    set y [expr { $anchor_y + $row * $pitch }]
    if { $x - $half < 0 || $y - $half < 0 || $x + $half > $die_x1 || $y + $half > $die_y1 } {
      continue
    }
    set net [expr { ($column + $row) % 2 == 0 ? "VDD" : "VSS" }]
    lappend bumps [list $net $x $y]
  }
}

# Collect the M9 straps of each rail
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] && [$shape getTechLayer] == $m9 } {
        lappend straps($net_name) [list [dbu_to_um [$shape xMin]] [dbu_to_um [$shape xMax]]]
      }
    }
  }
}

# Feed each bump over its footprint: points every 2.5 um along each strap of its rail under the pad
set csv [open $::env(BUMP_FILE_STEM).csv w]
puts $csv "# Bump pads of tenon_ogw, written by flow/pdn_checks.tcl: net, layer, centre x and y, size (um)"
puts $csv "net,layer,x,y,size"
set points(VDD) {}
set points(VSS) {}
foreach bump $bumps {
  lassign $bump net x y
  puts $csv [format "%s,M9,%.3f,%.3f,%s" $net $x $y $::env(BUMP_SIZE)]
  set fed 0
  foreach strap $straps($net) {
    lassign $strap strap_x0 strap_x1
    set strap_x [expr { ($strap_x0 + $strap_x1) / 2.0 }]
    if { $strap_x < $x - $half || $strap_x > $x + $half } {
      continue
    }
    for { set step 0 } { $step <= 10 } { incr step } {
      lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x [expr { $y - $half + 2.5 * $step }]]
    }
    incr fed
  }
  if { $fed == 0 } {
    utl::error FLW 922 "No $net strap under the bump at ($x, $y)"
  }
  puts [format "bump: %s at (%.3f, %.3f), %d straps under the pad" $net $x $y $fed]
}
close $csv

set toml [open $::env(BUMP_FILE_STEM).toml w]
puts $toml "# Feed points of the bump pads for the \[power\] table, written by flow/pdn_checks.tcl"
foreach net_name {VDD VSS} {
  puts $toml "sources.$net_name = \[[join $points($net_name) {, }]\]"
}
close $toml
puts "bumps: [llength $bumps] pads written to $::env(BUMP_FILE_STEM).csv and .toml"
