# Branch pairs and 3G clock path cells from the phases at every corner

source [file join [file dirname [info script]] settings.tcl]
set out_file $::env(PHASE_CHOICE)
set phase_limit 6.7

# Read the tables of the corners
# A branch row gives a candidate's earliest and latest rise and shortest and longest high
# phase, a centre row a combination of the clock path cells' shortest high and low phase.
set branches [dict create]
set centres [dict create]
set sites [dict create]
set pairs [dict create]
set level0_cells [dict create]
foreach entry $::env(PHASE_TABLES) {
  lassign [split $entry =] corner file
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    switch [lindex $words 0] {
      "" {}
      period {set period [lindex $words 1]}
      site {dict set sites [lindex $words 1] [lrange $words 2 end]}
      pair {dict set pairs [lindex $words 1] [lrange $words 2 end]}
      level0 {dict set level0_cells [lindex $words 1] [lindex $words 2]}
      branch {dict set branches [lindex $words 1] [lindex $words 2] $corner [lrange $words 3 end]}
      path {set path [lrange $words 1 end]}
      centre {dict set centres [lrange $words 1 end-2] $corner [lrange $words end-1 end]}
      default {error "phase_choice: cannot read '$line' of $file"}
    }
  }
  close $stream
}
set corners [lmap entry $::env(PHASE_TABLES) {lindex [split $entry =] 0}]

# Smallest distance of a candidate's phases from the limit over the corners
# The clock path cells move every high phase of a corner by the first offset and every low
# phase by the second, so a branch is judged at the phases that it will have.
proc margin {figures offsets} {
  global corners period phase_limit
  set margin 1e9
  foreach corner $corners {
    lassign [dict get $figures $corner] earliest latest shortest longest
    lassign [dict get $offsets $corner] high_offset low_offset
    set margin [expr {min($margin, $shortest + $high_offset - $phase_limit,
                          $period - $longest + $low_offset - $phase_limit)}]
  }
  return $margin
}

# What each branch has now, and the tree's latest sink at ss
set slow [lindex $corners 0]
set current_choices [dict create]
set latest -1e9
dict for {branch candidates} $branches {
  set current [expr {[dict exists $candidates kept] ? "kept" : "none"}]
  dict set current_choices $branch $current
  set latest [expr {max($latest, [lindex [dict get $candidates $current $slow] 1])}]
}
set base [open $::env(PHASE_CHANGES)]
set base_text [read $base]
close $base
set added_pairs [regexp -all -inline {add vclk_delay_[0-9]+_a} $base_text]
set resized [regexp -all -inline {resize vclk_level0_[0-9]+ } $base_text]
set cell_count [expr {[llength $path] / 2}]
set originals [lrange $path $cell_count end]

# Choose each branch's pair or level-0 inverter
# A branch keeps what it has unless another pair or inverter widens its smallest margin over the
# corners by more than vclk_pair_gain. Its latest sink at ss must stay vclk_delay_guard ahead of
# the tree's latest, or no later than it was, and a branch that was delayed for the skew no
# earlier than it was or within vclk_skew_goal.
proc choose_branches {offsets} {
  global branches current_choices slow latest added_pairs resized vclk_pair_gain vclk_delay_guard vclk_skew_goal
  set chosen [dict create]
  dict for {branch candidates} $branches {
    set current [dict get $current_choices $branch]
    regexp {_([0-9]+)$} $branch -> index
    if {"add vclk_delay_${index}_a" in $added_pairs} {
      dict set chosen $branch $current
      continue
    }
    set current_earliest [lindex [dict get $candidates $current $slow] 0]
    set best $current
    set best_margin [expr {[margin [dict get $candidates $current] $offsets] + $vclk_pair_gain}]
    dict for {candidate figures} $candidates {
      if {$candidate eq $current || ([string match cell=* $candidate] && "resize $branch " in $resized)} {
        continue
      }
      lassign [dict get $figures $slow] earliest last
      if {$last > max($latest - $vclk_delay_guard, [lindex [dict get $candidates $current $slow] 1])} {
        continue
      }
      if {$current eq "kept" && $earliest < min($current_earliest, $latest - $vclk_skew_goal)} {
        continue
      }
      set candidate_margin [margin $figures $offsets]
      if {$candidate_margin > $best_margin} {
        set best $candidate
        set best_margin $candidate_margin
      }
    }
    dict set chosen $branch $best
  }
  return $chosen
}

# Choose the clock path cells
# Each combination moves every phase of a corner alike, by its difference from the cells that
# the layout has. The one whose worst corner has the longest shortest phase is kept, and of
# equal ones the one that meets the limit with vclk_phase_margin at the most corners. The
# estimates lay up to 3 ps from the extraction after the change, and up to 9 ps where the
# resized cell had to move.
proc choose_centre {chosen} {
  global branches centres corners originals period phase_limit vclk_phase_margin
  set best ""
  foreach corner $corners {
    dict set shortest $corner 1e9
    dict set longest $corner -1e9
    dict for {branch candidate} $chosen {
      lassign [dict get $branches $branch $candidate $corner] earliest last low high
      dict set shortest $corner [expr {min([dict get $shortest $corner], $low)}]
      dict set longest $corner [expr {max([dict get $longest $corner], $high)}]
    }
  }
  dict for {combination figures} $centres {
    set met 0
    set worst 1e9
    set estimates {}
    set offsets [dict create]
    foreach corner $corners {
      lassign [dict get $centres $originals $corner] base_high base_low
      lassign [dict get $figures $corner] high low
      dict set offsets $corner [list [expr {$high - $base_high}] [expr {$low - $base_low}]]
      set estimate_high [expr {[dict get $shortest $corner] + $high - $base_high}]
      set estimate_low [expr {$period - [dict get $longest $corner] + $low - $base_low}]
      set value [expr {min($estimate_high, $estimate_low)}]
      if {$value >= $phase_limit + $vclk_phase_margin} {
        incr met
      }
      set worst [expr {min($worst, $value)}]
      lappend estimates [format "%s %.3f/%.3f" $corner $estimate_high $estimate_low]
    }
    set worst [expr {round($worst * 1e4) / 1e4}]
    if {$best eq "" || $worst > [lindex $best 2] || ($worst == [lindex $best 2] && $met > [lindex $best 1])} {
      set best [list $combination $met $worst $estimates $offsets]
    }
  }
  return $best
}

# Choose the cells and the branches in turn
# The cells are first chosen for the branches as they are, then the branches for the phases
# that those cells give, and so on, three rounds in all.
set centre [choose_centre $current_choices]
for {set round 1} {$round <= 3} {incr round} {
  set chosen [choose_branches [lindex $centre 4]]
  set centre [choose_centre $chosen]
  puts [format "phase_choice: round %d, clock path cells %s, worst corner %.4f ns" $round \
    [join [lindex $centre 0]] [lindex $centre 2]]
}

# List the changes
set changes {}
set count 0
set no_offsets [dict create]
foreach corner $corners {
  dict set no_offsets $corner {0.0 0.0}
}
dict for {branch best} $chosen {
  set candidates [dict get $branches $branch]
  set current [dict get $current_choices $branch]
  if {$best eq $current} {
    continue
  }
  regexp {_([0-9]+)$} $branch -> index
  lassign [split $best +] first second
  if {[string match cell=* $best]} {
    lappend changes "resize $branch [dict get $level0_cells $branch] [string range $best 5 end]"
  } elseif {$current eq "kept"} {
    lassign [dict get $pairs $branch] old_first old_second
    foreach suffix {a b} old [list $old_first $old_second] new [list $first $second] {
      if {$new ne $old} {
        lappend changes "resize vclk_delay_${index}_$suffix $old $new"
      }
    }
  } else {
    lassign [dict get $sites $branch] x y level1_net
    lappend changes "add vclk_delay_${index}_a $first $x $y" "add vclk_delay_${index}_b $second $x $y" \
      "connect vclk_delay_${index}_a A $level1_net" "connect vclk_delay_${index}_a Y vclk_delay_${index}_a_out" \
      "connect vclk_delay_${index}_b A vclk_delay_${index}_a_out" "connect vclk_delay_${index}_b Y vclk_delay_${index}_b_out" \
      "connect $branch A vclk_delay_${index}_b_out"
  }
  puts [format "phase_choice: %s from %s to %s, smallest margin %.3f to %.3f ns at the layout's clock path cells" \
    $branch $current $best [margin [dict get $candidates $current] $no_offsets] \
    [margin [dict get $candidates $best] $no_offsets]]
  incr count
}
puts "phase_choice: $count of [dict size $branches] branches given another pair"

lassign $centre combination met worst estimates
foreach name [lrange $path 0 [expr {$cell_count - 1}]] old $originals new $combination {
  if {$new ne $old} {
    lappend changes "resize $name $old $new"
  }
}
puts "phase_choice: clock path cells [join $combination], limit met at $met of [llength $corners] corners, estimates [join $estimates {, }]"

# Write the change list
# It is the slow corner's session's list with the choices after it.
set stream [open $out_file w]
puts $stream "# generated by flow/phase_choice.tcl from [file tail $::env(PHASE_CHANGES)] and the tables of [join $corners {, }]"
set base [open $::env(PHASE_CHANGES)]
while {[gets $base line] >= 0} {
  if {![string match "#*" $line]} {
    puts $stream $line
  }
}
close $base
foreach line $changes {
  puts $stream $line
}
close $stream
