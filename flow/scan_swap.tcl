# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
set out_dir $::env(FLOW_OUT)

read_db $::env(FLOW_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "scan_swap: no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# Swap every flop of a functional domain
# The twin takes the flop's name and nets. Flops on a clock that no scan mux drives stay plain,
# because scan_clk never reaches them: the muxes' enables, the divider and the ref_clk registers of clock_reset.
set domains [dict create]
set swapped [dict create]
set kept {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set root [clock_root [clock_pin $inst]]
  if {$root eq ""} {
    lappend kept [$inst getName]
    continue
  }
  set root_name [$root getName]
  if {![dict exists $domains $root_name]} {
    dict set domains $root_name [clock_domain $root]
  }
  set domain [dict get $domains $root_name]
  if {$domain eq ""} {
    lappend kept "[$inst getName] ($root_name)"
    continue
  }
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] ${name}_scan]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict incr swapped $domain
}

# Report the swap
set report [open $out_dir/scan_swap.rpt w]
foreach {domain count} $swapped {
  puts "scan_swap: $count flops of $domain swapped"
  puts $report "swapped $domain $count"
}
foreach name $kept {
  puts "scan_swap: kept plain $name"
  puts $report "kept $name"
}
close $report

# Save the design
write_db $out_dir/2_scan_swap.odb
