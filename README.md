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

Release 1.2. The layout that ships is the routed layout of release 1.1 (the
base, rebuilt unchanged by make) after ECO 1, which resizes 31 cells of the
vclk tree for the 3G duty cycle (eco/eco1_vclk_duty/changes.txt,
runs/r20_eco1_vclk_duty.rst). Figures come from the release run
(runs/r21_release_1_2_signoff.rst): one `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit e8c71c5, which rebuilt the base, applied
the ECO, ran the whole sign-off on the ECO's layout
(signoff/cowrie_aed_eco1.toml), recorded the base's clock figures as the
ECO's start, and ran the project's own checks and the rate switch test on
the ECO's layout and netlist. Later commits change documents, run records
and runs/signoff.csv, move the common parts of the two new clock scripts
into one session script, whose tables and figures come out identical (commit
c8b39e9), and state the front end's word timing once for the three record
proofs, which elaborate to the same cells and checks and give the same proof
results (commit d6cb9fb). Slack is the worst over the mode's paths at the
named corner. The SRAMs have a typical timing view only,
so paths through them are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup and recovery at ss_100C_1v60, func_3g / func_hd / scan_shift | >= 0 | +0.603 / +1.561 / +3.982 ns | sign-off r21 |
| Hold and removal at ss, all modes | >= 0 | +0.302 ns (worst, removal in func_3g and func_hd) | sign-off r21 |
| Hold and removal at ff_n40C_1v95, all modes | >= 0 | +0.083 ns (worst, hold in scan_shift) | sign-off r21 |
| Setup and hold uncertainty | 3% of each period, 50 ps | in every SDC; sign-off's sdc check passes | sign-off r21 |
| Insertion, ref_clk pin to every vclk sink | <= 3.5 ns | func_3g 2.453 / 1.406 / 0.967 ns; func_hd 3.182 / 1.759 / 1.186 ns (ss / tt / ff) | own clock figures r21 |
| vclk skew, each mode | <= 0.6 ns | 0.424 ns ss, 0.257 tt, 0.180 ff; scan_clk over the three trees in scan_shift the same | own clock figures r21 |
| High and low phase of vclk, rx_vclk, tx_vclk | >= 6.7 ns | the clock edge script alone measures it (sign-off's pulse-width check takes each cell's Liberty minimum). 3G at the registers 6.706 / 6.704 ns (high / low) at ss, 6.710 / 6.712 at tt, 6.714 / 6.716 at ff; SRAM clock pins 6.713 ns and more, rx_vclk and tx_vclk 6.722 ns and more, every HD phase over 13 ns. Each corner is read with its own extraction, tt with the kit's nominal wire rules | own clock edges r21 |
| Rate switch under traffic | no pulse < 6.7 ns, settled in 8 ref_clk cycles, latency 400 again | on the RTL and on the shipped netlist: shortest phase 6.734 ns at the ports and at all 7,919 register, clock gate and SRAM clock pins of the netlist, the two switches under traffic settled 2.3 and 4.9 ref_clk cycles after their start, latency 400 again 13.5 and 6.7 ns after their end; gate-level runs of the whole bench pass on both netlists | rate switch test r21, sign-off gatesim r21 |
| Latency port to port, every run and format | exactly 400 | 400 in all 12 runs | sign-off bench r21 |
| Each reset from a random start and in each cycle of a transfer | tested | the bench runs resets, reset_min, rate_switch, scan_power and workload from 2 random starts each, arst_n in each aclk cycle of a TDM frame at both rates (arst_in_frame, arst_in_frame_hd) and through a line's packet issue (reset_min), all passing | own checks r21, sign-off bench r21 |
| Static IR drop per rail, SRAMs at 5 mW | <= 3% | 0.40% (7.27 mV) | sign-off r21 |
| Video words per cycle (workload) | >= 1.0 | 1.0000 | sign-off bench r21 |
| INTERP_TAPS | 8 to 32 | 32 (CONFIG reads 0x0190_0020) | sign-off bench r21 |
| Resample cycles per 48 kHz period | <= 773, <= 16 a tap | 512, 16 a tap | sign-off bench r21 |
| Cells | planned 31,000 placed at INTERP_TAPS = 32 (limit 62,000); the requirements' estimate of 38,000 is not reached by the function | 26,700 synthesized, 30,279 placed | sign-off r21 |
| Outline | 2.2:1, frozen at RTL freeze | die 3215.86 x 1460.64 um (4,697,214 um2); 45.17% at the first placement; standard-cell area at the end 405,902 um2, 106 um2 under the base's | sign-off r21, own utilization r21 |
| DRC, LVS, antennas | clean | DRC passes (3 of 3 items), LVS 10 of 10, antenna check passes | sign-off r21 |
| Coverage | 90% of lines and branches | 99.5% lines, 98.1% branches | sign-off r21 |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% (27 of 30), 85% (17 of 20); of the eight survivors of release 1.1, two are now caught by the bench, one by a unit bench that sign-off does not run, three are shown equivalent by proofs under stated input assumptions, survivor 5 by a proof and a reading of the RTL, and survivor 31 has half a proof (runs/r19_mutant_survivors.rst) | sign-off r21 |
| ECO 1 frozen figures | cells added and removed 0, resized 31, moved 31 and nets routed again 62 at most | 0, 0, 31, 9 and 42; ports, pins, pin order, outline and logic unchanged from the base | sign-off frozen and goals r21 |
| Hand-off views | GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC per mode | every view passes its check, from the ECO's layout; the constraints give sign-off's slack within 0.7 ps in all 12 mode, corner and check pairs, and the models are within 50 ps of the flat port slacks | own hand-off checks r21 |
| Power (workload, typical corner) | not a limit | 90.1 mW, 52.0 of it in the SRAMs | sign-off r21 |

## Status

Sign-off's verdict on the release run is SIGNOFF PASS on the layout that
ships, with 29 checks passing, and the project's own checks and the rate
switch test on the shipped netlist pass, so `make signoff` ends without a
failure. The design is signed off at the specification's targets, and
signoff/pending holds no row.

The margins of the 3G duty cycle are thin: the registers keep 4 ps over
6.7 ns at ss (6.704 ns low phase), so ref_clk must reach the pin within
4 ps of a 50% duty cycle at ss, 10 ps at tt and 14 ps at ff (integration
notes, section Duty cycle of ref_clk).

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
Since release 1.1 rtl/ is locked, and release 1.2 changes no RTL: the base
layout is rebuilt as it was, and later changes are ECOs on it, each with its
change list in eco/.

## Hand-off views

`make handoff` builds the views from the layout that ships, the ECO's
routed database (build/eco1/), into build/handoff/: the merged GDS, the abstract LEF, a Liberty model for each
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

It runs `make ci`: `signoff validate` on the ECO's configuration, sign-off's
lock, design, bench, coverage and mutants checks, the
flow through global placement with its checks (no unconstrained endpoint, no
constraint that matches nothing, legal macros, every supply pin connected),
the equivalence check of that netlist against the RTL, sign-off's early run
on the stitched layout, and the floorplan and scan targets. `make signoff`
rebuilds the base layout, applies ECO 1 (`make eco`), builds the GDS and runs
the whole sign-off on the ECO's layout with signoff/cowrie_aed_eco1.toml,
records the base's clock figures as the ECO's start
(`make eco-start-figures`), tabulates the high phase by stage
(`make clock-stages`), and runs the project's own
checks (`make own-checks`), which include the hand-off views' checks
(`make handoff-checks`) and the rate switch test (`make rate-switch-test`,
on the RTL or on `SWITCH_NETLIST=path`). The views and their checks are
described in [doc/integration.rst](doc/integration.rst). `make signoff` then
runs the rate switch test on the shipped netlist. CI passed on a clean clone
of the release commit e8c71c5 with an empty HOME (26 minutes, beside the
release run), and on commit d075297 (26 minutes).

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
| tests/ | the model's cases, and tests/formal/ with the mutant equivalence proofs |
| constraints/ | one SDC per mode: func_3g, func_hd, scan_shift |
| flow/ | one Tcl script per layout stage |
| scripts/ | stage runner, checks and GDS merge |
| eco/ | one folder per ECO with its change list; `eco1_vclk_duty` ships |
| signoff/ | sign-off configurations of the base and of ECO 1, their shared settings, locked limits and open items |
| runs/ | the run table and a record of each run that decided something |
