=============
Release notes
=============

Cowrie-AED is released as signed-off layouts of one frozen RTL. RTL freeze
was declared at commit 5f76c3e, with the outline that the layouts of releases
1.0 to 1.3.1 keep. Three RTL changes followed, each for a reported reason:
the three-leg vclk mux (the insertion delay in the clock figures), the HANC
accounting's record count (review row P6, a failing bench run), and the
withdrawal of a line's packets at arst_n (the failing run arst_in_frame).
Since release 1.1, rtl/ is locked. Release 1.2 changed no RTL, and release
1.3 changes it only through ECO 2's patch, which is applied to a copy. The
base layout and ECO 1 are rebuilt as they were, and later changes are ECOs on
them, each with its change list in eco/.

Each release below names the release run that signed it off. A release is
signed off only on SIGNOFF PASS.


Release 2.5
===========

Release 2.5 mends the dating of received samples with mpf 1 after a loss of
lock, and lays out both layouts again from the mended RTL. The mend is an
RTL patch and a bench patch in eco/rel25_mpf_dating, applied after release
2.4's (run record *Release 2.5, mpf 1 after a loss of lock*). The parser
takes its line stamps at every EAV that the front end finds in valid words,
locked or not, so the first line locked again after a loss of lock dates its
samples with mpf 1 from the EAV of the line before it. Release 2.4 dated
them from the last locked line's EAV, one line or more early, and played
them up to 3.5 sample periods before their time.

CONFIG.REVISION reads 5. The hd_720p run now goes on into 720p25 with every
sample sent with mpf 1 and two stops of rx_valid among a line's packets. It
fails on release 2.4's RTL and passes on release 2.5's.

The derivative takes a placement band of 30% over the north band's west
end, which keeps the resampler's banks beside the TDM pins (run record
*Release 2.5 layouts*). Without it the new netlist's placement took the
func_hd insertion to 3.68 ns at ss. The block keeps release 2.4's settings.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of commit c622ba9, started at 17:42 (105.9 minutes) and rebuilt both layouts
with the DEFs of the trials (28b47a01 block, 402bdf60 derivative). It gave
SIGNOFF PASS on cowrie_aed and on cowrie_aed_compact, each with 31 checks.
The block's own checks failed on one hand-off check: the scan_shift SDC's
hold at ff reads 0.0677 ns against sign-off's 0.0497 ns (tolerance 10 ps),
since the one SDC per mode takes its input budgets from the register nearest
the mean clock arrival at both corners, and sign-off takes the register
nearest the fast corner's mean. The derivative's own checks failed on the
registers' 3G low phase at ss (6.696 ns, high 6.708 ns) and on the func_hd
insertion at ss (3.512 ns). The rate switch test failed on both netlists,
because the bench now instantiates the coefficient table and the test gave
the simulator only the netlist. Commit c77c339 adds the design files of the
modules that the bench instantiates, and the test then passed on both of the
release run's netlists (8,266 and 8,278 clock pins, shortest phase
6.734 ns). Release 2.5 is therefore not signed off at every target.

Release 2.4
===========

Release 2.4 mends three faults that release 2.3 showed when rx_valid went
low just after a line's last audio packet, and lays out both layouts again
from the mended RTL. The mends are an RTL patch and a bench patch in
eco/rel24_long_stop, applied after release 2.3's (run record *Release 2.4,
long stops of the video*):

* a group's newest sample is aged in an 18-bit vclk count that is held at
  131,071 cycles, so a stop of any length reads as a gap and never as a
  sample dated before the newest;
* a group whose newest sample is 24 sample periods old or more (36 at 8
  taps) counts as passed by its newest tap and is silent, so a sample
  written next to an old newest one, such as one with CLK = 8191 after a
  long stop, no longer brings back the previous pass of the FIFO;
* a line in which the front end lost lock before its SAV counts no
  TRUNCATED event.

CONFIG.REVISION reads 4. hd_720p24, absent_groups and hd_1080i carry the
new checks, which fail on release 2.3's RTL and pass on release 2.4's.

The rate switch test compiles the design package ahead of a netlist again.
Release 2.3's bench reads INTERP_TAPS from it, so the test had stopped at
elaboration on both netlists. The phase change now chooses the branches'
pairs at the clock path cells' shift and keeps the cells whose worst corner
is longest (run record *Release 2.4 layouts*). On the block the choice is
unchanged.

The derivative was laid out with bands of placement in front of DE0's ports
against its global routing overflow. The best reached 1 track and a 3G
phase of 6.705 / 6.700 ns at ss, but took the func_hd insertion to about
3.55 ns, so the derivative keeps release 2.3's placement settings.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of commit 074a3aa, started at 19:58 (134.1 minutes) and rebuilt both layouts with the DEFs of
the trials (f39e89ff block, f47062a6 derivative). It gave SIGNOFF PASS on
cowrie_aed and on cowrie_aed_compact, each with 31 checks. The block's own
checks passed, and the rate switch test passed on both netlists. The
derivative's own checks failed on the registers' 3G low phase at ss
(6.693 ns, high 6.700 ns). Its global routing overflows by 11 tracks before
detailed routing. Release 2.4 is therefore not signed off at every target.

Release 2.3
===========

Release 2.3 mends two faults of the de-embedder that release 2.2 showed at
its ports, and lays out both layouts again from the mended RTL with changes
to the clock tree, the phase change and the placement of the rx input
buffers. The mends are an RTL patch and a bench patch in eco/rel23_deembed,
applied after release 2.2's (run record *Release 2.3, de-embedder mends*):

* a group whose samples run out stays silent from the frame in which its
  newest tap passes its newest sample until a new sample is written, while
  its newest sample is less than 57,344 vclk cycles old (release 2.4 mends
  longer stops);
* a received sample with CLK = 8191 is dated one sample period after its
  group's newest and judges no gap, and a sample dated before the newest
  judges none either (design review row D16).

CONFIG.REVISION reads 3. absent_groups and hd_720p24 carry the new checks,
which fail on release 2.2's RTL and pass on release 2.3's.

The layouts (run record *Release 2.3 layouts*):

* early branches of the vclk tree take a pair of equal inverters at the
  tree stage, so the block's skew at ss falls from 0.698 to 0.532 ns;
* one inverter takes the top of the tree, and the HD leg of the vclk mux
  takes faster cells, which the func_hd insertion target needs;
* the phase change times each branch and the 3G clock path cells at ss, tt
  and ff, one corner a session, and chooses pairs, level-0 inverters and
  clock path cells from those tables;
* the rx input buffers stand at their pins, so the hand-off models of the rx
  inputs hold within the check's 50 ps;
* the derivative thins global placement over the host interface's
  registers, where most of its overflow lay.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone
of commit 32f495c, started at 08:50 and rebuilt both layouts with the DEFs of
the trials (9bbe5391 block, 58dbca31 derivative). It gave SIGNOFF PASS on
cowrie_aed and on cowrie_aed_compact, each with 31 checks. The block's own
checks passed. The derivative's own checks failed on the registers' 3G low
phase at ss (6.695 ns). The rate switch test failed on both netlists, since
release 2.3's bench reads a constant from the design package, which the
netlist runs did not compile, so the simulator exited 1 without a verdict.
Release 2.3 is therefore not signed off at every target.

Release 2.2
===========

Release 2.2 mends eight faults that release 2.1's RTL showed at its ports
with legal input, and lays out both layouts again from the mended RTL. The
mends are an RTL patch and a bench patch in eco/rel22_port_faults, applied
after ECO 2's to copies of the frozen RTL and bench (run record *Release
2.2, faults at the ports*):

* UDW1 of the audio data packet in SMPTE 299-1's layout both ways, and a
  received sample with mpf 1 dated from the line before its packet's line;
* frames waiting in the embed FIFO are kept across a loss of lock;
* a line whose own SAV moved is left unchanged, and truncation and decoding
  follow the line's own SAV;
* a drain pop in flight is counted when a line is planned;
* EMBED_EN and OWN are taken once per line and carried with it;
* the interpolator's taps never pass a group's newest sample;
* a late sample is written at its time's slot and the gap is held;
* the ping-pong buffer is not cleared, and aclk takes vrst_n through its own
  synchronizer.

CONFIG.REVISION reads 2. Each mend has a bench run that fails on release
2.1's RTL and passes on release 2.2's, reached from the twelve runs of
sign-off's bench. The changed text of the specification and the interface
was read by a reader with no part in it (design review rows D15 to D24).

The change reaches eight units, too many for an ECO on release 1.3.1's
routed layout, so the block is laid out again from synthesis on its frozen
outline, and the derivative on its own. ECO 1's lessons for the 3G phase
became rules of the block's tree, and both layouts end with a scripted
change after routing that sizes the leaves again on the extraction and
centres the 3G phase with the ref_clk pin's buffer and the vclk mux's ref_clk
leg (run record *Release 2.2 layouts*). Release 1.3.1's ECO layouts leave
the build; ``make signoff`` at commit d3e8674 still rebuilds them.

Open in release 2.2, each in signoff/pending:

* the block's vclk skew at ss, 0.698 ns in every mode against 0.6 ns, with
  the 3G phase met (6.700 ns at ss) and setup and hold signed off. Five
  attempts at the tree stage and in the phase change took the skew below
  0.6 ns only at a 3G high phase of 6.681 ns (run record *Release 2.2
  layouts*);
* the block's hand-off models of rx_data at ss, up to 57.7 ps from the flat
  netlist's against the check's 50 ps, because the rx inputs' buffers stand
  up to 747 um from their pins on the new layout;
* the derivative's registers' 3G low phase at ss (6.697 ns) and high phase
  at ff (6.700 ns, under by less than 1 ps).

Release 2.2 is therefore not signed off at every target. Release 1.3.1's
layout stays signed off, but carries the eight faults. Also open: design
review rows D16, D18 in part and D20, nine mutants that survive the bench
within the bars (survivors 4, 7, 14 and 32 of all, 94, 99, 101, 102 and 106
of control logic), the weaknesses listed in the run record *Release 2.2,
faults at the ports*, and the global routing overflow of both layouts
(12 and 10 tracks), which detailed routing clears.

Release run
-----------

The release run (run record *Release 2.2 layouts*) is one ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit 46de3b0, after the
recorded figures were renewed on the same layouts. ``make signoff`` now
builds the shipped RTL copy (``make src``), lays out the block to its phase
change (``make phase``) and the derivative (``make compact``), builds the GDS
and hand-off views of both, runs the whole sign-off on each with
signoff/cowrie_aed.toml and signoff/cowrie_aed_compact.toml, and runs the
project's own checks and the rate switch test on both netlists. It started
at 01:50, rebuilt both layouts with the run record's DEFs, and gave SIGNOFF PASS on
cowrie_aed at 02:41 and on cowrie_aed_compact at 03:34, each with 31 checks.
The own checks failed on the items under Open. CI passed on a clean clone
of the same commit in 12.6 minutes, beside the release run.


Release 2.1
===========

Release 2.1 lays out the derivative cowrie_aed_compact again, on the same
die and from the same synthesis, to close release 2.0's misses at their
causes. The RTL, constraints, limits and die do not change, and neither do
release 1.3.1's layouts: the base, ECO 1 and ECO 2 rebuild with their final
DEFs.

The causes were found on release 2.0's extracted layout (run record *Compact
derivative: causes of the clock misses*): the vclk tree's level-0 nets ran
up to 790 um on met1 and met2, legalization moved tree inverters up to
217 um off their points, the tree stage's wire estimates fell 0.12 to
0.18 ns short of the extraction, the func_hd models' forwarded clock arcs
ignored the slew of ref_clk, and global routing overflowed beside the met4
straps' via stacks in the north band and at the read ports. What changed,
each rule off unless the derivative's settings name it:

* the vclk tree's nets are kept on met3 and met4, and its inverters keep
  their planned sites while the other cells are legalized;
* the tree and routing stages estimate wires with the slow extraction rules,
  and the global routing stage writes each corner's estimate for the clock
  checks;
* the buffer behind the ref_clk pin, which carries the 3G leg alone, is a
  buf_12 that centres the 3G phase at ss, the forwarded clock buffers are
  sized for the phase with the leaves, and a leaf may take a weaker cell up
  to the latest leaf's arrival;
* a north band of 92 um, keep-outs in front of the SRAM read ports during
  global placement, and lower routing reserves;
* for the block and the derivative, the func_hd models' forwarded clock arcs
  are tables over the slew of ref_clk and the port's load.

Thirteen trials (run record *Compact derivative: release 2.1 trials*) took
the extracted func_hd insertion at ss from 3.625 to 3.476 ns, the 3G phase
miss at ss from 16 to 5 ps with tt and ff met, and global routing's overflow
from 48 tracks to none. The plan is in *Cowrie-AED specification*, section
Compact derivative, subsection Release 2.1: causes and fixes, and its review
in *Cowrie-AED design review*, rows D8 to D14.

Open in release 2.1: the registers' 3G high and low phase at ss is 5 and 3 ps
short of 6.7 ns (signoff/pending). The phases spread over about 79 ps at ss
against the 68 ps window, so no centring meets it. The derivative tolerates
a duty-cycle error of ref_clk of 10 ps at tt and 7 ps at ff, and none at ss.
Release 2.1 is therefore not signed off at every target; release 1.3.1 stays
signed off.

Release run
-----------

The release run (run record *Release 2.1 sign-off*) is one ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit d374e22, laid as release
2.0's. It rebuilt the base, ECO 1 and ECO 2 with release 1.3.1's final DEFs
and the derivative with trial L's DEF (95cbc7eb...), gave SIGNOFF PASS on
cowrie_aed_eco2 with 32 checks, and release 1.3.1's own checks and the rate
switch test on its netlist passed again. On cowrie_aed_compact every check of
the layout passed, and the record check failed: the derivative's recorded
figures were release 2.0's, and setup slack, wire length and excepted
endpoints had moved beyond 2%. ``signoff run ... --only slack,routing,
constrained,exceptions --record`` renewed them (commit 63c9dfd), and a second
sign-off of the derivative's layout, on a clean clone of that commit,
gave SIGNOFF PASS with 31 checks, the record check 21 of 21. The derivative's own checks passed except the 3G phase
at ss.


Figures
-------

Release 2.1's figures of the derivative, from its release run and the second
sign-off of the derivative (run record *Release 2.1 sign-off*):

.. list-table::
   :header-rows: 1
   :widths: 32 22 30 16

   * - Target
     - Limit
     - Measured
     - Source
   * - Setup and recovery at ss_100C_1v60, func_3g / func_hd / scan_shift
     - >= 0
     - +1.053 / +1.053 / +3.106 ns
     - sign-off
   * - Hold and removal at ss / ff_n40C_1v95, all modes
     - >= 0
     - +0.586 / +0.170 ns
     - sign-off
   * - Setup and hold uncertainty
     - 3% of each period, 50 ps
     - in every SDC (the same SDCs)
     - sign-off
   * - Insertion, ref_clk pin to every vclk sink
     - <= 3.5 ns
     - 2.713 ns 3G, 3.476 ns HD (ss)
     - own clock figures
   * - vclk skew, each mode
     - <= 0.6 ns
     - 0.525 ns (ss)
     - own clock figures
   * - High and low phase of vclk, rx_vclk, tx_vclk
     - >= 6.7 ns
     - 6.695 ns (3G, registers, high, ss; low 6.697): missed at ss; 6.710 tt, 6.707 ff
     - own clock edges
   * - Rate switch under traffic
     - no pulse < 6.7 ns, settled in 8 ref_clk cycles, latency 400 again
     - 6.734 ns at all 7,934 clock pins, settled in 2.3 and 4.9 cycles
     - rate switch test, sign-off gatesim
   * - CTRL.RATE across hresetn alone
     - running rate read from the first access
     - the same RTL and bench; both runs pass
     - sign-off bench, own checks
   * - Latency port to port, every run and format
     - exactly 400
     - 400 in all 12 runs
     - sign-off bench
   * - Each reset from a random start and within a transfer
     - tested
     - the same RTL as release 1.3.1
     - own checks, sign-off bench
   * - Static IR drop per rail, SRAMs at 5 mW
     - <= 3%
     - 0.35% (6.26 mV)
     - sign-off
   * - Video words per cycle (workload)
     - >= 1.0
     - 1.0000
     - sign-off bench
   * - INTERP_TAPS
     - 8 to 32
     - 32
     - sign-off bench
   * - Resample cycles per 48 kHz period
     - <= 773, <= 16 a tap
     - 512, 16 a tap
     - sign-off bench
   * - Cells
     - at most 62,000, 31,000 placed planned
     - 26,760 synthesized, 32,726 placed
     - sign-off
   * - Outline (die, area, utilization at the first placement)
     - 2.2:1, frozen at RTL freeze (compact: at most 3,300,000 um2, width over height 2.15 to 2.25)
     - 2682.72 x 1218.56 um, 3,269,055 um2, 2.202:1, 65.07%
     - sign-off
   * - Worst dout1 net capacitance
     - at most 24 fF planned (dout1's limit 27.56 fF)
     - 15.14 fF
     - own dout1 load
   * - Global routing overflow before detailed routing
     - none (not a sign-off limit)
     - none
     - flow log
   * - DRC, LVS, antennas
     - clean
     - clean
     - sign-off
   * - Coverage
     - 90% of lines and branches
     - 99.552% / 98.132%
     - sign-off
   * - Mutants
     - 85% of 30, 70% of 20 in control logic
     - 90% (27 of 30), 80% (16 of 20)
     - sign-off
   * - ECO 2 frozen figures
     - at most 166 nets routed again
     - not applicable (new layout)
     - sign-off frozen and goals
   * - Hand-off views
     - every view checked
     - named cowrie_aed_compact; all pass, models within 11.6 ps
     - own hand-off checks
   * - Power (workload, typical corner)
     - not a limit
     - 91.39 mW, 52.0 in the SRAMs
     - sign-off


Release 2.0
===========

Release 2.0 adds a derivative, cowrie_aed_compact: release 1.3.1's function
(the frozen RTL with ECO 2's patches) on a die of 2,682.72 x 1,218.56 um
(3,269,055 um2, 30% below release 1.3.1's 4,697,214 um2), sized for 65%
utilization at the first placement from its own first synthesis. It is laid
out from synthesis by the block's flow scripts with its own settings
(flow/compact.tcl) in its own build folder (build/compact): its own
floorplan, grid, placement, clock trees and routing. ``make compact`` builds
it, ``make signoff-compact`` signs it off with signoff/cowrie_aed_compact.toml,
``make handoff-compact`` writes its hand-off views under the cell name
cowrie_aed_compact, and ``make signoff`` signs off both layouts. CI runs the
derivative's flow through global placement, its early sign-off run and its
floorplan check beside the block's.

The derivative's plan and its review are in *Cowrie-AED specification*,
section Compact derivative, and *Cowrie-AED design review*, rows D1 to D7.
Its decisions are in the run records *Compact derivative: first synthesis
and outline*, *Compact derivative: floorplan and clock tree trials* and
*Compact derivative: clock tree*.

What changed in the flow for it, each rule off unless the derivative's
settings name it, so that the base, ECO 1 and ECO 2 rebuild with release
1.3.1's final DEFs (e7194c08..., fb1242b1..., 5375bcf3...):

* a settings file of its own, read after the block's (FLOW_VARIANT);
* SRAM columns and bands sized from the units' placed area, and ref_clk in
  line with the channel east of DL1;
* the vclk mux, the divider and their registers moved beside the ref_clk pin
  before the tree is built, and the HD leg's cells sized for speed;
* a single top inverter, level loads and pulls of its own, skew trimming at
  level 1, load limits scaled with distance from the root;
* every leaf buffer and gate copy sized for the 3G high phase at ss, at the
  tree stage and again on the global routes, within a slew limit;
* a hold margin of 0.25 ns after the tree.

The utilization and floorplan checks read the core one row short until this
release; release 1.3.1's first placement reads 45.09% (45.17% before). A new
own check sums the load on each SRAM read-data pin (``make own-dout1-load``).

Open in release 2.0: the derivative misses two of the specification's clock
targets, and both stand in signoff/pending. The insertion delay from the
ref_clk pin in func_hd is 3.625 ns at ss against 3.5 ns. The 3G high and low
phase is 16 ps short of 6.7 ns at some registers at ss, 9 ps at tt and 8 ps
at ff, so the derivative tolerates no duty-cycle error of ref_clk. Release
2.0 is therefore not signed off at every target; release 1.3.1 stays signed
off.

Release run
-----------

The release run (run record *Release 2.0 sign-off*) is one ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit 98f9216, laid as release
1.3.1's. It rebuilt the base, ECO 1 and ECO 2 with release 1.3.1's final
DEFs and the derivative with the record run's DEF, gave SIGNOFF PASS on
cowrie_aed_eco2 with 32 checks (lock, faults and record among them) and on
cowrie_aed_compact with 31 checks, and release 1.3.1's own checks and the
rate switch test on its netlist passed again. The derivative's own checks
miss the func_hd insertion delay, the 3G phase and one hand-off model
tolerance, as listed in signoff/pending.


Figures
-------

Release 2.0's figures of the derivative, from its record run on commit 0f00c7c and its
release run on commit 98f9216 (run records *Compact derivative: clock tree* and *Release 2.0
sign-off*):

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Target (specification)
     - Limit
     - Release 2.0 (compact)
   * - Setup and recovery at ss_100C_1v60, func_3g / func_hd / scan_shift
     - >= 0
     - +1.389 / +1.586 / +2.942 ns
   * - Hold and removal at ss / ff_n40C_1v95, all modes
     - >= 0
     - +0.637 / +0.194 ns
   * - Setup and hold uncertainty
     - 3% of each period, 50 ps
     - in every SDC (the same SDCs)
   * - Insertion, ref_clk pin to every vclk sink
     - <= 3.5 ns
     - 2.871 ns 3G, 3.625 ns HD (ss): missed
   * - vclk skew, each mode
     - <= 0.6 ns
     - 0.591 ns (ss)
   * - High and low phase of vclk, rx_vclk, tx_vclk
     - >= 6.7 ns
     - 6.684 ns (3G, registers, high, ss; 6.691 tt, 6.692 ff): missed
   * - Rate switch under traffic
     - no pulse < 6.7 ns, settled in 8 ref_clk cycles, latency 400 again
     - 6.734 ns at all 7,931 clock pins, settled in 2.3 and 4.9 cycles
   * - CTRL.RATE across hresetn alone
     - running rate read from the first access
     - the same RTL and bench; both runs pass
   * - Latency port to port, every run and format
     - exactly 400
     - 400 in all 12 runs
   * - Each reset from a random start and within a transfer
     - tested
     - the same RTL as release 1.3.1
   * - Static IR drop per rail, SRAMs at 5 mW
     - <= 3%
     - 0.37% (6.65 mV)
   * - Video words per cycle (workload)
     - >= 1.0
     - 1.0000
   * - INTERP_TAPS
     - 8 to 32
     - 32
   * - Resample cycles per 48 kHz period
     - <= 773, <= 16 a tap
     - 512, 16 a tap
   * - Cells
     - at most 62,000, 31,000 placed planned
     - 26,760 synthesized, 32,855 placed
   * - Outline (die, area, utilization at the first placement)
     - 2.2:1, frozen at RTL freeze (2.0: at most 3,300,000 um2, width over height 2.15 to 2.25)
     - 2682.72 x 1218.56 um, 3,269,055 um2, 2.202:1, 65.07%
   * - Worst dout1 net capacitance
     - at most 24 fF planned (dout1's limit 27.56 fF)
     - 16.08 fF (own dout1 load)
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Coverage
     - 90% of lines and branches
     - 99.552% / 98.132%
   * - Mutants
     - 85% of 30, 70% of 20 in control logic
     - 90% (27 of 30), 80% (16 of 20)
   * - ECO 2 frozen figures
     - at most 166 nets routed again
     - not applicable (new layout)
   * - Hand-off views
     - every view checked
     - named cowrie_aed_compact; GDS, LEF, netlist and SDC pass; the func_hd model at ss is 59.5 ps off the flat netlist at tx_valid against 50 ps: missed
   * - Power (workload, typical corner)
     - not a limit
     - 91.84 mW, 52.0 in the SRAMs


Release 1.3.1
=============

Release 1.3.1 is release 1.3's layout with the bench built in 3.4 minutes
instead of 38. ECO 2's bench patch starts each run in a fork of its own, and
every run prints the same lines as before (run record *Bench build time*). No
RTL, constraint, flow or layout file changed, and the final DEFs are the same.

The layout that ships is ECO 2 on ECO 1's routed layout. ECO 1's layout is the
base of release 1.1 after ECO 1, which resized 31 vclk tree cells for the 3G
duty cycle (eco/eco1_vclk_duty, run record *ECO 1, vclk duty cycle*). make
rebuilds the base and ECO 1 with the same DEF checksums as release 1.2. ECO 2
makes CTRL.RATE and STATUS bit 0 keep the running rate across hresetn alone
and adds CONFIG.REVISION = 1. Its RTL and bench patches and its change list
are in eco/eco2_ctrl_rate (run record *ECO 2, CTRL.RATE across hresetn
alone*).

Release run
-----------

The release run (run record *Release 1.3.1 sign-off*) is one ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of commit 6565004. It rebuilt the
base, ECO 1 and ECO 2 (final DEFs e7194c08..., fb1242b1..., 5375bcf3...) and
gave SIGNOFF PASS on cowrie_aed_eco2 with 32 checks passed. The lock, faults
and record checks were among them, and rebuilt and levels were not
applicable. The project's own checks and the rate switch test on the shipped
netlist, which ``make signoff`` runs after sign-off, passed, and make exited
with status 0. signoff/pending holds no row.

Commits after 6565004 change documents and run records. They also make the
bench comparison script (scripts/compare_bench.py, which no check of
sign-off or CI runs) compare each planted fault's run logs too and drop only
the simulator's own report lines (23df8bb). Both release comparisons give the
same result with it.

Figures
-------

Every figure comes from the release run, from sign-off's report, its bench,
or the project's own checks after it, as the last column says. Slack is the
worst over the mode's paths at the named corner. The SRAMs have a typical
timing view only, so paths through them are estimates.

.. list-table::
   :header-rows: 1
   :widths: 20 20 45 15

   * - Target (specification)
     - Limit
     - Measured
     - Source
   * - Setup and recovery at ss_100C_1v60, func_3g / func_hd / scan_shift
     - >= 0
     - +0.603 / +1.596 / +3.980 ns
     - sign-off
   * - Hold and removal at ss, all modes
     - >= 0
     - +0.317 ns (worst, in func_3g and func_hd)
     - sign-off
   * - Hold and removal at ff_n40C_1v95, all modes
     - >= 0
     - +0.083 ns (worst, hold in scan_shift)
     - sign-off
   * - Setup and hold uncertainty
     - 3% of each period, 50 ps
     - in every SDC, and sign-off's sdc check passes
     - sign-off
   * - Insertion, ref_clk pin to every vclk sink
     - <= 3.5 ns
     - func_3g 2.453 / 1.406 / 0.967 ns and func_hd 3.182 / 1.758 / 1.186 ns
       (ss / tt / ff), as in release 1.2
     - own clock figures
   * - vclk skew, each mode
     - <= 0.6 ns
     - 0.424 ns ss, 0.257 tt, 0.180 ff, and the same for scan_clk over the
       three trees in scan_shift
     - own clock figures
   * - High and low phase of vclk, rx_vclk, tx_vclk
     - >= 6.7 ns
     - Measured by the clock edge script alone, because sign-off's
       pulse-width check takes each cell's Liberty minimum. 3G at the
       registers 6.706 / 6.704 ns (high / low) at ss, 6.710 / 6.712 at tt
       and 6.714 / 6.716 at ff. SRAM clock pins 6.713 ns and more, rx_vclk
       and tx_vclk 6.722 ns and more, and every HD phase over 13 ns, the same
       as release 1.2 (ECO 2 leaves the vclk tree alone). Each corner is read
       with its own extraction, tt with the kit's nominal wire rules.
     - own clock edges
   * - Rate switch under traffic
     - no pulse < 6.7 ns, settled in 8 ref_clk cycles, latency 400 again
     - On the RTL and on the shipped netlist. Shortest phase 6.734 ns at the
       ports and at all 7,921 register, clock gate and SRAM clock pins of the
       netlist (7,919 in release 1.2, and the two new hclk flops). The two
       switches under traffic settled 2.3 and 4.9 ref_clk cycles after their
       start, and latency was 400 again 13.5 and 6.7 ns after their end.
       Sign-off's gate-level runs of the whole bench passed on the shipped
       netlist.
     - rate switch test, sign-off gatesim
   * - CTRL.RATE across hresetn alone
     - RATE and STATUS bit 0 read the running rate from the first access, and
       a read-modify-write starts no switch (*Cowrie-AED interface*, section
       Rate changes)
     - rate_after_hresetn and rate_reset_meet pass on the RTL that ships and
       fail on the released RTL. Sign-off's resets run carries both.
     - sign-off bench, own checks, and run record *ECO 2, CTRL.RATE across
       hresetn alone*
   * - Latency port to port, every run and format
     - exactly 400
     - 400 in all 12 runs
     - sign-off bench
   * - Each reset from a random start and in each cycle of a transfer
     - tested
     - The bench runs resets, reset_min, rate_switch, scan_power, workload,
       rate_after_hresetn and rate_reset_meet from 2 random starts each,
       arst_n in each aclk cycle of a TDM frame at both rates
       (arst_in_frame, arst_in_frame_hd) and through a line's packet issue
       (reset_min), all passing.
     - own checks, sign-off bench
   * - Static IR drop per rail, SRAMs at 5 mW
     - <= 3%
     - 0.40% (7.27 mV)
     - sign-off
   * - Video words per cycle (workload)
     - >= 1.0
     - 1.0000
     - sign-off bench
   * - INTERP_TAPS
     - 8 to 32
     - 32 (CONFIG reads 0x0190_0120, REVISION 1)
     - sign-off bench
   * - Resample cycles per 48 kHz period
     - <= 773, <= 16 a tap
     - 512, 16 a tap
     - sign-off bench
   * - Cells
     - planned 31,000 placed at INTERP_TAPS = 32 (limit 62,000). The
       requirements' estimate of 38,000 is not reached by the function.
     - 26,760 synthesized (ECO 2's patched RTL), 30,284 placed
     - sign-off
   * - Outline
     - 2.2:1, frozen at RTL freeze
     - die 3215.86 x 1460.64 um (4,697,214 um2), 45.17% at the first
       placement, standard-cell area at the end 405,970 um2
     - sign-off
   * - DRC, LVS, antennas
     - clean
     - DRC passes (3 of 3 items), LVS 10 of 10, antenna check passes
     - sign-off
   * - Coverage
     - 90% of lines and branches
     - passes (3 of 3 items), with 11 points left uncovered, none in ECO 2's
       new logic
     - sign-off
   * - Mutants
     - 85% of 30, 70% of 20 in control logic
     - 90% (27 of 30), 80% (16 of 20). The survivors are 5, 13, 31, 96, 102
       and 105 as in release 1.2 (run record *Mutant survivors*), and 110,
       the ref_clk synchronizer of the write toggle inverted, which ECO 2 made
       invisible within the specification (run record *Release 1.3
       sign-off*).
     - sign-off
   * - ECO 2 frozen figures
     - from the change list: 16 removed, 21 added, none resized or moved,
       nets routed again at most 166
     - 21 added, 16 removed, 0 resized, 0 moved, 98 nets routed again (83
       touched by the list, 15 neighbours). Ports, pins, pin order, outline,
       placement and clock trees are unchanged but for the listed cells.
     - sign-off frozen and goals
   * - Hand-off views
     - GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode
     - Every view passes its check, from ECO 2's layout. The constraints give
       sign-off's slack within 0.7 ps in all 12 mode, corner and check pairs.
     - own hand-off checks
   * - Power (workload, typical corner)
     - not a limit
     - 90.06 mW, 52.0 of it in the SRAMs
     - sign-off

The margins of the 3G duty cycle stay thin, as in release 1.2. The registers
keep a few ps over 6.7 ns at ss, so ref_clk must reach the pin within that of
a 50% duty cycle (*Cowrie-AED integration notes*, section Duty cycle of
ref_clk).

What make signoff runs
----------------------

``make signoff`` rebuilds the base layout, applies ECO 1 (``make eco``) and
ECO 2 (``make eco2``, after checking the committed change list against its
generator), builds the GDS and the hand-off views, and runs the whole
sign-off on ECO 2's layout with signoff/cowrie_aed_eco2.toml. It then records
ECO 1's clock figures as ECO 2's start (``make eco-start-figures``),
tabulates the high phase by stage (``make clock-stages``) and runs the
project's own checks (``make own-checks``). These include the hand-off views'
checks (``make handoff-checks``), the two runs of the rate after hresetn
alone (``make own-rate-after-hresetn``) and the rate switch test (``make
rate-switch-test``, on the RTL or on ``SWITCH_NETLIST=path``). Last, it runs
the rate switch test on the shipped netlist.

``.ci/run`` runs ``make -j 4 --output-sync=target ci``. That is ``signoff
validate`` on both ECO configurations, and sign-off's lock, design, bench,
coverage and mutants checks on the RTL and bench that ship (ECO 2's patched
copies, ``make eco2-src``). Beside those run the flow through global
placement with its checks (no unconstrained endpoint, no constraint that
matches nothing, legal macros, every supply pin connected), the equivalence
check of that netlist against the frozen RTL, sign-off's early run on the
stitched layout, and the floorplan and scan targets. Sign-off's bench checks
take most of CI's time.

Closed in release 1.3.1
-----------------------

* Release 1.3's release run to its verdict: SIGNOFF PASS on 5736bb8, with
  the lock check comparing the locked files (the clone laid as CI's), the
  fault check and the record check (run record *Release 1.3 sign-off*).
* The bench's build time (run record *Bench build time*). The simulator
  inlined every run into the one process that starts them, and ECO 2's two
  new runs twice, into a function of 170,870 lines whose C++ compile took
  2,271 s. ECO 2's bench patch now starts each run in a fork of its own
  (tb/ stays release 1.2's bench). The largest function has 18,245 lines,
  and the bench builds in 3.4 minutes against 38 (10.6 for release 1.2's
  bench, built the same way). ``make compare-bench`` shows that the twelve
  run logs, the planted fault's twelve run logs, the mutant verdicts and
  coverage are the same as in release 1.3's release run.
* CI took 94 minutes on 5736bb8, 88 of them in sign-off's bench checks. With
  the bench change, and the flow, equivalence and early checks run beside
  those (``make -j 4`` in .ci/run), it took 11 minutes on 06b2564.
* The bench check that was never seen to fail (the rate at the first access
  after an hresetn that meets a switch) failed on a scratch change of the RTL
  copy that makes RATE read the other rate there. The output is in run record
  *Bench build time*.

CI times
--------

CI is timed as ``bash .ci/run`` on a clean clone with CI=true and an empty
HOME. The 94 minutes on 5736bb8 and, after the bench change, the 11 minutes
on 06b2564 were taken that way (run record *Bench build time*). CI also
passed on 8845fac, the README of release 1.3.1, in 12.6 minutes, beside
release 1.2's sign-off run.

Release 1.2 after the bench change
----------------------------------

``make signoff-eco1`` builds release 1.2's layout and signs it off with
signoff/cowrie_aed_eco1.toml. On a clean clone of 46c840b (tb/ as in release
1.2) it gave SIGNOFF PASS with 31 checks (run record *Release 1.3.1
sign-off*).

Open at release 1.3.1
---------------------

* Mutant survivor 110, new with ECO 2. The ref_clk synchronizer of the CTRL
  write toggle inverted makes a write event when hresetn's release reaches
  ref_clk, which now loads the running rate and changes nothing. It shows
  only in windows where the interface lets the outcome be either rate, or
  with clocks faster than specified. No bench run within the specification
  tells it apart, and there is no proof.
* The scratch change that made the first-access check fail also failed
  earlier checks of the same run, and it reached only the cases where CTRL
  is read first (STATUS bit 0 comes from another copy of the rate). No
  scratch change was made for the STATUS-first cases.
* The windows around the resets' edges were run at the bench's offsets, at
  one ref_clk phase against hclk, on the RTL only. A write event that meets
  hresetn can leave the running rate metastable, as in release 1.2
  (*Cowrie-AED integration notes*, section Resets).
* Sign-off's frozen check counts 98 nets routed again, 15 of them
  neighbours that the router moved. The goal allows one neighbour for each
  of the 83 nets that the change list touches.
* Sign-off names one catching run for each caught mutant, and it named
  another run for 25 of 43 mutants between two runs with the same run logs,
  so the comparison counts that column instead of comparing it.
* The times in the run records *Release 1.3 sign-off*, *Bench build time*
  and *Release 1.3.1 sign-off* were taken on a machine that ran other runs
  beside them. CI's 11 minutes is one run.


Release 1.3
===========

Release 1.3 ships ECO 2 on ECO 1's routed layout, with ECO 2's bench before
the change to one fork per run. Its release run (run record *Release 1.3
sign-off*) is one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=8`` on
a clean clone of commit 5736bb8. It gave SIGNOFF PASS with 32 checks passed and the same
figures as release 1.3.1 but the bench's wall time, and its own checks
passed. An earlier release run on 43fb198 did not finish.

Closed in release 1.3
---------------------

* CTRL.RATE across hresetn alone. After a host reset alone, RATE and STATUS
  bit 0 read the running rate from the first access after the release, so a
  read-modify-write of CTRL (to set EMBED_EN) no longer switches a live HD
  stream to 3G. Power-up and hresetn together with vrst_n still give 3G with
  RATE = 1. CONFIG bits 15:8 (REVISION) read 1, and 0 in every earlier
  release (*Cowrie-AED interface*, sections Rate changes, When requests meet
  and CONFIG, and *Cowrie-AED integration notes*, section Changes for
  software in release 1.3).
* The change's text was read against the requirements by a reader who had no
  part in it, before the RTL patch. Its seven findings are review rows E1 to
  E7, each with its fix and the bench run that covers it.
* ECO 2 on ECO 1's routed layout (run record *ECO 2, CTRL.RATE across
  hresetn alone*). The RTL and bench changes are patches in
  eco/eco2_ctrl_rate that make applies to copies (``make eco2-src``), whose
  design description sign-off, CI and the own checks read. The change list
  is generated from the synthesized netlists of the frozen and patched RTL
  and ECO 1's layout (scripts/eco_patch.py, ``make eco2-changes``, which
  fails if the committed list differs from it). It removes 16 cells and adds
  21, 7 of them flops. The two new hclk flops are scan flops on an hclk leaf
  of 12 flops and are stitched into the hclk chain (268 flops). The two new
  ref_clk flops stay off the chains with the other ref_clk registers.
  flow/eco.tcl now adds, removes and connects cells with every other cell
  locked, and repairs antennas after rerouting. A sign-off fault puts the
  released RATE behaviour back into the RTL copy and must fail the bench.
  ``make signoff-eco1`` still signs off release 1.2.
* The scheduler mutant that does not count issued packets (release 1.2's
  open note) was run against the whole bench. All twelve runs of sign-off's
  bench passed with it, and arst_in_frame and arst_in_frame_hd killed it.
  reset_min now also pulses arst_n 60 to 90 vclk cycles after a line start,
  where the mutant adds a fifth packet or a headless one, and kills it.


Release 1.2
===========

Release 1.2 ships ECO 1 on the routed base layout of release 1.1. Its release
run (run record *Release 1.2 sign-off*) is one ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit e8c71c5. It gave SIGNOFF
PASS on cowrie_aed_eco1 with 29 checks passed, and the project's own checks
and the rate switch test on the ECO's netlist passed.

Closed in release 1.2
---------------------

* 3G high phase of vclk: 6.692 ns at ss in release 1.1, now 6.704 ns or more
  in either phase at every register, SRAM clock pin and port at ss, tt and
  ff. ECO 1 on the routed layout resizes 19 level-0 inverters over clock
  gate copies and free leaves to clkinv_8 and 12 lightly loaded leaf buffers
  to larger clkbufs. The gate copies' high phase depends steeply on their
  input slew at ss, so the slower level-0 edges lengthen it at ss far more
  than at tt or ff (*Cowrie-AED specification*, section Duty cycle, and run
  record *ECO 1, vclk duty cycle*). The ECO's layout tolerates a duty-cycle
  error of ref_clk at the pin of 4 ps at ss, 10 ps at tt and 14 ps at ff
  (*Cowrie-AED integration notes*, section Duty cycle of ref_clk).
* The ECO flow. A stage on the routed database resizes the cells of a change
  list, legalizes them with every other cell locked, reroutes their nets and
  fills (flow/eco.tcl, ``make eco``). It has its own sign-off configuration,
  a [frozen] table on the base and goals on the frozen figures. Extraction
  now writes tt on the kit's nominal rules.
* Bench checks (run record *Bench checks seen to fail*). CONFIG is read
  exactly as 0x0190_0020 (the register table gave 0x0190_0010), and
  arst_in_frame runs in HD too. The three checks of reset_min were each seen
  to fail on an RTL mutant. The rate switch test now prints the clock pins
  it probes, not its bind lines (the quoted 7,919 was the monitor's pin
  count and stands).
* Mutant survivors (run record *Mutant survivors*). tx_vclk is checked to
  rise with rx_vclk in every run, the errors run sends a control packet
  header before word 8, and a unit bench drives the counters past 65,535
  (``make own-counter-saturation``). Proofs show three more survivors
  equivalent under stated input assumptions (``make own-mutant-proofs``).
  Survivor 31 (the parser's C record count) has only the first part of its
  proof, and survivor 5's last step was read from the RTL.


Release 1.1
===========

Release 1.1 ships the base layout with a vclk tree of clock inverters. Its
release run (run record *Release 1.1 sign-off*) is one ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit e802395. It gave
SIGNOFF PASS on cowrie_aed with 29 checks passed, beside a CI run of the same
commit that passed in 43 minutes. The project's clock edge script failed on
the 3G high phase at the registers at ss (6.692 ns against 6.7 ns), which
release 1.2 closed.

Closed in release 1.1
---------------------

* vclk insertion in func_hd (3.233 ns at ss), by clocking the divider from
  the pin net and a vclk tree of four levels of clock inverters (run record
  *vclk tree of clock inverters*).
* Hand-off SDC within 0.5 ps of sign-off (run record *Hand-off constraints
  against sign-off's slack*), the rate switch test on the final netlist, and
  the reset cases, with one RTL fix. A line's unissued packets are withdrawn
  when arst_n clears the embed FIFO (run record *Resets from a random start
  and within a TDM frame*).


Release 1.0
===========

Release 1.0's release run (run record *Release sign-off*) is one ``make
signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit b86e936. It
gave SIGNOFF PASS on cowrie_aed with 29 checks passed. The project's own
clock checks failed on the func_hd insertion at ss (3.630 ns against 3.5 ns)
and on the 3G high phase, which releases 1.1 and 1.2 closed. The hand-off SDC
check missed on one of its twelve comparisons (37.6 ps against a 10 ps
tolerance), which release 1.1 closed.

Closed in release 1.0
---------------------

* Full-size RTL of every unit, the Python reference model and a
  self-checking bench of twelve runs with the FIGURE lines, directed runs for
  every review case, and a word-for-word check of the resampler against the
  model.
* The three-leg vclk mux (design review rows C1 to C11), constraints for
  func_3g, func_hd and scan_shift with a written reason on every exception,
  and the hand-off views with their checks.
