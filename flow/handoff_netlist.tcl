# Hand-off netlist and parasitics

source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(FLOW_OUT)

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(FLOW_INPUT)
set block [ord::get_db_block]

# Find the cells without a signal pin
# Taps and fill carry no logic, so the netlist leaves them out. It is written from the final
# DEF, as sign-off reads the layout, so that it is the netlist that sign-off proves.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    lappend physical [$master getName]
  }
}
puts "handoff_netlist: left out [join $physical {, }]"
write_verilog -remove_cells $physical $out_dir/$design.v

# Give the vias the resistance of the kit's technology LEF
# The platform's technology LEF gives the cuts none, and extraction then takes every via as ideal.
foreach {layer ohms} {mcon 9.30 via 4.50 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract each corner
# The rules are those of the flow's own extraction. With the vias' resistance the parasitics equal
# sign-off's own extraction of the same DEF.
foreach {corner rules} [list $slow_corner $slow_rc_rules $fast_corner $fast_rc_rules] {
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/${design}_$corner.spef
  puts "handoff_netlist: $corner from [file tail $rules]"
}
