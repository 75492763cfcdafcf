# Cowrie-AED

Cowrie-AED is the embedded-audio block of a 3G-SDI loop-through chip in
sky130 (sky130_fd_sc_hd). It takes the 40-bit word of the receive
deserializer, de-embeds the SMPTE 299 audio of up to four groups onto two
TDM8 streams, embeds two TDM8 streams of local audio into the HANC of the
same video, regenerates the line CRC, and hands the word to the transmit
serializer exactly 400 vclk cycles later, at 74.25 MHz (3G) or 37.125 MHz
(HD). It holds six 512x32 SRAMs and is configured over AHB-Lite.

<img src="doc/images/routed.png" alt="Routed layout" width="640">

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Targets and results

Release 1.3.1. The layout that ships is ECO 2 on ECO 1's routed layout,
which is the base of release 1.1 after ECO 1 (31 vclk tree cells resized for
the 3G duty cycle, eco/eco1_vclk_duty, runs/r20_eco1_vclk_duty.rst). make
rebuilds the base and ECO 1 with the same DEF checksums as release 1.2. ECO 2
makes CTRL.RATE and STATUS bit 0 keep the running rate across hresetn alone
and adds CONFIG.REVISION = 1 (eco/eco2_ctrl_rate: the RTL and bench patches
and the change list; runs/r22_eco2_ctrl_rate.rst). Release 1.3.1 is release
1.3's layout with the bench built in 3.4 minutes instead of 38: ECO 2's bench
patch starts each run in a fork of its own, and every run prints the same
lines as before (runs/r24_bench_build.rst).

The figures below come from release 1.3.1's release run
(runs/r25_release_1_3_1_signoff.rst): one `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of commit 6565004, which rebuilt the
base, ECO 1 and ECO 2 (final DEFs e7194c08..., fb1242b1..., 5375bcf3...), gave
SIGNOFF PASS and ran the own checks after it. Release 1.3's release run, on
commit 5736bb8 (runs/r23_release_1_3_signoff.rst), gave SIGNOFF PASS with the
same figures but the bench's wall time. Commits after 6565004 change documents
and run records, and make the bench comparison script (scripts/compare_bench.py,
which no check of sign-off or CI runs) compare each planted fault's run logs
too and drop only the simulator's own report lines (23df8bb); both release
comparisons give the same result with it. Slack is the worst over the mode's paths at the named corner. The SRAMs
have a typical timing view only, so paths through them are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup and recovery at ss_100C_1v60, func_3g / func_hd / scan_shift | >= 0 | +0.603 / +1.596 / +3.980 ns | sign-off r25 |
| Hold and removal at ss, all modes | >= 0 | +0.317 ns (worst, in func_3g and func_hd) | sign-off r25 |
| Hold and removal at ff_n40C_1v95, all modes | >= 0 | +0.083 ns (worst, hold in scan_shift) | sign-off r25 |
| Setup and hold uncertainty | 3% of each period, 50 ps | in every SDC; sign-off's sdc check passes | sign-off r25 |
| Insertion, ref_clk pin to every vclk sink | <= 3.5 ns | func_3g 2.453 / 1.406 / 0.967 ns; func_hd 3.182 / 1.758 / 1.186 ns (ss / tt / ff), as in release 1.2 | own clock figures r25 |
| vclk skew, each mode | <= 0.6 ns | 0.424 ns ss, 0.257 tt, 0.180 ff; scan_clk over the three trees in scan_shift the same | own clock figures r25 |
| High and low phase of vclk, rx_vclk, tx_vclk | >= 6.7 ns | the clock edge script alone measures it (sign-off's pulse-width check takes each cell's Liberty minimum). 3G at the registers 6.706 / 6.704 ns (high / low) at ss, 6.710 / 6.712 at tt, 6.714 / 6.716 at ff; SRAM clock pins 6.713 ns and more, rx_vclk and tx_vclk 6.722 ns and more, every HD phase over 13 ns, the same as release 1.2 (ECO 2 leaves the vclk tree alone). Each corner is read with its own extraction, tt with the kit's nominal wire rules | own clock edges r25 |
| Rate switch under traffic | no pulse < 6.7 ns, settled in 8 ref_clk cycles, latency 400 again | on the RTL and on the shipped netlist: shortest phase 6.734 ns at the ports and at all 7,921 register, clock gate and SRAM clock pins of the netlist (7,919 in release 1.2, and the two new hclk flops), the two switches under traffic settled 2.3 and 4.9 ref_clk cycles after their start, latency 400 again 13.5 and 6.7 ns after their end; sign-off's gate-level runs of the whole bench passed on the shipped netlist | rate switch test r25, sign-off gatesim r25 |
| CTRL.RATE across hresetn alone | RATE and STATUS bit 0 read the running rate from the first access; a read-modify-write starts no switch (interface, section Rate changes) | rate_after_hresetn and rate_reset_meet pass on the RTL that ships and fail on the released RTL; sign-off's resets run carries both | sign-off bench r25, own checks r25, r22 |
| Latency port to port, every run and format | exactly 400 | 400 in all 12 runs | sign-off bench r25 |
| Each reset from a random start and in each cycle of a transfer | tested | the bench runs resets, reset_min, rate_switch, scan_power, workload, rate_after_hresetn and rate_reset_meet from 2 random starts each, arst_n in each aclk cycle of a TDM frame at both rates (arst_in_frame, arst_in_frame_hd) and through a line's packet issue (reset_min), all passing | own checks r25, sign-off bench r25 |
| Static IR drop per rail, SRAMs at 5 mW | <= 3% | 0.40% (7.27 mV) | sign-off r25 |
| Video words per cycle (workload) | >= 1.0 | 1.0000 | sign-off bench r25 |
| INTERP_TAPS | 8 to 32 | 32 (CONFIG reads 0x0190_0120: REVISION 1) | sign-off bench r25 |
| Resample cycles per 48 kHz period | <= 773, <= 16 a tap | 512, 16 a tap | sign-off bench r25 |
| Cells | planned 31,000 placed at INTERP_TAPS = 32 (limit 62,000); the requirements' estimate of 38,000 is not reached by the function | 26,760 synthesized (ECO 2's patched RTL), 30,284 placed | sign-off r25 |
| Outline | 2.2:1, frozen at RTL freeze | die 3215.86 x 1460.64 um (4,697,214 um2); 45.17% at the first placement; standard-cell area at the end 405,970 um2 | sign-off r25 |
| DRC, LVS, antennas | clean | DRC passes (3 of 3 items), LVS 10 of 10, antenna check passes | sign-off r25 |
| Coverage | 90% of lines and branches | passes (3 of 3 items); 11 points left uncovered, none in ECO 2's new logic | sign-off r25 |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% (27 of 30), 80% (16 of 20); survivors 5, 13, 31, 96, 102 and 105 as in release 1.2 (runs/r19_mutant_survivors.rst), and 110, the ref_clk synchronizer of the write toggle inverted, which ECO 2 made invisible within the specification (runs/r23_release_1_3_signoff.rst) | sign-off r25 |
| ECO 2 frozen figures | from the change list: 16 removed, 21 added, none resized or moved, nets routed again at most 166 | 21 added, 16 removed, 0 resized, 0 moved, 98 nets routed again (83 touched by the list, 15 neighbours); ports, pins, pin order, outline, placement and clock trees unchanged but for the listed cells | sign-off frozen and goals r25 |
| Hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode | every view passes its check, from ECO 2's layout; the constraints give sign-off's slack within 0.7 ps in all 12 mode, corner and check pairs | own hand-off checks r25 |
| Power (workload, typical corner) | not a limit | 90.06 mW, 52.0 of it in the SRAMs | sign-off r25 |

## Status

Signed off at the specification's targets. Release 1.3.1's release run
(commit 6565004) gave SIGNOFF PASS on cowrie_aed_eco2 with 32 checks passed
(lock, faults and record among them; rebuilt and levels not applicable), and
the own checks and the rate switch test on the shipped netlist that it runs
after sign-off passed; make exited 0. Release 1.3's release run on commit
5736bb8, the same layout with the slower bench, gave SIGNOFF PASS too, with
its own checks passing. signoff/pending holds no row.

The margins of the 3G duty cycle stay thin, as in release 1.2: the registers
keep a few ps over 6.7 ns at ss, so ref_clk must reach the pin within that
of a 50% duty cycle (integration notes, section Duty cycle of ref_clk).

Closed in release 1.3.1
- Release 1.3's release run to its verdict: SIGNOFF PASS on 5736bb8, with
  the lock check comparing the locked files (the clone laid as CI's), the
  fault check and the record check (runs/r23_release_1_3_signoff.rst).
- The bench's build time (runs/r24_bench_build.rst). The simulator inlined
  every run into the one process that starts them, and ECO 2's two new runs
  twice, into a function of 170,870 lines whose C++ compile took 2,271 s.
  ECO 2's bench patch now starts each run in a fork of its own (tb/ stays
  release 1.2's bench): the largest function has 18,245 lines and the bench
  builds in 3.4 minutes against 38 (10.6 for release 1.2's bench, built the
  same way). `make compare-bench` shows that the twelve run logs, the
  planted fault's twelve run logs, the mutant verdicts and coverage are the
  same as in release 1.3's release run.
- CI: 94 minutes on 5736bb8, 88 of them in sign-off's bench checks; with the
  bench change and the flow, equivalence and early checks run beside those
  (`make -j 4` in .ci/run), 11 minutes on 06b2564.
- The bench check that was never seen to fail (the rate at the first access
  after an hresetn that meets a switch) failed on a scratch change of the RTL
  copy that makes RATE read the other rate there; the output is in r24.

Closed in release 1.3
- CTRL.RATE across hresetn alone. After a host reset alone, RATE and STATUS
  bit 0 read the running rate from the first access after the release, so a
  read-modify-write of CTRL (to set EMBED_EN) no longer switches a live HD
  stream to 3G. Power-up and hresetn together with vrst_n still give 3G with
  RATE = 1. CONFIG bits 15:8 (REVISION) read 1, 0 in every earlier release
  (doc/interface.rst, sections Rate changes, When requests meet and CONFIG;
  doc/integration.rst, section Changes for software in release 1.3).
- The change's text was read against the requirements by a reader who had no
  part in it, before the RTL patch; its seven findings are review rows E1 to
  E7, each with its fix and the bench run that covers it.
- ECO 2 on ECO 1's routed layout (runs/r22_eco2_ctrl_rate.rst). The RTL and
  bench changes are patches in eco/eco2_ctrl_rate that make applies to
  copies (`make eco2-src`), whose design description sign-off, CI and the own
  checks read. The change list is generated from the synthesized netlists of
  the frozen and patched RTL and ECO 1's layout (scripts/eco_patch.py, `make
  eco2-changes`, which fails if the committed list differs from it): 16 cells
  removed, 21 added, 7 of them flops. The two new hclk flops are scan flops
  on an hclk leaf of 12 flops and stitched into the hclk chain (268 flops);
  the two new ref_clk flops stay off the chains with the other ref_clk
  registers. flow/eco.tcl now adds, removes and connects cells with every
  other cell locked, and repairs antennas after rerouting. A sign-off fault
  puts the released RATE behaviour back into the RTL copy and must fail the
  bench. `make signoff-eco1` still signs off release 1.2.
- The scheduler mutant that does not count issued packets (release 1.2's
  open note) was run against the whole bench: all twelve runs of sign-off's
  bench passed with it and arst_in_frame and arst_in_frame_hd killed it.
  reset_min now also pulses arst_n 60 to 90 vclk cycles after a line start,
  where the mutant adds a fifth packet or a headless one, and kills it.

Open and noticed
- Mutant survivor 110, new with ECO 2: the ref_clk synchronizer of the CTRL
  write toggle inverted makes a write event when hresetn's release reaches
  ref_clk, which now loads the running rate and changes nothing. It shows
  only in windows where the interface lets the outcome be either rate, or
  with clocks faster than specified; no bench run within the specification
  tells it apart, and there is no proof.
- The scratch change that made the first-access check fail also failed
  earlier checks of the same run, and it reached only the cases where CTRL
  is read first (STATUS bit 0 comes from another copy of the rate); no
  scratch change was made for the STATUS-first cases.
- The windows around the resets' edges were run at the bench's offsets, at
  one ref_clk phase against hclk, on the RTL only; a write event that meets
  hresetn can leave the running rate metastable, as in release 1.2
  (integration notes, section Resets).
- sign-off's frozen check counts 98 nets routed again, 15 of them
  neighbours that the router moved; the goal allows one neighbour for each of
  the 83 nets that the change list touches.
- Sign-off names one catching run for each caught mutant, and it named
  another run for 25 of 43 mutants between two runs with the same run logs,
  so the comparison counts that column instead of comparing it.
- The times in runs/r23, r24 and r25 were taken on a machine that ran other
  runs beside them; CI's 11 minutes is one run.

Closed in release 1.2
- 3G high phase of vclk: 6.692 ns at ss in release 1.1, now 6.704 ns or
  more in either phase at every register, SRAM clock pin and port at ss, tt
  and ff. ECO 1 on the routed layout resizes 19 level-0 inverters over clock
  gate copies and free leaves to clkinv_8 and 12 lightly loaded leaf buffers
  to larger clkbufs. The gate copies' high phase depends steeply on their
  input slew at ss, so the slower level-0 edges lengthen it at ss far more
  than at tt or ff (doc/plan.rst, section Duty cycle; runs/r20_eco1_vclk_duty.rst).
  The ECO's layout tolerates a duty-cycle error of ref_clk at the pin of
  4 ps at ss, 10 ps at tt and 14 ps at ff (doc/integration.rst, section
  Duty cycle of ref_clk).
- The ECO flow: a stage on the routed database that resizes the cells of a
  change list, legalizes them with every other cell locked, reroutes their
  nets and fills (flow/eco.tcl, `make eco`), with its own sign-off
  configuration, a [frozen] table on the base and goals on the frozen
  figures. Extraction now writes tt on the kit's nominal rules.
- Bench checks (runs/r18_bench_checks.rst): CONFIG is read exactly as
  0x0190_0020 (the register table gave 0x0190_0010), arst_in_frame runs in HD
  too, the three checks of reset_min were each seen to fail on an RTL
  mutant, and the rate switch test now prints the clock pins it probes, not
  its bind lines (the quoted 7,919 was the monitor's pin count and stands).
- Mutant survivors (runs/r19_mutant_survivors.rst): tx_vclk is checked to
  rise with rx_vclk in every run, the errors run sends a control packet
  header before word 8, a unit bench drives the counters past 65,535
  (`make own-counter-saturation`), and proofs show three more survivors
  equivalent under stated input assumptions (`make own-mutant-proofs`).
  Survivor 31 (the parser's C record count) has only the first part of its
  proof, and survivor 5's last step was read from the RTL.

Closed in release 1.1
- vclk insertion in func_hd (3.233 ns at ss), by clocking the divider from
  the pin net and a vclk tree of four levels of clock inverters
  (runs/r16_inverter_tree.rst).
- Hand-off SDC within 0.5 ps of sign-off (runs/r15_handoff_sdc.rst), the
  rate switch test on the final netlist, and the reset cases, with one RTL
  fix: a line's unissued packets are withdrawn when arst_n clears the embed
  FIFO (runs/r14_reset_cases.rst).

Closed earlier
- Full-size RTL of every unit, the Python reference model and a
  self-checking bench of twelve runs with the FIGURE lines, directed runs for
  every review case, and a word-for-word check of the resampler against the
  model.
- The three-leg vclk mux (design review rows C1 to C11), constraints for
  func_3g, func_hd and scan_shift with a written reason on every exception,
  and the hand-off views with their checks.


RTL freeze was declared at commit 5f76c3e, with the outline that every later
layout keeps. Three RTL changes followed, each for a reported reason: the
three-leg vclk mux (the insertion delay in the clock figures), the HANC
accounting's record count (review row P6, a failing bench run), and the
withdrawal of a line's packets at arst_n (the failing run arst_in_frame).
Since release 1.1 rtl/ is locked. Release 1.2 changed no RTL; release 1.3
changes it only through ECO 2's patch, applied to a copy: the base layout and
ECO 1 are rebuilt as they were, and later changes are ECOs on them, each with
its change list in eco/.

## Hand-off views

`make handoff` builds the views from the layout that ships, ECO 2's
routed database (build/eco2/), into build/handoff/: the merged GDS, the abstract LEF, a Liberty model for each
mode (func_3g, func_hd, scan_shift) at ss_100C_1v60 and ff_n40C_1v95, the
netlist, SPEF at both corners and a self-contained SDC for each mode. None is
kept in the repository. `make handoff-checks` checks each view against the
final DEF and sign-off's run on the same layout, and `make rate-switch-test`
runs the rate switch alone on the RTL or on a netlist given as
`SWITCH_NETLIST=path`. The integration notes
([doc/integration.rst](doc/integration.rst)) say which view to use in each
chip mode and what each one leaves out.

## Test command

```
.ci/run
```

It runs `make -j 4 --output-sync=target ci`: `signoff validate` on both ECO configurations, sign-off's
lock, design, bench, coverage and mutants checks on the RTL and bench that
ship (ECO 2's patched copies, `make eco2-src`), the flow through global
placement with its checks (no unconstrained endpoint, no constraint that
matches nothing, legal macros, every supply pin connected), the equivalence
check of that netlist against the frozen RTL, sign-off's early run on the
stitched layout, and the floorplan and scan targets. `make signoff` rebuilds
the base layout, applies ECO 1 (`make eco`) and ECO 2 (`make eco2`, after
checking the committed change list against its generator), builds the GDS
and runs the whole sign-off on ECO 2's layout with
signoff/cowrie_aed_eco2.toml, records ECO 1's clock figures as ECO 2's start
(`make eco-start-figures`), tabulates the high phase by stage
(`make clock-stages`), and runs the project's own checks (`make own-checks`),
which include the hand-off views' checks (`make handoff-checks`), the two
runs of the rate after hresetn alone (`make own-rate-after-hresetn`) and the
rate switch test (`make rate-switch-test`, on the RTL or on
`SWITCH_NETLIST=path`). The views and their checks are described in
[doc/integration.rst](doc/integration.rst). `make signoff` then runs the rate
switch test on the shipped netlist. `make signoff-eco1` builds release 1.2's
layout and signs it off with signoff/cowrie_aed_eco1.toml; on a clean clone
of 46c840b (tb/ as in release 1.2) it gave SIGNOFF PASS with 31 checks
(runs/r25_release_1_3_1_signoff.rst). The flow, equivalence, early and floorplan targets run beside
sign-off's bench checks, which take most of CI's time. CI (`bash .ci/run`,
CI=true, an empty HOME, a clean clone) passed on 5736bb8 in 94 minutes and,
after the bench change, on 06b2564 in 11 minutes (runs/r24_bench_build.rst)
and on 8845fac, the README of release 1.3.1, in 12.6 minutes, beside release
1.2's sign-off run.

## Tools

- `signoff` is the project's sign-off; only SIGNOFF PASS is signed off.
- Synthesis, layout, simulation and equivalence tools are named only in
  [tools/](tools/README.rst), with their versions and the step each runs.
- OpenROAD (pictures, the hand-off netlist, SPEF and SDC, and the timing of
  the hand-off checks), KLayout (GDS merge and the GDS check), Verilator (scan
  shift simulation), GNU make and Python 3 with NumPy. The process kit is sky130A
  from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `cowrie_aed` |
| tb/ | the top-level bench, the four-state reset harness and the counter saturation bench |
| model/ | Python reference model; `model/make_cases.py` writes tests/cases/ |
| tests/ | the model's cases, tests/formal/ with the mutant equivalence proofs, and tests/faults/ with sign-off's planted fault |
| constraints/ | one SDC per mode: func_3g, func_hd, scan_shift |
| flow/ | one Tcl script per layout stage |
| scripts/ | stage runner, checks and GDS merge |
| eco/ | one folder per ECO with its change list, and ECO 2's RTL and bench patches; `eco2_ctrl_rate` ships |
| signoff/ | sign-off configurations of the base, ECO 1 and ECO 2, their shared settings, locked limits and open items |
| runs/ | the run table and a record of each run that decided something |
