# Scan flip-flop swap

# Swap each plain flip-flop for the scan flip-flop of the same drive. ASAP7's SDFH and SDFL have only QN, like the
# DFFHQN and DFFLQN that synthesis maps to, so the function is unchanged with SE low. The flow's own scan_replace fails
# on this kit, and swapMaster refuses masters with other pins, so each flop is rebuilt under its own name.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  utl::error FLW 931 "Port scan_en has no net"
}

set swaps {}
set excluded 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor] } {
    continue
  }
  set skip 0
  foreach pattern $::env(SCAN_EXCLUDE) {
    if { [string match $pattern [$inst getName]] } {
      set skip 1
    }
  }
  if { $skip } {
    incr excluded
    continue
  }
  lappend swaps [list $inst SDF${edge}x${drive}_ASAP7_75t_$flavor]
}

# Rebuild each flop as a scan flop with SE on scan_en
foreach swap $swaps {
  lassign $swap inst scan_name
  set scan_master [$db findMaster $scan_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 932 "No master $scan_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
}

puts "scan swap: [llength $swaps] flip-flops swapped, $excluded left off the chains by SCAN_EXCLUDE"
