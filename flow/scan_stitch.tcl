# Scan chain stitching

source [file join [file dirname [info script]] common.tcl]
set out_dir $::env(FLOW_OUT)

read_db $::env(FLOW_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sort scan flops by domain
set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set domain [clock_domain [clock_root [clock_pin $inst]]]
  if {$domain eq ""} {
    error "scan_stitch: [$inst getName] is a scan flop outside every scan domain"
  }
  dict lappend flops $domain $inst
}
set total 0
foreach domain [dict keys $flops] {
  incr total [llength [dict get $flops $domain]]
}
if {[dict size $flops] > $scan_chain_count} {
  error "scan_stitch: [dict size $flops] domains for $scan_chain_count chains"
}

# Share the chains out by register count
# Each domain gets at least one chain, the rest go by the largest remainder.
set shares [dict create]
set remainders {}
set given 0
foreach domain [dict keys $flops] {
  set exact [expr {double([llength [dict get $flops $domain]]) * $scan_chain_count / $total}]
  set share [expr {max(1, int(floor($exact)))}]
  dict set shares $domain $share
  incr given $share
  lappend remainders [list $domain [expr {$exact - floor($exact)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $scan_chain_count} {
    break
  }
  dict incr shares [lindex $item 0]
  incr given
}
while {$given > $scan_chain_count} {
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
  dict incr shares $largest -1
  incr given -1
}

# Order a group of flops along a U
# The chain runs north through the west half of its stripe and back south through the east half,
# so that both ends lie near the scan pins on the south edge.
proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}
proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}
proc order_u {insts row_pitch} {
  set by_x [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} $insts]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set rows [dict create]
    foreach inst $part {
      dict lappend rows [expr {[inst_y $inst] / $row_pitch}] $inst
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {$direction < 0} {
      set row_keys [lreverse $row_keys]
    }
    set east 0
    foreach key $row_keys {
      set row [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [dict get $rows $key]]
      if {$east} {
        set row [lreverse $row]
      }
      set east [expr {!$east}]
      lappend order {*}$row
    }
  }
  return $order
}

# Build the chains
# Within a domain the flops are cut into stripes from west to east, one stripe a chain.
# Falling-edge flops lead their chain, so that no value passes two flops in one shift.
set row_pitch [expr {round(40.0 * $dbu)}]
set chains {}
foreach domain [dict keys $flops] {
  set insts [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [dict get $flops $domain]]
  set count [dict get $shares $domain]
  set size [expr {int(ceil(double([llength $insts]) / $count))}]
  for {set index 0} {$index < $count} {incr index} {
    set stripe [lrange $insts [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set falling {}
    set rising {}
    foreach inst [order_u $stripe $row_pitch] {
      if {[$inst findITerm CLK_N] ne "NULL"} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    set chain [concat $falling $rising]

    # Keep synchronizers and held crossing words off the chain's end
    # A first stage at the end would feed scan_out straight from an asynchronous capture.
    set last [expr {[llength $chain] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
      if {![regexp $scan_tail_avoid [[lindex $chain $position] getName]]} {
        break
      }
    }
    if {$position < 0} {
      error "scan_stitch: a chain of $domain holds only synchronizers and crossing words"
    }
    if {$position != $last} {
      set tail [lindex $chain $position]
      set chain [linsert [lreplace $chain $position $position] end $tail]
    }
    lappend chains [list $domain $chain]
  }
}

# Pair chains with scan ports by position
# Chains sorted by the x of their first flop take scan_in and scan_out bits sorted by pin x.
proc port_x {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return [lindex [$bterm getFirstPinLocation] 1]
}
set in_ports {}
set out_ports {}
for {set bit 0} {$bit < $scan_chain_count} {incr bit} {
  lappend in_ports [list "$scan_in_port\[$bit\]" [port_x $block "$scan_in_port\[$bit\]"]]
  lappend out_ports [list "$scan_out_port\[$bit\]" [port_x $block "$scan_out_port\[$bit\]"]]
}
set in_ports [lsort -integer -index 1 $in_ports]
set out_ports [lsort -integer -index 1 $out_ports]
set chains [lsort -command {apply {{a b} {expr {[inst_x [lindex [lindex $a 1] 0]] - [inst_x [lindex [lindex $b 1] 0]]}}}} $chains]

# Free the scan output ports
# The RTL ties them low. Their tie cells go once nothing else reads them.
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
foreach item $out_ports {
  set bterm [$block findBTerm [lindex $item 0]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [net_driver $net]
  $bterm disconnect
  if {$driver ne "" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [$driver getInst]
    odb::dbNet_destroy $net
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
}

# Connect the chains
# A buffer stands beside each scan port, so that every switching port has a cell of its own.
proc output_net {block inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}
proc place_near_port {inst bterm} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set report [open $out_dir/scan_chains.rpt w]
foreach item $chains in_item $in_ports out_item $out_ports {
  lassign $item domain chain
  set in_name [lindex $in_item 0]
  set out_name [lindex $out_item 0]
  regexp {\[([0-9]+)\]} $in_name -> index

  set in_bterm [$block findBTerm $in_name]
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_name]
    $in_bterm connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  place_near_port $in_buffer $in_bterm
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
  [$in_buffer findITerm X] connect $previous

  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $block $inst]
  }

  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  place_near_port $out_buffer [$block findBTerm $out_name]
  [$out_buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block $out_name]
  [$out_buffer findITerm X] connect $out_net
  [$block findBTerm $out_name] connect $out_net

  set message [format "scan_stitch: %s -> %s, %s, %d flops, %s to %s" $in_name $out_name $domain [llength $chain] \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  puts $message
  puts $report "$in_name $out_name $domain [llength $chain]"
}
close $report

# Join supplies of the new cells
global_connect

# Save the stitched design
write_db $out_dir/5_stitched.odb
write_def $out_dir/5_stitched.def
write_verilog -remove_cells [list $tap_master] $out_dir/5_stitched.v
