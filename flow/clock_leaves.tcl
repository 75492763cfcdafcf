# Leaf sizes for the 3G duty cycle

# Arrival of a vclk edge at a pin at the slow corner, in ns
proc edge_arrival {pin transition edge} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {[\^v]max vclk ([\^v]) \(clock prop\)} [$path tag] -> path_edge] && $path_edge eq $edge} {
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

# Size the leaves for the 3G duty cycle
# A layout whose settings give vclk_phase_cells gives each leaf buffer and clock gate copy the cell
# of that list, of its own kind, whose output's high phase at the slow corner lies nearest half
# the vclk period, unless it would come more than vclk_phase_delay later than the cell it has or
# its output edge at the slow corner would be slower than vclk_phase_slew.
# A leaf's rise minus fall delay depends on its cell, its load and its input edge
# (doc/clock_cells.txt), while its delay changes little between sizes, so each leaf is timed
# rather than sized by a rule. A leaf that vclk does not reach is left as it is.
proc size_leaves_for_phase {insts stage} {
  global vclk_phase_cells vclk_phase_delay vclk_phase_slew vclk_phase_guard
  set half_period [expr {[get_property [get_clocks vclk] period] / 2.0}]
  set sized {}

  # Find the latest leaf output
  # A layout whose settings give vclk_phase_guard lets a leaf come later than vclk_phase_delay
  # allows, as long as it stays that guard ahead of the latest leaf output of the tree.
  set latest_limit -1e9
  if {[info exists vclk_phase_guard]} {
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set arrival [edge_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] rise ^]
          if {$arrival ne ""} {
            set latest_limit [expr {max($latest_limit, $arrival - $vclk_phase_guard)}]
          }
        }
      }
    }
  }
  foreach inst $insts {
    set kind [regsub {_[0-9]+$} [[$inst getMaster] getName] {}]
    if {[lsearch -glob $vclk_phase_cells ${kind}_*] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
    set start [edge_arrival $output rise ^]
    if {$start eq ""} {
      continue
    }
    unset_dont_touch [$inst getName]
    set original [[$inst getMaster] getName]
    set best ""
    foreach cell $vclk_phase_cells {
      if {[regsub {_[0-9]+$} $cell {}] ne $kind} {
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $cell]
      if {[edge_arrival $output rise ^] > max($start + $vclk_phase_delay, $latest_limit)
          || [get_property $output slew_max] > $vclk_phase_slew} {
        continue
      }
      set error [expr {abs([edge_arrival $output fall v] - [edge_arrival $output rise ^] - $half_period)}]
      if {$best eq "" || $error < [lindex $best 1]} {
        set best [list $cell $error]
      }
    }
    # Keep the cell it had where no cell meets the limits
    if {$best eq ""} {
      $inst swapMaster [[ord::get_db] findMaster $original]
      set_dont_touch [$inst getName]
      dict incr sized kept
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    set_dont_touch [$inst getName]
    dict incr sized [regsub {^sky130_fd_sc_hd__} [lindex $best 0] {}]
  }
  puts "$stage: leaves sized for the 3G phase: $sized"
}

# Leaf buffers and clock gate copies of the vclk tree, and the forwarded clock buffers where
# the settings size them with the leaves
proc phase_leaves {block} {
  global vclk_phase_ports forwarded_clocks
  set leaves [lmap inst [$block getInsts] {expr {[regexp {^vclk_leaf_[0-9]+$} [$inst getName]]
    || [regexp {__sdlclkp_[0-9]+$} [[$inst getMaster] getName]] ? $inst : [continue]}}]
  if {[info exists vclk_phase_ports] && $vclk_phase_ports} {
    lappend leaves {*}[lmap name [dict values $forwarded_clocks] {$block findInst $name}]
  }
  return $leaves
}
