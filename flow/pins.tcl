# Pin placement

source $::env(FLOW_DIR)/floorplan_lib.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set ::pin_die_x1 [dbu_to_um [$die xMax]]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [macro_band_box] band_x0 band_y0 band_x1 band_y1

# Return the port names that match a pattern, in bus order from the most significant bit
proc ports_matching { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if { [string match $pattern $name] && [[$bterm getNet] getSigType] ni {POWER GROUND} } {
      lappend names $name
    }
  }
  return [lsort -command compare_bus_bits $names]
}

proc compare_bus_bits { a b } {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
  if { $base_a ne $base_b } {
    return [string compare $base_a $base_b]
  }
  if { $bit_a eq "" } { set bit_a -1 }
  if { $bit_b eq "" } { set bit_b -1 }
  return [expr { $bit_b - $bit_a }]
}

# Spread pins evenly along an edge between two coordinates
proc spread_pins { names edge layer from to } {
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set step [expr { ($to - $from) / double($count) }]
  set position [expr { $from + $step / 2.0 }]
  foreach name $names {
    place_edge_pin $name $edge $layer $position
    set position [expr { $position + $step }]
  }
}

proc place_edge_pin { name edge layer position } {
  switch $edge {
    west {
      set location [list 0 $position]
      set size {0.24 0.024}
    }
    east {
      set location [list $::pin_die_x1 $position]
      set size {0.24 0.024}
    }
    south {
      set location [list $position 0]
      set size {0.024 0.24}
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Place the header input on the west edge and the header output on the east edge, over the south band
set hin_pins [concat [ports_matching hin_valid] [ports_matching hin_ready] [ports_matching hin_last] \
  [ports_matching hin_empty*] [ports_matching hin_meta*] [ports_matching hin_data*]]
set hout_pins [concat [ports_matching hout_valid] [ports_matching hout_ready] [ports_matching hout_last] \
  [ports_matching hout_empty*] [ports_matching hout_meta*] [ports_matching hout_data*]]
set south_top [expr { $band_y0 - 1.0 }]
spread_pins $hin_pins west $::env(PIN_LAYER_SIDES) [expr { $core_y0 + 0.5 }] $south_top
spread_pins $hout_pins east $::env(PIN_LAYER_SIDES) [expr { $core_y0 + 0.5 }] $south_top

# Place each scan chain's input and output together, chain 0 at the west end
set chains $::env(SCAN_CHAINS)
set chain_pitch [expr { ($core_x1 - $core_x0) / double($chains) }]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set center [expr { $core_x0 + ($chain + 0.5) * $chain_pitch }]
  place_edge_pin "scan_in\[$chain\]" south $::env(PIN_LAYER_SOUTH) [expr { $center - 0.96 }]
  place_edge_pin "scan_out\[$chain\]" south $::env(PIN_LAYER_SOUTH) [expr { $center + 0.96 }]
}

# Place the clock, reset and scan enable at the centre of the south edge, between the scan pairs
set center [expr { ($core_x0 + $core_x1) / 2.0 }]
place_edge_pin clk south $::env(PIN_LAYER_SOUTH) $center
place_edge_pin rst_n south $::env(PIN_LAYER_SOUTH) [expr { $center + 2.4 }]
place_edge_pin scan_en south $::env(PIN_LAYER_SOUTH) [expr { $center - 2.4 }]

# Place the TAP west of centre and the punt port east of it, clear of the scan pairs
set tap_pins {tck tms tdi tdo trst_n}
spread_pins $tap_pins south $::env(PIN_LAYER_SOUTH) [expr { $center - 30.0 }] [expr { $center - 25.0 }]
set punt_pins [concat [ports_matching punt_valid] [ports_matching punt_last] [ports_matching punt_credit] \
  [ports_matching punt_data*]]
spread_pins $punt_pins south $::env(PIN_LAYER_SOUTH) [expr { $center + 5.0 }] [expr { $center + 35.0 }]

# Stop on any pin left without a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 901 "Pins without a place: $unplaced"
}
puts "pins: [llength $hin_pins] west, [llength $hout_pins] east, the rest south"
