# Fault: two neighbouring chain elements swapped

package require json
source [file join [file dirname [info script]] netlist_edit.tcl]

set input_path $::env(FAULT_INPUT)
set chains_path $::env(FAULT_CHAINS)
set output_path $::env(FAULT_OUTPUT)
set chain_index 5

# Pick the middle pair of one chain and the element after it
set file [open $chains_path r]
set chain [lindex [dict get [json::json2dict [read $file]] chains] $chain_index]
close $file
set flops [dict get $chain flops]
set position [expr { [llength $flops] / 2 }]
lassign [lrange $flops [expr { $position - 1 }] [expr { $position + 1 }]] first second third
read_netlist $input_path

# Rewire first -> second -> third as second -> first -> third
lassign [find_instance $first] bounds cell
set first_in [dict get [lindex $cell 2] SI]
set first_out [dict get [lindex $cell 2] QN]
lassign [find_instance $second] bounds cell
set second_out [dict get [lindex $cell 2] QN]
set_pin [lindex [find_instance $second] 0] SI $first_in
set_pin [lindex [find_instance $first] 0] SI $second_out
set_pin [lindex [find_instance $third] 0] SI $first_out
puts "chain_elements_swapped: chain $chain_index positions $position and [expr { $position + 1 }] swapped:\
  [netlist_name $first] and [netlist_name $second]"
write_netlist $output_path
puts "chain_elements_swapped: written to $output_path"
