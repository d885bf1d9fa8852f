# Fault: one scan input cut

package require json
source [file join [file dirname [info script]] netlist_edit.tcl]

set input_path $::env(FAULT_INPUT)
set chains_path $::env(FAULT_CHAINS)
set output_path $::env(FAULT_OUTPUT)
set chain_index 9

# Pick an element a third of the way along one chain
set file [open $chains_path r]
set chain [lindex [dict get [json::json2dict [read $file]] chains] $chain_index]
close $file
set flops [dict get $chain flops]
set position [expr { [llength $flops] / 3 }]
set name [lindex $flops [expr { $position - 1 }]]
read_netlist $input_path

# Leave its SI pin unconnected
set_pin [lindex [find_instance $name] 0] SI ""
puts "scan_input_cut: chain $chain_index position $position, SI of [netlist_name $name] left open"
write_netlist $output_path
puts "scan_input_cut: written to $output_path"
