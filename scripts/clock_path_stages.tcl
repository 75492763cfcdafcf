# vclk path of the latest sink, stage by stage
# For one mode and corner on an extracted layout: the vclk sink whose rising clock edge comes
# last, and the path to it from the ref_clk pin, one row for each cell with its own delay, the
# delay of the wire after it, that net's fanout, the half perimeter of its pins and the distance from the driver
# to the load on the path. The rows add up to the insertion delay from the pin.

set corner $::env(CLOCK_CORNER)
set layout $::env(CLOCK_LAYOUT)
set spef $::env(CLOCK_SPEF)
set out_file $::env(CLOCK_OUT)
set script_name clock_path_stages
source [file join [file dirname [info script]] clock_session.tcl]
set mode $::env(CLOCK_MODE)
read_clock_session $corner $layout $spef
set block [ord::get_db_block]
report_worst_slack -max

# Latest arrival of any clock's edge at a pin for one transition, in ns
proc latest_arrival {pin transition} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {\(clock prop\)} [$path tag]]} {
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

# Stage of a tree cell by its name
proc stage_of {name} {
  if {[string match "input_ref_clk*" $name] || [string match "*ref_clk*" $name]} {
    return pin
  }
  if {[string match "u_clock_reset.u_divider*" $name]} {
    return divider
  }
  if {[string match "u_clock_reset.u_vclk_mux.*" $name]} {
    return mux
  }
  if {[regexp {^vclk_level([0-9])_} $name -> level]} {
    return level$level
  }
  return leaf
}

# Location of a pin's instance or port in um
proc pin_point {pin} {
  global block
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      fail "no port or cell for pin $name"
    }
    set box [$bterm getBBox]
    return [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || $inst eq ""} {
    fail "no cell for pin $name"
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Half perimeter of a net's pins in um, and its fanout
proc net_figures {net} {
  set xs {}
  set ys {}
  foreach pin [get_pins -quiet -of_objects $net] {
    lassign [pin_point $pin] x y
    lappend xs $x
    lappend ys $y
  }
  foreach port [get_ports -quiet -of_objects $net] {
    lassign [pin_point [sta::get_port_pin $port]] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  set fanout [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]
  return [list $span $fanout]
}

# The latest vclk sink for a rising clock edge
set latest_sink ""
set latest_value -1e9
foreach sink [vclk_sinks] {
  set value [latest_arrival $sink rise]
  if {$value ne "" && $value > $latest_value} {
    set latest_value $value
    set latest_sink $sink
  }
}
if {$latest_sink eq ""} {
  fail "no vclk sink has a rising clock edge"
}

# Walk back to the ref_clk pin
# Each step takes the driver of the net into the current pin and the driver's clock input. A cell
# delay is the arc's delay for the transition on the path; a wire delay is the difference of the
# arrivals at its two ends, which lie in one clock.
set rows {}
set pin $latest_sink
set transition rise
while {1} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    break
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  set ports [get_ports -quiet -of_objects $net -filter "direction==input"]
  if {[llength $drivers] == 0} {
    if {[llength $ports] == 0} {
      fail "no driver of [get_full_name $net]"
    }
    set port_pin [sta::get_port_pin [lindex $ports 0]]
    set wire [expr {[latest_arrival $pin $transition] - [latest_arrival $port_pin $transition]}]
    lassign [net_figures $net] length fanout
    set distance [expr {abs([lindex [pin_point $pin] 0] - [lindex [pin_point $port_pin] 0]) \
      + abs([lindex [pin_point $pin] 1] - [lindex [pin_point $port_pin] 1])}]
    lappend rows [list pin [get_full_name $port_pin] port $transition 0.0 $wire $fanout $length $distance \
      [latest_arrival $port_pin $transition]]
    break
  }
  set driver [lindex $drivers 0]
  set cell [get_cells -of_objects $driver]
  set wire [expr {[latest_arrival $pin $transition] - [latest_arrival $driver $transition]}]
  lassign [net_figures $net] length fanout
  set distance [expr {abs([lindex [pin_point $pin] 0] - [lindex [pin_point $driver] 0]) \
    + abs([lindex [pin_point $pin] 1] - [lindex [pin_point $driver] 1])}]
  set input ""
  foreach name {A A_N B CLK} {
    set candidate [get_pins -quiet [get_full_name $cell]/$name]
    if {$candidate eq ""} {
      continue
    }
    if {[catch {get_timing_edges -from $candidate -to $driver} arc] || $arc eq ""} {
      continue
    }
    set sense [get_property [lindex $arc 0] sense]
    set input_transition [expr {$sense eq "negative_unate" ? ($transition eq "rise" ? "fall" : "rise") : $transition}]
    if {[latest_arrival $candidate $input_transition] ne ""} {
      set input $candidate
      break
    }
  }
  if {$input eq ""} {
    fail "no clock input on [get_full_name $cell]"
  }
  set delay [get_property [lindex $arc 0] delay_max_$transition]
  set master [regsub {^sky130_fd_sc_hd__} [get_property $cell ref_name] {}]
  lappend rows [list [stage_of [get_full_name $cell]] [get_full_name $cell] $master $transition $delay $wire \
    $fanout $length $distance [latest_arrival $driver $transition]]
  set pin $input
  set transition $input_transition
}

# Write the rows from the pin to the sink
set stream [open $out_file w]
puts $stream "# generated by scripts/clock_path_stages.tcl: $mode $corner, [file tail $layout], [file tail $spef]"
puts $stream "# latest vclk sink [get_full_name $latest_sink] at [format %.3f $latest_value] ns after its clock's source"
puts $stream [format "%-8s %-46s %-12s %-5s %7s %7s %6s %8s %8s" stage cell master edge cell_ns wire_ns fanout \
  hpwl_um dist_um]
set total 0.0
foreach row [lreverse $rows] {
  lassign $row stage name master edge delay wire fanout length distance
  set total [expr {$total + $delay + $wire}]
  puts $stream [format "%-8s %-46s %-12s %-5s %7.3f %7.3f %6d %8.1f %8.1f" $stage $name $master $edge $delay \
    $wire $fanout $length $distance]
}
puts $stream [format "%-8s %-46s %-12s %-5s %15.3f" total "" "" "" $total]
close $stream
puts "clock_path_stages: $mode $corner, [llength $rows] rows, total [format %.3f $total] ns, in $out_file"
