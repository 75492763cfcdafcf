# Clock tree figures of one mode at one corner

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set layout $::env(CLOCK_LAYOUT)
set out_file $::env(CLOCK_OUT)
set skew_limit 0.6
set insertion_limit 3.5
set trees {vclk u_clock_reset.u_vclk_mux.u_out aclk u_clock_reset.u_aclk_mux.u_out hclk u_clock_reset.u_hclk_mux.u_out}
set sink_pins {CLK CLK_N clk0 clk1}
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Read the layout and this corner's views
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS_DIR)/$sram_master.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(VIEWS_DIR)/${sram_master}_TT_1p8V_25C.lib
read_def $layout
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# Annotate the wires
# A SPEF from extraction is used where one is given, else wires are estimated from the placement.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set wires "SPEF"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated"
}
report_worst_slack -max
puts "clock_figures: $mode at $corner on $layout, $wires wires"

# Latest clock arrival at a pin for one transition, with the clock edge that caused it
proc clock_arrivals {pin transition} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {[\^v]max (\S+) ([\^v]) \(clock prop\)} [$path tag] -> clock edge]} {
        set arrival [expr {[$path arrival] * 1e9}]
        if {![dict exists $found $edge] || $arrival > [dict get $found $edge]} {
          dict set found $edge $arrival
        }
      }
    }
    $paths finish
  }
  return $found
}

# Pins that pass a clock on: buffers, inverters and clock gates
proc passes_clock {cell pin_name} {
  set master [get_lib_cells -of_objects $cell]
  if {$master in {"" NULL}} {
    return 0
  }
  if {[get_property $master is_buffer] || [get_property $master is_inverter]} {
    return 1
  }
  return [expr {[regexp {dlclkp} [get_name $master]] && $pin_name eq "CLK"}]
}

# Collect the sinks of a tree from its root cell
# The walk follows buffers, inverters and clock gates. It stops at register and SRAM clock pins and at ports.
proc tree_sinks {root_cell} {
  global sink_pins
  set sinks {}
  set queue [get_pins -of_objects [get_cells $root_cell] -filter "direction==output"]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    set net [get_nets -of_objects $driver]
    if {$net in {"" NULL} || [dict exists $seen [get_full_name $net]]} {
      continue
    }
    dict set seen [get_full_name $net] 1
    foreach port [get_ports -quiet -of_objects $net] {
      lappend sinks [sta::get_port_pin $port]
    }
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $pin]
      set pin_name [get_property $pin lib_pin_name]
      if {[passes_clock $cell $pin_name]} {
        lappend queue {*}[get_pins -of_objects $cell -filter "direction==output"]
      } elseif {[lsearch -exact $sink_pins $pin_name] >= 0} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Arrival at the root output through its inputs
# A clock generated on the root output starts there at zero, so its sinks lack the delay from the
# clock port to the root. That delay is taken from the inputs' arrivals and the root's own arcs.
proc root_correction {root_cell} {
  set output [get_pins -of_objects [get_cells $root_cell] -filter "direction==output"]
  set correction [dict create ^ 0.0 v 0.0]
  foreach {edge transition} {^ rise v fall} {
    set at_output [clock_arrivals $output $transition]
    if {![dict exists $at_output $edge]} {
      continue
    }
    set through -1e9
    foreach input [get_pins -of_objects [get_cells $root_cell] -filter "direction==input"] {
      set arc [get_timing_edges -from $input -to $output]
      if {$arc eq ""} {
        continue
      }
      set input_transition [expr {[get_property $arc sense] eq "negative_unate" ? ($transition eq "rise" ? "fall" : "rise") : $transition}]
      dict for {input_edge arrival} [clock_arrivals $input $input_transition] {
        set through [expr {max($through, $arrival + [get_property $arc delay_max_$transition])}]
      }
    }
    if {$through > -1e9} {
      dict set correction $edge [expr {$through - [dict get $at_output $edge]}]
    }
  }
  return $correction
}

# Measure each tree
set failed 0
set rows {}
foreach {tree root_cell} $trees {
  set sinks [tree_sinks $root_cell]
  set correction [root_correction $root_cell]
  set latest -1e9
  set earliest 1e9
  set insertion -1e9
  set missing 0
  foreach sink $sinks {
    set transition [expr {[string match "*CLK_N" [get_full_name $sink]] ? "fall" : "rise"}]
    set arrivals [clock_arrivals $sink $transition]
    if {[dict size $arrivals] == 0} {
      incr missing
      continue
    }
    set arrival -1e9
    dict for {edge value} $arrivals {
      set arrival [expr {max($arrival, $value + [dict get $correction $edge])}]
    }
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    if {![$sink is_top_level_port]} {
      set insertion [expr {max($insertion, $arrival)}]
    }
  }

  # Judge skew everywhere and insertion of vclk in the functional modes
  set verdict PASS
  set notes {}
  if {[llength $sinks] == 0 || $missing > 0} {
    set verdict FAIL
    lappend notes "[llength $sinks] sinks, $missing without a clock"
  }
  set skew [expr {$latest - $earliest}]
  if {$skew > $skew_limit} {
    set verdict FAIL
    lappend notes "skew over $skew_limit"
  }
  set insertion_text -
  if {$tree eq "vclk" && $mode ne "scan_shift"} {
    set insertion_text [format %.3f $insertion]
    if {$insertion > $insertion_limit} {
      set verdict FAIL
      lappend notes "insertion over $insertion_limit"
    }
  }
  if {$verdict eq "FAIL"} {
    incr failed
  }
  set row [format "%-10s %-13s %-8s %6d %8.3f %8.3f %8s  %s %s" $mode $corner $tree [llength $sinks] \
    $earliest $skew $insertion_text $verdict [join $notes ", "]]
  puts "clock_figures: $row"
  lappend rows $row
}

# Judge scan_clk over every tree together in shift
if {$mode eq "scan_shift"} {
  set latest -1e9
  set earliest 1e9
  set count 0
  foreach {tree root_cell} $trees {
    set correction [root_correction $root_cell]
    foreach sink [tree_sinks $root_cell] {
      set transition [expr {[string match "*CLK_N" [get_full_name $sink]] ? "fall" : "rise"}]
      dict for {edge value} [clock_arrivals $sink $transition] {
        set arrival [expr {$value + [dict get $correction $edge]}]
        set latest [expr {max($latest, $arrival)}]
        set earliest [expr {min($earliest, $arrival)}]
      }
      incr count
    }
  }
  set skew [expr {$latest - $earliest}]
  set verdict [expr {$count > 0 && $skew <= $skew_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  set row [format "%-10s %-13s %-8s %6d %8.3f %8.3f %8s  %s" $mode $corner scan_clk $count $earliest $skew - $verdict]
  puts "clock_figures: $row"
  lappend rows $row
}

# Write this session's rows
set stream [open $out_file w]
puts $stream [join $rows "\n"]
close $stream
if {$failed > 0} {
  puts "clock_figures: $mode $corner FAIL, $failed of [llength $rows] rows"
  exit 1
}
puts "clock_figures: $mode $corner PASS"
