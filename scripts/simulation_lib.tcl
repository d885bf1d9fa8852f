# Netlist simulation helpers

# Set check_label and check_verdict before sourcing: the label opens each message, the verdict the last line
set start_time [clock milliseconds]

proc elapsed {} {
  global start_time
  return [format "%.1f s" [expr { ([clock milliseconds] - $start_time) / 1000.0 }]]
}

proc stop { message } {
  puts "$::check_label: FAIL $message"
  puts "$::check_verdict FAIL ([elapsed])"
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

# Stop unless every tool and input file is there
proc require { tools paths } {
  foreach tool $tools {
    if { [auto_execok $tool] eq "" } {
      stop "$tool is not installed"
    }
  }
  foreach path $paths {
    if { ![file isfile $path] } {
      stop "missing input $path"
    }
  }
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
