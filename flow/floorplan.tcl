# Floorplan of cowrie_aed

source [file join [file dirname [info script]] common.tcl]
set out_dir $::env(FLOW_OUT)

read_verilog $::env(FLOW_INPUT)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum cell and SRAM areas
set cell_area 0.0
set scan_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
      error "floorplan: no scan twin $twin for [$inst getName]"
    }
    set scan_area [expr {$scan_area + double([$twin_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[llength $srams] != 6} {
  error "floorplan: [llength $srams] instances of $sram_master, 6 expected"
}
puts [format "floorplan: cells %.0f um2, scan twins add %.0f um2, SRAMs %.0f um2" $cell_area $scan_area $sram_area]

# Size the outline
# The outline is frozen: the core is frozen_core_sites by frozen_core_rows inside the margins.
foreach lib [$db getLibs] {
  set site_obj [$lib findSite $site]
  if {$site_obj ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_obj getWidth]) / $dbu}]
set row_height [expr {double([$site_obj getHeight]) / $dbu}]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_sites $frozen_core_sites
set core_rows $frozen_core_rows
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_sites * $site_width}]
set core_y1 [expr {$core_y0 + $core_rows * $row_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl
puts [format "floorplan: die area %.0f um2, width over height %.3f" [expr {$die_x1 * $die_y1}] [expr {$die_x1 / $die_y1}]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %.1f%% planned" \
  $die_x1 $die_y1 [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] \
  [expr {100.0 * ($cell_area + $scan_area + $sram_area) / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]

# Work out the SRAM columns
# Three columns in data-flow order: de-embed FIFOs west, delay line centre, embed FIFOs east.
# The outer bands take twice a channel's width, since they hold the front end and the output stage.
set sram_master_obj [$db findMaster $sram_master]
set sram_width [expr {double([$sram_master_obj getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_obj getHeight]) / $dbu}]
# A layout whose settings give sram_column_gaps (the west band and the two column channels,
# in um) takes those widths, and the east band takes the rest.
set free_width [expr {$core_x1 - $core_x0 - 3.0 * $sram_width}]
set channel_x [expr {$free_width / 6.0}]
set column_x {}
if {[info exists sram_column_gaps]} {
  lassign $sram_column_gaps west_gap west_channel east_channel
  set starts [list $west_gap [expr {$west_gap + $sram_width + $west_channel}] \
    [expr {$west_gap + 2.0 * $sram_width + $west_channel + $east_channel}]]
} else {
  set starts [lmap column {0 1 2} {expr {2.0 * $channel_x + $column * ($sram_width + $channel_x)}}]
}
foreach start $starts {
  lappend column_x [expr {$core_x0 + round($start / $site_width) * $site_width}]
}

# Work out the SRAM rows
# Each top edge sits sram_top_offset above a multiple of sram_top_grid, because global routing
# overflowed at the pins of that edge for other offsets. Rows only move towards the spine for it.
proc snap_top {top grid offset} {
  return [expr {floor(($top - $offset) / $grid) * $grid + $offset}]
}
set north_top [snap_top [expr {$core_y1 - $sram_band_north}] $sram_top_grid $sram_top_offset]
set north_y [expr {$north_top - $sram_height}]
set south_top [snap_top [expr {$core_y0 + $sram_band_south + $sram_height}] $sram_top_grid $sram_top_offset]
if {$south_top - $sram_height < $core_y0 + $sram_band_south} {
  set south_top [expr {$south_top + $sram_top_grid}]
}
set south_y [expr {$south_top - $sram_height}]

# Check channels
set gaps [list \
  west [expr {[lindex $column_x 0] - $core_x0}] \
  east [expr {$core_x1 - [lindex $column_x 2] - $sram_width}] \
  column [expr {[lindex $column_x 1] - [lindex $column_x 0] - $sram_width}] \
  east_column [expr {[lindex $column_x 2] - [lindex $column_x 1] - $sram_width}] \
  north [expr {$core_y1 - $north_top}] \
  south [expr {$south_y - $core_y0}] \
  spine [expr {$north_y - $south_top}]]
foreach {side gap} $gaps {
  if {$gap < $sram_channel_min} {
    error [format "floorplan: %s channel of %.2f um is under %.1f um" $side $gap $sram_channel_min]
  }
  puts [format "floorplan: %s channel %.2f um" $side $gap]
}

# Assign SRAMs by name
# The unit gives the column (u_de*, u_dl*, u_em*), the index the row (0 north, 1 south).
set columns {u_de 0 u_dl 1 u_em 2}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  set name [$inst getName]
  if {![regexp {(u_de|u_dl|u_em)([01])\.macro$} $name -> unit index]} {
    error "floorplan: SRAM $name fits no column"
  }
  set x [lindex $column_x [dict get $columns $unit]]
  if {$index == 0} {
    set y $north_y
    set orient MX
  } else {
    set y $south_y
    set orient R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-34s %s at %.2f %.2f, top %.2f" $name $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Keep the channels between SRAM columns free
# Soft blockages keep logic out of the channel mouths, which global routing needs,
# while repair buffers may still go there.
foreach y [list $south_y $north_y] {
  foreach column {0 1} {
    set x0 [expr {[lindex $column_x $column] + $sram_width + $sram_halo}]
    set x1 [expr {[lindex $column_x [expr {$column + 1}]] - $sram_halo}]
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round(($y + $sram_height) * $dbu)}]]
    $blockage setSoft
  }
}

# Cut rows and add taps
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Place the clock pin
# ref_clk enters the south edge in line with the channel west of DL1,
# which leads straight to the clock root in the spine. A layout whose settings give
# ref_clk_channel east takes the channel east of DL1 instead.
set ref_clk_column 0
if {[info exists ref_clk_channel] && $ref_clk_channel eq "east"} {
  set ref_clk_column 1
}
set ref_clk_x [expr {([lindex $column_x $ref_clk_column] + $sram_width + [lindex $column_x [expr {$ref_clk_column + 1}]]) / 2.0}]
place_pin -pin_name ref_clk -layer met2 -location [list $ref_clk_x 0] -force_to_die_boundary

# Place pins by edge
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}
set centre_x [expr {$die_x1 / 2.0}]
set west [port_names {rx_data* rx_valid rx_format* rx_vclk}]
set east [port_names {tx_data* tx_valid tx_format* tx_vclk}]
set north [port_names {aclk arst_n tdm_*}]
set south_ahb [port_names {hclk hresetn hsel hready hwrite haddr* htrans* hsize* hwdata* hreadyout hresp hrdata* irq}]
set south_test [port_names {vrst_n scan_clk test_mode scan_en scan_in* scan_out*}]
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $west -group -order
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $east -group -order
set_io_pin_constraint -pin_names $north -region [format "top:%.2f-%.2f" [expr {$centre_x - 150}] [expr {$centre_x + 150}]]
set_io_pin_constraint -pin_names $north -group -order
set_io_pin_constraint -pin_names $south_ahb -region [format "bottom:%.2f-%.2f" [expr {max($centre_x - 200, $ref_clk_x + 20)}] [expr {$die_x1 - 100}]]
set_io_pin_constraint -pin_names $south_ahb -group -order
set_io_pin_constraint -pin_names $south_test -region [format "bottom:%.2f-%.2f" 100 [expr {$ref_clk_x - 20}]]
set_io_pin_constraint -pin_names $south_test -group -order
place_pins -hor_layers met3 -ver_layers met2 -corner_avoidance 50 -min_distance 2 -min_distance_in_tracks

# Save the floorplan
write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
