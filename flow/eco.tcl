# Engineering change on the routed layout

set multi_corner 1
source [file join [file dirname [info script]] common.tcl]
set out_dir $::env(FLOW_OUT)
set change_file $::env(ECO_CHANGES)
set report_file $out_dir/eco_changes.rpt

read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

# Set wire values and layers as the base's routing did
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_cells -left 1 -right 1

# Connect supply pins
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}

# Time the base with its extracted wires
foreach corner [list $slow_corner $fast_corner] {
  read_spef -corner $corner $::env(FLOW_SPEF_DIR)/${design}_$corner.spef
}
puts "eco: base timing"
report_worst_slack -max
report_worst_slack -min

# Read the change list
# Lines, masters without the library prefix:
#   resize INSTANCE OLD_MASTER NEW_MASTER
#   remove INSTANCE MASTER
#   add INSTANCE MASTER X Y         (location in um, before legalization)
#   connect INSTANCE PIN NET        (a net that does not exist is created)
#   chain INDEX LENGTH              (scan chain lengths after the change)
set changes {}
set removals {}
set additions {}
set connections {}
set chain_lengths [dict create]
set word_counts {resize 4 remove 3 add 5 connect 4 chain 3}
set stream [open $change_file]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set verb [lindex $words 0]
  if {![dict exists $word_counts $verb] || [llength $words] != [dict get $word_counts $verb]} {
    close $stream
    error "eco: $change_file:$line_number: cannot read '$line'"
  }
  switch $verb {
    resize {lappend changes [lrange $words 1 end]}
    remove {lappend removals [lrange $words 1 end]}
    add {lappend additions [lrange $words 1 end]}
    connect {lappend connections [lrange $words 1 end]}
    chain {dict set chain_lengths [lindex $words 1] [lindex $words 2]}
  }
}
close $stream
if {[llength $changes] + [llength $removals] + [llength $additions] + [llength $connections] == 0} {
  error "eco: $change_file holds no change"
}

# Remove fill and note where every cell stands
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}$location [$inst getOrient]]
}

# Resize the listed cells
global_route -start_incremental
set changed [dict create]
foreach change $changes {
  lassign $change name old_master new_master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set master [[$inst getMaster] getName]
  if {$master ne "sky130_fd_sc_hd__$old_master"} {
    error "eco: $name is $master, not $old_master"
  }
  if {[dict exists $changed $name]} {
    error "eco: $name is listed twice"
  }
  # The tree's cells are dont_touch, so the mark is lifted for the swap and set again.
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {![replace_cell $name sky130_fd_sc_hd__$new_master]} {
    error "eco: $name could not become $new_master"
  }
  $inst setDoNotTouch $dont_touch
  dict set changed $name 1
}

# Remove cells
# Each removed cell's nets are routed again, and a net left with no pin goes too.
set removed [dict create]
set touched_nets [dict create]
foreach removal $removals {
  lassign $removal name master_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name to remove"
  }
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master_name"} {
    error "eco: $name is [[$inst getMaster] getName], not $master_name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
  dict set removed $name 1
}

# Add cells beside the pins that they connect
set added_cells [dict create]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach addition $additions {
  lassign $addition name master_name x y
  if {[$block findInst $name] ne "NULL"} {
    error "eco: $name exists already"
  }
  set master [$db findMaster sky130_fd_sc_hd__$master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  dict set added_cells $name 1
}

# Connect pins
# A pin that is connected leaves its net first. Both nets are routed again.
foreach connection $connections {
  lassign $connection name pin_name net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name to connect"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set dont_touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set touched_nets [$old_net getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $dont_touch
  dict set touched_nets $net_name 1
}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  }
}
foreach name [dict keys $added_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] eq "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      error "eco: pin [$iterm getName] of the added cell $name is not connected"
    }
  }
}
if {[dict size $added_cells] > 0} {
  global_connect
}

# Legalize the resized and added cells alone
# Every other placed cell is locked, so that only a resized or added cell can move.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && ![dict exists $added_cells [$inst getName]] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the cells that moved and the nets to route again
set moved {}
set nets [dict create]
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    dict set nets $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added_cells $name]} {
    continue
  }
  set now [list {*}[$inst getLocation] [$inst getOrient]]
  if {$now ne [lrange [dict get $start $name] 1 end]} {
    lappend moved $name
  }
  if {[dict exists $changed $name] || $now ne [lrange [dict get $start $name] 1 end]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
}

# Take the wires off those nets and route them again
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out_dir/eco_route_drc.rpt -verbose 1

# Repair antennas on the rerouted nets and route again, until they are clean
# The router cures what it can; diodes go where it could not.
if {[dict size $added_cells] + [dict size $removed] > 0} {
  for {set round 1} {$round <= 3} {incr round} {
    set antenna_count [check_antennas]
    puts "eco: antenna round $round, $antenna_count violations"
    if {$antenna_count == 0} {
      break
    }
    repair_antennas $antenna_diode -ratio_margin $antenna_margin
    detailed_route -output_drc $out_dir/eco_route_drc.rpt -verbose 1
  }
}

# Count the cells that routing added or that went missing
# Antenna repair may add diodes.
set added {}
set present [dict create]
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
  if {![dict exists $start [$inst getName]] && ![dict exists $added_cells [$inst getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
dict for {name where} $start {
  if {![dict exists $present $name] && ![dict exists $removed $name]} {
    error "eco: $name was removed"
  }
}

# Fill the rows and reconnect the supplies
filler_placement $filler_cells
global_connect

# Check the wiring
set antenna_count [check_antennas -report_file $out_dir/eco_antenna.rpt]
puts "eco: $antenna_count antenna violations"
check_placement

# Report the change
set stream [open $report_file w]
puts $stream "# generated by flow/eco.tcl from $change_file"
puts $stream "cells_resized [dict size $changed]"
puts $stream "cells_removed [dict size $removed]"
puts $stream "cells_added_by_change [dict size $added_cells]"
puts $stream "cells_moved [llength $moved]"
puts $stream "cells_added [llength $added]"
puts $stream "nets_rerouted [dict size $nets]"
foreach cell $added {
  puts $stream "added $cell"
}
foreach name [lsort $moved] {
  puts $stream "moved $name"
}
dict for {name net} $nets {
  puts $stream "rerouted $name"
}
close $stream
puts "eco: [dict size $changed] cells resized, [dict size $removed] removed, [dict size $added_cells] added by the change list, [llength $moved] moved, [llength $added] added by routing, [dict size $nets] nets routed again"

# Scan chains after the change
# The lengths come from the change list, the ports and domains from the layout's chain report.
if {[dict size $chain_lengths] > 0} {
  set in_stream [open $::env(SCAN_CHAINS_IN)]
  set out_stream [open $out_dir/scan_chains.rpt w]
  while {[gets $in_stream line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4 || ![regexp {\[([0-9]+)\]} [lindex $fields 0] -> index]} {
      error "eco: cannot read the chain line '$line'"
    }
    if {![dict exists $chain_lengths $index]} {
      error "eco: the change list gives no length of chain $index"
    }
    puts $out_stream "[join [lrange $fields 0 2] " "] [dict get $chain_lengths $index]"
  }
  close $in_stream
  close $out_stream
}

# Save the changed layout
# The netlist leaves out taps and fill, which have no logic.
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_db $out_dir/10_eco.odb
write_def $final_dir/$design.def
set physical_cells [list $tap_master]
foreach filler $filler_cells {
  lappend physical_cells $filler
}
write_verilog -remove_cells $physical_cells $final_dir/$design.v
