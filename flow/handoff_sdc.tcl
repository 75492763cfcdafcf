# Hand-off constraints of one mode

source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(FLOW_OUT)
set mode [file rootname [file tail $::env(FLOW_SDC)]]

define_corners $slow_corner $fast_corner
read_liberty -corner $slow_corner $slow_lib
read_liberty -corner $slow_corner $sram_lib
read_liberty -corner $fast_corner $fast_lib
read_liberty -corner $fast_corner $sram_lib
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FLOW_INPUT)
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $::env(FLOW_SPEF_DIR)/${design}_$corner.spef
}

# Note the cells without inferred clock gating checks
# write_sdc leaves these exceptions out, so they are added to the written file below.
set ungated {}
rename set_disable_inferred_clock_gating sdc_set_disable_inferred_clock_gating
proc set_disable_inferred_clock_gating {objects} {
  foreach object $objects {
    set name [get_full_name $object]
    if {[llength [get_cells -quiet $name]] == 0} {
      error "handoff_sdc: set_disable_inferred_clock_gating on $name, which is not a cell"
    }
    lappend ::ungated $name
  }
  sdc_set_disable_inferred_clock_gating $objects
}

# Read the constraints on the routed clock tree
# The port budgets count from a register near the mean clock arrival, which the constraints find
# in this session with OpenROAD's timer and the hand-off parasitics. Sign-off times one corner at
# a time and takes the register nearest that corner's mean. One file serves both corners here,
# so both are loaded, and the register taken is the one nearest the mean at both.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Write them as read
set sdc_file $out_dir/${design}_$mode.sdc
write_sdc $sdc_file
set sdc [open $sdc_file a]
foreach name [lsort -unique $ungated] {
  puts $sdc "set_disable_inferred_clock_gating \[get_cells {$name}\]"
}
close $sdc
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "handoff_sdc: $mode port budgets of $clock count from $pin"
}
