# Power grid

source [file join [file dirname [info script]] common.tcl]
set out_dir $::env(FLOW_OUT)

read_db $::env(FLOW_INPUT)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Connect supply pins
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Build the core grid
# met1 rails under the rows, met4 straps upright and met5 straps across the whole die,
# so that the chip's grid can join met5 at the west and east edges.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -spacing 1.6 -pitch 40.48 -offset 20.24
add_pdn_stripe -grid core -layer met5 -width 1.6 -spacing 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the SRAMs
# Their vccd1 and vssd1 pins run upright on met4 at both side edges, where the met5 straps cross them.
# Core straps on met4 stop sram_halo short of each SRAM to leave its edge pins free.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE \
  -halo [list $sram_halo $sram_halo $sram_halo $sram_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Add block pins where the chip grid joins
# Each met5 strap gets a pin at its west and east ends, which are the feed points for IR analysis.
set pin_length 5.0
set die [$block getDieArea]
set pin_count 0
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
        continue
      }
      foreach {edge x0 x1} [list west [$die xMin] [expr {[$die xMin] + round($pin_length * $dbu)}] \
                                 east [expr {[$die xMax] - round($pin_length * $dbu)}] [$die xMax]] {
        if {($edge eq "west" && [$wire xMin] != [$die xMin]) || ($edge eq "east" && [$wire xMax] != [$die xMax])} {
          continue
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$wire getTechLayer] $x0 [$wire yMin] $x1 [$wire yMax]
        $bpin setPlacementStatus FIRM
        incr pin_count
      }
    }
  }
}
if {$pin_count == 0} {
  error "pdn: no met5 strap reaches the west or east edge"
}
puts "pdn: $pin_count supply pins on met5 at the west and east edges"

check_power_grid -net $power_net
check_power_grid -net $ground_net

# Save the grid
write_db $out_dir/3_pdn.odb
write_def $out_dir/3_pdn.def
