# Flow checks after global placement

source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "check_flow: FAIL $message"
  incr failures
}

# Read the constraints
# Every SDC command must find what it names.
set sdc_file $::env(FLOW_SDC)
sta::with_output_to_variable sdc_messages {
  read_sdc $sdc_file
}
set unmatched 0
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {not found|nothing|matches no} $line]} {
    fail "$sdc_file: $line"
    incr unmatched
  }
}
puts "check_flow: $sdc_file read, $unmatched constraints that match nothing"

# Find unconstrained endpoints
# A forwarded clock's port has no data check, and an asynchronous input's
# path is held by its set_max_delay alone; the rest must be timed.
sta::with_output_to_variable setup_report {
  check_setup -verbose -unconstrained_endpoints
}
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unconstrained 0
set listed 0
foreach line [split $setup_report "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set listed 1
    continue
  }
  if {!$listed || ![regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
    continue
  }
  if {$endpoint in $clock_sources} {
    puts "check_flow: $endpoint carries a forwarded clock"
    continue
  }
  set object [get_ports -quiet $endpoint]
  if {$object eq ""} {
    set object [get_pins -quiet $endpoint]
  }
  if {$object eq ""} {
    fail "unconstrained endpoint $endpoint cannot be found"
    continue
  }
  sta::with_output_to_variable path_report {
    report_checks -to $object -path_delay max
  }
  if {[regexp {max_delay} $path_report]} {
    puts "check_flow: $endpoint is held by a set_max_delay"
    continue
  }
  fail "unconstrained endpoint $endpoint"
  incr unconstrained
}
if {[regexp {There (?:is|are) [0-9]+ unconstrained endpoint} $setup_report] && !$listed} {
  fail "unconstrained endpoints could not be read from check_setup"
}
puts "check_flow: $unconstrained unconstrained endpoints"

# Check macro placement
# Each macro is fixed inside the core, on the manufacturing grid, apart from every other macro.
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "check_flow: [llength $macros] macros checked"

# Check supply pins
# Every power and ground pin of every instance must sit on a supply net.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$iterm getSigType]} {
      if {$open_pins < 20} {
        fail "supply pin [$iterm getName] is not on a [$iterm getSigType] net"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 20} {
  fail "[expr {$open_pins - 20}] further supply pins unconnected"
}
puts "check_flow: $open_pins supply pins unconnected"
foreach net_name [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    fail "grid of $net_name: $message"
  }
}

if {$failures > 0} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: PASS"
