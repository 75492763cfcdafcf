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

Release 1.0. Figures come from the release run (runs/r13_release_signoff.rst):
one `make signoff` from a clean checkout of commit b86e936, which ran the
whole sign-off and then the project's own checks on the final layout. Later
commits change only documents, the run records, signoff/pending and the rate
switch test's monitor and script (commit 5a13fd3), whose runs are named in
the table. Slack is the worst over the mode's paths at the named corner. The
SRAMs have a typical timing view only, so paths through them are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, func_3g / func_hd / scan_shift | >= 0 | +1.231 / +1.367 / +3.828 ns | sign-off r13 |
| Hold at ss, all modes | >= 0 | +0.331 ns (worst, scan_shift) | sign-off r13 |
| Hold at ff_n40C_1v95, all modes | >= 0 | +0.056 ns (worst, scan_shift) | sign-off r13 |
| Setup and hold uncertainty | 3% of each period, 50 ps | in every SDC; sign-off's sdc check passes | sign-off r13 |
| Insertion, ref_clk pin to every vclk sink | <= 3.5 ns | func_3g 2.632 / 1.646 / 0.973 ns; **func_hd 3.630** / 2.143 / 1.293 ns (ss / tt / ff) | own clock figures r13 |
| vclk skew, each mode | <= 0.6 ns | 0.553 ns ss, 0.459 tt, 0.204 ff; scan_clk over the three trees in scan_shift 0.553 ns ss, 0.459 tt, 0.204 ff | own clock figures r13 |
| High and low phase of vclk, rx_vclk, tx_vclk | >= 6.7 ns | sign-off's pulse-width check passes; the own clock edge script reads a 3G high phase of **6.527 ns** at ss, 6.630 at tt and 6.687 at ff at the registers, and 6.554 ns at tx_vclk, 6.622 at rx_vclk and 6.572 at the SRAM clock pins at ss; every low phase and every HD phase meets it | sign-off r13, own clock figures and clock edges r13 |
| Rate switch under traffic | no pulse < 6.7 ns, settled in 8 ref_clk cycles, latency 400 again | on the RTL: shortest phase 6.734 ns at the ports and at every probed clock pin, the two switches under traffic settled 2.3 and 4.9 ref_clk cycles after their start, latency 400 again 13.5 and 6.7 ns after their end; gate-level runs of the whole bench pass on both netlists; the run on the final netlist, which takes over an hour, is reported in runs/r13_release_signoff.rst | bench rate_switch, sign-off gatesim r13, rate switch test r13 |
| Latency port to port, every run and format | exactly 400 | 400 in all 12 runs | sign-off bench r13 |
| Static IR drop per rail, SRAMs at 5 mW | <= 3% | 0.43% (7.73 mV, VPWR) | sign-off r13 |
| Video words per cycle (workload) | >= 1.0 | 1.0000 | sign-off bench r13 |
| INTERP_TAPS | 8 to 32 | 32 | sign-off bench r13 |
| Resample cycles per 48 kHz period | <= 773, <= 16 a tap | 512, 16 a tap | sign-off bench r13 |
| Cells | planned 31,000 placed at INTERP_TAPS = 32 (limit 62,000); the requirements' estimate of 38,000 is not reached by the function | 26,707 synthesized, 30,571 placed | sign-off r13 |
| Outline | 2.2:1, frozen at RTL freeze | die 3215.86 x 1460.64 um (4,697,214 um2), core 3195.62 x 1438.88 um; 45.1% planned at the first placement, 47.0% placed at the end | sign-off r13 |
| DRC, LVS, antennas | clean | 0 violations (236 rules), LVS 10 of 10, antenna check passes | sign-off r13 |
| Coverage | 90% of lines and branches | 99.4% lines, 97.9% branches | sign-off r13 |
| Mutants | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30), 80% (16 of 20) | sign-off r13 |
| Hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode | GDS, LEF, netlist and SPEF, and the 12 timing models pass their checks (models within 34 ps of the flat port slacks); the constraints give sign-off's slack within 8.3 ps in 11 of 12 mode, corner and check pairs, and miss by 37.6 ps on scan_shift hold at ss against a 10 ps tolerance | own hand-off checks r13 |
| Power (workload, typical corner) | not a limit | 91.1 mW, 52.0 of it in the SRAMs | sign-off r13 |

## Status

Sign-off's verdict on the release run is SIGNOFF PASS, with 29 checks
passing. The design is still not signed off at the specification's targets,
because two targets that sign-off does not measure are missed and stand in
signoff/pending, and the project's own clock checks fail on them. `make
signoff` therefore ends in a failure of the own checks:

- vclk insertion delay in func_hd at ss_100C_1v60: 3.630 ns against 3.5 ns.
  The divider and the mux take about 1.56 ns up to the root, and the
  four-level tree about 2.08 ns (runs/r12_clock_tree.rst). func_3g meets
  it with 2.632 ns, and func_hd meets it at tt and ff.
- High phase of vclk in 3G: 6.527 ns at ss at the registers, and 6.554 ns
  at tx_vclk, against 6.7 ns. The clock buffers' rising and falling delays
  differ with their load, and the difference adds up over the tree.

The own checks also missed on two items of their own, which are not
specification targets:

- The hand-off SDC check: scan_shift hold at ss reads 0.3686 ns through the
  hand-off SDC and SPEF against sign-off's 0.3310 ns, 37.6 ps apart against
  a 10 ps tolerance. The worst path is an input port timed against the mean
  scan_clk arrival, and the hand-off SPEF is not sign-off's own extraction;
  that this difference is the whole cause was not confirmed.
- The rate switch test on the RTL failed to read the figures of the switches
  under traffic, because the bench's new directed rate-write phases filled
  the monitor's eight switch windows. Commit 5a13fd3 fixes the monitor and
  the script, and the test then passed on the RTL of the release.

Closed
- Full-size RTL of every unit, the Python reference model and a
  self-checking bench of twelve runs, all passing, with the FIGURE lines,
  directed runs for every review case, and a word-for-word check of the
  resampler against the model.
- The three-leg vclk mux (design review rows C1 to C11) and a scripted vclk
  tree with clock gate copies at the leaf level, which brought func_3g
  insertion within 3.5 ns and the scan_clk skew over the three trees within
  0.6 ns.
- Constraints for func_3g, func_hd and scan_shift with a written reason on
  every exception. Every sign-off check passes, among them slack (90 of 90
  items), clocks, electrical, DRC, LVS, IR drop, coverage, mutants,
  crossings, equivalence, the RTL-to-netlist check and gate-level runs of
  the whole bench on both netlists.
- Hand-off views, each checked by the project's own scripts (one SDC
  comparison open, above), the integration notes and the rate switch test.

RTL freeze was declared at commit 5f76c3e, with the outline that every later
layout keeps. Two RTL changes followed, each for a reported reason: the
three-leg vclk mux (the insertion delay in the clock figures) and the HANC
accounting's record count (review row P6, a failing bench run).

## Hand-off views

`make handoff` builds the views from the routed database into
build/handoff/: the merged GDS, the abstract LEF, a Liberty model for each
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

It runs `make ci`: sign-off's lock, design, bench and mutants checks, the
flow through global placement with its checks (no unconstrained endpoint, no
constraint that matches nothing, legal macros, every supply pin connected),
the equivalence check of that netlist against the RTL, sign-off's early run
on the stitched layout, and the floorplan and scan targets. `make signoff`
builds everything to GDS and runs the whole sign-off and the project's own
checks (`make own-checks`), which include the hand-off views' checks
(`make handoff-checks`) and the rate switch test (`make rate-switch-test`,
on the RTL or on `SWITCH_NETLIST=path`). The views and their checks are
described in [doc/integration.rst](doc/integration.rst). CI passed on a
clean clone of commit b86e936 with an empty HOME.

## Tools

- `signoff` is the project's sign-off; only SIGNOFF PASS is signed off.
- Synthesis, layout, simulation and equivalence tools are named only in
  [tools/](tools/README.rst), with their versions and the step each runs.
- OpenROAD (pictures, the hand-off netlist and SPEF, and the timing of the
  hand-off checks), KLayout (GDS merge and the GDS check), Verilator (scan
  shift simulation), GNU make and Python 3 with NumPy. The process kit is sky130A
  from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file, top `cowrie_aed` |
| tb/ | the top-level bench and the four-state reset harness |
| model/ | Python reference model; `model/make_cases.py` writes tests/cases/ |
| constraints/ | one SDC per mode: func_3g, func_hd, scan_shift |
| flow/ | one Tcl script per layout stage |
| scripts/ | stage runner, checks and GDS merge |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | the run table and a record of each run that decided something |
