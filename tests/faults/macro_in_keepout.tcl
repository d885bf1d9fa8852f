# Fault: a macro moved into the keep-out

# Usage: FAULT_INPUT=placed.odb FAULT_OUTPUT=faulty.odb openroad -no_init -exit tests/faults/macro_in_keepout.tcl
# Moves tunnel way 3 so that it overlaps the process monitor keep-out, for check_floorplan to reject.
set placed_path $::env(FAULT_INPUT)
set faulty_path $::env(FAULT_OUTPUT)
read_db $placed_path
set block [ord::get_db_block]
set inst [$block findInst u_tunnel_lookup.u_way_3.u_macro]
if { $inst eq "NULL" } {
  puts "macro_in_keepout: no u_tunnel_lookup.u_way_3.u_macro in $placed_path"
  exit 1
}

# Move the macro's west edge to the keep-out's centre line
set core [$block getCoreArea]
set center_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $center_x $y
$inst setPlacementStatus FIRM
puts "macro_in_keepout: moved u_tunnel_lookup.u_way_3.u_macro from x = $x to x = $center_x (dbu)"
file mkdir [file dirname $faulty_path]
write_db $faulty_path
