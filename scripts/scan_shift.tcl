# Scan shift simulation

package require json

set check_label scan_shift
set check_verdict "SCAN SHIFT"
source [file join [file dirname [info script]] simulation_lib.tcl]
set include_dir [file normalize [file join [file dirname [info script]] .. tests netlist]]

# Turn an OpenDB instance name into a Verilog reference
proc verilog_name { name } {
  regsub -all {\\(.)} $name {\1} plain
  if { [regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $plain] } {
    return $plain
  }
  return "\\$plain "
}

# Settings
set work_dir [setting SCAN_WORK]
set chains_path [setting SCAN_CHAINS]
set bench_path [setting SCAN_BENCH]
set cells [setting CHECKS_CELLS]
set models [setting CHECKS_MODELS]
set threads [setting CHECKS_THREADS 4]
set time_limit [setting SCAN_TIME_LIMIT 3600]
set margin_cycles 64
set flop_samples 16
file mkdir $work_dir

require {iverilog vvp timeout} [concat $cells $models [list $chains_path $bench_path]]

# Write the netlist from the placed database unless one is given
if { [info exists ::env(SCAN_NETLIST)] && $::env(SCAN_NETLIST) ne "" } {
  set netlist_path $::env(SCAN_NETLIST)
  if { ![file isfile $netlist_path] } {
    stop "missing netlist $netlist_path"
  }
  puts "scan_shift: netlist $netlist_path"
} else {
  set odb_path [setting SCAN_ODB]
  if { ![file isfile $odb_path] } {
    stop "missing database $odb_path"
  }
  if { [file mtime $chains_path] > [file mtime $odb_path] } {
    stop "$chains_path is newer than $odb_path, so the database is not the one that was stitched"
  }
  set netlist_path [file join $work_dir tenon_ogw_scan.v]
  if { ![file isfile $netlist_path] || [file mtime $netlist_path] < [file mtime $odb_path] } {
    puts "scan_shift: writing the netlist of $odb_path"
    set script_path [file join $work_dir write_netlist.tcl]
    set script [open $script_path w]
    puts $script "read_db $odb_path"
    puts $script "write_verilog $netlist_path.tmp"
    close $script
    run_streaming openroad "openroad -no_init -no_splash -exit -threads $threads $script_path" \
      [file join $work_dir write_netlist.log]
    file rename -force $netlist_path.tmp $netlist_path
  }
  puts "scan_shift: netlist $netlist_path, written from $odb_path"
}
if { [info exists ::env(SCAN_NETLIST_ONLY)] && $::env(SCAN_NETLIST_ONLY) eq "1" } {
  puts "scan_shift: netlist written ([elapsed])"
  exit 0
}

# Read the chain definition file
set file [open $chains_path r]
if { [catch { json::json2dict [read $file] } definition] } {
  stop "cannot parse $chains_path: $definition"
}
close $file
foreach key {design scan_enable inverting_stages lockup_latches chains} {
  if { ![dict exists $definition $key] } {
    stop "$chains_path has no $key"
  }
}
if { [dict get $definition design] ne "tenon_ogw" } {
  stop "$chains_path describes [dict get $definition design], not tenon_ogw"
}
if { [dict get $definition scan_enable] ne "scan_en" } {
  stop "$chains_path gives scan enable [dict get $definition scan_enable], the bench drives scan_en"
}
set inverting [dict get $definition inverting_stages]
if { $inverting ni {true false} } {
  stop "inverting_stages is $inverting, expected true or false"
}
set chains [dict get $definition chains]
set chain_count [llength $chains]
if { $chain_count != 16 } {
  stop "$chain_count chains in $chains_path, the plan has sixteen"
}
puts "scan_shift: $chains_path: $chain_count chains, inverting stages $inverting,\
  [dict get $definition lockup_latches] lockup latches"

# Check each chain's ports and length
set lengths {}
set members [dict create]
foreach chain $chains {
  foreach key {chain scan_in scan_out length flops} {
    if { ![dict exists $chain $key] } {
      stop "a chain in $chains_path has no $key"
    }
  }
  set index [dict get $chain chain]
  if { $index != [llength $lengths] } {
    stop "chain $index is listed in position [llength $lengths]"
  }
  if { [dict get $chain scan_in] ne "scan_in\[$index\]" || [dict get $chain scan_out] ne "scan_out\[$index\]" } {
    stop "chain $index runs from [dict get $chain scan_in] to [dict get $chain scan_out]"
  }
  set flops [dict get $chain flops]
  if { [dict get $chain length] != [llength $flops] } {
    stop "chain $index has length [dict get $chain length] but lists [llength $flops] elements"
  }
  foreach name $flops {
    if { [dict exists $members $name] } {
      stop "$name is listed twice, in chains [dict get $members $name] and $index"
    }
    dict set members $name $index
  }
  lappend lengths [llength $flops]
}
set longest [tcl::mathfunc::max {*}$lengths]
set shift_cycles [expr { $longest + $margin_cycles }]

# Match the chain elements against the scan flops of the netlist
puts "scan_shift: reading $netlist_path"
set file [open $netlist_path r]
set netlist_text [read $file]
close $file
set scan_flops [dict create]
foreach {match cell name} [regexp -all -inline -line {^\s*(SDF[HL]x\d_ASAP7_75t_\w+)\s+(\\\S+|\w+)} $netlist_text] {
  if { [string index $name 0] eq "\\" } {
    set name [string range $name 1 end]
  }
  dict set scan_flops $name $cell
}
unset netlist_text
set missing 0
set expected_names [dict create]
dict for {name index} $members {
  regsub -all {\\(.)} $name {\1} plain
  dict set expected_names $plain 1
  if { ![dict exists $scan_flops $plain] } {
    incr missing
    if { $missing <= 5 } {
      puts "scan_shift: chain $index element $plain is not a scan flop of the netlist"
    }
  }
}
set off_chain 0
dict for {name cell} $scan_flops {
  if { ![dict exists $expected_names $name] } {
    incr off_chain
    if { $off_chain <= 5 } {
      puts "scan_shift: scan flop $name ($cell) is on no chain"
    }
  }
}
puts "scan_shift: netlist has [dict size $scan_flops] scan flops, chain file [dict size $members],\
  $missing listed but absent, $off_chain on no chain"
if { $missing > 0 || $off_chain > 0 } {
  stop "the chain file and the netlist disagree"
}

# Write the chain definitions for the bench
set include_path [file join $work_dir scan_chains.vh]
set file [open $include_path w]
puts $file "// Chain definitions from $chains_path"
puts $file ""
puts $file "task define_chains;"
puts $file "  begin"
for { set index 0 } { $index < $chain_count } { incr index } {
  puts $file "    chain_length\[$index\] = [lindex $lengths $index];"
}
puts $file "  end"
puts $file "endtask"
puts $file ""
puts $file "task check_flops;"
puts $file "  begin"
foreach chain $chains {
  set index [dict get $chain chain]
  set position 0
  foreach name [dict get $chain flops] {
    incr position
    puts $file "    check_flop($index, $position, dut.[verilog_name $name].QN);"
  }
}
puts $file "  end"
puts $file "endtask"
close $file
puts "scan_shift: chain lengths [tcl::mathfunc::min {*}$lengths] to $longest, shifting $shift_cycles cycles"

# Compile
set binary_path [file join $work_dir scan_shift.vvp]
set compile_log [file join $work_dir compile.log]
puts "scan_shift: compiling with Icarus ([elapsed])"
set parameters [list -Pscan_shift_tb.SHIFT_CYCLES=$shift_cycles -Pscan_shift_tb.CHAIN_COUNT=$chain_count \
  -Pscan_shift_tb.INVERTING_STAGES=[expr { $inverting ? 1 : 0 }] -Pscan_shift_tb.FLOP_SAMPLES=$flop_samples]
set compile_lines [run_streaming iverilog \
  "iverilog -g2012 -s scan_shift_tb -I $work_dir -I $include_dir $parameters -o $binary_path $models $cells $netlist_path $bench_path" \
  $compile_log]
if { [llength $compile_lines] > 0 } {
  stop "the compiler printed [llength $compile_lines] lines, see $compile_log"
}

# Simulate
puts "scan_shift: simulating ([elapsed])"
set run_lines [run_streaming vvp "timeout $time_limit vvp -n $binary_path" [file join $work_dir run.log]]

# Translate element failures to names and judge the result
set chain_results 0
set chain_failures 0
set verdict ""
foreach line $run_lines {
  if { [regexp {^flop chain (\d+) position (\d+) } $line -> index position] } {
    set name [lindex [dict get [lindex $chains $index] flops] [expr { $position - 1 }]]
    puts "scan_shift: chain $index position $position is [verilog_name $name]"
  } elseif { [regexp {^chain (\d+) length (\d+) (PASS|FAIL)} $line -> index length result] } {
    incr chain_results
    if { $length != [lindex $lengths $index] } {
      stop "the bench reports chain $index with length $length"
    }
    if { $result ne "PASS" } {
      incr chain_failures
    }
  } elseif { [regexp {^scan: scan mode buffer output (\S+) at the end} $line -> mode] && $mode ne "1" } {
    puts "scan_shift: note: the scan mode read $mode after the shift, so it is not held while the chains shift"
  } elseif { [regexp {^SCAN SHIFT (PASS|FAIL)} $line -> verdict] } {
  }
}
if { $chain_results != $chain_count } {
  stop "the bench reported $chain_results of $chain_count chains"
}
if { $verdict ne "PASS" || $chain_failures > 0 } {
  puts "SCAN SHIFT FAIL $chain_failures of $chain_count chains ([elapsed])"
  exit 1
}
puts "SCAN SHIFT PASS $chain_count chains of [tcl::mathfunc::min {*}$lengths] to $longest flops ([elapsed])"
