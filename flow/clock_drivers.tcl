# Clock drivers of the ports and SRAMs

# Drive each forwarded clock port from a clkbuf_16
# A clkbuf_4 on the long wire to its port delays the rising edge 30 to 70 ps more than the
# falling one at ss, and the difference comes off the high phase at the PHY. A clkbuf_16
# keeps the two edges of that stage within 11 ps of each other at every corner. It also
# brings each port 0.1 to 0.25 ns earlier.
set port_driver [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
foreach {port buffer} $forwarded_clocks {
  [$block findInst $buffer] swapMaster $port_driver
  puts "cts: $buffer drives $port as [$port_driver getName]"
}

# Drive each SRAM clock pin from a clkbuf_4 or larger
# A clkbuf_2 leaf on an SRAM clock pin delays the rising edge 19 to 30 ps more than the
# falling one at ss, and a clkbuf_4 there 8 to 22 ps.
set sram_driver [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  foreach pin {clk0 clk1} {
    set driver [net_driver [[$inst findITerm $pin] getNet]]
    if {$driver eq "" || [$driver getTypeName] ne "dbITerm"} {
      continue
    }
    set leaf [$driver getInst]
    if {[regexp {__clkbuf_[12]$} [[$leaf getMaster] getName]]} {
      $leaf swapMaster $sram_driver
      puts "cts: [$leaf getName] ahead of [$inst getName]/$pin resized to [$sram_driver getName]"
    }
  }
}
