# Cowrie-AED

Cowrie-AED is the embedded-audio block of a 3G-SDI loop-through chip in
sky130 (sky130_fd_sc_hd). It takes the 40-bit word of the receive
deserializer, de-embeds the SMPTE 299 audio of up to four groups onto two
TDM8 streams, embeds two TDM8 streams of local audio into the HANC of the
same video, regenerates the line CRC, and hands the word to the transmit
serializer exactly 400 vclk cycles later, at 74.25 MHz (3G) or 37.125 MHz
(HD). It holds six 512x32 SRAMs and is configured over AHB-Lite.

![Routed layout](doc/images/routed.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst), and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Targets and results

Figures come from the third whole sign-off run, at RTL freeze (commit
5f76c3e; runs/r09_third_signoff.rst), and the project's own checks on that
layout, unless a row names another run. Slack is the worst over the mode's
paths at the named corner. The SRAMs have a typical timing view only, so
paths through them are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, func_3g / func_hd / scan_shift | >= 0 | +0.578 / +1.149 / +2.873 ns | sign-off r09 |
| Hold at ss, all modes | >= 0 | +0.390 ns (worst, scan_shift) | sign-off r09 |
| Hold at ff_n40C_1v95, all modes | >= 0 | +0.055 ns (worst, scan_shift) | sign-off r09 |
| Setup and hold uncertainty | 3% of each period, 50 ps | in every SDC; sign-off sdc check passes | sign-off r09 |
| Minimum pulse width, vclk, rx_vclk, tx_vclk | 6.7 ns | sign-off's pulse-width check passes; the own script reads 6.653 ns (ss), 6.597 (tt), 6.710 (ff) high phase at the rx/tx ports in 3G | sign-off r09, own clock figures |
| vclk skew, each mode | <= 0.6 ns | 0.465 ns ss, 0.408 tt, 0.179 ff; scan_clk over all three trees in scan_shift 2.00 ns at ss | own clock figures r09 |
| Insertion, ref_clk pin to vclk flops | <= 3.5 ns | 3G 3.98 / 2.36 / 1.43 ns, HD 4.93 / 2.84 / 1.73 ns (ss / tt / ff, latest register) | own clock figures r09 |
| Latency port to port, every run and format | exactly 400 | 400 in all 12 runs | bench |
| Rate switch under traffic | no pulse < 6.7 ns, settled in 8 ref_clk cycles, latency 400 again | passes on the RTL and on both netlists | bench rate_switch, sign-off gatesim r09 |
| Static IR drop per rail, SRAMs at 5 mW | <= 3% | 0.39% (6.9 mV) | sign-off r09 |
| Video words per cycle (workload) | >= 1.0 | 1.0000 | bench |
| INTERP_TAPS | 8 to 32 | 32 | bench |
| Resample cycles per 48 kHz period | <= 773, <= 16 a tap | 512, 16 a tap | bench |
| Cells | planned 31,000 placed at INTERP_TAPS = 32 (limit 62,000); the requirements' estimate of 38,000 is not reached by the function | 26,511 synthesized, 31,065 placed | sign-off r09, runs/r02 |
| Utilization at first placement | 45% | 45.13% | own utilization check r09 |
| Outline | 2.2:1 | die 3215.86 x 1460.64 um (2.20:1), core 3195.62 x 1438.88 um | sign-off r09 |
| DRC, LVS, antennas | clean | 0 violations, LVS 10 of 10, 0 antenna violations | sign-off r09 |
| Coverage | 90% of lines and branches | 99.3% lines, 97.6% branches | sign-off r09 |
| Mutants | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30), 80% (16 of 20) | runs/r10_mutants.rst |
| Power (workload, typical corner) | not a limit | 87.3 mW | sign-off r09 |

## Status

The design is not signed off. The last whole run (r09) ended SIGNOFF FAIL
with 27 checks passing, gatesim failing on one run (scan_power on the final
netlist) and mutants open. The bench has since been corrected for that run,
and a gatesim check on the same layout then passed all 24 items
(runs/r09_third_signoff.rst).

Closed
- Full-size RTL of every unit, the Python reference model and a
  self-checking bench of twelve runs, all passing, with the FIGURE lines.
- Constraints for func_3g, func_hd and scan_shift with a written reason on
  every exception; sign-off's sdc, constrained, exceptions, slack (90 of 90
  items), clocks and electrical checks pass in every mode and corner.
- Floorplan, power grid, scan (eight chains; the shift simulation passes on
  the final netlist), clock trees, routing, antenna repair, GDS, DRC, LVS,
  IR drop and the hand-off views.
- Coverage, crossings, structure, equivalence and the RTL-to-netlist check.
- Gate-level runs of the whole bench on the synthesized and the final
  netlist, from three random starts and from all ones.
- Mutants: 26 of 30 over all modules and 16 of 20 in control logic, drawn
  on commit 1b95ef6 after the resampler's output was compared word for word
  with the reference model (runs/r10_mutants.rst). A change to the RTL can
  move the draw.

Open (each stands in signoff/pending with its figure)
- Insertion delay at ss: 3.98 ns (3G) and 4.93 ns (HD) against 3.5 ns;
  tt and ff meet it (runs/r06_clock_insertion.rst).
- High phase at the rx_vclk and tx_vclk ports in 3G by the project's clock
  script: 6.653 ns at ss and 6.597 ns at tt against 6.7 ns; sign-off's own
  pulse-width check passes.
- scan_clk skew over the three trees together in scan_shift: 2.00 ns at ss.

RTL freeze: declared at commit 5f76c3e. The die is 3215.86 x 1460.64 um and
the core 3195.62 x 1438.88 um, set by 45% utilization and the 2.2:1
outline; the placed cell count is 31,065. From this commit on, an RTL change
needs a reason from a report, a review or a failing test. One such change
has followed, for design review row P6 (the HANC accounting clears its record
count when a line is armed), so the layout figures above are of the frozen
RTL until the next whole run.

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
checks (`make own-checks`).

## Tools

- `signoff` is the project's sign-off; only SIGNOFF PASS is signed off.
- Synthesis, layout, simulation and equivalence tools are named only in
  [tools/](tools/README.rst), with their versions and the step each runs.
- OpenROAD (pictures), KLayout (GDS merge), Verilator (scan shift
  simulation), GNU make and Python 3 with NumPy. The process kit is sky130A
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
