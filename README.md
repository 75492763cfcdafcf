# Cowrie-AED

Cowrie-AED is the embedded-audio block of a 3G-SDI loop-through chip in sky130
(sky130_fd_sc_hd). It takes the 40-bit word of the receive deserializer, de-embeds the
SMPTE 299 audio of up to four groups onto two TDM8 streams, embeds two TDM8 streams of
local audio into the HANC of the same video, regenerates the line CRC, and hands the word
to the transmit serializer exactly 400 vclk cycles later, at 74.25 MHz (3G) or 37.125 MHz
(HD). It holds six 512x32 SRAMs and is configured over AHB-Lite. Release 2.5 mends the
dating of received samples with mpf 1 after a loss of lock and lays out both layouts again
from its RTL: the block
cowrie_aed on its frozen outline (3215.86 x 1460.64 um) and the derivative
cowrie_aed_compact (2,682.72 x 1,218.56 um).

<img src="doc/images/compact_routed.png" alt="Routed layout of release 2.5's cowrie_aed_compact" width="640">

The documents are the [specification](doc/plan.rst), the [interface](doc/interface.rst),
the [design review](doc/design_review.rst), the [integration notes](doc/integration.rst)
(which hand-off view to use in each chip mode and what each leaves out) and the [release
notes](doc/release_notes.rst). [runs/](runs/runs.rst) holds a record of each run that
decided something.

## Targets and results

Release 2.5's figures come from its release run, `make signoff SIGNOFF_FLAGS=--release`
on a clean clone of commit c622ba9 (run record [Release 2.5 layouts](runs/r40_release_2_5_layouts.rst)),
which rebuilt both layouts from synthesis: sign-off on each layout and the project's own
checks. Slack is the worst over the mode's paths at the named corner. The SRAMs have a
typical timing view only, so paths through them are estimates. Earlier releases' figures
are in the release notes.

| Target (specification) | Limit | Block (cowrie_aed) | Compact (cowrie_aed_compact) | Run |
|---|---|---|---|---|
| Setup and recovery at ss_100C_1v60, func_3g / func_hd / scan_shift | >= 0 | +1.313 / +1.313 / +4.023 ns | +0.180 / +0.180 / +3.760 ns | sign-off |
| Hold and removal at ss / ff_n40C_1v95, all modes | >= 0 | +0.465 / +0.050 ns | +0.597 / +0.156 ns | sign-off |
| Setup and hold uncertainty | 3% of each period, 50 ps | in every SDC | in every SDC (the same SDCs) | sign-off |
| Insertion, ref_clk pin to every vclk sink | <= 3.5 ns | 2.558 ns 3G, 3.413 ns HD (ss) | 2.767 ns 3G, **3.512 ns HD** (ss): HD missed; 1.930 tt, 1.296 ff | own clock figures |
| vclk skew, each mode | <= 0.6 ns | 0.525 ns (ss), 0.327 tt, 0.236 ff | 0.493 ns (ss) | own clock figures |
| High and low phase of vclk, rx_vclk, tx_vclk | >= 6.7 ns | 6.708 / 6.705 ns (3G, registers, ss); 6.712 tt, 6.711 ff | **6.708 / 6.696 ns** (3G, registers, ss): low missed; 6.706 tt, 6.710 ff | own clock edges |
| Rate switch under traffic | no pulse < 6.7 ns, settled in 8 ref_clk cycles, latency 400 again | passed on the RTL and, after c77c339, on the release run's netlist (8,266 clock pins, 6.734 ns) | passed on the RTL and, after c77c339, on the netlist (8,278 clock pins, 6.734 ns) | rate switch test |
| CTRL.RATE across hresetn alone | running rate read from the first access | rate_after_hresetn and rate_reset_meet pass | the same RTL and bench | sign-off bench, own checks |
| Latency port to port, every run and format | exactly 400 | 400 in all 12 runs | 400 in all 12 runs | sign-off bench |
| The three faults after long stops of the video (release 2.4) | each check fails on release 2.3 and passes | hd_720p24, absent_groups and hd_1080i pass | the same RTL and bench | sign-off bench, run record Release 2.4, long stops of the video |
| Samples with mpf 1 after a loss of lock (release 2.5) | the check fails on release 2.4 and passes | hd_720p passes | the same RTL and bench | sign-off bench, run record Release 2.5, mpf 1 after a loss of lock |
| Each reset from a random start and within a transfer | tested | all runs pass | the same RTL | own checks, sign-off bench |
| Static IR drop per rail, SRAMs at 5 mW | <= 3% | 0.42% (7.62 mV) | 0.39% (6.97 mV) | sign-off |
| Video words per cycle (workload) | >= 1.0 | 1.0000 | 1.0000 | sign-off bench |
| INTERP_TAPS | 8 to 32 | 32 | 32 | sign-off bench |
| Resample cycles per 48 kHz period | <= 773, <= 16 a tap | 512, 16 a tap | 512, 16 a tap | sign-off bench |
| Cells | at most 62,000, 31,000 placed planned | 28,811 synthesized, 32,971 placed | 28,811 synthesized, 35,602 placed | sign-off |
| Outline (die, area, utilization at the first placement) | 2.2:1, frozen at RTL freeze (compact: at most 3,300,000 um2, width over height 2.15 to 2.25) | 3215.86 x 1460.64 um, 4,697,214 um2, 45.48% | 2682.72 x 1218.56 um, 3,269,055 um2, 2.202:1, 65.62% | sign-off, own utilization |
| Worst dout1 net capacitance | at most 24 fF planned (dout1's limit 27.56 fF) | 17.18 fF | 16.04 fF | own dout1 load |
| Global routing overflow before detailed routing | none (not a sign-off limit) | 6 tracks | **4 tracks** | flow log |
| DRC, LVS, antennas | clean | clean | clean | sign-off |
| Coverage | 90% of lines and branches | passes | passes | sign-off |
| Mutants | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30), 70% (14 of 20) | 86.7% (26 of 30), 70% (14 of 20) | sign-off |
| Hand-off views | every view checked | **scan_shift SDC's hold at ff 18 ps from sign-off's** (tolerance 10 ps); the others pass, models within 28.6 ps of flat | all pass | own hand-off checks |
| Power (workload, typical corner) | not a limit | 92.87 mW, 52.0 in the SRAMs | 93.58 mW | sign-off |

## Status

Release 2.5 (RTL patches in eco/rel25_mpf_dating, CONFIG.REVISION 5) dates a
received sample with mpf 1 in the first line locked again after a loss of lock
from the EAV of the line before it. Both layouts were made again from synthesis.
Its release run, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of
commit c622ba9 (run record [Release 2.5 layouts](runs/r40_release_2_5_layouts.rst)),
gave SIGNOFF PASS on cowrie_aed and on cowrie_aed_compact, each with 31 checks
(record 20 of 20 and 21 of 21).
The block: the registers' 3G phase 6.708 / 6.705 ns at ss (met at tt and ff),
vclk skew 0.525 ns, func_hd insertion 3.413 ns, setup at ss +1.313 / +1.313 /
+4.023 ns (func_3g / func_hd / scan_shift), hold +0.465 ns at ss and +0.050 ns
at ff, 32,971 placed cells, IR drop 0.424%, 92.87 mW. Its own checks failed on
one hand-off figure (below). The derivative: setup +0.180 / +0.180 / +3.760 ns,
hold +0.156 ns, 35,602 placed cells, IR drop 0.387%, 93.58 mW, global routing
overflow 4 tracks; its own checks failed on the 3G low phase and the func_hd
insertion at ss (below). The rate switch test failed in the release run on both
netlists, since the bench now instantiates the coefficient table. Commit c77c339
mends the test, which then passed on both of the release run's netlists. CI
passed on a clean clone of c622ba9 in 12.7 minutes.

Open at release 2.5:
- The derivative's registers' 3G low phase at ss, 6.696 ns (high 6.708 ns),
  against 6.7 ns (signoff/pending); met at tt and ff and at the SRAM clock pins.
  Release 2.1 and 2.2 listed 6.697 ns and release 2.4 6.693 ns.
- The derivative's func_hd insertion at ss, 3.512 ns against 3.5 ns
  (signoff/pending); release 2.4 had 3.434 ns. Release 2.5's netlist placed
  the resampler's banks far from the root, and the placement band that keeps
  them in the north band's middle left 12 ps over (run record Release 2.5
  layouts).
- The block's scan_shift hand-off SDC reads a hold slack at ff 18 ps above
  sign-off's (tolerance 10 ps), because its input budgets count from the
  register nearest the mean clock arrival at both corners, and sign-off's from
  the one nearest the fast corner's mean.
- Global routing leaves 4 tracks of overflow in the derivative and 6 in the
  block, which detailed routing clears.
- Design review rows D18 in part and D20; ten mutants survive within the bars
  (4, 7, 14, 32 of all, 91, 94, 99, 101, 102, 107 of control logic), and the
  control draw is at its 70% bar.
- The weaknesses listed in the run records Release 2.5, mpf 1 after a loss of
  lock, Release 2.4, long stops of the video, Release 2.3, de-embedder mends
  and Release 2.2, faults at the ports. The bench's twelve runs took 52 s in
  sign-off's bench check on a loaded machine, where sign-off notes 40 s.

## Build and test

The test command `.ci/run` runs `make -j 4 --output-sync=target ci`: sign-off's lock,
design, bench, coverage and mutants checks on the RTL and bench that ship, the flow through
global placement with its checks, equivalence of that netlist with the shipped RTL,
sign-off's early run, and the floorplan and scan targets, for the block and for the
derivative. It passed on a clean clone of c622ba9 in 12.7 minutes (CI=true, an empty HOME),
beside the release run. Commits after c622ba9 change documents, run records, the layout
pictures, comments of the Makefile and flow/compact.tcl, and, in c77c339, the rate switch test, which is not part
of CI. The comment changes the derivative's stage inputs, so `make` lays it out again. CI
passed on 0792219 in 10.9 minutes, and `make compact` at 716a3e8 rebuilt the derivative's
routed DEF with the release run's checksum (402bdf60).

| Command | What it does |
|---|---|
| `make signoff` | rebuilds both layouts, signs off both, and runs the project's own checks and the rate switch test on the shipped netlist |
| `make src` | patches copies of the frozen RTL and bench with ECO 2's patches and those of releases 2.2 to 2.5 into build/src |
| `make phase` | lays out the block to its phase change after routing (build/final) |
| `make compact` | lays out cowrie_aed_compact in build/compact (`make compact-image` draws its picture, `make compact-congestion-map` its global routes' congestion) |
| `make signoff-compact` | signs off the derivative with signoff/cowrie_aed_compact.toml and runs its own checks (`make own-checks-compact`) |
| `make handoff` | writes the block's views to build/handoff/: merged GDS, abstract LEF, Liberty per mode at ss_100C_1v60 and ff_n40C_1v95, netlist, SPEF at both corners and a self-contained SDC per mode, none of them kept in the repository |
| `make handoff-compact` | writes the derivative's views, named cowrie_aed_compact |
| `make handoff-checks` | checks each view against the final DEF and sign-off's run on the same layout |
| `make rate-switch-test` | runs the rate switch alone on the RTL, or on `SWITCH_NETLIST=path` |

Release 1.3.1's layouts (the base, ECO 1 and ECO 2 on ECO 1's routed database) leave the
build and CI in release 2.2. Their change lists (eco/eco1_vclk_duty, eco/eco2_ctrl_rate),
the change list generator (scripts/eco_patch.py), the clock stage scripts
(scripts/clock_stages.tcl, scripts/clock_trials.tcl) and their sign-off configurations
(signoff/cowrie_aed_eco1.toml, signoff/cowrie_aed_eco2.toml) stay in the tree; `make
signoff` at commit d3e8674 rebuilds and signs them off. flow/eco.tcl also applies the
phase change of release 2.2.

## Tools

- `signoff` is the project's sign-off, and only SIGNOFF PASS is signed off.
- Synthesis, layout, simulation and equivalence tools are named only in [tools/](tools/README.rst), with their versions and the step each runs.
- OpenROAD (pictures, the hand-off netlist, SPEF and SDC, and the timing of the hand-off checks),
  KLayout (GDS merge and the GDS check), Verilator (scan shift simulation), ImageMagick
  (the README's picture), GNU make and
  Python 3 with NumPy. The kit is sky130A from `$PDK_ROOT`, the flow platform from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | the frozen SystemVerilog, one module per file, top `cowrie_aed`; what ships is rtl/ with the patches of eco/ |
| tb/ | the frozen top-level bench, the four-state reset harness and the counter saturation bench |
| model/ | Python reference model; `model/make_cases.py` writes tests/cases_2_2/ |
| tests/ | the model's cases (tests/cases for the frozen bench, tests/cases_2_2 for release 2.2's), tests/formal/ with the mutant equivalence proofs, and tests/faults/ with sign-off's planted faults |
| constraints/ | one SDC per mode: func_3g, func_hd, scan_shift |
| flow/ | one Tcl script per layout stage, flow/phase_changes.tcl, phase_corner.tcl and phase_choice.tcl for the phase change, and flow/compact.tcl with the derivative's settings |
| scripts/ | stage runner, checks and GDS merge |
| eco/ | ECO 1's change list, ECO 2's change list and RTL and bench patches, and the RTL and bench patches of release 2.2 (rel22_port_faults), release 2.3 (rel23_deembed), release 2.4 (rel24_long_stop) and release 2.5 (rel25_mpf_dating) |
| signoff/ | sign-off configurations of the block and the derivative (cowrie_aed.toml, cowrie_aed_compact.toml), release 1.3.1's ECO configurations, their shared settings, locked limits and open items |
| doc/ | specification, interface, design review, integration notes, release notes and pictures |
| tools/ | the make include that names the tools, the synthesis script, and the tools' versions and notes |
| runs/ | the run table and a record of each run that decided something |
| build/ | flow outputs, not kept in the repository; build/compact holds the derivative's |
