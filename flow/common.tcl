# Common views and procedures of the flow

source [file join [file dirname [info script]] settings.tcl]

# Read views
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
# A stage after placement sets multi_corner first, and then gets the fast corner
# for hold beside the slow one, or view_corner for one corner alone, the typical
# one included. The SRAM's typical view serves in every corner.
if {[info exists multi_corner] && $multi_corner} {
  define_corners $slow_corner $fast_corner
  read_liberty -corner $slow_corner $slow_lib
  read_liberty -corner $slow_corner $sram_lib
  read_liberty -corner $fast_corner $fast_lib
  read_liberty -corner $fast_corner $sram_lib
} elseif {[info exists view_corner] && $view_corner eq $fast_corner} {
  read_liberty $fast_lib
  read_liberty $sram_lib
} elseif {[info exists view_corner] && $view_corner eq $typical_corner} {
  read_liberty $typical_lib
  read_liberty $sram_lib
} else {
  read_liberty $slow_lib
  read_liberty $sram_lib
}

# Scan twin of a flop master, or an empty string for other cells
proc scan_twin {master_name} {
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> cell]} {
    return sky130_fd_sc_hd__s$cell
  }
  return ""
}

# Input pin of a buffer, inverter or clock gate that passes a clock on
proc clock_through_pin {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {__(s?dlclkp)_} $name]} {
    return CLK
  }
  if {[regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal|bufinv|bufbuf)[a-z0-9]*_[0-9]+$} $name]} {
    return A
  }
  return ""
}

# Driver of a net: an output pin or an input port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Root of the clock at a clock pin, past buffers, inverters and clock gates
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq "" || [$driver getTypeName] eq "dbBTerm"} {
      return $driver
    }
    set pin [clock_through_pin [$driver getInst]]
    if {$pin eq ""} {
      return $driver
    }
    set iterm [[$driver getInst] findITerm $pin]
  }
}

# Clock domain of a root: the functional clock whose port and the scan clock port both reach it
# Roots that only a functional clock reaches (the clock muxes' own enables, the divider) have none.
proc clock_domain {root} {
  global scan_clock_port scan_domains
  if {$root eq "" || [$root getTypeName] eq "dbBTerm"} {
    return ""
  }
  set ports {}
  set seen [dict create]
  set queue [list [$root getInst]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [net_driver [$iterm getNet]]
      if {$driver eq ""} {
        continue
      }
      if {[$driver getTypeName] eq "dbBTerm"} {
        lappend ports [$driver getName]
      } elseif {![regexp {__(s?e?df|dl[rx]|s?dlclkp)} [[[$driver getInst] getMaster] getName]]} {
        lappend queue [$driver getInst]
      }
    }
  }
  if {[lsearch -exact $ports $scan_clock_port] < 0} {
    return ""
  }
  foreach {domain port} $scan_domains {
    if {[lsearch -exact $ports $port] >= 0} {
      return $domain
    }
  }
  return ""
}

# Clock pin of a flop
proc clock_pin {inst} {
  foreach name {CLK CLK_N} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
