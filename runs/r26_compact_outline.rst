Compact derivative: first synthesis and outline
================================================

The derivative's first synthesis and floorplan, which set its outline. The
RTL is release 1.3.1's (the frozen RTL with ECO 2's patches, ``make
eco2-src``), synthesized by the flow's own script into build/compact/synth
(``make compact-floorplan``, four threads).

First synthesis
---------------

.. code-block:: text

   26766 cells, 7454 of them registers, area 2026122.9
   floorplan: cells 318892 um2, scan twins add 46706 um2, SRAMs 1707231 um2

Standard cells with their scan twins and the six SRAMs take 2,072,829 um2,
against 2,072,610 um2 for release 1.3.1's frozen RTL (ECO 2 adds 219 um2).

Outline
-------

At 65% the core needs 3,188,968 um2. With the block's margins (10.12 um
across, 10.88 um down, whole sites and rows) and a 2.2:1 die, that is a core
of 5,788 sites by 440 rows. The settings (flow/compact.tcl) freeze it in
sites and rows, as the block's are.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivative
     - Release 1.3.1
   * - Core
     - 2,662.48 x 1,196.80 um
     - 3,195.62 x 1,438.88 um
   * - Die
     - 2,682.72 x 1,218.56 um
     - 3,215.86 x 1,460.64 um
   * - Die area
     - 3,269,055 um2 (limit 3,300,000)
     - 4,697,214 um2
   * - Width over height
     - 2.202 (limits 2.15 to 2.25)
     - 2.202
   * - Planned utilization (floorplan script)
     - 65.1%
     - 45.1%

The area limit does not bind (review row D1): the 65% outline lies
30,945 um2 under it. The floorplan script prints the die area and ratio with
the areas (``floorplan: die area 3269055 um2, width over height 2.202``).

Bands and channels
------------------

The free width of 613.2 um and free height of 363.7 um were sized from the
placed area of each unit in release 1.3.1's routed layout (a DEF read by a
scratch script, not kept). In release 1.3.1 almost all logic sits in the
398 um spine; the outer bands are nearly empty. The derivative's spine is
half as tall, so the bands must take logic.

.. code-block:: text

   floorplan: west channel 211.14 um
   floorplan: east channel 262.20 um
   floorplan: column channel 69.92 um
   floorplan: east_column channel 69.92 um
   floorplan: north channel 82.18 um
   floorplan: south channel 90.88 um
   floorplan: spine channel 190.66 um

The column channels carry the write ports' buses between the spine and the
outer rows and keep 60 um between SRAMs. The outer bands share the rest in
the ratio of their units' placed area in release 1.3.1 (west: front end,
parser, BCH decoder and de-embed FIFO, 68.8k um2; east: embedder, embed FIFO
and TDM transmitter, 85.6k um2).

First placement
---------------

``make compact-place-global`` and ``make compact-place`` on this outline:

.. code-block:: text

   [INFO GPL-1004] Minimum Feasible Density        0.2867 (cell_area / free_area)
   [INFO GPL-1019] Final overflow: 0.0986
   utilization: 65.07% against 65% +/- 2 points      (own utilization check)
   worst slack max -0.44                              (func_3g, ideal clocks, estimated wires)
   tns max -2.82

The block's same stage gives -0.50 ns. The placer fills the spine and spills
into the middle of the outer bands and the north and south bands; the
resampler's two sample banks went to the north band's east end. Eight scan
chains stitched as in the block (six vclk chains of 1,134 to 1,136 flops,
aclk 344, hclk 268).

The utilization script and the floorplan check read the core one row short
until this record's commit (review row D7): a row of one site's height has no
y step in the DEF. They now take the row pitch, which gives 65.07% here and
45.09% for release 1.3.1 (45.17% before).
