# Four-state reset check

set check_label xcheck
set check_verdict "XCHECK"
source [file join [file dirname [info script]] simulation_lib.tcl]

# Settings
set netlist_path [setting XCHECK_NETLIST]
set work_dir [setting XCHECK_WORK]
set bench_path [setting XCHECK_BENCH]
set cells [setting CHECKS_CELLS]
set models [setting CHECKS_MODELS]
set time_limit [setting XCHECK_TIME_LIMIT 1800]
set outputs {hin_ready hout_valid hout_last punt_valid punt_last tdo}
file mkdir $work_dir

require {iverilog vvp timeout} [concat $cells $models [list $netlist_path $bench_path]]
puts "xcheck: netlist $netlist_path"

# Compile
set binary_path [file join $work_dir reset_xcheck.vvp]
set compile_log [file join $work_dir compile.log]
puts "xcheck: compiling with Icarus"
set compile_lines [run_streaming iverilog \
  "iverilog -g2012 -s reset_xcheck_tb -o $binary_path $models $cells $netlist_path $bench_path" $compile_log]
if { [llength $compile_lines] > 0 } {
  stop "the compiler printed [llength $compile_lines] lines, see $compile_log"
}

# Simulate
puts "xcheck: simulating ([elapsed])"
set run_lines [run_streaming vvp "timeout $time_limit vvp -n $binary_path" [file join $work_dir run.log]]

# Judge each output
set reported [dict create]
set failures 0
set verdict ""
foreach line $run_lines {
  if { [regexp {^output (\w+) known throughout} $line -> name] } {
    dict set reported $name 1
    puts "xcheck: PASS $name known after reset"
  } elseif { [regexp {^output (\w+) unknown in (\d+) cycles from cycle (\d+)} $line -> name count first] } {
    dict set reported $name 1
    incr failures
    puts "xcheck: FAIL $name unknown in $count cycles, first at cycle $first"
  } elseif { [regexp {^XCHECK (PASS|FAIL)} $line -> verdict] } {
  }
}
foreach name $outputs {
  if { ![dict exists $reported $name] } {
    stop "the bench did not report $name"
  }
}
if { $verdict ne "PASS" || $failures > 0 } {
  puts "XCHECK FAIL $failures of [llength $outputs] outputs unknown after reset ([elapsed])"
  exit 1
}
puts "XCHECK PASS [llength $outputs] outputs known after reset ([elapsed])"
