# Routed design checks

# Sourced by scripts/check_floorplan.tcl with CHECK_STAGE=route, after the placement items, on the same database. Also
# reads CHECK_SDC (the functional constraints), PLATFORM_DIR, CHECK_LIBRARIES_SLOW and CHECK_LIBRARIES_FAST (each
# corner's Liberty files as the flow reads them), CHECK_RC_RULES (the extraction rules) and CHECK_WORK (for the SPEF).

foreach name {CHECK_SDC PLATFORM_DIR CHECK_LIBRARIES_SLOW CHECK_LIBRARIES_FAST CHECK_RC_RULES CHECK_WORK} {
  if { ![info exists ::env($name)] } {
    stop "$name is not set"
  }
}
set sdc_path $::env(CHECK_SDC)
set work_dir $::env(CHECK_WORK)
source [file join [file dirname $config_path] views_database.tcl]

# Walk every routed wire once: length by net and layer, layers of wires and vias, shapes in the keep-out
progress "walking the routed wires"
set keepout_dbu {}
foreach value $keepout {
  lappend keepout_dbu [expr { round($value * $dbu) }]
}
lassign $keepout_dbu keepout_x0 keepout_y0 keepout_x1 keepout_y1
set layer_cache [dict create]
proc layer_entry { layer } {
  global layer_cache
  if { ![dict exists $layer_cache $layer] } {
    dict set layer_cache $layer [list [$layer getName] [$layer getRoutingLevel]]
  }
  return [dict get $layer_cache $layer]
}

set net_length [dict create]
set layer_length [dict create]
set via_count [dict create]
set signal_nets 0
set routed_nets 0
set connected_nets 0
set unrouted_nets {}
set total_length 0
set wire_faults {}
set keepout_shapes 0
set keepout_nets {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  set supply [expr { [$net getSigType] in {POWER GROUND} }]
  set wire [$net getWire]
  if { !$supply } {
    incr signal_nets
    if { [$net getITermCount] + [$net getBTermCount] >= 2 } {
      incr connected_nets
      if { $wire eq "NULL" } {
        lappend unrouted_nets [$net getName]
      }
    }
  }
  if { $wire eq "NULL" } {
    continue
  }
  if { $supply } {
    lappend wire_faults "[$net getName] has routed wires"
    continue
  }
  incr routed_nets
  set length 0
  set inside 0
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lassign [layer_entry [$via getBottomLayer]] bottom_name bottom_level
        lassign [layer_entry [$via getTopLayer]] top_name top_level
        set layer_label "$bottom_name-$top_name"
        dict incr via_count $layer_label
        set lowest $bottom_level
        set highest $top_level
      } else {
        lassign [layer_entry [$shape getTechLayer]] layer_label lowest
        set highest $lowest
        set segment [$shape getLength]
        incr length $segment
        dict incr layer_length $layer_label $segment
      }
      if { $lowest < 1 || $highest > 7 } {
        lappend wire_faults "[$net getName] on $layer_label"
      }
      if { $lowest <= 4 && [$shape xMin] < $keepout_x1 && [$shape xMax] > $keepout_x0 && [$shape yMin] < $keepout_y1 \
             && [$shape yMax] > $keepout_y0 } {
        incr inside
      }
    }
  }
  dict set net_length [$net getName] $length
  incr total_length $length
  if { $inside > 0 } {
    incr keepout_shapes $inside
    lappend keepout_nets [$net getName]
  }
}
set routed [expr { $routed_nets > 0 }]
set fully_routed [expr { $routed && [llength $unrouted_nets] == 0 }]
set no_routing "no routing: none of $signal_nets signal nets has a routed wire"
set partly_routed "partly routed: [llength $unrouted_nets] of $connected_nets connected signal nets have no wire, [join [lrange $unrouted_nets 0 2] {, }]"
progress [format "%d of %d signal nets routed, %d connected ones unrouted, %.0f um of signal wire" $routed_nets $signal_nets \
  [llength $unrouted_nets] [um $total_length]]

# Keep-out: no signal wire or via touches M1 to M4 inside it
if { !$routed } {
  report_item keepout_free_of_routing 0 $no_routing
} else {
  report_item keepout_free_of_routing [expr { $keepout_shapes == 0 }] \
    "$keepout_shapes wire or via shapes on M1 to M4 inside[expr { $keepout_shapes == 0 ? "" : ", nets [join [lrange $keepout_nets 0 4] {, }]" }]"
}

# Signal wires and vias between M1 and M7, and no routed wire on a supply net, whose special wires routing_layers
# checks
if { !$routed } {
  report_item signal_wire_layers 0 $no_routing
} else {
  set by_layer {}
  foreach layer_name [lsort [dict keys $layer_length]] {
    lappend by_layer [format "%s %.0f" $layer_name [um [dict get $layer_length $layer_name]]]
  }
  set via_total 0
  foreach count [dict values $via_count] {
    incr via_total $count
  }
  report_item signal_wire_layers [expr { [llength $wire_faults] == 0 }] \
    [format "um by layer: %s; %d vias%s" [join $by_layer ", "] $via_total \
      [expr { [llength $wire_faults] == 0 ? "" : "; [llength $wire_faults] faults, [join [lrange $wire_faults 0 4] {, }]" }]]
}

# Scan-only wiring
# A net is scan-only when all that it feeds is the scan path: SI pins, lockup latch D pins, scan_out ports, or
# buffers whose own output nets are scan-only. Each scan sink is followed back through buffers while the nets stay
# scan-only, and all their routed length counts. Most SI pins hang on a flop output that also feeds functional logic;
# on such a shared net only the branch that serves the scan pin alone counts, from the pin back along the routed
# tree to the first junction or other pin.
set lockup_insts [dict create]
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
    set source [source_inst [$inst findITerm SI]]
    if { $source ne "NULL" && [regexp {^(DLL|DHL)} [[$source getMaster] getName]] } {
      dict set lockup_insts [$source getName] 1
    }
  }
}

proc scan_sink { iterm } {
  global lockup_insts
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  if { $pin_name eq "SI" && [string match SDF* [[$inst getMaster] getName]] } {
    return 1
  }
  return [expr { $pin_name eq "D" && [dict exists $lockup_insts [$inst getName]] }]
}

set scan_only_memo [dict create]
proc scan_only { net } {
  global scan_only_memo
  set name [$net getName]
  if { [dict exists $scan_only_memo $name] } {
    return [dict get $scan_only_memo $name]
  }
  dict set scan_only_memo $name 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    incr loads
    if { [scan_sink $iterm] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      set output [[$inst findITerm Y] getNet]
      if { $output ne "NULL" && [scan_only $output] } {
        continue
      }
    }
    return 0
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "OUTPUT" } {
      incr loads
      if { ![string match scan_out* [$bterm getName]] } {
        return 0
      }
    }
  }
  dict set scan_only_memo $name [expr { $loads > 0 }]
  return [expr { $loads > 0 }]
}

# Collect scan-only nets, and the shared nets with the scan pin that they feed
set scan_nets [dict create]
set shared_sinks {}
proc follow_scan_path { net sink } {
  global scan_nets shared_sinks buffer_depth
  for { set depth 0 } { $depth < $buffer_depth && $net ne "NULL" } { incr depth } {
    if { ![scan_only $net] } {
      lappend shared_sinks [list $net $sink]
      return
    }
    dict set scan_nets [$net getName] 1
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      return
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
}

# Read a routed wire as a graph of nodes {x y layer}, each with its neighbours and the distance to them in dbu
set decoder_codes [dict create]
foreach code {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set decoder_codes [set ::odb::dbWireDecoder_$code] $code
}
set decoder [odb::dbWireDecoder]
proc wire_graph { wire } {
  global decoder_codes decoder
  set graph [dict create]
  set ids [dict create]
  $decoder begin $wire
  set previous ""
  set layer ""
  while { 1 } {
    set code [dict get $decoder_codes [$decoder next]]
    if { $code eq "END_DECODE" } {
      break
    }
    set node ""
    switch -- $code {
      PATH - SHORT - VWIRE {
        set layer [[$decoder getLayer] getName]
        set previous ""
      }
      JUNCTION {
        set layer [[$decoder getLayer] getName]
        set previous [dict get $ids [$decoder getJunctionValue]]
      }
      POINT - POINT_EXT {
        lassign [$decoder getPoint] x y
        set node [list $x $y $layer]
      }
      VIA - TECH_VIA {
        set via [expr { $code eq "VIA" ? [$decoder getVia] : [$decoder getTechVia] }]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr { $layer eq $bottom ? [[$via getTopLayer] getName] : $bottom }]
        set node [list {*}[lrange $previous 0 1] $layer]
      }
    }
    if { $node eq "" } {
      continue
    }
    dict set ids [$decoder getJunctionId] $node
    if { $previous ne "" && $previous ne $node } {
      set distance [expr { abs([lindex $node 0] - [lindex $previous 0]) + abs([lindex $node 1] - [lindex $previous 1]) }]
      dict set graph $previous $node $distance
      dict set graph $node $previous $distance
    } elseif { ![dict exists $graph $node] } {
      dict set graph $node [dict create]
    }
    set previous $node
  }
  return $graph
}

proc inside { node box } {
  lassign $node x y
  lassign $box x0 y0 x1 y1
  return [expr { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 }]
}

proc term_box { term } {
  set box [$term getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Measure the branch that serves one pin alone: from its end of the tree back to the first junction or other pin.
# A node that lies inside another segment also ends the branch, since a join there need not be a node of the wire.
proc branch_length { graph sink other_boxes } {
  set box [term_box $sink]
  set node ""
  dict for {candidate neighbours} $graph {
    if { [dict size $neighbours] == 1 && [inside $candidate $box] } {
      set node $candidate
      break
    }
  }
  if { $node eq "" } {
    return 0
  }
  set length 0
  set previous ""
  while { 1 } {
    set onward [dict remove [dict get $graph $node] $previous]
    if { [dict size $onward] != 1 } {
      return $length
    }
    lassign [dict keys $onward] next
    lassign $node x0 y0 layer
    lassign $next x1 y1
    foreach other [dict keys $graph] {
      lassign $other x y other_layer
      if { $other ne $node && $other ne $next && $other_layer eq $layer && $x >= min($x0, $x1) && $x <= max($x0, $x1) \
             && $y >= min($y0, $y1) && $y <= max($y0, $y1) } {
        return $length
      }
    }
    incr length [dict get $onward $next]
    set previous $node
    set node $next
    if { [dict size [dict get $graph $node]] != 2 } {
      return $length
    }
    foreach other_box $other_boxes {
      if { [inside $node $other_box] } {
        return $length
      }
    }
  }
}

proc routed_length { names } {
  global net_length
  set sum 0
  foreach name $names {
    if { [dict exists $net_length $name] } {
      incr sum [dict get $net_length $name]
    }
  }
  return $sum
}

if { !$routed } {
  report_item scan_wiring 0 $no_routing
} elseif { !$fully_routed } {
  report_item scan_wiring 0 $partly_routed
} else {
  progress "tracing the scan path nets"
  foreach inst $scan_flops {
    set sink [$inst findITerm SI]
    follow_scan_path [$sink getNet] $sink
  }
  foreach name [dict keys $lockup_insts] {
    set sink [[$block findInst $name] findITerm D]
    follow_scan_path [$sink getNet] $sink
  }
  foreach bterm [$block getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      follow_scan_path [$bterm getNet] $bterm
    }
  }
  set scan_length [routed_length [dict keys $scan_nets]]

  progress "measuring the scan branches of [llength $shared_sinks] shared nets"
  set branch_total 0
  set unmatched 0
  foreach entry $shared_sinks {
    lassign $entry net sink
    set graph [wire_graph [$net getWire]]
    set other_boxes {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      if { $term ne $sink } {
        lappend other_boxes [term_box $term]
      }
    }
    set branch [branch_length $graph $sink $other_boxes]
    incr branch_total $branch
    if { $branch == 0 } {
      incr unmatched
    }
  }

  # Measure the scan enable tree for the record; it is a test control, not chain wiring
  set enable_length 0
  set enable_port [$block findBTerm scan_en]
  if { $enable_port ne "NULL" } {
    set pending [list [$enable_port getNet]]
    set seen [dict create]
    while { [llength $pending] > 0 } {
      set pending [lassign $pending net]
      if { $net eq "NULL" || [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    set enable_length [routed_length [dict keys $seen]]
  }
  set scan_share [expr { 100.0 * ($scan_length + $branch_total) / $total_length }]
  report_item scan_wiring [expr { [dict size $scan_nets] + [llength $shared_sinks] > 0 && $scan_share < 5.0 }] \
    [format "%.2f%% of %.0f um routed signal wire (limit 5%%): %.0f um in %d scan-only nets, %.0f um of scan branches on %d shared nets (%d with none); scan_en tree %.0f um not counted" \
      $scan_share [um $total_length] [um $scan_length] [dict size $scan_nets] [um $branch_total] [llength $shared_sinks] \
      $unmatched [um $enable_length]]
}

# Clock arrival at the port registers
# The registers behind hin_* inputs and ahead of hout_* and punt_* outputs are timed with both corners' Liberty, the
# flow's derates and layer resistance, and the functional constraints with propagated clocks. The item reports their
# arrival range and insertion delay and fails only where they can't be measured. Their skew is held by the sign-off's
# clock check.

proc arrival_figures { values } {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
  return [format "%.1f to %.1f ps (range %.1f ps, mean %.1f ps)" $low $high [expr { $high - $low }] $mean]
}

if { [catch { database_has_clock_tree clk } clock_tree] || !$clock_tree } {
  report_item port_register_clocks 0 "no clock tree: the clk port's net reaches registers or clock gates directly"
} else {
  progress "loading the slow and fast corners"
  set parasitics none
  set timing_failed [catch {
    # Silence the kit's known Liberty warnings, and those of arcs missing in one corner and of the macro libraries
    # that both corners read
    source [file join $::env(PLATFORM_DIR) liberty_suppressions.tcl]
    foreach id {1111 1140} {
      suppress_message STA $id
    }
    define_corners slow fast
    foreach corner {slow fast} {
      set libraries $::env(CHECK_LIBRARIES_[string toupper $corner])
      if { [llength $libraries] == 0 } {
        error "no Liberty files for the $corner corner"
      }
      foreach path $libraries {
        read_liberty -corner $corner $path
      }
    }
    source [file join [file dirname $config_path] stage_settings.tcl]

    # Extract the routed wires, or estimate from placement before routing. The SPEF is read again after the
    # constraints, whose port loads a parasitics read before them would miss.
    if { $fully_routed } {
      progress "extracting parasitics"
      file mkdir $work_dir
      set spef_path [file join $work_dir check_route.spef]
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)
      write_spef $spef_path
      read_spef $spef_path
      set parasitics "extracted"
    }
    progress "reading $sdc_path with propagated clocks"
    set ::clock_tree_built 1
    source $sdc_path
    if { $fully_routed } {
      read_spef $spef_path
    } else {
      estimate_parasitics -placement
      set parasitics "estimated from placement"
    }
  } timing_message]
  if { $timing_failed } {
    report_item port_register_clocks 0 "cannot time the design: [lindex [split $timing_message \n] 0]"
  } else {
    progress "finding the port registers"
    set hin_inputs [get_ports -quiet hin_* -filter "direction == input"]
    set outputs [get_ports -quiet {hout_* punt_*} -filter "direction == output"]
    set sides [dict create]
    dict set sides input [get_fanout -from $hin_inputs -flat -endpoints_only -only_cells]
    dict set sides output [get_fanin -to $outputs -flat -startpoints_only -only_cells]
    set clock_faults {}
    set arrivals [dict create]
    set port_registers [dict create]
    dict for {side cells} $sides {
      foreach cell $cells {
        set name [get_full_name $cell]
        if { [catch { get_property $cell ref_name } master_name] || ![regexp {^(DFF|SDF)} $master_name] } {
          continue
        }
        set edge [expr { [regexp {^(DFFL|SDFL)} $master_name] ? "fall" : "rise" }]
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
        if { [llength $clock_pin] != 1 } {
          lappend clock_faults "$name has no clock pin"
          continue
        }
        set late [get_property $clock_pin arrival_max_$edge]
        set early [get_property $clock_pin arrival_min_$edge]
        if { ![string is double -strict $late] || ![string is double -strict $early] } {
          lappend clock_faults "$name unclocked"
          continue
        }
        dict lappend arrivals $side,slow $late
        dict lappend arrivals $side,fast $early
        if { ![dict exists $port_registers $name] } {
          dict set port_registers $name 1
          dict lappend arrivals all,slow $late
          dict lappend arrivals all,fast $early
        }
      }
      if { ![dict exists $arrivals $side,slow] } {
        lappend clock_faults "no $side port registers found"
      }
    }

    # Take every clk register's arrival alike, for comparison
    set register_slow {}
    set register_fast {}
    foreach cell [all_registers -clock [get_clocks clk] -edge_triggered -cells] {
      if { [catch { get_property $cell ref_name } master_name] || ![regexp {^(DFF|SDF)} $master_name] } {
        continue
      }
      set edge [expr { [regexp {^(DFFL|SDFL)} $master_name] ? "fall" : "rise" }]
      set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
      if { [llength $clock_pin] == 1 && [string is double -strict [get_property $clock_pin arrival_max_$edge]] } {
        lappend register_slow [get_property $clock_pin arrival_max_$edge]
        lappend register_fast [get_property $clock_pin arrival_min_$edge]
      }
    }
    if { [llength $register_slow] == 0 } {
      lappend clock_faults "no register has a clock arrival"
    }
    if { [llength $clock_faults] > 0 } {
      report_item port_register_clocks 0 "parasitics $parasitics; [lrange $clock_faults 0 4]"
    } else {
      dict set arrivals every,slow $register_slow
      dict set arrivals every,fast $register_fast
      foreach side {input output all every} {
        progress [format "%s registers (%d), clock arrival slow late %s, fast early %s" \
          [dict get {input "input port" output "output port" all "all port" every "all clk"} $side] \
          [llength [dict get $arrivals $side,slow]] [arrival_figures [dict get $arrivals $side,slow]] \
          [arrival_figures [dict get $arrivals $side,fast]]]
      }
      set slow_values [dict get $arrivals all,slow]
      set fast_values [dict get $arrivals all,fast]
      set slow_skew [expr { [tcl::mathfunc::max {*}$slow_values] - [tcl::mathfunc::min {*}$slow_values] }]
      set fast_skew [expr { [tcl::mathfunc::max {*}$fast_values] - [tcl::mathfunc::min {*}$fast_values] }]
      report_item port_register_clocks 1 \
        [format "%d port registers, insertion %.1f to %.1f ps slow late (skew %.1f ps), %.1f to %.1f ps fast early (skew %.1f ps); parasitics %s" \
          [llength $slow_values] [tcl::mathfunc::min {*}$slow_values] [tcl::mathfunc::max {*}$slow_values] $slow_skew \
          [tcl::mathfunc::min {*}$fast_values] [tcl::mathfunc::max {*}$fast_values] $fast_skew $parasitics]
    }
  }
}
