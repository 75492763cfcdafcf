# Placement

source [file join [file dirname [info script]] common.tcl]
set out_dir $::env(FLOW_OUT)
set step $::env(PLACE_STEP)

read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)

# Free the scan controls
# The constraints hold scan_en and test_mode by case analysis, which would leave both ports
# without a buffer and the scan enable of every flop on one net. Port buffers and repair run
# with them free, and timing is reported with their values back.
set held_controls {}
foreach port [list $scan_enable_port $scan_mode_port] {
  set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$value ne "X"} {
    lappend held_controls $port $value
    unset_case_analysis [get_ports $port]
  }
}

# Set wire values and layers
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Keep tie cells apart from their neighbours
# conb_1 next to some cells (o21ai_0, and3_1) breaks the poly rule npc.2.
set_placement_padding -masters $padded_cells -left 1 -right 1

# Thin out the cells at the SRAM port mouths
# A layout whose settings give sram_port_keepouts gets a partial blockage in front of each
# listed port on every SRAM, for global placement only. Each entry gives the pin patterns, the
# depth and the margin in um and the highest cell density in percent. The blockage spans the
# port's pins on the SRAM edge that holds most of them, widened by the margin on both sides.
# The blockages are removed again before legal placement, whose check rejects the taps under them.
proc add_port_keepouts {} {
  global sram_port_keepouts sram_master
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set blockages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set box [$inst getBBox]
    foreach {patterns depth margin density} $sram_port_keepouts {
      set pins [dict create south {} north {}]
      foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        set listed 0
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set listed 1
          }
        }
        if {!$listed} {
          continue
        }
        set pin_box [$iterm getBBox]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {abs($pin_y - [$box yMin]) < 2 * $dbu} {
          dict lappend pins south $pin_x
        } elseif {abs($pin_y - [$box yMax]) < 2 * $dbu} {
          dict lappend pins north $pin_x
        }
      }
      set edge south
      if {[llength [dict get $pins north]] > [llength [dict get $pins south]]} {
        set edge north
      }
      set xs [lsort -integer [dict get $pins $edge]]
      if {[llength $xs] == 0} {
        continue
      }
      set x0 [expr {max([$core xMin], [lindex $xs 0] - round($margin * $dbu))}]
      set x1 [expr {min([$core xMax], [lindex $xs end] + round($margin * $dbu))}]
      if {$edge eq "south"} {
        set y0 [expr {max([$core yMin], [$box yMin] - round($depth * $dbu))}]
        set y1 [$box yMin]
      } else {
        set y0 [$box yMax]
        set y1 [expr {min([$core yMax], [$box yMax] + round($depth * $dbu))}]
      }
      set region [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}]
      lappend blockages [create_blockage -region $region -max_density $density]
      puts [format "place: %s %s mouth %.2f %.2f %.2f %.2f at %s%%" [$inst getName] $edge {*}$region $density]
    }
  }
  return $blockages
}
# Thin out the cells in listed regions
# A layout whose settings give place_keepouts gets a partial blockage over each region
# {x0 y0 x1 y1 density}, in um and percent, for global placement only.
proc add_region_keepouts {} {
  global place_keepouts
  set blockages {}
  if {[info exists place_keepouts]} {
    foreach region $place_keepouts {
      lassign $region x0 y0 x1 y1 density
      lappend blockages [create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density]
      puts "place: region $x0 $y0 $x1 $y1 at $density%"
    }
  }
  return $blockages
}
proc remove_port_keepouts {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# The global step runs before the scan chains are stitched, the detail step after.
if {$step eq "global"} {
  # Buffer the ports
  buffer_ports

  # Place globally
  set keepouts [add_region_keepouts]
  if {[info exists sram_port_keepouts]} {
    lappend keepouts {*}[add_port_keepouts]
  }
  global_placement -density $place_density
  remove_port_keepouts $keepouts
  write_db $out_dir/4_global.odb
  write_def $out_dir/4_global.def
} else {
  # Place again with the chains
  set keepouts [add_region_keepouts]
  if {[info exists sram_port_keepouts]} {
    lappend keepouts {*}[add_port_keepouts]
  }
  global_placement -density $place_density -incremental
  remove_port_keepouts $keepouts

  # Stand the input port buffers at their pins
  # Global placement pulls a port's buffer towards its loads, and the hand-off models then carry
  # that wire as the pin's load. The buffers of the ports that input_buffers_at_pins names go
  # back to their pins, and the repair below drives the wire to the loads from them.
  if {[info exists input_buffers_at_pins]} {
    set block [ord::get_db_block]
    set moved 0
    set farthest 0.0
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
        continue
      }
      set listed 0
      foreach pattern $input_buffers_at_pins {
        if {[string match $pattern [$bterm getName]]} {
          set listed 1
        }
      }
      if {!$listed} {
        continue
      }
      set loads [[$bterm getNet] getITerms]
      if {[llength $loads] != 1 || ![regexp {__buf_[0-9]+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        continue
      }
      set buffer [[lindex $loads 0] getInst]
      set pin_box [$bterm getBBox]
      set core [$block getCoreArea]
      set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
      set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
      lassign [$buffer getLocation] old_x old_y
      set farthest [expr {max($farthest, (abs($old_x - $x) + abs($old_y - $y)) / double([[ord::get_db_tech] getDbUnitsPerMicron]))}]
      $buffer setLocation $x $y
      incr moved
    }
    puts [format "place: %d input port buffers put back at their pins, the farthest from %.0f um" $moved $farthest]
  }

  # Repair slew, load and fanout
  estimate_parasitics -placement
  repair_design

  # Place legally
  detailed_placement
  check_placement -verbose

  # Report the placement
  foreach {port value} $held_controls {
    set_case_analysis $value [get_ports $port]
  }
  report_design_area
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
  report_check_types -max_slew -max_capacitance -max_fanout

  # Save the placement
  write_db $out_dir/6_placed.odb
  write_def $out_dir/6_placed.def
  write_verilog -remove_cells [list $tap_master] $out_dir/6_placed.v
}
