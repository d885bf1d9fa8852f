# Parasitics of one corner

source $::env(FLOW_DIR)/views_database.tcl

set corner $::env(VIEWS_CORNER)
set output $::env(VIEWS_SPEF)
set rules $::env(VIEWS_RC_RULES)
views_read_database $::env(VIEWS_DB)

# Drop an earlier extraction, so that no SPEF outlives the database it came from
file delete -force $output

# Skip a placed database, whose models use placement parasitics instead
if { ![database_routed] } {
  puts "views spef $corner: [file tail $::env(VIEWS_DB)] has no detailed routing, so no SPEF is written"
  exit 0
}

# Extract with the platform's rules. They hold one RC model, so both corners use model 0.
if { ![file isfile $rules] } {
  utl::error FLW 808 "The extraction rules $rules do not exist"
}
puts "views spef $corner: extracting with [file tail $rules]"
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
puts "views spef $corner: writing [file tail $output]"
write_spef $output

# Check that every routed signal net came out
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
    incr routed
  }
}
if { ![file isfile $output] } {
  utl::error FLW 809 "Extraction wrote no $output"
}
set file [open $output r]
set written 0
while { [gets $file line] >= 0 } {
  if { [string match {\*D_NET *} $line] } {
    incr written
  }
}
close $file
if { $written < $routed } {
  utl::error FLW 810 "The SPEF holds $written nets of $routed routed signal nets"
}
puts [format "views spef %s: %s, %d nets, %.1f MB" $corner [file tail $output] $written \
  [expr { [file size $output] / 1e6 }]]
