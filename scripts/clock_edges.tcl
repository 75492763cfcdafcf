# Clock edges from the ref_clk pin

set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set layout $::env(CLOCK_LAYOUT)
set spef $::env(CLOCK_SPEF)
set out_file $::env(CLOCK_OUT)
set stage_file $::env(CLOCK_STAGES)
set phase_limit 6.7
set clock vclk
set ports {rx_vclk tx_vclk}
set sink_clocks [concat $clock $ports]
set lineage {ref_clk ref_div2 vclk}
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_clock_pins {clk0 clk1}

# Stop with a FAIL line, for every check that cannot be made
proc fail {message} {
  global mode corner
  puts "clock_edges: $mode $corner FAIL, $message"
  exit 1
}

# Read the layout, this corner's views and its extracted wires
# A layout before routing is read with estimated wires, given as CLOCK_SPEF=estimate.
set estimate [expr {$spef eq "estimate"}]
foreach file [list $layout {*}[expr {$estimate ? {} : [list $spef]}] constraints/$mode.sdc] {
  if {$file eq "" || ![file exists $file]} {
    fail "missing input '$file'"
  }
}
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(VIEWS_DIR)/$sram_master.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(VIEWS_DIR)/${sram_master}_TT_1p8V_25C.lib
read_def $layout
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
if {$estimate} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $spef
}
report_worst_slack -max
puts "clock_edges: $mode at $corner on $layout with [file tail $spef]"

# Latest arrival of one clock edge at a pin in one transition
# The clock's own tags count, and the generated clocks' source-latency tags on the way to them.
proc arrival {pin transition clocks edge {kinds {{clock prop}}}} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {[\^v]max (\S+) ([\^v]) \(([a-z ]+)\)} [$path tag] -> name path_edge kind]
          && $name in $clocks && $path_edge eq $edge && $kind in $kinds} {
        set value [expr {[$path arrival] * 1e9}]
        if {$latest eq "" || $value > $latest} {
          set latest $value
        }
      }
    }
    $paths finish
  }
  return $latest
}

# Whether a pin carries a clock of the lineage, as a clock or on a generated clock's source path
proc carries_clock {pin} {
  global lineage
  foreach transition {rise fall} {
    foreach edge {^ v} {
      if {[arrival $pin $transition $lineage $edge {{clock prop} genclk}] ne ""} {
        return 1
      }
    }
  }
  return 0
}

# Pins from the ref_clk pin to a sink, driver and load by turns
# The walk goes back from the sink over each net to its driver, and through each cell by
# the one input that carries a clock of the lineage.
proc clock_chain {sink} {
  set chain [list $sink]
  set pin $sink
  while {1} {
    set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "input"} {
        lappend drivers [sta::get_port_pin $port]
      }
    }
    if {[llength $drivers] != 1} {
      fail "[llength $drivers] drivers on [get_full_name $net]"
    }
    set driver [lindex $drivers 0]
    set chain [linsert $chain 0 $driver]
    if {[$driver is_top_level_port]} {
      break
    }
    set inputs {}
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
      if {![catch {get_timing_edges -from $input -to $driver} arcs] && $arcs ne "" && [carries_clock $input]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      fail "[llength $inputs] clock inputs at [get_full_name $driver]"
    }
    set pin [lindex $inputs 0]
    set chain [linsert $chain 0 $pin]
  }
  if {[get_full_name [lindex $chain 0]] ne "ref_clk"} {
    fail "[get_full_name $sink] is not reached from ref_clk"
  }
  return $chain
}

# Delays of one stage for the rising and the falling clock edge
# The chain is walked from the sink, so each arc gives the transition at its input.
proc chain_delays {chain} {
  set transitions [dict create ^ rise v fall]
  set delays {}
  for {set index [expr {[llength $chain] - 1}]} {$index > 0} {incr index -1} {
    set to [lindex $chain $index]
    set from [lindex $chain [expr {$index - 1}]]
    set edge [get_timing_edges -from $from -to $to]
    if {[llength $edge] != 1} {
      fail "no single arc from [get_full_name $from] to [get_full_name $to]"
    }
    set row [list $from $to]
    foreach clock_edge {^ v} {
      set transition [dict get $transitions $clock_edge]
      lappend row [get_property $edge delay_max_$transition] $transition
      set sense [get_property $edge sense]
      if {$sense eq "negative_unate"} {
        set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
      } elseif {$sense ne "positive_unate"} {
        set transition [expr {[get_property $from lib_pin_name] eq "CLK_N" ? "fall" : "rise"}]
      }
      dict set transitions $clock_edge $transition
    }
    set delays [linsert $delays 0 $row]
  }
  return $delays
}

# High phase at a sink from the clock's rising and falling edge arrivals
proc high_phase {pin} {
  global sink_clocks
  set rise [arrival $pin rise $sink_clocks ^]
  set fall [arrival $pin fall $sink_clocks v]
  if {$rise eq "" || $fall eq ""} {
    return ""
  }
  return [list [expr {$fall - $rise}] $rise]
}

# Find the sinks
set period [get_property [get_clocks $clock] period]
set fall_time [expr {[lindex [[get_clocks $clock] waveform] 1] * 1e9}]
set port_pins [lmap port $ports {sta::get_port_pin [get_ports $port]}]

# Take the SRAM clock pins on vclk
# The embedding FIFOs' write ports are on aclk and are left out. A pin without any clock
# stays in, so that it fails.
set clock_names [lmap item [all_clocks] {get_name $item}]
set sram_pins {}
set other_pins 0
foreach cell [get_cells -hierarchical -filter "ref_name==$sram_master"] {
  foreach name $sram_clock_pins {
    set pin [get_pins [get_full_name $cell]/$name]
    if {[arrival $pin rise $clock ^] eq "" && [arrival $pin rise $clock_names ^] ne ""} {
      incr other_pins
    } else {
      lappend sram_pins $pin
    }
  }
}

# Take the registers' clock pins
set register_pins {}
foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins -clock $clock]] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_master} {
    lappend register_pins $pin
  }
}
if {[llength $sram_pins] == 0 || [llength $register_pins] == 0} {
  fail "[llength $sram_pins] SRAM clock pins and [llength $register_pins] registers on $clock"
}
puts "clock_edges: [llength $sram_pins] SRAM clock pins on $clock and $other_pins on other clocks, [llength $register_pins] register clock pins"

# Name the wires by the corner of their SPEF
if {$estimate} {
  set wires estimated
} elseif {![regexp {([a-z]+_n?[0-9]+C_[0-9]v[0-9]+)\.spef$} $spef -> wires]} {
  set wires [file tail $spef]
}

# Measure the phases of every sink in its group
set rows {}
set failed 0
set traced {}
foreach {group pins} [list rx_vclk [lindex $port_pins 0] tx_vclk [lindex $port_pins 1] \
                         sram $sram_pins registers $register_pins] {
  set high_min 1e9
  set low_min 1e9
  set missing 0
  set latest {}
  set earliest {}
  foreach pin $pins {
    set measured [high_phase $pin]
    if {$measured eq ""} {
      incr missing
      continue
    }
    lassign $measured high rise
    if {$high < $high_min} {
      set high_min $high
      set high_pin $pin
    }
    if {$period - $high < $low_min} {
      set low_min [expr {$period - $high}]
      set low_pin $pin
    }
    if {$latest eq "" || $rise > [lindex $latest 1]} {
      set latest [list $pin $rise]
    }
    if {$earliest eq "" || $rise < [lindex $earliest 1]} {
      set earliest [list $pin $rise]
    }
  }
  set verdict PASS
  set note ""
  if {$missing > 0} {
    set verdict FAIL
    set note "$missing of [llength $pins] without both edges"
  } elseif {$high_min < $phase_limit || $low_min < $phase_limit} {
    set verdict FAIL
    set note "phase under $phase_limit"
  }
  if {$verdict eq "FAIL"} {
    incr failed
  }
  if {$missing > 0} {
    set row [format "%-8s %-13s %-13s %-9s %5d %8s %8s %8s  %s %s" $mode $corner $wires $group [llength $pins] - - - \
      $verdict $note]
  } else {
    set row [format "%-8s %-13s %-13s %-9s %5d %8.3f %8.3f %8.3f  %s %s" $mode $corner $wires $group \
      [llength $pins] [lindex $latest 1] $high_min $low_min $verdict $note]
    # Trace the ports, the shortest phases and the latest and earliest registers
    if {$group eq "registers"} {
      lappend traced "latest register" [lindex $latest 0] "earliest register" [lindex $earliest 0] \
        "register, shortest high" $high_pin "register, shortest low" $low_pin
    } elseif {$group eq "sram"} {
      lappend traced "SRAM, shortest high" $high_pin "SRAM, shortest low" $low_pin
    } else {
      lappend traced $group $high_pin
    }
  }
  puts "clock_edges: $row"
  lappend rows $row
}

# Tabulate the stages of each traced sink
# Each row is one arc, a cell or the wire into the next pin, for the rising and the falling
# edge of the clock at the sink, without derating. The common part is written once.
set lines [list "# $mode $corner, [file tail $spef], delays in ns without derating, d = fall edge - rise edge" \
  [format "%-52s %-10s %6s %6s %7s %8s" arc cell rise fall d sum_d]]
set written {}
foreach {label sink} $traced {
  set chain [clock_chain $sink]
  set delays [chain_delays $chain]
  set rise_total 0.0
  set fall_total 0.0
  set header 0
  foreach stage $delays {
    lassign $stage from to rise rise_transition fall fall_transition
    set rise_total [expr {$rise_total + $rise}]
    set fall_total [expr {$fall_total + $fall}]
    set key "[get_full_name $from] [get_full_name $to]"
    if {[dict exists $written $key]} {
      continue
    }
    dict set written $key 1
    if {!$header} {
      lappend lines "## $label: [get_full_name $sink]"
      set header 1
    }
    if {[$from is_top_level_port] || [$to is_top_level_port] || [$from instance] ne [$to instance]} {
      set name "wire > [get_full_name $to]"
      set cell ""
    } else {
      set name "[get_full_name $from] > [get_property $to lib_pin_name]"
      set cell [regsub {^sky130_fd_sc_hd__} [get_property [get_cells -of_objects $to] ref_name] ""]
    }
    set edges [expr {$rise_transition eq "rise" ? "^" : "v"}][expr {$fall_transition eq "rise" ? "^" : "v"}]
    lappend lines [format "%-52s %-10s %6.3f %6.3f %7.3f %8.3f" $name "$cell $edges" $rise $fall \
      [expr {$fall - $rise}] [expr {$fall_total - $rise_total}]]
  }

  # Check the stage sums against the timer's arrivals
  # Both edges must show one common derating factor, or the walk left the clock's path.
  set rise_arrival [arrival $sink rise $sink_clocks ^]
  set fall_arrival [expr {[arrival $sink fall $sink_clocks v] - $fall_time}]
  set rise_factor [expr {$rise_arrival / $rise_total}]
  set fall_factor [expr {$fall_arrival / $fall_total}]
  lappend lines [format "%-52s %-10s %6.3f %6.3f %7.3f %8s" "   total, $label" "" $rise_total $fall_total \
    [expr {$fall_total - $rise_total}] ""]
  lappend lines [format "%-52s %-10s %6.3f %6.3f %7s %8s" "   arrival, derated x[format %.3f $rise_factor]" "" \
    $rise_arrival $fall_arrival "" ""]
  if {abs($rise_factor - $fall_factor) > 0.002 || $rise_factor < 0.99 || $rise_factor > 1.2} {
    incr failed
    lappend lines "   FAIL: stage sums do not match the arrivals at [get_full_name $sink]"
  }
}
set stream [open $stage_file w]
puts $stream [join $lines "\n"]
close $stream
puts "clock_edges: stages in $stage_file"

# Write this session's rows
set stream [open $out_file w]
puts $stream [join $rows "\n"]
close $stream
if {$failed > 0} {
  puts "clock_edges: $mode $corner FAIL, $failed failed"
  exit 1
}
puts "clock_edges: $mode $corner PASS"
