# Resolved constraints of one mode

source $::env(FLOW_DIR)/views_database.tcl

set mode $::env(VIEWS_MODE)
set output $::env(VIEWS_OUTPUT_SDC)
set label "views sdc $mode"

# Load the slow corner, the database and the mode's constraints with their port drivers
define_corners slow
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach path $::env(VIEWS_LIBRARIES) {
  read_liberty -corner slow $path
}
views_read_database $::env(VIEWS_DB)
if { [database_has_clock_tree clk] } {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEWS_SDC)

# Read the slow SPEF of a routed database, since the port budgets count from the registers' mean clock arrival
if { [database_routed] } {
  if { ![file isfile $::env(VIEWS_SPEF)] } {
    utl::error FLW 834 "The database is routed but $::env(VIEWS_SPEF) does not exist"
  }
  read_spef $::env(VIEWS_SPEF)
} else {
  estimate_parasitics -placement
}

# Write the constraints with every port delay resolved to a number, so that they stand without the sign-off's helpers
file delete -force $output
write_sdc -no_timestamp -digits 3 $output
if { ![file isfile $output] || [file size $output] == 0 } {
  utl::error FLW 835 "write_sdc wrote no $output"
}
set file [open $output r]
set text [read $file]
close $file
puts [format "%s: wrote %s, %d clocks, %d input delays, %d output delays" $label [file tail $output] \
  [regexp -all {create_clock} $text] [regexp -all {set_input_delay} $text] [regexp -all {set_output_delay} $text]]
