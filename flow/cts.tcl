# Clock tree

set multi_corner 1
source [file join [file dirname [info script]] common.tcl]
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
set_dont_use $dont_use_cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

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

# Keep the muxes' legs at the head of their clocks
# A tree on the ref_clk, ref_div2 or scan_clk net would balance the mux legs with the few
# registers there and delay every vclk register by as much. Those nets stay short and bare.
set bare_nets {}
foreach port [list ref_clk $scan_clock_port] {
  lappend bare_nets [[$block findBTerm $port] getNet]
}
lappend bare_nets [[[$block findInst $divider] findITerm Q] getNet]
set_cts_config -skip_nets $bare_nets

# Keep the clock path's own cells
# The divider and the mux cells are sized for equal edges, which the 6.7 ns pulse
# target needs. They are kept before the tree is built, because the steps up to the repairs
# otherwise shrink the output NANDs to nand2_1 and build a tree between the two muxes.
set fixed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clock_reset\.u_(vclk|aclk|hclk)_mux\.u_(leg_a|leg_b|leg_c|join|join_inv|out)$} $name]
      || $name eq $divider} {
    lappend fixed_cells $name
  }
}
set_dont_touch $fixed_cells
puts "cts: [llength $fixed_cells] clock path cells kept as they are"

# Build the trees
# Every clock is built from its source, so each clock gate's branch is balanced with the rest.
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -no_inverters -no_tree_balance
report_cts -out_file $out_dir/cts.rpt

# Hang the forwarded clock buffers at the depth of the I/O registers
# Each buffer joins the net ahead of the leaf buffer that clocks most of its port's registers,
# beside that leaf buffer. The port buffer and its wire to the edge then take the place of
# the leaf buffer. On the leaf net they put each port about 0.3 ns after the latest register.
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
  foreach leg {u_leg_a u_leg_b u_leg_c u_join u_join_inv} {
    set leg_inst [$block findInst [regsub {u_out$} $root $leg]]
    if {$leg_inst eq "NULL"} {
      if {$leg in {u_leg_a u_leg_b}} {
        error "cts: no $leg beside $root"
      }
      continue
    }
    $leg_inst setLocation [lindex $location 0] [lindex $location 1]
  }
}

# Drive the bare clock nets from a strong buffer at their pins
# The chip's own driver reaches the divider and the mux legs over the whole net, which
# leaves too slow an edge there. The registers on these nets then share the same buffer.
foreach port [list ref_clk $scan_clock_port] {
  set port_net [[$block findBTerm $port] getNet]
  set port_box [[$block findBTerm $port] getBBox]
  insert_buffer -net [$port_net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_8 -buffer_name input_$port \
    -net_name ${port}_buffered \
    -location [list [expr {double([$port_box xMin]) / $dbu}] [expr {double([$port_box yMin]) / $dbu}]]
  set input_buffer [[lindex [$port_net getITerms] 0] getInst]
  set index [lsearch -exact $bare_nets $port_net]
  set bare_nets [lreplace $bare_nets $index $index [[$input_buffer findITerm X] getNet]]
  puts "cts: [[$input_buffer getMaster] getName] behind input $port"
}

# Put the registers of the bare clock nets behind a buffer
# The divider and the mux legs stay at the head of each net, and the few registers
# there get a tree of one buffer, as every register must.
foreach net $bare_nets {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin in {CLK CLK_N} && ![string match *dlclkp* [[$inst getMaster] getName]] && [$inst getName] ne $divider} {
      lappend pins [$inst getName]/$pin
    }
  }
  if {[llength $pins] > 0} {
    set name [regsub -all {\W} [$net getName] _]
    insert_buffer -load_pins $pins -buffer_cell sky130_fd_sc_hd__clkbuf_4 -buffer_name ${name}_registers \
      -net_name ${name}_registers
    puts "cts: [llength $pins] registers on [$net getName] put behind a clock buffer"
  }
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

# Repair setup and hold
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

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
