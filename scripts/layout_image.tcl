# Layout picture

foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Size the picture to about 1600 pixels across
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set resolution [expr {$die_width / 1600.0}]

# Draw cells and SRAMs over the top straps
# The supply nets and met1 rails would hide the cells at this scale.
save_image -resolution $resolution \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Layers/met1 false} \
  $::env(LAYOUT_IMAGE)
puts "layout_image: $::env(LAYOUT_IMAGE) at [format %.2f $resolution] um a pixel"
