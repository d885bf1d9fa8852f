# Netlist views

source $::env(FLOW_DIR)/views_database.tcl

set output $::env(VIEWS_NETLIST)
set power_output $::env(VIEWS_POWER_NETLIST)
views_read_database $::env(VIEWS_DB)

# Find the physical-only cells: fillers, decaps and taps have no signal pins
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical_only [$master getName]
    }
  }
}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] in $physical_only } {
    incr removed
  }
}

# Write the logical netlist for timing and simulation, without supply pins or physical-only cells
puts "views netlist: writing [file tail $output], $removed physical-only cells left out"
write_verilog -remove_cells $physical_only $output

# Write the netlist for LVS with supply pins and every cell
puts "views netlist: writing [file tail $power_output] with supply pins"
write_verilog -include_pwr_gnd $power_output

foreach path [list $output $power_output] {
  set file [open $path r]
  set text [read $file]
  close $file
  if { ![regexp {(^|\n)module tenon_ogw\s*\(} $text] } {
    utl::error FLW 807 "$path has no module tenon_ogw"
  }
  puts [format "views netlist: %s, %.1f MB" [file tail $path] [expr { [file size $path] / 1e6 }]]
}
