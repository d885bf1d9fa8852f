# Flow stop checks

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/floorplan_lib.tcl

# Read the simple settings of flow/config.mk into the environment
proc read_flow_settings { path } {
  set file [open $path r]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*export\s+([A-Z_0-9]+)\s*\??=\s*([^$#]*?)\s*$} $line -> name value] && $value ne "" } {
      if { ![info exists ::env($name)] } {
        set ::env($name) $value
      }
    }
  }
  close $file
}
read_flow_settings $flow_dir/config.mk

set stage $::env(CHECK_STAGE)
set failures 0
puts "flow checks ($stage): $::env(CHECK_DB)"

# Load the slow corner and the macros
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach vt {LVT RVT SLVT} {
  foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz
                 SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz} {
    read_liberty [file join $lib_dir asap7sc7p5t_[subst $group]]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
  read_liberty [file join $lib_dir $macro.lib]
}
if { [catch { read_db $::env(CHECK_DB) } message] } {
  puts "flow checks: FAIL: cannot read $::env(CHECK_DB): $message"
  exit 1
}

# Read the constraints and catch every one that matches nothing
utl::teeStringBegin
set sdc_error [catch { read_sdc $::env(CHECK_SDC) } sdc_message]
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $sdc_log]
if { $sdc_error } {
  puts "flow checks: FAIL: $::env(CHECK_SDC) stops: $sdc_message"
  incr failures
} elseif { [llength $unmatched] > 0 } {
  puts "flow checks: FAIL: [llength $unmatched] warnings while reading $::env(CHECK_SDC)"
  incr failures
} else {
  puts "flow checks: constraints read without a warning"
}

# Stop on unconstrained endpoints, unclocked registers, missing port delays and loops
if { [check_setup -verbose] } {
  puts "flow checks: check_setup clean"
} else {
  puts "flow checks: FAIL: check_setup reports the items above"
  incr failures
}

if { $stage eq "place" } {
  # Stop on an illegal macro
  set macro_faults [check_macro_legality]
  if { $macro_faults > 0 } {
    puts "flow checks: FAIL: $macro_faults illegal macros"
    incr failures
  }

  # Stop on an open supply
  foreach net_name {VDD VSS} {
    if { [catch { check_power_grid -net $net_name } message] } {
      puts "flow checks: FAIL: $net_name: $message"
      incr failures
    } else {
      puts "flow checks: $net_name grid connected"
    }
  }
}

# Report the cell count and the threshold-voltage mix; the specification allows at most 35% SLVT cells
set cells 0
set flavors [dict create R 0 L 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor] } {
    incr cells
    dict incr flavors $flavor
  }
}
if { $cells > 0 } {
  puts [format "flow checks: %d standard cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
    [expr { 100.0 * [dict get $flavors L] / $cells }] [expr { 100.0 * [dict get $flavors R] / $cells }] \
    [expr { 100.0 * [dict get $flavors SL] / $cells }]]
}

# Report slow-corner timing with placement parasitics, the 5% derates and the macro derates
if { $stage eq "place" } {
  set ::env(PLATFORM_DIR) [file join $::env(FLOW_HOME) platforms asap7]
  source $flow_dir/stage_settings.tcl
  estimate_parasitics -placement
  puts "flow checks: slow corner after placement (ps)"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  puts "flow checks: [sta::endpoint_violation_count max] setup endpoints violated"
  report_checks -path_delay max -group_path_count 5 -format end
}

if { $failures > 0 } {
  puts "flow checks ($stage): FAIL, $failures checks failed"
  exit 1
}
puts "flow checks ($stage): PASS"
