# Routed repair, applied

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_unrepaired.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Apply each swap that flow/eco.tcl chose, without extraction, so that the router's patches stay
set swap_list $::env(RESULTS_DIR)/5_4_eco_swaps.txt
set file [open $swap_list r]
set swaps 0
# Split each line at its last space rather than as a Tcl list, since a list read would drop the backslashes that the
# database keeps in bus-like names such as bist_command\[12\]$_SDFF_PN0_
while { [gets $file line] >= 0 } {
  set cut [string last " " $line]
  set name [string range $line 0 [expr { $cut - 1 }]]
  set master_name [string range $line [expr { $cut + 1 }] end]
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if { $inst eq "NULL" || $master eq "NULL" } {
    utl::error FLW 923 "eco apply: $line names no instance or master of the database"
  }
  set old [$inst getMaster]
  if { [$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] } {
    utl::error FLW 924 "eco apply: [$old getName] and $master_name of $name differ in size"
  }
  $inst swapMaster $master
  incr swaps
}
close $file
puts "eco apply: $swaps threshold voltage swaps applied to the routed database"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
