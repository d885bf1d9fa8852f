# Abstract view

source $::env(FLOW_DIR)/views_database.tcl

set output $::env(VIEWS_LEF)
views_read_database $::env(VIEWS_DB)

# Write the abstract, with every layer that the block uses blocked over the whole outline
puts "views lef: writing [file tail $output]"
file delete -force $output
write_abstract_lef -bloat_occupied_layers $output

# Hold the abstract to the block's outline and ports
set block [ord::get_db_block]
set file [open $output r]
set text [read $file]
close $file
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr { double([$die dx]) / $dbu }]
set height [expr { double([$die dy]) / $dbu }]
if { ![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> lef_width lef_height] } {
  utl::error FLW 804 "The abstract $output has no SIZE"
}
if { abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001 } {
  utl::error FLW 805 "The abstract is $lef_width x $lef_height um, the die $width x $height um"
}
set pins [regexp -all {\n\s*PIN\s} $text]
set ports [llength [$block getBTerms]]
if { $pins != $ports } {
  utl::error FLW 806 "The abstract has $pins pins, the block $ports ports"
}
set layers [lsort -unique [regexp -all -inline {LAYER\s+\S+} [lindex [regexp -inline {OBS.*?\n\s*END\s} $text] 0]]]
puts [format "views lef: %s, %.3f x %.3f um, %d pins, obstructions on %d layers" [file tail $output] $width $height \
  $pins [llength $layers]]
