# Clock tree

set multi_corner 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_leaves.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]
set out_dir $::env(FLOW_OUT)

read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Free the scan enable
# Repair then sees the shift paths into the scan inputs as well, timed on the functional clocks.
# The port itself is held in every mode, so its own paths are left out of the repair.
proc free_scan_enable {} {
  global scan_enable_port
  unset_case_analysis [get_ports $scan_enable_port]
  set_false_path -from [get_ports $scan_enable_port]
}
free_scan_enable

# Set wire values and layers
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists estimate_rules]} {
  estimate_like_extraction $estimate_rules
}
set_dont_use $dont_use_cells
set_placement_padding -masters $padded_cells -left 1 -right 1

# Find the root nets
set root_nets {}
foreach {clock root} $clock_roots {
  set inst [$block findInst $root]
  if {$inst eq "NULL"} {
    error "cts: no clock root $root"
  }
  set net [[$inst findITerm Y] getNet]
  dict set root_nets $clock $net
  puts "cts: $clock root $root drives [llength [$net getITerms]] pins"
}

# Take the forwarded clock buffers off the vclk root
# The tree builder would keep them at the root, far from their ports' registers.
# They are hung at the depth of the I/O registers once the tree stands.
set detached {}
set vclk_root [dict get $root_nets vclk]
foreach {port buffer} $forwarded_clocks {
  set inst [$block findInst $buffer]
  if {$inst eq "NULL"} {
    error "cts: no forwarded clock buffer $buffer"
  }
  set iterm [$inst findITerm A]
  if {[$iterm getNet] ne $vclk_root} {
    error "cts: $buffer is not on the vclk root"
  }
  $iterm disconnect
  lappend detached $port $iterm
}

# Find the clock muxes' cells and the nets ahead of them
# Each walk starts at a root and goes back towards the clock pins. A NAND whose inputs all
# come from clock cells joins legs and is followed through every input, and a leg NAND, an
# inverter or a buffer through its A input, which carries the clock in the mux cells. A port
# or a flip-flop (the divider) ends the walk. The nets on the way to each root stay bare.
set fixed_cells {}
set mux_cells {}
set bare_nets {}
foreach {clock root} $clock_roots {
  set queue [list [list [$block findInst $root] 1]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry inst in_mux
    lappend fixed_cells [$inst getName]
    if {$in_mux} {
      dict lappend mux_cells $clock $inst
    }
    set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
    set joins_legs [regexp {__nand[0-9]_[0-9]+$} [[$inst getMaster] getName]]
    foreach iterm $inputs {
      set driver [net_driver [$iterm getNet]]
      if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"
          || ![regexp {__(nand[0-9]|(clk)?inv|(clk)?buf)_[0-9]+$} [[[$driver getInst] getMaster] getName]]} {
        set joins_legs 0
      }
    }
    if {!$joins_legs} {
      set inputs [list [$inst findITerm A]]
    }
    foreach iterm $inputs {
      set net [$iterm getNet]
      if {$net ni $bare_nets} {
        lappend bare_nets $net
      }
      set driver [net_driver $net]
      if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"} {
        continue
      }
      set driver_inst [$driver getInst]
      set leg [regexp {__nand[0-9]_[0-9]+$} [[$inst getMaster] getName]]
      if {[regexp {__(nand[0-9]|(clk)?inv|(clk)?buf)_[0-9]+$} [[$driver_inst getMaster] getName]]} {
        lappend queue [list $driver_inst [expr {$in_mux && !($leg && !$joins_legs)}]]
      } elseif {[$driver_inst getName] ni $fixed_cells} {
        lappend fixed_cells [$driver_inst getName]
        set divider [$driver_inst getName]
      }
    }
  }
}
if {![info exists divider]} {
  error "cts: no divider found behind the vclk root"
}

# Stand the vclk mux at its clock pin
# A layout whose settings name vclk_root_pin gathers the vclk mux beside that pin before the
# tree is built, where placement pulled it towards the middle of its sinks. The divider stands
# at the pin, so its output reaches the mux's HD leg without a long bare wire, and the top of the
# tree then stands beside the mux.
# The mux's own registers, the divider's other loads, the pin's registers and the registers
# clocked by any of these cells come along, so that no net of either leg crosses the die.
if {[info exists vclk_root_pin]} {
  set pin_box [[$block findBTerm $vclk_root_pin] getBBox]
  set core_box [$block getCoreArea]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set mux_prefix [regsub {[^.]+$} [dict get $clock_roots vclk] {}]
  set moved [dict get $mux_cells vclk]
  foreach inst [$block getInsts] {
    if {[string first $mux_prefix [$inst getName]] == 0 && $inst ni $moved} {
      lappend moved $inst
    }
  }
  foreach net [list [[[$block findInst $divider] findITerm Q] getNet] [[$block findBTerm $vclk_root_pin] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ni $moved} {
        lappend moved [$iterm getInst]
      }
    }
  }
  foreach inst $moved {
    if {$inst eq [$block findInst [dict get $clock_roots vclk]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] in {CLK CLK_N} && [$load getInst] ni $moved} {
          lappend moved [$load getInst]
        }
      }
    }
  }
  foreach inst $moved {
    $inst setLocation $x [$core_box yMin]
  }
  puts [format "cts: vclk mux, divider and their loads, [llength $moved] cells, moved beside %s at %.2f um" \
    $vclk_root_pin [expr {double($x) / $dbu}]]
}

# Size the clock path cells
# A layout whose settings give clock_path_sizes gives those clock path cells their cell.
if {[info exists clock_path_sizes]} {
  foreach {name master} $clock_path_sizes {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $name ni $fixed_cells} {
      error "cts: $name is no clock path cell"
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  puts "cts: [expr {[llength $clock_path_sizes] / 2}] clock path cells sized"
}

# Keep the clock path's own cells
# The divider and the mux cells are sized for equal edges, which the 6.7 ns pulse target needs.
# They are kept before the trees are built, because the steps up to the repairs otherwise shrink
# the output NANDs to nand2_1 and build a tree between the muxes.
set_dont_touch $fixed_cells
puts "cts: [llength $fixed_cells] clock path cells kept as they are, divider $divider"

# Estimated load of a group on a driver at its centre, in fF
# A load is {x y capacitance pin}. The wire is taken as clock_wire_share of the loads' summed
# distances from the centre, which matched the placement estimates of the first trees, and
# never less than the half perimeter of the group, which few loads far apart reach.
proc group_load {loads} {
  global clock_wire_cap clock_wire_share
  lassign [group_centre $loads] x y
  set load 0.0
  set distance 0.0
  foreach item $loads {
    set load [expr {$load + [lindex $item 2]}]
    set distance [expr {$distance + abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
  }
  set xs [lmap item $loads {lindex $item 0}]
  set ys [lmap item $loads {lindex $item 1}]
  set perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$load + $clock_wire_cap * max($clock_wire_share * $distance, $perimeter)}]
}

# Split loads into groups by location
# The set is cut across its longer side, in the ratio of the groups on either side, until no
# group loads a driver at its centre with more than limit fF or spans more than span um
# (width plus height), or a cut would leave fewer than minimum loads in a group.
proc split_by_location {loads limit {minimum 1} {span 1e9}} {
  set xs [lmap item $loads {lindex $item 0}]
  set ys [lmap item $loads {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [expr {int(ceil([group_load $loads] / [distance_limit $limit $loads]))}]
  if {$width + $height > $span} {
    set count [expr {max($count, 2)}]
  }
  if {$count <= 1 || [llength $loads] < 2 * $minimum} {
    return [list $loads]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $loads]
  set cut [expr {max($minimum, min([llength $loads] - $minimum, round([llength $loads] * double($count / 2) / $count)))}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $limit $minimum $span] \
    [split_by_location [lrange $sorted $cut end] $limit $minimum $span]]
}

# Load limit of a group by its distance from the vclk root
# A layout whose settings give vclk_load_scale {near far} scales the limit from near at the root
# to far at the farthest sink, so that branches close to the root take more load and come later,
# and far branches take less and come sooner.
proc distance_limit {limit loads} {
  global vclk_load_scale root_point farthest_sink
  if {![info exists vclk_load_scale] || ![info exists root_point]} {
    return $limit
  }
  lassign [group_centre $loads] x y
  set share [expr {min(1.0, (abs($x - [lindex $root_point 0]) + abs($y - [lindex $root_point 1])) / $farthest_sink)}]
  lassign $vclk_load_scale near far
  return [expr {$limit * ($near + $share * ($far - $near))}]
}

# Centre of a group of loads
proc group_centre {loads} {
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr {$x + [lindex $load 0]}]
    set y [expr {$y + [lindex $load 1]}]
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

# Place a cell with its centre at a point, in microns
proc place_at {inst point} {
  global dbu
  set master [$inst getMaster]
  $inst setLocation [expr {round([lindex $point 0] * $dbu - [$master getWidth] / 2.0)}] \
    [expr {round([lindex $point 1] * $dbu - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Move loads onto a net
proc connect_loads {loads net} {
  foreach load $loads {
    set iterm [lindex $load 3]
    $iterm disconnect
    $iterm connect $net
  }
}

# Drive each group of loads from a new clock buffer at its centre
# The buffers' inputs are returned as the loads of the level above.
proc drive_groups {groups master prefix} {
  global block tree_cells
  set inputs {}
  set index 0
  foreach group $groups {
    set name ${prefix}_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [output_pin $inst] connect $net
    connect_loads $group $net
    set centre [group_centre $group]
    place_at $inst $centre
    lappend inputs [list {*}$centre [pin_capacitance [$inst findITerm A]] [$inst findITerm A]]
    lappend tree_cells $name
    incr index
  }
  return $inputs
}

# Output pin of a cell
proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: [$inst getName] has no output"
}

# Location of a pin, in microns
# An SRAM's clock pins lie on opposite edges, so the pin's own shape is taken.
proc pin_location {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Input capacitance of a pin, in fF
proc pin_capacitance {iterm} {
  set lib_pin [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
  return [expr {[get_property $lib_pin capacitance] * 1000.0}]
}

# Collect the vclk sinks
# Registers and SRAM clock pins hang on the root. Each clock gate brings the registers behind it.
set vclk_root [dict get $root_nets vclk]
set free_loads {}
set gates {}
foreach iterm [$vclk_root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  if {[regexp {dlclkp} [[$inst getMaster] getName]] && $pin eq "CLK"} {
    lappend gates $inst
  } elseif {$pin in {CLK CLK_N clk0 clk1}} {
    lappend free_loads [list {*}[pin_location $iterm] [pin_capacitance $iterm] $iterm]
  } else {
    error "cts: [$inst getName]/$pin on the vclk root is no clock sink"
  }
}
puts "cts: vclk root drives [llength $free_loads] sinks and [llength $gates] clock gates"

# Copy each clock gate for every group of its registers
# Each copy takes the enable and scan enable of its gate and sits among its registers, at the
# depth of a leaf buffer, so that no gated register lies deeper than a free one.
set tree_cells {}
set leaf_loads {}
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach gate $gates {
  set gate_name [$gate getName]
  set gated_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ni {CLK CLK_N clk0 clk1}} {
      error "cts: [[$iterm getInst] getName] behind $gate_name is no register"
    }
    lappend loads [list {*}[pin_location $iterm] [pin_capacitance $iterm] $iterm]
  }
  set groups [split_by_location $loads $gate_load 1 $leaf_span]
  $gate swapMaster $gate_master
  place_at $gate [group_centre [lindex $groups 0]]
  lappend leaf_loads [list {*}[group_centre [lindex $groups 0]] [pin_capacitance [$gate findITerm CLK]] [$gate findITerm CLK]]
  lappend tree_cells $gate_name
  set index 1
  foreach group [lrange $groups 1 end] {
    set copy [odb::dbInst_create $block $gate_master ${gate_name}_copy$index]
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$gated_net getName]_copy$index]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    connect_loads $group $net
    place_at $copy [group_centre $group]
    lappend leaf_loads [list {*}[group_centre $group] [pin_capacitance [$copy findITerm CLK]] [$copy findITerm CLK]]
    lappend tree_cells [$copy getName]
    incr index
  }
  puts "cts: $gate_name drives [llength $loads] registers as [llength $groups] copies"
}

# Distance of the farthest vclk sink from the root, which scales the load limits
if {[info exists vclk_load_scale]} {
  set root_point [pin_location [output_pin [$block findInst [dict get $clock_roots vclk]]]]
  set farthest_sink 1.0
  foreach load $free_loads {
    set farthest_sink [expr {max($farthest_sink, abs([lindex $load 0] - [lindex $root_point 0]) + abs([lindex $load 1] - [lindex $root_point 1]))}]
  }
}

# Build the vclk tree from the leaves up
# Leaf buffers and gate copies form the lowest level. Every level above is made of clock
# inverters, each at the centre of a group of loads, and takes all the loads of the level
# below, so every sink passes the same cells. Two inverters of about equal load and input
# slew delay each clock edge by one rise and one fall, so their unequal edges cancel, where
# every clock buffer would shorten the high phase by its own share.
set leaf_groups [split_by_location $free_loads $leaf_load 1 $leaf_span]
set loads [concat $leaf_loads [drive_groups $leaf_groups $vclk_leaf_cell vclk_leaf]]
set loads_at_leaves $loads
puts "cts: [llength $leaf_groups] leaf buffers and [llength $leaf_loads] clock gates at the lowest level"

# Size the leaf buffers by their load
# A clock buffer delays both edges alike only near one load, which is lower for the smaller
# cells, so a lightly loaded leaf takes a smaller cell. Its delay stays about the same.
set resized 0
set index 0
foreach group $leaf_groups {
  set inst [$block findInst vclk_leaf_$index]
  set load [group_load $group]
  foreach {cell limit} $vclk_leaf_sizes {
    if {$load < $limit} {
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
  }
  if {[[$inst getMaster] getName] ne $vclk_leaf_cell} {
    incr resized
  }
  incr index
}
puts "cts: $resized leaf buffers given a smaller cell for their load"

# Add inverter levels until one cell drives the tree
# The lowest level takes lighter groups, which keeps the slew at the leaves and clock gates
# short. Where an odd number of inverters lies below the top, the top is a clock buffer, so
# that the leaves see the clock's own polarity.
set level_cells {}
set level 0
set inversions 0
while {[llength $loads] > 1} {
  set limit [expr {$level == 0 ? $vclk_level0_load : $vclk_inverter_load}]
  if {[info exists vclk_level_loads] && $level < [llength $vclk_level_loads]} {
    set limit [lindex $vclk_level_loads $level]
  }
  set groups [split_by_location $loads $limit 2]
  if {[info exists vclk_top_load] && $inversions % 2 == 1 && [group_load $loads] <= $vclk_top_load} {
    set groups [list $loads]
  }
  set cell $vclk_inverter_cell
  if {[llength $groups] == 1 && $inversions % 2 == 0} {
    set cell $vclk_top_cell
  }
  set loads [drive_groups $groups $cell vclk_level$level]
  dict set level_cells $level [lmap load $loads {[lindex $load 3] getInst}]
  puts "cts: [llength $groups] [regsub {^sky130_fd_sc_hd__} $cell {}] at level $level"
  if {$cell eq $vclk_inverter_cell} {
    incr inversions
  }
  incr level
}

unset -nocomplain root_point

# Stand the top beside the root and pull the levels below it towards their drivers
# The root NAND then drives one short net. Each level below the top stands its share of
# vclk_level_pull of the way from its driver to the centre of its loads.
set root_box [[$block findInst [dict get $clock_roots vclk]] getBBox]
place_at [lindex [dict get $level_cells [expr {$level - 1}]] 0] \
  [list [expr {[$root_box xMax] / double($dbu) + 5}] [expr {[$root_box yMin] / double($dbu) + 2}]]
foreach pull $vclk_level_pull pulled [lreverse [lrange [dict keys $level_cells] 0 end-1]] {
  if {$pull eq "" || $pulled eq ""} {
    break
  }
  foreach inst [dict get $level_cells $pulled] {
    set start [pin_location [output_pin [[net_driver [[$inst findITerm A] getNet]] getInst]]]
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    place_at $inst [list [expr {[lindex $start 0] + $pull * ([lindex $centre 0] - [lindex $start 0])}] \
      [expr {[lindex $start 1] + $pull * ([lindex $centre 1] - [lindex $start 1])}]]
  }
}
connect_loads $loads $vclk_root
puts "cts: top of $level levels beside the root"

# Keep the vclk trunk on the upper layers
# A layout whose settings give vclk_trunk_layers keeps the root net and every inverter level's
# output net on those layers. The level-0 nets reach clock gate pins, so the router took them
# as signal nets and ran hundreds of microns on met1 and met2, at up to 0.22 ns of wire delay.
if {[info exists vclk_trunk_layers]} {
  set trunk_nets [list [$vclk_root getName]]
  dict for {trunk_level insts} $level_cells {
    foreach inst $insts {
      lappend trunk_nets [[[output_pin $inst] getNet] getName]
    }
  }
  keep_net_layers $trunk_nets $vclk_trunk_layers
  puts "cts: [llength $trunk_nets] vclk trunk nets kept on $vclk_trunk_layers"
}

# Latest arrival of a rising clock edge at a pin, in ns
proc latest_arrival {pin} {
  set latest -1e9
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set latest [expr {max($latest, [[$paths next] arrival] * 1e9)}]
    }
    $paths finish
  }
  return $latest
}

# Outputs of the leaf buffers and gate copies below a tree cell
proc leaf_outputs {inst} {
  global leaf_cells
  set output [output_pin $inst]
  if {[$inst getName] in $leaf_cells} {
    return [list [get_pins [$inst getName]/[[$output getMTerm] getName]]]
  }
  set outputs {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend outputs {*}[leaf_outputs [$iterm getInst]]
    }
  }
  return $outputs
}

# Even out the vclk tree
# The tree is timed on estimated wires. Each inverter of the lowest level is given the weakest
# cell of vclk_trim_cells that keeps its leaves no later than the latest leaf of the whole tree,
# so that early branches wait for it. A slow edge there would lengthen the high phase at its
# leaves, so the inverter's edge is held within vclk_trim_slew.
set planned [dict create]
dict for {tree_level insts} $level_cells {
  foreach inst $insts {
    dict set planned $inst [list $tree_level {*}[$inst getLocation]]
  }
}

# Hold the inverters at their planned sites
# A layout whose settings give vclk_hold_sites puts each inverter of the tree on the free site
# nearest its planned point, on a row within 100 um of it, and holds it there while the other
# cells are legalized. An inverter with no free site in reach is legalized with the others.
if {[info exists vclk_hold_sites] && $vclk_hold_sites} {
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set rows [lmap row [$block getRows] {list [[$row getBBox] xMin] [[$row getBBox] yMin] [[$row getBBox] xMax] \
    [[$row getSite] getWidth] [$row getOrient]}]
  set held 0
  dict for {inst entry} $planned {
    lassign $entry tree_level x y
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $rows {
      lassign $row row_x0 row_y row_x1 site_width orient
      if {$row_x1 - $row_x0 < $width || abs($row_y - $y) > 100 * $dbu} {
        continue
      }
      set site_x [expr {$row_x0 + round(double(min(max($x, $row_x0), $row_x1 - $width) - $row_x0) / $site_width) * $site_width}]
      if {$site_x + $width > $row_x1} {
        set site_x [expr {$site_x - $site_width}]
      }
      set distance [expr {abs($row_y - $y) + abs($site_x - $x)}]
      if {$best ne "" && $distance >= [lindex $best 0]} {
        continue
      }
      set clear 1
      foreach span [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}] {
        if {$site_x < [lindex $span 1] && $site_x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set best [list $distance $site_x $row_y $orient]
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best distance site_x site_y orient
    $inst setOrient $orient
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    dict lappend taken $site_y [list $site_x [expr {$site_x + $width}]]
    incr held
  }
  puts "cts: $held tree inverters held at their planned sites"
}
detailed_placement
dict for {inst entry} $planned {
  $inst setPlacementStatus PLACED
}

# Report how far legalization moved the inverters
set moved [dict create]
dict for {inst entry} $planned {
  lassign $entry tree_level x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  if {![dict exists $moved $tree_level] || $distance > [dict get $moved $tree_level]} {
    dict set moved $tree_level $distance
  }
}
dict for {tree_level distance} $moved {
  puts [format "cts: level %d inverters moved up to %.1f um by legalization" $tree_level $distance]
}
estimate_parasitics -placement
set_propagated_clock [all_clocks]
set leaf_cells [lmap load $loads_at_leaves {[[lindex $load 3] getInst] getName}]
set target -1e9
foreach name $leaf_cells {
  set output [output_pin [$block findInst $name]]
  set target [expr {max($target, [latest_arrival [get_pins $name/[[$output getMTerm] getName]]])}]
}
puts [format "cts: latest vclk leaf output at %.3f ns before trimming" $target]

# Swap a tree cell down a list of weaker cells
# Each step is kept only while the watched pins stay no later than the limit and the cell's own
# edge within the slew limit; the first step that breaks either is undone and ends the trial.
proc weaken {inst cells watched latest_limit slew_limit} {
  set output [get_pins [$inst getName]/[[[output_pin $inst] getMTerm] getName]]
  set kept [$inst getMaster]
  foreach weaker $cells {
    $inst swapMaster [[ord::get_db] findMaster $weaker]
    set latest [tcl::mathfunc::max {*}[lmap pin $watched {latest_arrival $pin}]]
    if {$latest > $latest_limit || [get_property $output slew_max] > $slew_limit} {
      $inst swapMaster $kept
      break
    }
    set kept [$inst getMaster]
  }
}

set trimmed 0
foreach inst [dict get $level_cells $vclk_trim_level] {
  weaken $inst $vclk_trim_cells [leaf_outputs $inst] [expr {$target - $vclk_trim_guard}] $vclk_trim_slew
  if {[[$inst getMaster] getName] ne $vclk_inverter_cell} {
    incr trimmed
  }
}
puts "cts: $trimmed of [llength [dict get $level_cells $vclk_trim_level]] inverters at level $vclk_trim_level made weaker"

# Weaken the level-0 inverters over clock gate copies
# A layout whose settings give vclk_gate_inverter_cell gives that cell to each level-0 inverter
# that still has the full cell and has at least vclk_gate_share of its sinks behind clock gate
# copies, while its edge stays within vclk_gate_slew at ss and its leaves no later than the
# tree's latest leaf. An sdlclkp's rise minus fall delay falls as its input edge slows, most at
# ss, so the sharp edge of a clkinv_16 leaves the gate copies' 3G high phase short at ss alone.
if {[info exists vclk_gate_inverter_cell]} {
  set gate_weakened 0
  foreach inst [dict get $level_cells 0] {
    if {[[$inst getMaster] getName] ne $vclk_inverter_cell} {
      continue
    }
    set gated 0
    set sinks 0
    foreach iterm [[[output_pin $inst] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set leaf [$iterm getInst]
      set count [llength [lsearch -all [lmap sink [[[output_pin $leaf] getNet] getITerms] {$sink isInputSignal}] 1]]
      incr sinks $count
      if {[string match *sdlclkp* [[$leaf getMaster] getName]]} {
        incr gated $count
      }
    }
    if {$sinks == 0 || $gated < $vclk_gate_share * $sinks} {
      continue
    }
    weaken $inst [list $vclk_gate_inverter_cell] [leaf_outputs $inst] $target $vclk_gate_slew
    if {[[$inst getMaster] getName] eq $vclk_gate_inverter_cell} {
      incr gate_weakened
    }
  }
  puts "cts: $gate_weakened level-0 inverters over clock gate copies made [regsub {^sky130_fd_sc_hd__} $vclk_gate_inverter_cell {}]"
}

set_dont_touch $tree_cells
puts "cts: vclk tree of [llength $tree_cells] cells"

# Build the aclk and hclk trees
# Naming their root nets keeps the builder off the vclk tree and the bare nets ahead of
# the roots, which it would otherwise buffer again from each clock pin.
set clock_nets {}
foreach {clock root} $clock_roots {
  if {$clock ne "vclk"} {
    lappend clock_nets [dict get $root_nets $clock]
  }
}
clock_tree_synthesis -clk_nets $clock_nets -buf_list $clock_buffers -max_skew $clock_max_skew -no_inverters -no_tree_balance
report_cts -out_file $out_dir/cts.rpt

# Hang the forwarded clock buffers at the depth of the I/O registers
# Each buffer joins the net ahead of the leaf buffer that clocks most of its port's registers,
# beside that leaf buffer. The port buffer and its wire to the edge then take the place of
# the leaf buffer, and each port arrives among the registers.
set io_registers [dict create \
  rx_vclk [get_fanout -from [get_ports {rx_data[*] rx_valid rx_format[*]}] -endpoints_only -only_cells] \
  tx_vclk [get_fanin -to [get_ports {tx_data[*] tx_valid tx_format[*]}] -startpoints_only -only_cells]]
foreach {port iterm} $detached {
  set inst [$iterm getInst]
  set counts [dict create]
  foreach register [dict get $io_registers $port] {
    set register_inst [$block findInst [get_full_name $register]]
    if {$register_inst eq "NULL"} {
      continue
    }
    set clock_iterm [clock_pin $register_inst]
    if {$clock_iterm eq "" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    dict incr counts [[$clock_iterm getNet] getName]
  }
  if {[dict size $counts] == 0} {
    error "cts: no I/O register found for $port"
  }
  set net_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set leaf [[net_driver [$block findNet $net_name]] getInst]
  set leaf_input [clock_through_pin $leaf]
  if {$leaf_input eq ""} {
    error "cts: [$leaf getName] ahead of the $port registers passes no clock"
  }
  set net [[$leaf findITerm $leaf_input] getNet]
  $iterm connect $net
  set location [$leaf getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  puts "cts: [$inst getName] on [$net getName] beside [$leaf getName], which clocks [dict get $counts $net_name] of the $port registers"

  # Let the clock buffer drive its port alone
  # The port buffer from placement is a plain buf_1, whose unequal edges on the long wire
  # to the port cost more of the high phase than the 6.7 ns pulse target leaves.
  set port_net [[$block findBTerm $port] getNet]
  set out_net [[$inst findITerm X] getNet]
  while {$out_net ne $port_net} {
    set loads [lmap load [$out_net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1 || [clock_through_pin [[lindex $loads 0] getInst]] ne "A"} {
      error "cts: $port is not reached from [$inst getName] through buffers alone"
    }
    set port_buffer [[lindex $loads 0] getInst]
    set next_net [[$port_buffer findITerm X] getNet]
    puts "cts: [$port_buffer getName] ([[$port_buffer getMaster] getName]) taken out ahead of $port"
    odb::dbInst_destroy $port_buffer
    [$inst findITerm X] disconnect
    odb::dbNet_destroy $out_net
    [$inst findITerm X] connect $next_net
    set out_net $next_net
  }
}

# Size the drivers of the ports and SRAMs for equal edges
source [file join [file dirname [info script]] clock_drivers.tcl]

# Keep each clock mux together
# The tree builder moves a mux's output NAND towards its sinks. Its legs follow it, so the
# leg outputs stay short, and the bare nets from the clock pins get repeaters instead.
foreach {clock root} $clock_roots {
  set root_inst [$block findInst $root]
  set location [$root_inst getLocation]
  foreach inst [dict get $mux_cells $clock] {
    $inst setLocation [lindex $location 0] [lindex $location 1]
  }
}

# Drive the bare clock nets from a strong buffer at their pins
# The chip's own driver reaches the divider and the mux legs over the whole net, which
# leaves too slow an edge there. The registers on these nets then share the same buffer.
foreach net $bare_nets {
  set port [net_driver $net]
  if {$port eq "" || [$port getTypeName] ne "dbBTerm"} {
    continue
  }
  set name [$port getName]
  set port_box [$port getBBox]
  insert_buffer -net [$net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -buffer_name input_$name -net_name ${name}_buffered \
    -location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMin]) / $dbu}]]
  set input_buffer [[lindex [$net getITerms] 0] getInst]
  set index [lsearch -exact $bare_nets $net]
  set bare_nets [lreplace $bare_nets $index $index [[$input_buffer findITerm X] getNet]]
  puts "cts: [[$input_buffer getMaster] getName] behind input $name"

  # Clock the divider from the pin
  # The HD leg then starts without the pin buffer, whose delay the func_hd insertion budget lacks.
  set divider_clock [[$block findInst $divider] findITerm CLK]
  if {[$divider_clock getNet] eq [[$input_buffer findITerm X] getNet]} {
    unset_dont_touch $divider
    $divider_clock disconnect
    $divider_clock connect $net
    set location [$input_buffer getLocation]
    [$block findInst $divider] setLocation [lindex $location 0] [lindex $location 1]
    set_dont_touch $divider
    puts "cts: $divider clocked from input $name ahead of [$input_buffer getName]"
  }
}

# Put the registers of the bare clock nets behind a buffer
# The divider and the mux legs stay at the head of each net, and the few registers
# there get a tree of one buffer among each group of them, as every register must.
foreach net $bare_nets {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK CLK_N} && ![string match *dlclkp* [[$inst getMaster] getName]] && [$inst getName] ne $divider} {
      lappend loads [list {*}[pin_location $iterm] [pin_capacitance $iterm] $iterm]
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set name [regsub -all {\W} [$net getName] _]
  set groups [split_by_location $loads $register_group_load]
  foreach group $groups {
    set pins [lmap load $group {expr {"[[[lindex $load 3] getInst] getName]/[[[lindex $load 3] getMTerm] getName]"}}]
    insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_4 -buffer_name ${name}_registers \
      -net_name ${name}_registers -location [group_centre $group]
  }
  puts "cts: [llength $loads] registers on [$net getName] put behind [llength $groups] clock buffers"
}

# Buffer the inputs that reach logic bare
# The scan inputs were stitched after the port buffers were placed, and the tree leaves the
# bare scan_clk net as it is, so scan_clk and some scan_in ports would drive their loads directly.
# A clock port passes with one buffer among its loads.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set net [$bterm getNet]
  set name [$bterm getName]
  set clock_port [expr {$name in [list ref_clk $scan_clock_port aclk hclk]}]
  set buffers 0
  set loads [$net getITerms]
  foreach load $loads {
    if {[regexp {__(clk)?buf_[0-9]+$} [[[$load getInst] getMaster] getName]]} {
      incr buffers
    }
  }
  if {$buffers == [llength $loads] || ($clock_port && $buffers > 0)} {
    continue
  }
  set cell [expr {$clock_port ? "sky130_fd_sc_hd__clkbuf_4" : "sky130_fd_sc_hd__buf_4"}]
  set port_box [$bterm getBBox]
  insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name input_[regsub -all {\W} $name _] \
    -net_name [regsub -all {\W} $name _]_buffered \
    -location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMin]) / $dbu}]]
  puts "cts: $cell added behind input $name"
}
detailed_placement

# Repair slew on the bare clock nets
# Their few loads lie far apart, from the south pins to the roots in the spine. The tree's
# own nets meet their slew already, so repair leaves them as they are.
estimate_parasitics -placement
repair_clock_nets
repair_design
detailed_placement

# Keep the forwarded clock buffers where they were hung
set_dont_touch [dict values $forwarded_clocks]

# Size the ref_clk pin's buffer
# A layout whose settings give ref_clk_buffer_cell gives the buffer behind the ref_clk pin that
# cell. It carries the 3G leg of the vclk mux and the pin's registers, not the divider, so its
# rise minus fall delay moves the 3G phase of every vclk sink alike.
if {[info exists ref_clk_buffer_cell]} {
  set pin_buffers {}
  foreach iterm [[[$block findBTerm ref_clk] getNet] getITerms] {
    if {[regexp {__(clk)?buf_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      lappend pin_buffers [$iterm getInst]
    }
  }
  if {[llength $pin_buffers] != 1} {
    error "cts: [llength $pin_buffers] buffers behind the ref_clk pin, one expected"
  }
  set pin_buffer [lindex $pin_buffers 0]
  $pin_buffer swapMaster [[ord::get_db] findMaster $ref_clk_buffer_cell]
  set_dont_touch [$pin_buffer getName]
  puts "cts: [$pin_buffer getName] behind the ref_clk pin made a [regsub {^sky130_fd_sc_hd__} $ref_clk_buffer_cell {}]"
}

# Size the leaves for the 3G duty cycle
# It runs once the clock pins are buffered, since the bare nets from the pins shift every
# branch's phase alike.
if {[info exists vclk_phase_cells]} {
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  set phase_leaves [lmap load $loads_at_leaves {[lindex $load 3] getInst}]
  if {[info exists vclk_phase_ports] && $vclk_phase_ports} {
    lappend phase_leaves {*}[lmap name [dict values $forwarded_clocks] {$block findInst $name}]
  }
  size_leaves_for_phase $phase_leaves cts
}

# Delay the early branches
# The hold repair below then sees the branches' new edges.
if {[info exists vclk_skew_goal]} {
  delay_early_branches $block cts
  detailed_placement
}

# Time with the tree in the modes
# The rates give vclk different latencies from the ref_clk pin, and in shift every tree
# carries scan_clk, so paths between the vclk, aclk and hclk trees get hold checks there
# that the functional modes do not have.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode func_hd $hd_sdc
read_sdc -mode shift $shift_sdc
set_mode func
free_scan_enable
foreach mode {func func_hd shift} {
  define_scene ${mode}_$slow_corner -mode $mode -liberty [list $slow_lib $sram_lib]
  define_scene ${mode}_$fast_corner -mode $mode -liberty [list $fast_lib $sram_lib]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes func_$slow_corner

# Balance the trees from the scan_clk pin
# In shift every tree carries scan_clk. The scan leg of each tree whose sinks come early gets
# delay cells at its clock input, until the centres of the trees' windows meet at the slow
# corner. The cells stand ahead of the mux, so the functional latencies stay as they are.
proc shift_arrivals {pin transition} {
  global slow_corner
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "shift_$slow_corner \\S+ (\\S+) \\^" [$path tag] -> clock]} {
        set arrival [expr {[$path arrival] * 1e9}]
        if {![dict exists $found $clock] || $arrival > [dict get $found $clock]} {
          dict set found $clock $arrival
        }
      }
    }
    $paths finish
  }
  return $found
}

# Clock pins of the registers and SRAMs behind a root
proc tree_sinks {root_inst} {
  set sinks {}
  set queue [list [output_pin $root_inst]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue output]
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set through [clock_through_pin $inst]
      if {$through ne "" && [[$iterm getMTerm] getName] eq $through} {
        lappend queue [output_pin $inst]
      } elseif {[[$iterm getMTerm] getName] in {CLK clk0 clk1}} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

# Arrival of scan_clk at a root's output, through its inputs
# vclk is a clock generated at its root, which starts there afresh, so scan_clk is taken at
# the root's inputs and carried over the root's own arcs.
proc scan_entry {root_inst} {
  set output [get_pins [$root_inst getName]/[[[output_pin $root_inst] getMTerm] getName]]
  set entry -1e9
  foreach iterm [$root_inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set input [get_pins [$root_inst getName]/[[$iterm getMTerm] getName]]
    set through [get_property [get_timing_edges -from $input -to $output] delay_max_rise]
    foreach transition {rise fall} {
      set arrivals [shift_arrivals $input $transition]
      if {[dict exists $arrivals scan_clk]} {
        set entry [expr {max($entry, [dict get $arrivals scan_clk] + $through)}]
      }
    }
  }
  return $entry
}

# Measure each tree from its root
# A tree's window is the spread of its sinks' arrivals after the root's output, in the clock
# that the root drives in shift.
set scan_net [[output_pin [[lindex [[[$block findBTerm $scan_clock_port] getNet] getITerms] 0] getInst]] getNet]
set windows {}
foreach {clock root} $clock_roots {
  set root_inst [$block findInst $root]
  set scan_leg ""
  foreach inst [dict get $mux_cells $clock] {
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] eq $scan_net} {
      set scan_leg $inst
    }
  }
  if {$scan_leg eq ""} {
    error "cts: no scan leg in the $clock mux"
  }
  set at_root [shift_arrivals [get_pins $root/[[[output_pin $root_inst] getMTerm] getName]] rise]
  set offsets {}
  foreach pin [tree_sinks $root_inst] {
    dict for {sink_clock arrival} [shift_arrivals $pin rise] {
      if {[dict exists $at_root $sink_clock]} {
        lappend offsets [expr {$arrival - [dict get $at_root $sink_clock]}]
      }
    }
  }
  set centre [expr {([tcl::mathfunc::min {*}$offsets] + [tcl::mathfunc::max {*}$offsets]) / 2.0}]
  dict set windows $clock [list $root_inst $scan_leg $centre]
  set entry [scan_entry $root_inst]
  puts [format "cts: %s in shift from %.3f to %.3f ns at %s" $clock [expr {$entry + [tcl::mathfunc::min {*}$offsets]}] \
    [expr {$entry + [tcl::mathfunc::max {*}$offsets]}] $slow_corner]
}

# Delay the early trees' scan legs
set latest_centre [tcl::mathfunc::max {*}[lmap {clock window} $windows {
  expr {[scan_entry [lindex $window 0]] + [lindex $window 2]}
}]]
foreach {clock window} $windows {
  lassign $window root_inst scan_leg centre
  set leg_input [$scan_leg findITerm A]
  set delays 0
  unset_dont_touch [$scan_leg getName]
  while {$latest_centre - [scan_entry $root_inst] - $centre > $scan_balance_tolerance} {
    set placed 0
    foreach cell $scan_delay_cells {
      set before [$leg_input getNet]
      set name ${clock}_scan_delay_$delays
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      [$delay findITerm A] connect $before
      [output_pin $delay] connect $net
      $leg_input disconnect
      $leg_input connect $net
      place_at $delay [pin_location $leg_input]
      estimate_parasitics -placement
      if {[scan_entry $root_inst] + $centre - $latest_centre <= $scan_balance_tolerance} {
        set_dont_touch $name
        incr delays
        set placed 1
        break
      }
      $leg_input disconnect
      $leg_input connect $before
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
    }
    if {!$placed} {
      break
    }
  }
  set_dont_touch [$scan_leg getName]
  estimate_parasitics -placement
  puts [format "cts: %d delay cells ahead of %s, %s centred at %.3f ns in shift" $delays [$scan_leg getName] \
    $clock [expr {[scan_entry $root_inst] + $centre}]]
}

# Take the port budgets of shift from the balanced trees
# The constraints set them at the mean scan_clk arrival, which the delay cells have moved.
read_sdc -mode shift $shift_sdc
estimate_parasitics -placement

# Repair setup and hold
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Check the depth of the vclk tree
# Every sink, gated or free, and both forwarded clock ports must lie the same number of cells
# below the root, also once the repairs have run. The pairs of equal inverters ahead of early
# branches are not counted.
set depths {}
set queue [list [list [output_pin [$block findInst [dict get $clock_roots vclk]]] 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry output depth
  set net [$output getNet]
  foreach bterm [$net getBTerms] {
    dict lappend depths $depth [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^vclk_delay_[0-9]+_[ab]$} [$inst getName]]} {
      lappend queue [list [output_pin $inst] $depth]
    } elseif {[clock_through_pin $inst] eq [[$iterm getMTerm] getName]} {
      lappend queue [list [output_pin $inst] [expr {$depth + 1}]]
    } else {
      dict lappend depths $depth [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[dict size $depths] != 1} {
  dict for {depth sinks} $depths {
    puts "cts: [llength $sinks] vclk sinks $depth cells below the root, such as [lindex $sinks 0]"
  }
  error "cts: the vclk sinks lie at [dict size $depths] depths"
}
puts "cts: all [llength [lindex [dict values $depths] 0]] vclk sinks lie [dict keys $depths] cells below the root"

# Report the repaired tree and timing
set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
foreach scene [sta::scenes] {
  report_checks -path_delay max -scenes [$scene name] -format slack_only
  report_checks -path_delay min -scenes [$scene name] -format slack_only
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width
report_design_area

# Save the tree
write_db $out_dir/7_cts.odb
write_def $out_dir/7_cts.def
