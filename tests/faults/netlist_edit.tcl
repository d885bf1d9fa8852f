# Netlist edits for fault inputs

proc fault_stop { message } {
  puts "fault: $message"
  exit 1
}

# Hold the text of a flat gate-level netlist in ::netlist, one cell a statement
proc read_netlist { path } {
  if { ![file isfile $path] } {
    fault_stop "missing netlist $path"
  }
  set file [open $path r]
  set ::netlist [read $file]
  close $file
}

proc write_netlist { path } {
  file mkdir [file dirname $path]
  set file [open $path.tmp w]
  puts -nonewline $file $::netlist
  close $file
  file rename -force $path.tmp $path
}

# Write an instance or net name as the netlist spells it, from its OpenDB or plain form
proc netlist_name { name } {
  regsub -all {\\(.)} $name {\1} plain
  if { [regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain] } {
    return $plain
  }
  return "\\$plain "
}

# Return the start and end offsets of the statement around an offset
proc statement_bounds { offset } {
  set start [expr { [string last ";" $::netlist $offset] + 1 }]
  set end [string first ";" $::netlist $offset]
  return [list $start $end]
}

# Parse the cell statement that spans the given bounds: type, name, pins as a dict
proc parse_cell { bounds } {
  lassign $bounds start end
  set text [string range $::netlist $start $end]
  regsub -all {\(\*.*?\*\)} $text {} text
  if { ![regexp {^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*)\)\s*;$} $text -> type name body] } {
    return {}
  }
  set pins [dict create]
  foreach {match pin net} [regexp -all -inline {\.(\w+)\(((?:\\\S+ )|[^()]*)\)} $body] {
    dict set pins $pin $net
  }
  return [list $type $name $pins]
}

# Find the statement of an instance by its OpenDB or plain name
proc find_instance { name } {
  set spelled [netlist_name $name]
  set pattern [expr { [string index $spelled 0] eq "\\" ? $spelled : " $spelled " }]
  set offset [string first $pattern $::netlist]
  while { $offset >= 0 } {
    set bounds [statement_bounds $offset]
    set cell [parse_cell $bounds]
    if { $cell ne "" && [string trim [lindex $cell 1]] eq [string trim $spelled] } {
      return [list $bounds $cell]
    }
    set offset [string first $pattern $::netlist [expr { $offset + 1 }]]
  }
  fault_stop "no instance $name in the netlist"
}

# Find the cell that drives a net
proc find_driver { net } {
  foreach pin {Y QN Q GCLK H L} {
    set offset [string first ".$pin\($net\)" $::netlist]
    if { $offset >= 0 } {
      set bounds [statement_bounds $offset]
      return [list $bounds [parse_cell $bounds] $pin]
    }
  }
  return {}
}

# Reconnect one pin of the instance statement at the given bounds
proc set_pin { bounds pin net } {
  lassign $bounds start end
  set text [string range $::netlist $start $end]
  set open_at [string first ".$pin\(" $text]
  if { $open_at < 0 } {
    fault_stop "no pin $pin in the statement"
  }
  set value_at [expr { $open_at + [string length $pin] + 2 }]
  if { [string index $text $value_at] eq "\\" } {
    set close_at [expr { [string first " " $text $value_at] + 1 }]
  } else {
    set close_at [string first ")" $text $value_at]
  }
  set text "[string range $text 0 [expr { $value_at - 1 }]]$net[string range $text $close_at end]"
  set ::netlist "[string range $::netlist 0 [expr { $start - 1 }]]$text[string range $::netlist [expr { $end + 1 }] end]"
}

proc is_buffer { type } {
  return [regexp {^(BUF|HB|INV)} $type]
}

proc is_flop { type } {
  return [regexp {^(DFF|SDF)} $type]
}
