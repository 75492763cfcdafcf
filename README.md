# Cowrie-AED

Cowrie-AED is the embedded-audio block of a 3G-SDI loop-through chip in sky130
(sky130_fd_sc_hd). It takes the 40-bit word of the receive deserializer, de-embeds the
SMPTE 299 audio of up to four groups onto two TDM8 streams, embeds two TDM8 streams of
local audio into the HANC of the same video, regenerates the line CRC, and hands the word
to the transmit serializer exactly 400 vclk cycles later, at 74.25 MHz (3G) or 37.125 MHz
(HD). It holds six 512x32 SRAMs and is configured over AHB-Lite. The block is built in two
layouts: release 1.3.1's cowrie_aed (ECO 2's layout, 3215.86 x 1460.64 um) and the
derivative cowrie_aed_compact (about 2,683 x 1,219 um), laid out again in release 2.1.

<img src="doc/images/compact_routed.png" alt="Routed layout of release 2.1's cowrie_aed_compact" width="640">

The documents are the [specification](doc/plan.rst), the [interface](doc/interface.rst),
the [design review](doc/design_review.rst), the [integration notes](doc/integration.rst)
(which hand-off view to use in each chip mode and what each leaves out) and the [release
notes](doc/release_notes.rst). [runs/](runs/runs.rst) holds a record of each run that
decided something.

## Targets and results

Release 1.3.1's figures come from its release run on commit 6565004 (run record [Release
1.3.1 sign-off](runs/r25_release_1_3_1_signoff.rst)); its utilization and dout1 load come
from release 2.0's release run, which rebuilt the same layout, and its hand-off model
difference from release 2.1's (the forwarded clock tables are new). Release 2.1's figures
come from its release run, `make signoff SIGNOFF_FLAGS=--release` on a clean clone of
commit d374e22 (run record [Release 2.1 sign-off](runs/r32_release_2_1_signoff.rst)): sign-off
on the derivative's layout and the derivative's own checks. That run rebuilt release
1.3.1's base, ECO 1 and ECO 2 with their final DEFs. Commits after d374e22 renew the
derivative's recorded sign-off figures (63c9dfd), change documents and comments, and drop
the unused trunk-rule option (e580320); make rebuilds every layout with the release run's DEF
checksums (the derivative checked again on e580320). Slack is the worst over the
mode's paths at the named corner. The SRAMs have a typical timing view only, so paths
through them are estimates.

| Target (specification) | Limit | Release 1.3.1 | Run | Release 2.1 (compact) |
|---|---|---|---|---|
| Setup and recovery at ss_100C_1v60, func_3g / func_hd / scan_shift | >= 0 | +0.603 / +1.596 / +3.980 ns | sign-off | +1.053 / +1.053 / +3.106 ns |
| Hold and removal at ss / ff_n40C_1v95, all modes | >= 0 | +0.317 / +0.083 ns | sign-off | +0.586 / +0.170 ns |
| Setup and hold uncertainty | 3% of each period, 50 ps | in every SDC | sign-off | in every SDC (the same SDCs) |
| Insertion, ref_clk pin to every vclk sink | <= 3.5 ns | 2.453 ns 3G, 3.182 ns HD (ss) | own clock figures | 2.713 ns 3G, 3.476 ns HD (ss) |
| vclk skew, each mode | <= 0.6 ns | 0.424 ns (ss) | own clock figures | 0.525 ns (ss) |
| High and low phase of vclk, rx_vclk, tx_vclk | >= 6.7 ns | 6.704 ns (3G, registers, ss) | own clock edges | **6.695 ns** (3G, registers, high, ss; low 6.697): missed at ss; 6.710 tt, 6.707 ff |
| Rate switch under traffic | no pulse < 6.7 ns, settled in 8 ref_clk cycles, latency 400 again | 6.734 ns at all 7,921 clock pins, settled in 2.3 and 4.9 cycles | rate switch test, sign-off gatesim | 6.734 ns at all 7,934 clock pins, settled in 2.3 and 4.9 cycles |
| CTRL.RATE across hresetn alone | running rate read from the first access | rate_after_hresetn and rate_reset_meet pass | sign-off bench, own checks | the same RTL and bench; both runs pass |
| Latency port to port, every run and format | exactly 400 | 400 in all 12 runs | sign-off bench | 400 in all 12 runs |
| Each reset from a random start and within a transfer | tested | all runs pass | own checks, sign-off bench | the same RTL as release 1.3.1 |
| Static IR drop per rail, SRAMs at 5 mW | <= 3% | 0.40% (7.27 mV) | sign-off | 0.35% (6.26 mV) |
| Video words per cycle (workload) | >= 1.0 | 1.0000 | sign-off bench | 1.0000 |
| INTERP_TAPS | 8 to 32 | 32 | sign-off bench | 32 |
| Resample cycles per 48 kHz period | <= 773, <= 16 a tap | 512, 16 a tap | sign-off bench | 512, 16 a tap |
| Cells | at most 62,000, 31,000 placed planned | 26,760 synthesized, 30,284 placed | sign-off | 26,760 synthesized, 32,726 placed |
| Outline (die, area, utilization at the first placement) | 2.2:1, frozen at RTL freeze (compact: at most 3,300,000 um2, width over height 2.15 to 2.25) | 3215.86 x 1460.64 um, 4,697,214 um2, 45.09% | sign-off | 2682.72 x 1218.56 um, 3,269,055 um2, 2.202:1, 65.07% |
| Worst dout1 net capacitance | at most 24 fF planned (dout1's limit 27.56 fF) | 16.08 fF | own dout1 load | 15.14 fF |
| Global routing overflow before detailed routing | none (not a sign-off limit) | 12 tracks | flow log | none |
| DRC, LVS, antennas | clean | clean | sign-off | clean |
| Coverage | 90% of lines and branches | 99.552% / 98.132% | sign-off | 99.552% / 98.132% |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% (27 of 30), 80% (16 of 20) | sign-off | 90% (27 of 30), 80% (16 of 20) |
| ECO 2 frozen figures | at most 166 nets routed again | 98 nets routed again | sign-off frozen and goals | not applicable (new layout) |
| Hand-off views | every view checked | all pass, SDC within 0.7 ps of sign-off, models within 12.4 ps | own hand-off checks | named cowrie_aed_compact; all pass, models within 11.6 ps |
| Power (workload, typical corner) | not a limit | 90.06 mW, 52.0 in the SRAMs | sign-off | 91.39 mW, 52.0 in the SRAMs |

## Status

Release 1.3.1 is signed off at the specification's targets. Its release run gave SIGNOFF
PASS on cowrie_aed_eco2 with 32 checks passed, the project's own checks and the rate
switch test on the shipped netlist passed, and no row of signoff/pending is its. The
registers keep only a few ps over the 6.7 ns 3G phase at ss, so ref_clk must reach the pin
within that of a 50% duty cycle (integration notes, section Duty cycle of ref_clk).
Release 2.1's release run passed sign-off and the own checks on it again.

Release 2.1 is not signed off at every target. Its release run rebuilt every layout, gave
SIGNOFF PASS on cowrie_aed_eco2 with 32 checks, and on cowrie_aed_compact passed every
check of the layout but failed the record check, because the derivative's recorded figures
were still release 2.0's. They were renewed (63c9dfd), and the second sign-off of the
derivative on a clean clone of that commit gave SIGNOFF PASS with 31 checks, the record
check 21 of 21. The derivative meets the insertion delay (3.476 ns in HD at ss,
3.625 ns in release 2.0), its hand-off models are within tolerance, and its global routing
ends without overflow. Its registers' 3G high and low phase at ss is 5 and 3 ps short of
6.7 ns (signoff/pending); it is met at tt and ff, where the derivative tolerates a
duty-cycle error of ref_clk of 10 and 7 ps. Release 2.0's figures are in the release notes.

Open at release 2.1:
- The 3G phase of cowrie_aed_compact's registers at ss above (signoff/pending). The phases spread over about 79 ps at ss against the 68 ps window, so no centring meets it.
- The derivative's recorded cell area and power are release 2.0's; both lie within 2% of release 2.1's and were not renewed.

Open at release 1.3.1 (each is given in full in the release notes):
- Mutant survivor 110, new with ECO 2, has no proof, and no bench run within the specification tells it apart.
- The first-access check was seen to fail only where CTRL is read first, not where STATUS is.
- The windows around the resets' edges were run on the RTL only, at one ref_clk phase against hclk.
- 15 of the 98 nets that ECO 2 routed again are neighbours that the router moved.
- Sign-off's catching run of a mutant can change between runs, so the bench comparison counts that column.
- The run times of releases 1.3 and 1.3.1 were taken on a loaded machine.

## Build and test

The test command `.ci/run` runs `make -j 4 --output-sync=target ci`: sign-off's lock,
design, bench, coverage and mutants checks on the RTL and bench that ship, the flow through
global placement with its checks, equivalence with the frozen RTL, sign-off's early run,
and the floorplan and scan targets, for the block and for the derivative. It passed on
clean clones of db18952 in 13.4 minutes, beside the release run, and of 5c177d2 in 11.7
minutes (CI=true, an empty HOME). The
release notes give the details and earlier CI times.

| Command | What it does |
|---|---|
| `make signoff` | rebuilds the layouts, signs off both, and runs the project's own checks and the rate switch test on the shipped netlist |
| `make compact` | lays out cowrie_aed_compact in build/compact (`make compact-image` draws its picture, `make compact-congestion-map` its global routes' congestion) |
| `make signoff-compact` | signs off the derivative with signoff/cowrie_aed_compact.toml and runs its own checks (`make own-checks-compact`) |
| `make handoff` | writes the views of ECO 2's layout (build/eco2/) to build/handoff/: merged GDS, abstract LEF, Liberty per mode at ss_100C_1v60 and ff_n40C_1v95, netlist, SPEF at both corners and a self-contained SDC per mode, none of them kept in the repository |
| `make handoff-compact` | writes the derivative's views, named cowrie_aed_compact |
| `make signoff-eco1` | builds and signs off release 1.2's layout |
| `make handoff-checks` | checks each view against the final DEF and sign-off's run on the same layout |
| `make rate-switch-test` | runs the rate switch alone on the RTL, or on `SWITCH_NETLIST=path` |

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
| rtl/ | SystemVerilog, one module per file, top `cowrie_aed` |
| tb/ | the top-level bench, the four-state reset harness and the counter saturation bench |
| model/ | Python reference model; `model/make_cases.py` writes tests/cases/ |
| tests/ | the model's cases, tests/formal/ with the mutant equivalence proofs, and tests/faults/ with sign-off's planted fault |
| constraints/ | one SDC per mode: func_3g, func_hd, scan_shift |
| flow/ | one Tcl script per layout stage, and flow/compact.tcl with the derivative's settings |
| scripts/ | stage runner, checks and GDS merge |
| eco/ | one folder per ECO with its change list, and ECO 2's RTL and bench patches; `eco2_ctrl_rate` ships |
| signoff/ | sign-off configurations of the base, ECO 1, ECO 2 and the derivative (cowrie_aed_compact.toml), their shared settings, locked limits and open items |
| doc/ | specification, interface, design review, integration notes, release notes and pictures |
| tools/ | the make include that names the tools, the synthesis script, and the tools' versions and notes |
| runs/ | the run table and a record of each run that decided something |
| build/ | flow outputs, not kept in the repository; build/compact holds the derivative's |
