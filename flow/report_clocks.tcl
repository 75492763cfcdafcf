# Clock latency, skew and insertion delay, one mode

set multi_corner 1
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
set out_dir $::env(FLOW_OUT)
set mode [file rootname [file tail $::env(FLOW_SDC)]]

read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
if {[info exists ::env(FLOW_SPEF_DIR)]} {
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $::env(FLOW_SPEF_DIR)/${design}_$corner.spef
  }
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Early and late arrival of each clock's rising edge at a pin
proc rise_arrivals {pin corner} {
  sta::with_output_to_variable text {report_arrival -scene $corner $pin}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $line -> clock early late]} {
      dict set found $clock [list $early $late]
    }
  }
  return $found
}

# Largest delay of the arcs between two pins
proc arc_delay {from to corner} {
  sta::with_output_to_variable text {report_dcalc -from $from -to $to -scene $corner -max}
  set delay 0.0
  foreach {match value} [regexp -all -inline {Delay\s*=\s*([0-9.]+)} $text] {
    set delay [expr {max($delay, $value)}]
  }
  return $delay
}

# Collect the sinks
# Registers and SRAM clock pins are sinks of their tree, and the forwarded clocks' ports too.
set sinks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $sram_master} {
    foreach name {clk0 clk1} {
      lappend sinks [get_pins [$inst getName]/$name]
    }
  } elseif {[string match *dlclkp* $master]} {
    continue
  } else {
    set iterm [clock_pin $inst]
    if {$iterm ne ""} {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
foreach {port buffer} $forwarded_clocks {
  lappend sinks [get_ports $port]
}

# Measure each corner
# A sink's latency is the midpoint of its early and late arrival. The vclk root is a generated
# clock, so the way from the ref_clk pin to the root is added for the insertion delay.
set report [open $out_dir/clocks_$mode.rpt w]
set vclk_root [dict get $clock_roots vclk]

# Find the live master of vclk, the clock of the same period at the root
set vclk_period [get_property [get_clocks vclk] period]
set vclk_master ""
foreach clock {ref_clk ref_div2 scan_clk} {
  if {abs([get_property [get_clocks $clock] period] - $vclk_period) < 0.001} {
    set vclk_master $clock
  }
}
foreach corner [list $slow_corner $fast_corner] {
  set latencies [dict create]
  foreach sink $sinks {
    dict for {clock times} [rise_arrivals $sink $corner] {
      lassign $times early late
      dict lappend latencies $clock [list [expr {($early + $late) / 2.0}] $late [get_full_name $sink]]
    }
  }
  set to_root 0.0
  sta::with_output_to_variable text {report_arrival -scene $corner [get_pins $vclk_root/A]}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r [-]+:[-]+ f (-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $line -> clock early late]
        && $clock eq $vclk_master} {
      set to_root [expr {max($to_root, $late)}]
    }
  }
  set to_root [expr {$to_root + [arc_delay [get_pins $vclk_root/A] [get_pins $vclk_root/Y] $corner]}]

  # Count the way to the root once
  # The timer gives vclk the latency of its master up to the root when it finds the way there,
  # and then the sinks' latency holds it already.
  set at_root [dict get [rise_arrivals [get_pins $vclk_root/Y] $corner] vclk]
  if {[lindex $at_root 1] > 0.001} {
    set to_root 0.0
  }
  puts $report "$mode $corner: ref_clk pin to vclk root [format %.3f $to_root] ns, master $vclk_master"
  foreach clock [lsort [dict keys $latencies]] {
    set values [dict get $latencies $clock]
    set mids [lmap value $values {lindex $value 0}]
    set lates [lmap value $values {lindex $value 1}]
    set least [tcl::mathfunc::min {*}$mids]
    set most [tcl::mathfunc::max {*}$mids]
    set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
    set line [format "clocks %s %s %s: %d sinks, latency %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
      $mode $corner $clock [llength $values] $least $most $mean [expr {$most - $least}]]
    if {$clock eq "vclk"} {
      append line [format ", insertion from ref_clk %.3f ns" [expr {$to_root + [tcl::mathfunc::max {*}$lates]}]]
    }
    puts $line
    puts $report $line
  }

  # List the SRAM clock pins against their clock's mean
  foreach clock [lsort [dict keys $latencies]] {
    set values [dict get $latencies $clock]
    set mean [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 0}]] / [llength $values]}]
    foreach value $values {
      lassign $value mid late name
      if {[string match *.macro/clk* $name] || $name in [dict keys $forwarded_clocks]} {
        puts $report [format "  %s %s %.3f ns, %+.3f from the mean" $clock $name $mid [expr {$mid - $mean}]]
      }
    }
  }
}
close $report
