# Timing of hand-off views in a clean session

foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_verilog $::env(TIMING_NETLIST)
link_design $::env(TIMING_TOP)
if {$::env(TIMING_SPEF) ne ""} {
  read_spef $::env(TIMING_SPEF)
}
if {$::env(TIMING_SDC) ne ""} {
  read_sdc $::env(TIMING_SDC)
}
set reports $::env(TIMING_REPORTS)
set out [open $::env(TIMING_OUT) w]

proc ns {seconds} {
  if {$seconds eq "" || abs($seconds) > 1e-3} {
    return none
  }
  return [format %.4f [expr {$seconds * 1e9}]]
}

# Report the worst slack of each side
puts $out "worst max [ns [sta::worst_slack_cmd max]]"
puts $out "worst min [ns [sta::worst_slack_cmd min]]"
puts "handoff_timing: worst setup [ns [sta::worst_slack_cmd max]] ns, hold [ns [sta::worst_slack_cmd min]] ns"

# Report each port's worst slack, from an input or to an output
# Each is also given without clock reconvergence pessimism removal, which a model cannot
# carry, and marked where a path delay exception bounds it.
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      }
      set worst ""
      set bound 0
      foreach end $ends {
        if {$worst eq "" || [$end slack] < $worst} {
          set worst [$end slack]
          set bound [$end is_path_delay]
        }
      }
      dict set slacks [get_full_name $port] $side [list $direction [ns $worst] $bound]
    }
  }
  return $slacks
}

if {"ports" in $reports} {
  set with_crpr [port_slacks]
  set ::sta_crpr_enabled 0
  set without_crpr [port_slacks]
  set ::sta_crpr_enabled 1
  dict for {port sides} $with_crpr {
    dict for {side values} $sides {
      lassign $values direction slack bound
      puts $out "port $port $direction $side $slack [lindex [dict get $without_crpr $port $side] 1] $bound"
    }
  }
}

# Report the clock arrivals at the reference pins of port budgets
foreach pin_name $::env(TIMING_REFERENCE_PINS) {
  sta::redirect_string_begin
  report_arrival -digits 6 [get_pins $pin_name]
  foreach line [split [sta::redirect_string_end] "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+)} $line -> clock early late]} {
      puts $out "reference $pin_name $clock $early $late"
    }
  }
}

# List the drivers without parasitics and the loads of their nets
if {"annotation" in $reports} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
      puts $out "annotation [string map {{ } _} $kind] $count"
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      set loads 0
      set net ""
      # An unconnected pin gives the net NULL.
      set nets [lsearch -all -inline -not -exact [get_nets -quiet -of_objects [get_pins -quiet $name]] NULL]
      if {[llength [get_ports -quiet $name]] > 0} {
        set nets [get_nets -quiet $name]
      }
      foreach net $nets {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          incr loads
        }
        foreach load [get_ports -quiet -of_objects $net -filter "direction == output"] {
          incr loads
        }
      }
      set net_name [expr {$net eq "" ? "-" : [get_full_name $net]}]
      puts $out "unannotated $name $net_name $loads"
    }
  }
}
close $out
