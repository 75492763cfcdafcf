# Parasitics of each corner

source [file join [file dirname [info script]] common.tcl]
set out_dir $::env(FLOW_OUT)

read_db $::env(FLOW_INPUT)

# Extract with the kit's rules
# The calibre-derived rules match sign-off. The slow corner takes the largest wire values,
# the fast corner the least and the typical corner the nominal ones.
foreach {corner rules} [list $slow_corner $slow_rc_rules $fast_corner $fast_rc_rules \
                          $typical_corner $typical_rc_rules] {
  extract_parasitics -ext_model_file $rules
  write_spef $out_dir/${design}_$corner.spef
  puts "extract: $corner from [file tail $rules]"
}
