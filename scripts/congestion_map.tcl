# Route guides and SRAM boxes for the congestion map

source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(FLOW_INPUT)
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Write the guides of the global routes
write_guides $out_dir/guides.txt
puts "congestion_map: guides in $out_dir/guides.txt"

# Write the die, the gcell grid and the signal layers
# Each layer carries the share of its tracks that global routing keeps free in these settings.
lassign [split $signal_layers -] bottom_layer top_layer
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "congestion_map: $::env(FLOW_INPUT) has no gcell grid"
}
set die [$block getDieArea]
set file [open $out_dir/grid.txt w]
puts $file "dbu $dbu"
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $file "grid_x [$grid getGridX]"
puts $file "grid_y [$grid getGridY]"
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] ne "ROUTING" || $level < $bottom_level || $level > $top_level} {
    continue
  }
  set name [$layer getName]
  set reserve 0.0
  if {[dict exists $routing_adjustments $name]} {
    set reserve [dict get $routing_adjustments $name]
  }
  puts $file "layer $name [$layer getDirection] [$layer getPitch] $reserve"
}
close $file

# Write the SRAM boxes
set file [open $out_dir/srams.txt w]
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  puts $file "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  incr count
}
close $file
puts "congestion_map: $count SRAMs and the gcell grid in $out_dir"
