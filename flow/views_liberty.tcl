# Timing model of one mode at one corner

source $::env(FLOW_DIR)/views_database.tcl

set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_LIBERTY)
set spef $::env(VIEWS_SPEF)
set label "views liberty $mode $corner"

# Load this corner alone. With both corners loaded, the model takes its clock-to-output delays from every corner, so
# the fast view would carry the slow ones and hide hold at the top level.
if { [llength $::env(VIEWS_LIBRARIES)] == 0 } {
  utl::error FLW 811 "No libraries are given for the $corner corner"
}
puts "$label: reading [llength $::env(VIEWS_LIBRARIES)] libraries"
define_corners $corner
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach path $::env(VIEWS_LIBRARIES) {
  read_liberty -corner $corner $path
}
views_read_database $::env(VIEWS_DB)

# Read the corner's SPEF of a routed database ahead of the constraints too, since at_mean_arrival picks its reference
# register when the constraints are read. Without wires it picked a register of route-19 off the extracted mean, and
# the session read output hold at scan_out[7] 32 ps worse than the sign-off did.
if { [database_routed] } {
  if { ![file isfile $spef] } {
    utl::error FLW 812 "The database is routed but $spef does not exist"
  }
  read_spef $spef
}

# Read the mode's constraints, which propagate the clocks once the tree exists
set clock_tree [database_has_clock_tree clk]
if { $clock_tree } {
  set ::clock_tree_built 1
}
set clocks [expr { $clock_tree ? "propagated clocks" : "ideal clocks, no tree yet" }]
puts "$label: reading [file tail $::env(VIEWS_SDC)], $clocks"
read_sdc $::env(VIEWS_SDC)

# Apply the flow's layer RC and derates. write_timing_model sets every derate aside, so the model carries underated
# delays and the top level applies its own.
source $::env(FLOW_DIR)/stage_settings.tcl
if { $clock_tree } {
  set_propagated_clock [all_clocks]
}

# Read the corner's SPEF again, since the constraints' port loads came after the first read; a placed database gets
# placement parasitics
if { [database_routed] } {
  puts "$label: reading [file tail $spef]"
  read_spef $spef
} else {
  puts "$label: placed database, placement parasitics"
  estimate_parasitics -placement
}

# Report the mode's worst slacks at this corner
set scene [sta::find_scene $corner]
puts [format "%s: setup WNS %.1f ps, hold WNS %.1f ps" $label \
  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]

# Write the model
puts "$label: writing [file tail $output]"
file delete -force $output
write_timing_model -scene $corner -library_name tenon_ogw_${mode}_${corner} -cell_name tenon_ogw $output

# Declare the supply ports as supply pins with a voltage map at the corner's nominal voltage
# write_timing_model lists them as signal inputs without arcs, which a top-level tool would take for open inputs.
if { ![file isfile $output] } {
  utl::error FLW 813 "write_timing_model wrote no $output"
}
set file [open $output r]
set text [read $file]
close $file
if { ![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage] } {
  utl::error FLW 851 "The model $output gives no nominal voltage"
}
set voltage_maps ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  switch -- [$bterm getSigType] {
    POWER { lassign [list primary_power $voltage] pg_type level }
    GROUND { lassign {primary_ground 0.0} pg_type level }
    default { continue }
  }
  set pattern [format {(\n\s*)pin\("%s"\)\s*\{\s*direction\s*:\s*input\s*;\s*capacitance\s*:\s*[0-9.]+\s*;\s*\}} $name]
  set replacement "\\1pg_pin(\"$name\") \{\\1  voltage_name : $name;\\1  pg_type : $pg_type;\\1\}"
  if { [regsub $pattern $text $replacement text] != 1 } {
    utl::error FLW 852 "The model lists the supply port $name in a form that this view does not convert"
  }
  append voltage_maps "  voltage_map ($name, $level);\n"
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_maps" text
set file [open $output w]
puts -nonewline $file $text
close $file

# Read the model back, so that a file which a Liberty reader rejects stops here. The session already holds the model
# that it wrote, so the file must add a second cell of that name.
set model_cell tenon_ogw_${mode}_${corner}/tenon_ogw
set cells_before [llength [get_lib_cells -quiet $model_cell]]
read_liberty $output
if { [llength [get_lib_cells -quiet $model_cell]] != $cells_before + 1 } {
  utl::error FLW 814 "Reading $output back gives no cell tenon_ogw"
}

# Count the model's pins and arcs
set file [open $output r]
set text [read $file]
close $file
set pins [regexp -all {\n\s*pin\(} $text]
set supply_pins [regexp -all {\n\s*pg_pin\(} $text]
set ports [llength [[ord::get_db_block] getBTerms]]
if { $pins + $supply_pins != $ports } {
  utl::error FLW 815 "The model has $pins pins and $supply_pins supply pins, the block $ports ports"
}
set counts {}
foreach type {setup_rising hold_rising rising_edge falling_edge combinational} {
  lappend counts "[regexp -all "timing_type : $type;" $text] $type"
}
puts "$label: [file tail $output], $pins pins, $supply_pins supply pins, arcs: [join $counts {, }]"
