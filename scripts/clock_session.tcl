# Timer session of the vclk scripts

set mode func_3g
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# Stop with a FAIL line, for every check that cannot be made
proc fail {message} {
  global script_name corner
  puts "$script_name: $corner FAIL, $message"
  exit 1
}

# Read a layout, one corner's views and its extracted wires
proc read_clock_session {corner layout spef} {
  global mode platform_dir sram_master
  foreach file [list $layout $spef constraints/$mode.sdc] {
    if {![file exists $file]} {
      fail "missing input '$file'"
    }
  }
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(VIEWS_DIR)/$sram_master.lef
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  read_liberty $::env(VIEWS_DIR)/${sram_master}_TT_1p8V_25C.lib
  read_def $layout
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# Resizes of an ECO's change list, each checked against the layout
# A line is "resize INSTANCE OLD_MASTER NEW_MASTER".
proc read_resizes {changes} {
  if {![file exists $changes]} {
    fail "missing input '$changes'"
  }
  set resizes {}
  set stream [open $changes]
  while {[gets $stream line] >= 0} {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 4 || [lindex $line 0] ne "resize"} {
      fail "cannot read '$line' in $changes"
    }
    lassign $line verb name old_master new_master
    set cell [get_cells -quiet $name]
    if {$cell eq "" || [get_property $cell ref_name] ne "sky130_fd_sc_hd__$old_master"} {
      fail "$name is not a $old_master"
    }
    lappend resizes [list $name $old_master $new_master]
  }
  close $stream
  return $resizes
}

# Latest arrival of one edge of a clock at a pin, in ns
proc edge_arrival {pin edge clocks transitions} {
  set latest ""
  foreach transition $transitions {
    foreach vertex [$pin vertices] {
      set paths [$vertex path_iterator $transition max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {[\^v]max (\S+) ([\^v]) \(clock prop\)} [$path tag] -> name path_edge]
            && $name in $clocks && $path_edge eq $edge} {
          set value [expr {[$path arrival] * 1e9}]
          if {$latest eq "" || $value > $latest} {
            set latest $value
          }
        }
      }
      $paths finish
    }
  }
  return $latest
}

# Registers and SRAM clock pins on vclk
# The embedding FIFOs' write ports are on aclk and are left out.
proc vclk_sinks {} {
  global sram_master
  set sinks {}
  foreach pin [get_pins [all_registers -edge_triggered -clock_pins -clock vclk]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_master} {
      lappend sinks $pin
    }
  }
  foreach cell [get_cells -hierarchical -filter "ref_name==$sram_master"] {
    foreach name {clk0 clk1} {
      set pin [get_pins [get_full_name $cell]/$name]
      if {[edge_arrival $pin ^ vclk rise] ne "" && [edge_arrival $pin v vclk fall] ne ""} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}
