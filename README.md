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

Release 1.1. Figures come from the release run (runs/r17_release_1_1_signoff.rst):
one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
e802395, which ran the whole sign-off, the project's own checks on the final
layout and the rate switch test on the final netlist. Later commits change
documents, the run records, runs/signoff.csv, signoff/pending and the layout
picture, and make two changes shown to give the same results: the clock tree
script without its unused repeater chain (commit 99bba2a; the tree stage's and
the final DEF are identical to the release's) and one Liberty reader for the
model check and the clock cell table (commit 362ea93; the model check gives
the same lines on the release layout and doc/clock_cells.txt regenerates
unchanged). Later bench and test changes add checks and leave every release
figure as it was: the bench reads CONFIG as exactly 0x0190_0020, runs
arst_in_frame in HD as well, and the rate switch test counts the clock pins
it probes and on a netlist fails unless it probes each of them
(runs/r18_bench_checks.rst). Slack is the worst over the mode's paths at the
named corner.
The SRAMs have a typical timing view only, so paths through them are
estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, func_3g / func_hd / scan_shift | >= 0 | +0.569 / +1.575 / +3.982 ns | sign-off r17 |
| Hold at ss, all modes | >= 0 | +0.302 ns (worst, func_3g and func_hd) | sign-off r17 |
| Hold at ff_n40C_1v95, all modes | >= 0 | +0.082 ns (worst, scan_shift) | sign-off r17 |
| Setup and hold uncertainty | 3% of each period, 50 ps | in every SDC; sign-off's sdc check passes | sign-off r17 |
| Insertion, ref_clk pin to every vclk sink | <= 3.5 ns | func_3g 2.503 / 1.553 / 0.985 ns; func_hd 3.233 / 1.906 / 1.204 ns (ss / tt / ff) | own clock figures r17 |
| vclk skew, each mode | <= 0.6 ns | 0.472 ns ss, 0.373 tt, 0.198 ff; scan_clk over the three trees in scan_shift the same | own clock figures r17 |
| High and low phase of vclk, rx_vclk, tx_vclk | >= 6.7 ns | the clock edge script alone measures it (sign-off's pulse-width check takes each cell's Liberty minimum). 3G high phase at the registers **6.692 ns** at ss, 6.700 at tt, 6.707 at ff; rx_vclk and tx_vclk 6.720 ns and more, SRAM clock pins 6.712 ns and more, every low phase 6.714 ns and more, every HD phase over 13 ns | own clock edges r17 |
| Rate switch under traffic | no pulse < 6.7 ns, settled in 8 ref_clk cycles, latency 400 again | on the RTL and on the final netlist: shortest phase 6.734 ns at the ports and at every probed clock pin (7,919 on the netlist), the two switches under traffic settled 2.3 and 4.9 ref_clk cycles after their start, latency 400 again 13.5 and 6.7 ns after their end; gate-level runs of the whole bench pass on both netlists | rate switch test r17, sign-off gatesim r17 |
| Latency port to port, every run and format | exactly 400 | 400 in all 12 runs | sign-off bench r17 |
| Each reset from a random start and in each cycle of a transfer | tested | the bench runs resets, reset_min, rate_switch, scan_power and workload from 2 random starts each, arst_n in each aclk cycle of a TDM frame (arst_in_frame; in HD too, arst_in_frame_hd, since r18) and through a line's packet issue (reset_min), all passing | own checks r17 and r18, sign-off bench r17 |
| Static IR drop per rail, SRAMs at 5 mW | <= 3% | 0.40% (7.28 mV) | sign-off r17 |
| Video words per cycle (workload) | >= 1.0 | 1.0000 | sign-off bench r17 |
| INTERP_TAPS | 8 to 32 | 32 | sign-off bench r17 |
| Resample cycles per 48 kHz period | <= 773, <= 16 a tap | 512, 16 a tap | sign-off bench r17 |
| Cells | planned 31,000 placed at INTERP_TAPS = 32 (limit 62,000); the requirements' estimate of 38,000 is not reached by the function | 26,700 synthesized, 30,279 placed | sign-off r17 |
| Outline | 2.2:1, frozen at RTL freeze | die 3215.86 x 1460.64 um (4,697,214 um2); 45.17% at the first placement, 47.0% placed at the end | sign-off r17, own utilization r17 |
| DRC, LVS, antennas | clean | DRC passes (3 of 3 items), LVS 10 of 10, antenna check passes | sign-off r17 |
| Coverage | 90% of lines and branches | 99.5% lines, 98.1% branches | sign-off r17 |
| Mutants | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30), 80% (16 of 20) | sign-off r17 |
| Hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode | every view passes its check; the constraints give sign-off's slack within 0.5 ps in all 12 mode, corner and check pairs, and the models are within 50 ps of the flat port slacks | own hand-off checks r17 |
| Power (workload, typical corner) | not a limit | 90.1 mW, 52.0 of it in the SRAMs | sign-off r17 |

## Status

Sign-off's verdict on the release run is SIGNOFF PASS, with 29 checks
passing. The design is still not signed off at the specification's targets,
because one target that sign-off does not measure is missed by 8 ps and
stands in signoff/pending, and the project's clock edge check fails on it.
`make signoff` therefore ends in a failure of the own checks:

- 3G high phase of vclk at the registers at ss_100C_1v60: 6.692 ns against
  6.7 ns, on registers behind clock gate copies. The vclk mux takes 29 ps
  of high phase from every sink at ss, the leaf buffers and port buffers
  give some of it back and the gate copies do not, and the sinks span 62 ps
  of the 68 ps that a 50% ref_clk leaves (doc/plan.rst, section Duty
  cycle; runs/r16_inverter_tree.rst). tt and ff meet it, and so do both
  ports, every SRAM clock pin and every low phase at every corner.

Closed in release 1.1
- vclk insertion in func_hd: 3.233 ns at ss. The divider takes its clock
  from the pin net, and the vclk tree above the leaves is built from four
  levels of clock inverters (runs/r16_inverter_tree.rst).
- 3G high phase from 6.527 to 6.692 ns at ss at the registers, and from
  6.554 to 6.720 ns at the ports, by the same inverter tree and leaf buffers
  sized for their load. A duty-cycle budget by stage is in the plan.
- Hand-off SDC: the hand-off SPEF now takes the kit's via resistances, and
  the constraints are written with both corners loaded
  (runs/r15_handoff_sdc.rst).
- The rate switch test runs on the final netlist in `make signoff` and
  passes; its clock pin monitor was made fast enough for that (146 s).
- Resets: random starts on the RTL (a time-zero reset edge in the bench),
  arst_n within a TDM frame, and arst_n through a line's packet issue. The
  last failed first and was fixed in the RTL: a line's unissued packets are
  withdrawn when arst_n clears the embed FIFO (runs/r14_reset_cases.rst).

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
described in [doc/integration.rst](doc/integration.rst). `make signoff` then
runs the rate switch test on the final netlist. CI passed on a clean clone
of commit e802395 with an empty HOME (43 minutes with 4 cores, beside the
release run), and again on commit 99bba2a (32 minutes with the default
cores).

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
| tb/ | the top-level bench and the four-state reset harness |
| model/ | Python reference model; `model/make_cases.py` writes tests/cases/ |
| constraints/ | one SDC per mode: func_3g, func_hd, scan_shift |
| flow/ | one Tcl script per layout stage |
| scripts/ | stage runner, checks and GDS merge |
| signoff/ | sign-off configuration, locked limits and open items |
| runs/ | the run table and a record of each run that decided something |
