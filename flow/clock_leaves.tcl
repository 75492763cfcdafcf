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

# Rising vclk edges and high phases at the clock pins below a tree cell, in ns
proc sink_edges {inst} {
  set edges {}
  foreach load [[[clock_output $inst] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set load_inst [$load getInst]
    if {[clock_through_pin $load_inst] eq [[$load getMTerm] getName]} {
      lappend edges {*}[sink_edges $load_inst]
      continue
    }
    set pin [get_pins [$load_inst getName]/[[$load getMTerm] getName]]
    set rise [edge_arrival $pin rise ^]
    set fall [edge_arrival $pin fall v]
    if {$rise ne "" && $fall ne ""} {
      lappend edges [list $rise [expr {$fall - $rise}]]
    }
  }
  return $edges
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# Earliest and latest rise below a branch, and the high phase's distance from the nearer end of
# its window
proc branch_figures {branch window} {
  set edges [sink_edges $branch]
  set rises [lmap edge $edges {lindex $edge 0}]
  set highs [lmap edge $edges {lindex $edge 1}]
  lassign $window low_end high_end
  set margin [expr {min([tcl::mathfunc::min {*}$highs] - $low_end, $high_end - [tcl::mathfunc::max {*}$highs])}]
  return [list [tcl::mathfunc::min {*}$rises] [tcl::mathfunc::max {*}$rises] $margin]
}

# Put a pair of inverters ahead of a level-0 inverter, or take it out again
proc insert_pair {block branch index first second} {
  set input [$branch findITerm A]
  lassign [$branch getLocation] x y
  set previous [$input getNet]
  foreach suffix {a b} master [list $first $second] {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster $master] vclk_delay_${index}_$suffix]
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    set net [odb::dbNet_create $block vclk_delay_${index}_${suffix}_out]
    $net setSigType CLOCK
    [$inverter findITerm Y] connect $net
    [$inverter findITerm A] connect $previous
    set previous $net
  }
  $input disconnect
  $input connect $previous
}

proc remove_pair {block branch index} {
  set input [$branch findITerm A]
  set first [$block findInst vclk_delay_${index}_a]
  $input disconnect
  $input connect [[$first findITerm A] getNet]
  foreach suffix {a b} {
    odb::dbInst_destroy [$block findInst vclk_delay_${index}_$suffix]
    odb::dbNet_destroy [$block findNet vclk_delay_${index}_${suffix}_out]
  }
}

# Delay the early branches
# A layout whose settings give vclk_skew_goal puts a pair of equal inverters of vclk_delay_pairs
# ahead of each level-0 inverter whose earliest sink comes more than that goal ahead of the
# tree's latest at ss. A pair delays its branch by 0.15 to 0.25 ns, and both edges pass one
# rise and one fall in it, so the branch's 3G phase moves by a few ps at most. Of the pairs that
# keep the branch's latest sink vclk_delay_guard ahead of the tree's latest, the one that brings
# it within the goal with the widest phase margin at ss is kept, or else the one that brings it
# nearest. A pair at one branch unloads the level-1 net and so speeds up the others on it, so
# the branches are looked at again, up to three times, until none is left early. The pairs are
# returned as lines of a change list.
proc delay_early_branches {block stage} {
  global vclk_skew_goal vclk_delay_pairs vclk_delay_guard vclk_phase_window
  set additions {}
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set half_period [expr {[get_property [get_clocks vclk] period] / 2.0}]
  set window [list [expr {$half_period - $vclk_phase_window}] [expr {$half_period + $vclk_phase_window}]]
  set branches [lmap inst [$block getInsts] {expr {[regexp {^vclk_level0_[0-9]+$} [$inst getName]] ? $inst : [continue]}}]
  set delayed 0
  set added 1
  for {set pass 1} {$added > 0 && $pass <= 3} {incr pass} {
    set latest -1e9
    foreach branch $branches {
      set latest [expr {max($latest, [lindex [branch_figures $branch $window] 1])}]
    }
    set added 0
    foreach branch $branches {
      regexp {_([0-9]+)$} [$branch getName] -> index
      if {[$block findInst vclk_delay_${index}_a] ne "NULL"} {
        continue
      }
      set level1_net [[$branch findITerm A] getNet]
      lassign [branch_figures $branch $window] earliest last margin
      if {$earliest >= $latest - $vclk_skew_goal} {
        continue
      }
      set dont_touch [$branch isDoNotTouch]
      $branch setDoNotTouch 0
      set best ""
      foreach {first second} $vclk_delay_pairs {
        insert_pair $block $branch $index $first $second
        lassign [branch_figures $branch $window] low high pair_margin
        remove_pair $block $branch $index
        if {$high > $latest - $vclk_delay_guard} {
          continue
        }
        set within [expr {$low >= $latest - $vclk_skew_goal}]
        if {$best eq ""} {
          set best [list $first $second $low $high $pair_margin]
          continue
        }
        set best_within [expr {[lindex $best 2] >= $latest - $vclk_skew_goal}]
        if {($within && !$best_within) || ($within == $best_within && ($within ? $pair_margin > [lindex $best 4] : $low > [lindex $best 2]))} {
          set best [list $first $second $low $high $pair_margin]
        }
      }
      if {$best eq ""} {
        $branch setDoNotTouch $dont_touch
        puts [format "%s: %s from %.3f ns left as it is, every pair takes it past the guard" $stage [$branch getName] $earliest]
        continue
      }
      lassign $best first second low high pair_margin
      insert_pair $block $branch $index $first $second
      $branch setDoNotTouch $dont_touch
      foreach suffix {a b} {
        [$block findInst vclk_delay_${index}_$suffix] setDoNotTouch 1
      }
      lassign [$branch getLocation] x y
      foreach suffix {a b} master [list $first $second] {
        lappend additions [format "add vclk_delay_%s_%s %s %.3f %.3f" $index $suffix [regsub {^sky130_fd_sc_hd__} $master {}] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
      lappend additions "connect vclk_delay_${index}_a A [$level1_net getName]" \
        "connect vclk_delay_${index}_a Y vclk_delay_${index}_a_out" "connect vclk_delay_${index}_b A vclk_delay_${index}_a_out" \
        "connect vclk_delay_${index}_b Y vclk_delay_${index}_b_out" "connect [$branch getName] A vclk_delay_${index}_b_out"
      puts [format "%s: %s behind a %s pair, sinks from %.3f..%.3f to %.3f..%.3f ns, phase margin %.3f to %.3f ns" \
        $stage [$branch getName] [regsub {^sky130_fd_sc_hd__} $first {}] $earliest $last $low $high $margin $pair_margin]
      incr delayed
      incr added
    }
    puts [format "%s: pass %d, %d of %d level-0 inverters behind a pair, latest sink of the tree %.3f ns" \
      $stage $pass $delayed [llength $branches] $latest]
  }
  return $additions
}

# Instances of the 3G clock path cells that vclk_centre_cells names
# The buffer behind the ref_clk pin has the name that buffering the ports gave it.
proc centre_insts {block} {
  global vclk_centre_cells
  set insts {}
  foreach {name cells} $vclk_centre_cells {
    set inst ""
    if {$name eq "ref_clk_pin"} {
      foreach iterm [[[$block findBTerm ref_clk] getNet] getITerms] {
        if {[regexp {__(clk)?buf_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
          set inst [$iterm getInst]
        }
      }
    } else {
      set inst [$block findInst $name]
    }
    if {$inst eq "" || $inst eq "NULL"} {
      error "no clock path cell $name"
    }
    lappend insts $inst $cells
  }
  return $insts
}

# Clock pins of the registers below the leaves
proc register_pins {leaves} {
  set pins {}
  foreach inst $leaves {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach sink [[$iterm getNet] getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        }
      }
    }
  }
  return $pins
}

# Shortest high and low phase at a set of clock pins, and the spread of their rising edges
proc register_phases {pins} {
  set period [get_property [get_clocks vclk] period]
  set shortest_high 1e9
  set shortest_low 1e9
  set earliest 1e9
  set latest -1e9
  foreach pin $pins {
    set rise [edge_arrival $pin rise ^]
    set fall [edge_arrival $pin fall v]
    if {$rise eq "" || $fall eq ""} {
      continue
    }
    set high [expr {$fall - $rise}]
    set shortest_high [expr {min($shortest_high, $high)}]
    set shortest_low [expr {min($shortest_low, $period - $high)}]
    set earliest [expr {min($earliest, $rise)}]
    set latest [expr {max($latest, $rise)}]
  }
  return [list $shortest_high $shortest_low [expr {$latest - $earliest}]]
}

# Carry out a change list in this session, without placement or wires
proc apply_changes {block file} {
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {[llength $words] == 0} {
      continue
    }
    switch [lindex $words 0] {
      resize {
        set inst [$block findInst [lindex $words 1]]
        set dont_touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $words 3]]
        $inst setDoNotTouch $dont_touch
      }
      add {
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $words 2]] [lindex $words 1]]
        $inst setLocation [expr {round([lindex $words 3] * $dbu)}] [expr {round([lindex $words 4] * $dbu)}]
        $inst setPlacementStatus PLACED
      }
      connect {
        set inst [$block findInst [lindex $words 1]]
        set iterm [$inst findITerm [lindex $words 2]]
        set net [$block findNet [lindex $words 3]]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block [lindex $words 3]]
          $net setSigType CLOCK
        }
        set dont_touch [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $net
        $inst setDoNotTouch $dont_touch
      }
      default {
        close $stream
        error "cannot read '$line' of $file"
      }
    }
  }
  close $stream
}
