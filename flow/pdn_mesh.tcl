# M8 straps over the rails

# Draw an M8 strap over every rail, of the rail's own net, and join it to the M9 straps of that net. pdngen cannot
# place straps that follow the rails, and with M8 straps of its own it builds no stack from the rails to M9 at all.
# The straps are 0.23 um wide, so that neighbours keep the 0.04 um M8 spacing and the other net's stack pads on the
# next rail (0.08 um tall) stay 0.115 um away. A wider strap is cut at every stack of the other net, into pieces too
# short to join two M9 straps of its own net, which leaves M9 without an east-west partner.
source $::env(FLOW_DIR)/floorplan_lib.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set v8 [$tech findLayer V8]
set m9 [$tech findLayer M9]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set strap_pitch 0.54
set half_width 0.115
set clearance 0.05
set end_clearance 0.12

# Return a net's M8 footprints, M9 straps and M8-to-M9 cuts
proc supply_shapes { net_name } {
  set m8_boxes {}
  set m9_straps {}
  set v8_boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      set box [list [dbu_to_um [$shape xMin]] [dbu_to_um [$shape yMin]] [dbu_to_um [$shape xMax]] [dbu_to_um [$shape yMax]]]
      if { [$shape isVia] } {
        set via [$shape getBlockVia]
        if { $via eq "NULL" } {
          set via [$shape getTechVia]
        }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if { $bottom eq "M8" || $top eq "M8" } {
          lappend m8_boxes $box
        }
        if { $bottom eq "M8" && $top eq "M9" } {
          lappend v8_boxes $box
        }
      } elseif { [[$shape getTechLayer] getName] eq "M8" } {
        lappend m8_boxes $box
      } elseif { [[$shape getTechLayer] getName] eq "M9" } {
        lappend m9_straps $box
      }
    }
  }
  return [list $m8_boxes $m9_straps $v8_boxes]
}

# Make the via array that joins a 0.23 um M8 strap to an M9 strap, 2 x 10 cuts at a 0.114 um pitch
proc strap_via { } {
  set block [ord::get_db_block]
  set via [$block findVia tenon_m8_m9_strap]
  if { $via ne "NULL" } {
    return $via
  }
  set tech [ord::get_db_tech]
  set via [odb::dbVia_create $block tenon_m8_m9_strap]
  $via setViaGenerateRule [$tech findViaGenerateRule M9_M8]
  set params [$via getViaParams]
  $params setBottomLayer [$tech findLayer M8]
  $params setCutLayer [$tech findLayer V8]
  $params setTopLayer [$tech findLayer M9]
  $params setXCutSize [um_to_dbu 0.04]
  $params setYCutSize [um_to_dbu 0.04]
  $params setXCutSpacing [um_to_dbu 0.074]
  $params setYCutSpacing [um_to_dbu 0.074]
  $params setXBottomEnclosure [um_to_dbu 0.02]
  $params setYBottomEnclosure [um_to_dbu 0.02]
  $params setXTopEnclosure [um_to_dbu 0.02]
  $params setYTopEnclosure [um_to_dbu 0.02]
  $params setNumCutRows 2
  $params setNumCutCols 10
  $via setViaParams $params
  return $via
}

# Sort boxes by the straps that they come near, so that each strap looks only at its own
proc bin_by_strap { boxes base pitch reach } {
  set bins [dict create]
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set first [expr { int(ceil(($by0 - $reach - $base) / $pitch)) }]
    set last [expr { int(floor(($by1 + $reach - $base) / $pitch)) }]
    for { set index $first } { $index <= $last } { incr index } {
      dict lappend bins $index $box
    }
  }
  return $bins
}

# Thin the rail stacks to every second M9 strap of each rail, alternating from one rail of a net to the next, so
# that each strap still feeds every second rail of its net. A stack and its pads on M3 to M7 stood under every strap
# on every rail, and the router's first pass of route-11 left a quarter of its violations away from its own worker
# edges at those stack columns. Fed every 12 um, a rail drops i r L^2 / 8 = 0.7 mV, and the M8 strap over it joins
# its stacks on top.
proc thin_rail_stacks { net_name first_rail } {
  set block [ord::get_db_block]
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set straps {}
  set rails [dict create]
  set stacks [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] } {
        set layer [[$shape getTechLayer] getName]
        # Take a stack's minimum-area patches with its cuts
        if { [$shape getWireShapeType] eq "DRCFILL" } {
          set x [format %.3f [dbu_to_um [expr { ([$shape xMin] + [$shape xMax]) / 2 }]]]
          set y [format %.3f [dbu_to_um [expr { ([$shape yMin] + [$shape yMax]) / 2 }]]]
          dict lappend stacks "$x $y" [list $layer $shape]
        } elseif { $layer eq "M9" } {
          lappend straps [list [dbu_to_um [$shape xMin]] [dbu_to_um [$shape xMax]]]
        } elseif { $layer eq "M2" } {
          set y [format %.3f [dbu_to_um [expr { ([$shape yMin] + [$shape yMax]) / 2 }]]]
          dict lappend rails $y [list [dbu_to_um [$shape xMin]] [dbu_to_um [$shape xMax]]]
        }
        continue
      }
      set via [$shape getBlockVia]
      if { $via eq "NULL" } {
        set via [$shape getTechVia]
      }
      set bottom [[$via getBottomLayer] getName]
      if { ![regexp {^M[2-8]$} $bottom] } {
        continue
      }
      set x [format %.3f [dbu_to_um [expr { ([$shape xMin] + [$shape xMax]) / 2 }]]]
      set y [format %.3f [dbu_to_um [expr { ([$shape yMin] + [$shape yMax]) / 2 }]]]
      dict lappend stacks "$x $y" [list $bottom $shape]
    }
  }
  set straps [lsort -real -index 0 $straps]

  # Sort the rail stacks by the rail piece under them, since a piece between macros may cross a single strap
  set pieces [dict create]
  dict for {point vias} $stacks {
    lassign $point x y
    # Leave stacks that do not start on a rail, such as the macros' stacks from M4
    if { [lsearch -index 0 $vias M2] < 0 } {
      continue
    }
    set piece ""
    foreach span [expr { [dict exists $rails $y] ? [dict get $rails $y] : {} }] {
      if { $x >= [lindex $span 0] && $x <= [lindex $span 1] } {
        set piece "$y [lindex $span 0]"
      }
    }
    if { $piece eq "" } {
      utl::error FLW 933 "Rail stack of $net_name at ($x, $y) stands on no M2 rail"
    }
    set rail [expr { round(($y - $core_y0 - $first_rail) / 0.54) }]
    set strap [lsearch -exact [lmap box $straps { expr { $x >= [lindex $box 0] && $x <= [lindex $box 1] } }] 1]
    if { $strap < 0 } {
      utl::error FLW 934 "Rail stack of $net_name at ($x, $y) lies under no M9 strap"
    }
    dict lappend pieces $piece [list $x [expr { ($rail + $strap) % 2 == 0 }] $vias]
  }

  # Remove the odd stacks of each piece, but keep the piece's first and last stack, and every stack of a piece that
  # would keep none. Without its end stack, the end of a rail piece hangs up to 12 um from the nearest stack.
  set removed 0
  set kept 0
  set ends 0
  dict for {piece entries} $pieces {
    set entries [lsort -real -index 0 $entries]
    set last [expr { [llength $entries] - 1 }]
    set keep_all [expr { [lsearch -index 1 $entries 1] < 0 }]
    set index 0
    foreach entry $entries {
      lassign $entry x keep vias
      set end [expr { $index == 0 || $index == $last }]
      incr index
      if { $keep || $keep_all || $end } {
        incr kept
        if { !$keep && !$keep_all } {
          incr ends
        }
        continue
      }
      foreach via $vias {
        odb::dbSBox_destroy [lindex $via 1]
      }
      incr removed
    }
  }
  puts "power grid: $net_name rail stacks thinned, $kept kept ($ends of them at rail ends) and $removed removed"
}

thin_rail_stacks VDD 0.27
thin_rail_stacks VSS 0.0

# Split M7 pads

# Return the cuts of a row, sorted west to east, in groups of at most six, as even as the count allows. Six cuts at
# the 0.114 um pitch make a 0.602 um pad, inside the kit's 0.64 um limit on the width of an M7 shape across, and the
# pads of two groups stay 0.082 um apart.
proc cut_groups { cuts } {
  set cuts [lsort -integer -index 0 $cuts]
  set count [llength $cuts]
  set groups [expr { ($count + 5) / 6 }]
  set result {}
  set first 0
  for { set group 0 } { $group < $groups } { incr group } {
    set size [expr { ($count - $first) / ($groups - $group) + (($count - $first) % ($groups - $group) > 0) }]
    lappend result [lrange $cuts $first [expr { $first + $size - 1 }]]
    incr first $size
  }
  return $result
}

# Redraw each supply via whose M7 pad is wider than 0.64 um as one via per group of its cuts, each with the group's
# M7 pad and the whole of the other pads. pdngen sizes a macro stack to the whole overlap of the M4 pin and the M9
# strap, so that the V6 and V7 arrays of a 2.0 um strap draw M7 pads 1.97 um wide across a vertical layer. Every
# cut stays, and the V6 and V7 groups over the same cuts join through their pads. Each group is a via of its own,
# centred on its cuts, since check_power_grid joins a via's layers only at the via's origin and finds the other M7
# pads of a shared via unconnected.
proc group_vias { block name cut_layer cuts others m7_pads } {
  set tech [ord::get_db_tech]
  set vias {}
  foreach group [cut_groups $cuts] pad $m7_pads {
    set offset [expr { ([lindex $group 0 0] + [lindex $group end 2]) / 2 }]
    set via_name "${name}_[llength $vias]"
    set via [$block findVia $via_name]
    if { $via eq "NULL" } {
      set via [odb::dbVia_create $block $via_name]
      foreach other $others {
        lassign $other layer rect
        lassign $rect x0 y0 x1 y1
        odb::dbBox_create $via $layer [expr { $x0 - $offset }] $y0 [expr { $x1 - $offset }] $y1
      }
      lassign $pad x0 y0 x1 y1
      odb::dbBox_create $via [$tech findLayer M7] [expr { $x0 - $offset }] $y0 [expr { $x1 - $offset }] $y1
      foreach cut $group {
        lassign $cut x0 y0 x1 y1
        odb::dbBox_create $via $cut_layer [expr { $x0 - $offset }] $y0 [expr { $x1 - $offset }] $y1
      }
    }
    lappend vias [list $via $offset]
  }
  return $vias
}

# Return the M7 pad of each group of cuts, with the enclosure of the whole pad
proc group_pads { cuts pad } {
  lassign $pad pad_x0 pad_y0 pad_x1 pad_y1
  set west [expr { [lindex [lsort -integer -index 0 $cuts] 0 0] - $pad_x0 }]
  set east [expr { $pad_x1 - [lindex [lsort -integer -index 2 $cuts] end 2] }]
  set pads {}
  foreach group [cut_groups $cuts] {
    set x0 [expr { [lindex $group 0 0] - $west }]
    set x1 [expr { [lindex $group end 2] + $east }]
    if { $x1 - $x0 > [um_to_dbu 0.64] } {
      utl::error FLW 935 "A group of [llength $group] cuts keeps an M7 pad wider than 0.64 um"
    }
    lappend pads [list $x0 $pad_y0 $x1 $pad_y1]
  }
  return $pads
}

proc split_m7_pads { net_name } {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set split 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if { ![$shape isVia] } {
        continue
      }
      set via [$shape getBlockVia]
      if { $via eq "NULL" } {
        continue
      }
      set pads {}
      set cuts {}
      set others {}
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if { $layer eq $m7 } {
          lappend pads $rect
        } elseif { [$layer getType] eq "CUT" } {
          set cut_layer $layer
          lappend cuts $rect
        } else {
          lappend others [list $layer $rect]
        }
      }
      if { [llength $pads] != 1 || [lindex $pads 0 2] - [lindex $pads 0 0] <= [um_to_dbu 0.64] } {
        continue
      }
      set vias [group_vias $block "[$via getName]_m7" $cut_layer $cuts $others [group_pads $cuts [lindex $pads 0]]]
      set origin [$via getBBox]
      set x [expr { [$shape xMin] - [$origin xMin] }]
      set y [expr { [$shape yMin] - [$origin yMin] }]
      set type [$shape getWireShapeType]
      odb::dbSBox_destroy $shape
      foreach group_via $vias {
        lassign $group_via group offset
        odb::dbSBox_create $swire $group [expr { $x + $offset }] $y $type
      }
      incr split
    }
  }
  puts "power grid: $net_name M7 pads split on $split vias"
}

split_m7_pads VDD
split_m7_pads VSS

lassign [supply_shapes VDD] vdd_m8 vdd_m9 vdd_v8
lassign [supply_shapes VSS] vss_m8 vss_m9 vss_v8

# Bridge stack pads to the straps

# Return the M8 rectangles that join each stack pad near a strap of its own net to that strap, so that the merged
# shape keeps no step or gap under 0.04 um. A macro stack's M8 pad lies at its M4 pin, on a 1.536 um pitch that does
# not follow the 0.54 um strap pitch: a pad that stands 0.025 um out of a strap leaves edges shorter than the kit's
# 0.04 um feature length, and one 0.021 um off it a gap under the 0.04 um spacing. The bridge runs over the pad's
# width from inside the strap to 0.04 um out of it or to the pad's far side. The other net's strap is cut around it.
proc stack_bridges { net_name first_rail } {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set limit 0.04
  set inside 0.01
  set pads [dict create]
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        set via [$shape getBlockVia]
        if { $via eq "NULL" } {
          set via [$shape getTechVia]
        }
        set origin [$via getBBox]
        set dx [expr { [$shape xMin] - [$origin xMin] }]
        set dy [expr { [$shape yMin] - [$origin yMin] }]
        set boxes {}
        foreach box [$via getBoxes] {
          if { [[$box getTechLayer] getName] eq "M8" } {
            lappend boxes [list [expr { [$box xMin] + $dx }] [expr { [$box yMin] + $dy }] \
              [expr { [$box xMax] + $dx }] [expr { [$box yMax] + $dy }]]
          }
        }
      } elseif { [[$shape getTechLayer] getName] eq "M8" } {
        set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      } else {
        continue
      }
      # Take the M8 pads and patches of one stack together, by their common centre
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set key "[expr { $x0 + $x1 }] [expr { $y0 + $y1 }]"
        if { [dict exists $pads $key] } {
          lassign [dict get $pads $key] px0 py0 px1 py1
          set box [list [expr { min($x0, $px0) }] [expr { min($y0, $py0) }] [expr { max($x1, $px1) }] \
            [expr { max($y1, $py1) }]]
        }
        dict set pads $key $box
      }
    }
  }
  set bridges {}
  dict for {key box} $pads {
    lassign [lmap value $box { dbu_to_um $value }] x0 y0 x1 y1
    set index [expr { round((($y0 + $y1) / 2.0 - $core_y0 - $first_rail) / 0.54) }]
    foreach strap [list [expr { $index - 1 }] $index [expr { $index + 1 }]] {
      set center [expr { $core_y0 + $first_rail + $strap * 0.54 }]
      set low [expr { $center - 0.115 }]
      set high [expr { $center + 0.115 }]
      # Reach up out of the strap's north edge, or down out of its south edge
      if { $y1 > $high + 1e-6 && $y0 < $high + $limit - 1e-6 && ($y0 > $high - 1e-6 || $y1 < $high + $limit - 1e-6) } {
        lappend bridges [list $x0 [expr { min($y0, $high - $inside) }] $x1 [expr { max($y1, $high + $limit) }]]
      }
      if { $y0 < $low - 1e-6 && $y1 > $low - $limit + 1e-6 && ($y1 < $low + 1e-6 || $y0 > $low - $limit + 1e-6) } {
        lappend bridges [list $x0 [expr { min($y0, $low - $limit) }] $x1 [expr { max($y1, $low + $inside) }]]
      }
    }
  }
  return $bridges
}

set vdd_bridges [stack_bridges VDD 0.27]
set vss_bridges [stack_bridges VSS 0.54]
lappend vdd_m8 {*}$vdd_bridges
lappend vss_m8 {*}$vss_bridges
foreach net_name {VDD VSS} bridges [list $vdd_bridges $vss_bridges] {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  foreach bridge $bridges {
    odb::dbSBox_create $swire $m8 {*}[lmap value $bridge { um_to_dbu $value }] STRIPE
  }
  puts "power grid: $net_name [llength $bridges] M8 bridges from stack pads to straps"
}
set via [strap_via]
set pieces 0
set joins 0
foreach net_name {VDD VSS} first_rail {0.27 0.54} other_m8 [list $vss_m8 $vdd_m8] own_m9 [list $vdd_m9 $vss_m9] \
  own_v8 [list $vdd_v8 $vss_v8] {
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  set base [expr { $core_y0 + $first_rail }]
  set other_bins [bin_by_strap $other_m8 $base $strap_pitch [expr { $half_width + $clearance }]]
  set own_bins [bin_by_strap $own_v8 $base $strap_pitch [expr { $half_width + 0.1 }]]
  for { set index 0 } { $base + $index * $strap_pitch < $core_y1 } { incr index } {
    set center [expr { $base + $index * $strap_pitch }]
    set low [expr { $center - $half_width }]
    set high [expr { $center + $half_width }]
    set other_near [expr { [dict exists $other_bins $index] ? [dict get $other_bins $index] : {} }]
    set own_near [expr { [dict exists $own_bins $index] ? [dict get $own_bins $index] : {} }]

    # Cut the strap around the other net's M8 shapes
    # A shape within 0.05 um of the strap's edges cuts it, so the other net's stack pads on the next rail, 0.115 um
    # away, do not. The cut leaves 0.12 um on each side, since the ends face the 60 to 80 nm sides of a bridge
    # (M8.S.4, 60 nm) and are 0.23 um edges themselves (M8.S.6, 120 nm).
    set blocked {}
    foreach box $other_near {
      lassign $box bx0 by0 bx1 by1
      if { $by1 > $low - $clearance && $by0 < $high + $clearance } {
        lappend blocked [list [expr { $bx0 - $end_clearance }] [expr { $bx1 + $end_clearance }]]
      }
    }
    set segments {}
    set start $core_x0
    foreach interval [lsort -real -index 0 $blocked] {
      lassign $interval cut_x0 cut_x1
      if { $cut_x0 > $start } {
        lappend segments [list $start $cut_x0]
      }
      set start [expr { max($start, $cut_x1) }]
    }
    if { $core_x1 > $start } {
      lappend segments [list $start $core_x1]
    }

    # Keep each piece that fully crosses an M9 strap of its own net, and join it there
    foreach segment $segments {
      lassign $segment seg_x0 seg_x1
      set crossings {}
      foreach strap $own_m9 {
        lassign $strap sx0 sy0 sx1 sy1
        if { $sx1 - $sx0 > 1.19 && $sx0 >= $seg_x0 && $sx1 <= $seg_x1 && $sy0 <= $low && $sy1 >= $high } {
          lappend crossings [list $sx0 $sx1]
        }
      }
      # Join each crossing by a rail stack already centred on the strap, or else by a new array where no other
      # cut is near, since cuts of two vias would collide
      set arrays {}
      set joined 0
      foreach crossing $crossings {
        lassign $crossing sx0 sx1
        set centred 0
        set near 0
        foreach box $own_near {
          lassign $box bx0 by0 bx1 by1
          if { $bx0 >= $sx1 + 0.1 || $bx1 <= $sx0 - 0.1 || $by0 >= $high + 0.1 || $by1 <= $low - 0.1 } {
            continue
          }
          set near 1
          set box_y [expr { ($by0 + $by1) / 2.0 }]
          if { $box_y > $low + 0.02 && $box_y < $high - 0.02 } {
            set centred 1
          }
        }
        if { $centred } {
          incr joined
        } elseif { !$near } {
          lappend arrays [expr { ($sx0 + $sx1) / 2.0 }]
        }
      }
      if { $joined + [llength $arrays] == 0 } {
        continue
      }
      odb::dbSBox_create $swire $m8 [um_to_dbu $seg_x0] [um_to_dbu $low] [um_to_dbu $seg_x1] [um_to_dbu $high] STRIPE
      incr pieces
      foreach array_x $arrays {
        odb::dbSBox_create $swire $via [um_to_dbu $array_x] [um_to_dbu $center] STRIPE
        incr joins
      }
    }
  }
}
puts "power grid: $pieces M8 strap pieces, $joins M8-M9 via arrays"

# Header buffer stacks

# Drop stacks from the M8 straps into the header buffer macros' M4 supply pins, between the stacks that pdngen drops
# from the M9 straps. A pin 8.2 um long otherwise takes its current through the one or two stacks under the M9 straps,
# and the header buffer macros were the worst points of both rails in run route-11. A stack goes wherever an M8 strap
# of the pin's own net covers its 1.2 um footprint, with its V7 cuts inside the 0.23 um strap.
set stack_step 1.3
set half_length 0.6
set reach 0.099
set stack_clearance 0.1

# Make a via of one row of cuts at a 0.114 um pitch, or one via per group of cuts (group_vias) where it has an M7
# pad, as a list of vias and their offsets in x
proc stack_via { name cut cut_size columns bottom bottom_size top top_size } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  lassign $cut_size cut_width cut_height
  set cuts {}
  for { set column 0 } { $column < $columns } { incr column } {
    set x [expr { ($column - ($columns - 1) / 2.0) * 0.114 }]
    lappend cuts [list [um_to_dbu [expr { $x - $cut_width / 2.0 }]] [um_to_dbu [expr { -$cut_height / 2.0 }]] \
      [um_to_dbu [expr { $x + $cut_width / 2.0 }]] [um_to_dbu [expr { $cut_height / 2.0 }]]]
  }
  set others {}
  set m7_pad {}
  foreach layer [list $bottom $top] size [list $bottom_size $top_size] {
    lassign $size width height
    set rect [list [um_to_dbu [expr { -$width / 2.0 }]] [um_to_dbu [expr { -$height / 2.0 }]] \
      [um_to_dbu [expr { $width / 2.0 }]] [um_to_dbu [expr { $height / 2.0 }]]]
    if { $layer eq "M7" } {
      set m7_pad $rect
    } else {
      lappend others [list [$tech findLayer $layer] $rect]
    }
  }
  if { $m7_pad ne "" } {
    return [group_vias $block $name [$tech findLayer $cut] $cuts $others [group_pads $cuts $m7_pad]]
  }
  set via [$block findVia $name]
  if { $via ne "NULL" } {
    return [list [list $via 0]]
  }
  set via [odb::dbVia_create $block $name]
  foreach other $others {
    lassign $other layer rect
    odb::dbBox_create $via $layer {*}$rect
  }
  foreach box $cuts {
    odb::dbBox_create $via [$tech findLayer $cut] {*}$box
  }
  return [list [list $via 0]]
}

# Return the parts of the spans that no blocked interval touches
proc free_spans { spans blocked } {
  foreach interval $blocked {
    lassign $interval block_x0 block_x1
    set remaining {}
    foreach span $spans {
      lassign $span x0 x1
      if { $block_x1 <= $x0 || $block_x0 >= $x1 } {
        lappend remaining $span
        continue
      }
      if { $block_x0 > $x0 } {
        lappend remaining [list $x0 $block_x0]
      }
      if { $block_x1 < $x1 } {
        lappend remaining [list $block_x1 $x1]
      }
    }
    set spans $remaining
  }
  return $spans
}

# Build the stack from M4 to M8 in the shapes of pdngen's macro stacks, with the single V5 cut that the M6_M5 rule
# allows. The M5 and M6 pads are as tall as the V5 pads, as pdngen's patches make them, since neither layer may bend.
# The eleven V6 and V7 cuts share two M7 pads, of six and five cuts.
set stack [concat \
  [stack_via tenon_stack_v4 V4 {0.024 0.024} 11 M4 {1.2 0.096} M5 {1.164 0.054}] \
  [stack_via tenon_stack_v5 V5 {0.024 0.032} 1 M5 {0.046 0.054} M6 {0.046 0.054}] \
  [stack_via tenon_stack_v6 V6 {0.032 0.032} 11 M6 {1.194 0.054} M7 {1.172 0.054}] \
  [stack_via tenon_stack_v7 V7 {0.032 0.032} 11 M7 {1.172 0.032} M8 {1.194 0.032}]]

# Collect each net's M8 straps and the footprints of its stacks on M4
foreach net_name {VDD VSS} {
  set m8_straps($net_name) {}
  set m4_vias($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      set box [list [dbu_to_um [$shape xMin]] [dbu_to_um [$shape yMin]] [dbu_to_um [$shape xMax]] [dbu_to_um [$shape yMax]]]
      if { [$shape isVia] } {
        set via [$shape getBlockVia]
        if { $via eq "NULL" } {
          set via [$shape getTechVia]
        }
        if { [[$via getBottomLayer] getName] eq "M4" } {
          lappend m4_vias($net_name) $box
        }
      } elseif { [[$shape getTechLayer] getName] eq "M8" && [$shape getDY] > [um_to_dbu 0.2] } {
        lappend m8_straps($net_name) $box
      }
    }
  }
}

set bank_stacks 0
set bank_pins 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeregfile_64x64" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net_name [[$iterm getNet] getName]
    set swire [lindex [[$iterm getNet] getSWires] 0]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set pin_x0 [dbu_to_um [$rect xMin]]
      set pin_x1 [dbu_to_um [$rect xMax]]
      set pin_y [dbu_to_um [expr { ([$rect yMin] + [$rect yMax]) / 2 }]]

      # Find where a strap within reach covers a footprint, away from the pin's own stacks
      set spans {}
      foreach box $m8_straps($net_name) {
        lassign $box x0 y0 x1 y1
        set span [list [expr { max($x0, $pin_x0) + $half_length }] [expr { min($x1, $pin_x1) - $half_length }]]
        if { abs(($y0 + $y1) / 2.0 - $pin_y) <= $reach && [lindex $span 0] <= [lindex $span 1] } {
          lappend spans $span
        }
      }
      set blocked {}
      foreach box $m4_vias($net_name) {
        lassign $box x0 y0 x1 y1
        if { $y0 < $pin_y && $y1 > $pin_y } {
          lappend blocked [list [expr { $x0 - $stack_clearance - $half_length }] [expr { $x1 + $stack_clearance + $half_length }]]
        }
      }

      # Place stacks from the west end of each free span
      set placed 0
      foreach span [free_spans $spans $blocked] {
        lassign $span x0 x1
        for { set x $x0 } { $x <= $x1 + 1e-6 } { set x [expr { $x + $stack_step }] } {
          foreach entry $stack {
            lassign $entry via offset
            odb::dbSBox_create $swire $via [expr { [um_to_dbu $x] + $offset }] [um_to_dbu $pin_y] STRIPE
          }
          incr placed
        }
      }
      incr bank_stacks $placed
      if { $placed > 0 } {
        incr bank_pins
      }
    }
  }
}
if { $bank_stacks == 0 } {
  utl::error FLW 943 "No M8-M4 stack fits a header buffer supply pin"
}
puts "power grid: $bank_stacks M8-M4 stacks on $bank_pins header buffer supply pins"

source $::env(FLOW_DIR)/pdn_checks.tcl
