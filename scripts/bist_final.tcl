# BIST netlist simulation

set check_label bist_final
set check_verdict "BIST FINAL"
source [file join [file dirname [info script]] simulation_lib.tcl]
set include_dir [file normalize [file join [file dirname [info script]] .. tests netlist]]

# Settings
set netlist_path [setting BIST_NETLIST]
set work_dir [setting BIST_WORK]
set bench_path [setting BIST_BENCH]
set cells [setting CHECKS_CELLS]
set models [setting CHECKS_MODELS]
set faults [setting BIST_FAULTS 0]
set seed [setting BIST_SEED 1]
set time_limit [setting BIST_TIME_LIMIT 3600]
file mkdir $work_dir
require {iverilog vvp timeout sha256sum} [concat $cells $models [list $netlist_path $bench_path]]
puts "bist_final: netlist $netlist_path, faults $faults, seed $seed"

# Compile unless the inputs' contents are unchanged; runs that share a work folder compile it once beforehand
set binary_path [file join $work_dir bist_final.vvp]
set key_path $binary_path.key
set key [lindex [exec sha256sum {*}$models {*}$cells $netlist_path $bench_path $include_dir/tap_tasks.vh | sha256sum] 0]
if { [file isfile $binary_path] && [file isfile $key_path] && [string trim [exec cat $key_path]] eq $key } {
  puts "bist_final: compiled bench unchanged, kept"
} else {
  file delete -force $key_path
  puts "bist_final: compiling with Icarus ([elapsed])"
  set compile_log [file join $work_dir compile.log]
  set compile_lines [run_streaming iverilog \
    "iverilog -g2012 -s bist_final_tb -I $include_dir -o $binary_path $models $cells $netlist_path $bench_path" $compile_log]
  if { [llength $compile_lines] > 0 } {
    stop "the compiler printed [llength $compile_lines] lines, see $compile_log"
  }
  set file [open $key_path w]
  puts $file $key
  close $file
}
if { [info exists ::env(BIST_COMPILE_ONLY)] && $::env(BIST_COMPILE_ONLY) eq "1" } {
  puts "bist_final: compiled ([elapsed])"
  exit 0
}

# Simulate
puts "bist_final: simulating ([elapsed])"
set run_lines [run_streaming vvp "timeout $time_limit vvp -n $binary_path +faults=$faults +seed=$seed" \
  [file join $work_dir run_faults_$faults.log]]

# Judge: twelve macro lines, a cycle count and a verdict from the bench
set macro_results 0
set macro_failures {}
set verdict ""
set cycles ""
foreach line $run_lines {
  if { [regexp {^macro (\d+) (PASS|FAIL)} $line -> macro result] } {
    incr macro_results
    if { $result ne "PASS" } {
      lappend macro_failures $macro
    }
  } elseif { [regexp {^bist: done after \d+ polls, (\d+) cycles} $line -> cycles] } {
  } elseif { [regexp {^BIST FINAL (PASS|FAIL)} $line -> verdict] } {
  }
}
if { $macro_results != 12 } {
  stop "the bench reported $macro_results of 12 macros"
}
if { $cycles eq "" } {
  stop "the bench reported no cycle count"
}
if { $verdict ne "PASS" || [llength $macro_failures] > 0 } {
  puts "BIST FINAL FAIL faults $faults, failing macros: [join $macro_failures { }] ([elapsed])"
  exit 1
}
puts "BIST FINAL PASS faults $faults, 12 macros, done within $cycles cycles ([elapsed])"
