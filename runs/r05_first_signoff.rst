First whole sign-off of the routed layout
=========================================

The first routed layout (commit 96afe7a, with the bench as committed in
6011827) went through the whole sign-off in all three modes at ss, tt and
ff, with parasitics extracted by sign-off. The run took 24 minutes, most of it the
DRC deck. 22 checks passed and 8 failed:

.. code-block:: text

   FAIL  bench        16 of 18 items passed
   ERROR coverage     1 of 2 items passed
   FAIL  crossings    8 of 13 items passed
   ERROR mutants      0 of 1 items passed
   FAIL  gatesim      0 of 24 items passed
   FAIL  rtl          5 of 7 items passed
   FAIL  lvs          8 of 9 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL cowrie_aed (not signed off): 22 passed

Timing, DRC, antennas, the grid, IR drop and power passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - func_3g
     - func_hd
     - scan_shift
   * - Setup slack, ss (ns)
     - +0.823
     - +1.803
     - +3.122
   * - Hold slack, ss (ns)
     - +0.509
     - +0.509
     - +0.408
   * - Hold slack, ff (ns)
     - +0.116
     - +0.116
     - +0.066
   * - vclk mean arrival, ss (ns)
     - 3.446
     - 4.385
     - 3.211

Router and deck DRC violations 0, static IR drop 0.38% (6.9 mV), power 86.2 mW
on the workload (52.0 mW of it the six SRAMs at 5 mW each plus their
switching), 30,205 placed cells, utilization 46.8% with taps and repair.

Failures and their causes
-------------------------

* bench, coverage, mutants: the reset_min run found vclk stopped during
  vrst_n in 3G, against the specification, and the scan_power run a 3.37 ns
  phase at scan entry. The first was an RTL fault (fixed in clock_reset); the
  second is how the plan's asynchronous leg clear works, and the
  specification now states it (design review P3, P4). Coverage and mutants
  could not run while a run failed.
* gatesim: from random starts every run failed at 0 ns, on the clock phase
  and tx_valid checks, before the power-up reset had acted. The bench now
  waits two ref_clk periods before it judges outputs.
* rtl: the parser's per-stream record counts were an unpacked array whose
  bits the RTL and the netlist name differently, so four registers that read
  them could not be paired. They are now two named registers. hresetn was
  declared synchronous in design.json, although the RTL uses it as an
  asynchronous reset.
* crossings: the stitcher had ended chains on a reset synchronizer and on a
  held register word (design review P5).
* lvs: the SRAM cell in the merged GDS differs from the kit's GDS.
* record: runs/signoff.csv did not exist yet.

The bench total was 34.6 s of simulation for the twelve runs.
