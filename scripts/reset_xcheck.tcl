# Four-state reset check

set start_time [clock milliseconds]

proc elapsed {} {
  global start_time
  return [format "%.1f s" [expr { ([clock milliseconds] - $start_time) / 1000.0 }]]
}

proc stop { message } {
  puts "xcheck: FAIL $message"
  puts "XCHECK FAIL ([elapsed])"
  exit 1
}

proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  if { $default ne "" } {
    return $default
  }
  stop "setting $name is not given"
}

# Run a command, stream its output, and return its lines
proc run_streaming { label command log_path } {
  set log [open $log_path w]
  set lines {}
  if { [catch { open "|$command 2>@1" r } pipe] } {
    close $log
    stop "cannot run $label: $pipe"
  }
  while { [gets $pipe line] >= 0 } {
    puts $line
    flush stdout
    puts $log $line
    lappend lines $line
  }
  if { [catch { close $pipe } result options] } {
    close $log
    set code [lindex [dict get $options -errorcode] end]
    stop "$label ended with status $code, see $log_path"
  }
  close $log
  return $lines
}

# Settings
set netlist_path [setting XCHECK_NETLIST]
set work_dir [setting XCHECK_WORK]
set bench_path [setting XCHECK_BENCH]
set cells [setting CHECKS_CELLS]
set models [setting CHECKS_MODELS]
set time_limit [setting XCHECK_TIME_LIMIT 1800]
set outputs {hin_ready hout_valid hout_last punt_valid punt_last tdo}
file mkdir $work_dir

foreach tool {iverilog vvp timeout} {
  if { [auto_execok $tool] eq "" } {
    stop "$tool is not installed"
  }
}

foreach path [concat $cells $models [list $netlist_path $bench_path]] {
  if { ![file isfile $path] } {
    stop "missing input $path"
  }
}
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
