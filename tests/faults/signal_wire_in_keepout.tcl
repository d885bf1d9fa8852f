# Fault: a signal wire through the keep-out

# Usage: FAULT_INPUT=routed.odb FAULT_OUTPUT=faulty.odb [FAULT_LAYER=M8] openroad -no_init -exit \
#          tests/faults/signal_wire_in_keepout.tcl
# Adds a 10 um wire on M3, or on FAULT_LAYER, through the centre of the process monitor keep-out to one signal net,
# for the routed check to reject.
set routed_path $::env(FAULT_INPUT)
set faulty_path $::env(FAULT_OUTPUT)
set layer_name [expr { [info exists ::env(FAULT_LAYER)] ? $::env(FAULT_LAYER) : "M3" }]
read_db $routed_path
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Pick a routed signal net with a plain name, or on an unrouted database any such net with loads
set target NULL
foreach want_wire {1 0} {
  foreach net [$block getNets] {
    if { [$net getSigType] eq "SIGNAL" && [regexp {^[A-Za-z0-9_.]+$} [$net getName]] && [$net getITermCount] >= 2 \
           && ([$net getWire] ne "NULL" || !$want_wire) } {
      set target $net
      break
    }
  }
  if { $target ne "NULL" } {
    break
  }
}
if { $target eq "NULL" } {
  puts "signal_wire_in_keepout: no signal net in $routed_path"
  exit 1
}

# Run the wire north to south through the keep-out's centre, a third down from the north edge of the core
set core [$block getCoreArea]
set x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set y [expr { [$core yMax] - ([$core yMax] - [$core yMin]) / 3 }]
set half [expr { 5 * [$tech getDbUnitsPerMicron] }]
set wire [$target getWire]
set encoder [odb::dbWireEncoder]
if { $wire eq "NULL" } {
  set wire [odb::dbWire_create $target]
  $encoder begin $wire
} else {
  $encoder append $wire
}
$encoder newPath [$tech findLayer $layer_name] ROUTED
$encoder addPoint $x [expr { $y - $half }]
$encoder addPoint $x [expr { $y + $half }]
$encoder end
puts "signal_wire_in_keepout: added a 10 um $layer_name wire at x = $x, y = [expr { $y - $half }] to [expr { $y + $half }] (dbu) to net [$target getName]"
file mkdir [file dirname $faulty_path]
write_db $faulty_path
