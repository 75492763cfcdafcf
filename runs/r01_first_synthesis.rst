First synthesis of the whole design
===================================

The first synthesis of every unit together, at the real clock (13.468 ns,
func_3g constraints, ss_100C_1v60), gave 26,625 cells, 7,436 of them
registers, and an area of 2,024,604 um2 with the six SRAMs (1,707,236 um2 of
it). Synthesis estimated a miss of 1.30 ns at vclk, and its worst path ran
from hresetn to the reset pin of a ref_clk synchronizer.

The synthesis log's own lines are kept in tools/logs/first_synthesis.txt.

Diagnosis
---------

The worst path is the asynchronous assertion of hresetn into the ref_clk side
of the rate-write handshake. Its port budget (11 ns after hclk) already used
more than the 10 ns crossing bound. The other misses in a timing run of the
netlist were the reset trees of vrst_sync_n (about 7,000 loads, not yet
buffered), which placement repairs.

Fix
---

hresetn's asynchronous paths into the ref_clk, vclk and aclk domains got a
bound of 16 ns with a written reason. No RTL change was needed.

The cell count is 70% of the 38,000 estimate of the requirements. The units
came out smaller than the plan's estimates (for example the parser 1,232
against 3,000 and the TDM units 513 against 3,000), see
:doc:`r02_interp_taps`.
