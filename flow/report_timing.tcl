# Timing report of a layout stage, one mode

set out_dir $::env(FLOW_OUT)
set mode [file rootname [file tail $::env(FLOW_SDC)]]
set parasitics [expr {[info exists ::env(FLOW_PARASITICS)] ? $::env(FLOW_PARASITICS) : "placement"}]

# Time both corners once the tree stands
if {$parasitics ne "placement"} {
  set multi_corner 1
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] common.tcl]
read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# Take the wires of the stage
# The tree's stage is timed on estimates from the placement, the routed one on the
# extracted parasitics of each corner.
if {$parasitics eq "spef"} {
  foreach corner [list $slow_corner $fast_corner] {
    read_spef -corner $corner $::env(FLOW_SPEF_DIR)/${design}_$corner.spef
  }
} else {
  estimate_parasitics -placement
}
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
  set corners [list $slow_corner $fast_corner]
} else {
  set corners {}
}

# Report setup, hold and the worst paths
set report $out_dir/timing_$mode.rpt
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators >> $report
if {[llength $corners] == 0} {
  puts "timing $mode: setup [format %.3f [sta::worst_slack_cmd max]] ns, hold [format %.3f [sta::worst_slack_cmd min]] ns, tns [format %.3f [sta::total_negative_slack_cmd max]] ns"
}

# Worst slack of one corner
proc corner_slack {corner side} {
  sta::with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only}
  set worst ""
  foreach line [split $text "\n"] {
    if {[regexp {^.+?\s+(-?[0-9]+\.[0-9]+)$} [string trim $line] -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Report each corner, with the clock tree
foreach corner $corners {
  report_clock_latency -scenes $corner >> $report
  report_clock_skew -scenes $corner >> $report
  puts [format "timing %s %s: setup %s ns, hold %s ns" $mode $corner \
    [corner_slack $corner max] [corner_slack $corner min]]
}
puts "timing $mode: tns [format %.3f [sta::total_negative_slack_cmd max]] ns, report in $report"
