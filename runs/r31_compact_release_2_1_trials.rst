Compact derivative: release 2.1 trials
======================================

Trials of the derivative's clock tree, floorplan bands and routing settings
after the causes of run record *Compact derivative: causes of the clock
misses*, each a full ``make compact`` from the frozen synthesis with
flow/compact.tcl changed as listed (commits 123b644 to dffbfc0 and the
working copies between them). Each trial is judged on its global routes by
the clock figures check (func_hd at ss) and the clock edge check (func_3g at
ss, tt and ff) on the estimated SPEF that the global routing stage writes,
and on the extracted layout after detailed routing by the same scripts.
Every trial was routed, since detailed routing took about two minutes and
each routed trial measured the gap between the estimate and the extraction;
the plan asked for routing only the trials that met the targets on their
global routes, and none of them met both.

Trials
------

Insertion and skew in ns, HD at ss; 3G phases in ns, the registers'
shortest high and low phase; overflow in tracks after the last incremental
global route. G marks the global-route estimate and E the extracted layout.

.. code-block:: text

   trial  change                                     wires  insertion skew   ss high/low   tt high/low   ff high/low  overflow
   2.0    release 2.0 (commit 98f9216)               E      3.625   0.591   6.684/6.696   6.695/6.691   6.707/6.692    48
   A      trunk on met3-met4, 34 nets twice as wide, G      3.616   0.515   6.699/6.689   6.704/6.714   6.706/6.715    52
          slow extraction rules for estimates,       E      3.614   0.516   6.699/6.684   6.707/6.706   6.707/6.710
          divider dfxtp_2
   B1     A, divider dfxtp_4, 3G leg nand2_1, leaf   G      3.585   0.553   6.677/6.709   6.705/6.711   6.711/6.710    65
          guard 50 ps                                E      3.637   0.572   6.675/6.713   6.705/6.709   6.711/6.710
   B2     B1 with the wide rule's spacing only       G      3.592   0.568   6.678/6.715   6.705/6.708   6.711/6.708    69
   C      B1, level loads 300/150/300 fF             G      3.693   0.542   6.635/6.725   6.714/6.688   6.715/6.699    -
   C2     B1, level loads 300/200/300 fF             G      3.807   0.670   6.646/6.722   6.716/6.693   6.716/6.700    78
   D      B1, 3G leg nand2_2, ref_clk buffer         G      3.553   0.537   6.689/6.704   6.699/6.717   6.705/6.718    46
          clkbuf_8, leaf guard 0                     E      3.532   0.524   6.688/6.697   6.702/6.714   6.707/6.715
   D2     D, level 2 pulled 40% towards its loads    G      4.116   0.568   6.571/6.735   6.668/6.732   6.688/6.729    -
   E      D, far branches' load scale 0.5            G      3.601   0.509   6.683/6.703   6.703/6.714   6.705/6.717    -
   E2     D, gate copies at 18 fF, ref_clk buffer    G      3.708   0.658   6.664/6.684   6.700/6.712   6.703/6.717    -
          clkbuf_16
   F      D, inverters held at their sites           G      3.452   0.504   6.669/6.708   6.701/6.720   6.706/6.722    75
          (rows within 100 um)                       E      3.451   0.504   6.675/6.702   6.701/6.718   6.706/6.719
   F2     D, root NAND nand2_8                       G      3.517   0.606   6.684/6.689   6.726/6.686   6.727/6.691    -
   G      F, held on any row                         E      3.558   0.494   6.690/6.698   6.699/6.718   6.703/6.717    55
   G2     G, ref_clk buffer clkbuf_16                E      3.595   0.503   6.692/6.694   6.699/6.715   6.704/6.716    63
   H      F, north band 92 um, read-port keep-outs,  E      3.527   0.562   6.668/6.708   6.697/6.721   6.702/6.724    25
          met1 reserve 0.40
   H2     H without the wide rule                    E      3.446   0.546   6.674/6.715   6.697/6.721   6.702/6.723    15
   I      H2, ref_clk buffer buf_12                  E      3.488   0.545   6.688/6.698   6.707/6.719   6.706/6.724    17
   I2     I, reserves met1 0.30 met2 0.30            E      3.475   0.535   6.692/6.697   6.712/6.714   6.707/6.723     6
   J      I, reserves 0.25/0.25/0.05/0.05            E      3.483   0.531   6.692/6.694   6.711/6.715   6.708/6.722     1
   K      I, reserves 0.25/0.20/0.05/0                E      3.483   0.536   6.690/6.696   6.711/6.712   6.707/6.723     0
   L      K, forwarded clock buffers sized with the   E      3.476   0.525   6.695/6.697   6.710/6.715   6.707/6.724     0
          leaves

A dash marks a trial whose overflow was not read. Trials I to K share one
placement and one tree, and differ only in global routing; L sizes the two
forwarded clock buffers with the leaves, which K had left at clkbuf_16 with
tx_vclk's low phase at ss at 6.690 ns. Every routed trial (A, B1, D, F, G,
G2, H, H2, I, I2, J, K, L) routed with no DRC violation and no antenna
violation. Trial L's settings are commit d374e22's, and its DEF (md5
95cbc7eb...) is the one that the release run must rebuild.

What each decided
-----------------

* Trunk layers (A): the tree's wire on met1 and met2 fell from 2,005 and
  5,146 um to 8 and 161 um. The latest sink moved to another branch, and the
  insertion fell by 11 ps only, but the 3G phase improved at every corner.
* Estimates: with the slow extraction rules the global-route estimate lay
  between 52 ps under and 21 ps over the extracted insertion (A +2, B1 -52,
  D +21, F +1 ps), against 0.12 to 0.18 ns under in release 2.0.
* Divider: a dfxtp_2 made the HD leg 42 ps slower on the routed wires (A
  against release 2.0), so the divider stays a dfxtp_4.
* Root corrections (B1, D, I): the 3G leg's NAND, the ref_clk pin's buffer
  and the root NAND were timed on the extracted wires with their cells
  changed (``scripts/clock_stages.tcl`` with a change list). A nand2_1 leg
  took 29 ps off the high phase at ss and added 6 ps at tt and ff; a
  clkbuf_8, clkbuf_16, buf_8 or buf_12 at the pin moved the phase at ss by
  -10, 0, 0 and +9 ps against the clkbuf_16, and the root NAND nand2_8 by
  +4 ps. The pin's buffer carries the 3G leg alone and was kept as the
  correction.
* Level loads and pulls (C, C2, D2, E): all were later than D, most of all
  with level 2 pulled away from the root (4.116 ns).
* Held sites (F): 0.08 ns earlier than D at the latest sink, extracted.
* Wide rule (H, H2): on the new floorplan the trial without it was 81 ps
  earlier and left 10 tracks less overflow.
* Routing reserves (I to K): the overflow fell from 17 to 0 tracks with the
  tree unchanged, and detailed routing stayed clean.

The remaining 3G miss is at ss. ``scripts/clock_stages.tcl`` on H2's
extracted layout gives the registers' high-phase change from -60.0 to
+19.3 ps at ss (79.3 ps), -37.1 to +13.0 ps at tt (50.1 ps) and -31.8 to
+11.1 ps at ff (42.9 ps). Centred, ss leaves about 6 ps short at both ends.
The low end at ss is gate copies with sdlclkp_4 that a weaker cell would
take over the 0.20 ns slew limit, and the high end leaf buffers that already
have clkbuf_16.

Global routing
--------------

The overflow's causes were measured on release 2.0's global routes: 24
tracks in the north band over DL0's write port, 9 in the south band at the
east channel's mouth, 7 at DE0's read port, 3 at DL1's and 1 at DE1's,
nearly all on met1 and met3. Of the overflowing gcells in eight runs, 242 of
245 lay on or beside a met4 strap pair. Keep-outs of 40% over 40 um in front
of the read ports during global placement and a north band of 92 um took the
overflow to 29 tracks, a met1 reserve of 0.40 to 13, and the reserves of
trial K to none. DE0's read mouth fell from 26.5 to 14.0 signal pins per
100 um2.

.. image:: ../doc/images/compact_congestion_before.png
   :width: 600

.. image:: ../doc/images/compact_congestion_after.png
   :width: 600

The pictures are made by ``make compact-congestion-map``
(scripts/congestion_map.tcl and scripts/congestion_map.py). The first is
release 2.0's global routes, drawn with release 2.0's reserves given on the
command line, with its 43 overflowing gcells (48 tracks) circled. The second
is trial L's, the layout that ships, whose global routing ends without
overflow. The shading is the wire demand of the route guides over each
gcell's free tracks; red marks demand at or above the free tracks, which the
router may still meet, and only the circles are overflow.

Not run
-------

No trial was run at a second seed. The judgements by the clock checks on
the global-route estimate and on the extraction took about two minutes each
and were not rerun. The wide rule was not tried with the held sites on the
old floorplan.
