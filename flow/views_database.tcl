# Hand-off view database queries

# Read the database, or stop with its path when it is missing
proc views_read_database { path } {
  if { ![file isfile $path] } {
    utl::error FLW 801 "The database $path does not exist"
  }
  read_db $path
  set block [ord::get_db_block]
  if { $block eq "NULL" || [$block getName] ne "tenon_ogw" } {
    utl::error FLW 802 "The database $path holds no tenon_ogw block"
  }
  puts [format "views: read %s, %d instances, %d nets" [file tail $path] [llength [$block getInsts]] \
    [llength [$block getNets]]]
}

# Tell a routed database from a placed one by the detailed wires of its signal nets
proc database_routed { } {
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" } {
      return 1
    }
  }
  return 0
}

# Tell whether a clock tree was built: before it, the port's net reaches the registers and clock gates directly
proc database_has_clock_tree { port_name } {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    utl::error FLW 803 "The block has no connected port $port_name"
  }
  set buffers 0
  foreach iterm [[$bterm getNet] getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if { [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master_name] } {
      return 0
    }
    if { [regexp {^(BUF|INV|HB)} $master_name] } {
      incr buffers
    }
  }
  return [expr { $buffers > 0 }]
}
