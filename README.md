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

Figures come from the second whole sign-off run on commit d544f43
(runs/r07_second_signoff.rst) and the project's own checks on that layout,
unless a row names another run. Slack is the worst over the mode's paths at
the named corner; SRAM timing rests on the kit's typical view only, so
paths through the SRAMs are estimates.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, func_3g / func_hd / scan_shift | >= 0 | +0.897 / +0.897 / +3.261 ns | sign-off r07 |
| Hold at ss, all modes | >= 0 | +0.308 ns (worst) | sign-off r07 |
| Hold at ff_n40C_1v95, all modes | >= 0 | +0.031 ns (scan_shift) | sign-off r07 |
| Setup uncertainty, hold uncertainty | 3% of period, 50 ps | in every SDC | sign-off sdc |
| Minimum pulse width on vclk, rx_vclk, tx_vclk | 6.7 ns | sign-off pulse-width check passes; 6.614 ns high phase at the rx/tx ports at ss by the own script | sign-off r07; own clock figures |
| vclk skew per domain and mode | <= 0.6 ns | 0.387 ns ss, 0.398 tt, 0.144 ff; scan_clk over three trees 1.69 ns at ss | own clock figures |
| Insertion, ref_clk pin to vclk flops | <= 3.5 ns | 3G 3.80 / 2.28 / 1.37 ns, HD 4.75 / 2.76 / 1.67 ns (ss / tt / ff, latest register) | own clock figures, r06 |
| Latency port to port, every run and format | exactly 400 | 400 in all 12 runs | bench |
| Rate switch under traffic | no pulse < 6.7 ns, settled in 8 ref_clk cycles, 400 again | pass on RTL and on both netlists | bench rate_switch, gatesim |
| Static IR drop per rail, SRAMs at 5 mW | <= 3% | 0.39% (7.0 mV) | sign-off r07 |
| Video words per cycle (workload) | >= 1.0 | 1.0000 | bench |
| INTERP_TAPS | 8 to 32 | 32 | bench |
| Resample cycles per 48 kHz period | <= 773, <= 16 a tap | 512, 16 a tap | bench |
| Cells | about 38,000 | 26,600 synthesized, 30,645 placed | sign-off r07, runs/r02 |
| Utilization at first placement | 45% | 45.13% | own utilization check |
| Outline | 2.2:1 | die 3216.32 x 1460.64 um (2.20:1), core 3196.08 x 1438.88 um | sign-off r07 |
| DRC, LVS, antennas | clean | 0 violations, LVS 10 of 10, 0 antenna violations | sign-off r07 |
| Coverage | 90% lines and branches | 99.3% lines, 97.6% branches | sign-off r07 |
| Mutants | 85% of 30, 70% of 20 control | see Status | bench |
| Power (workload, typical) | not a limit | 86.4 mW | sign-off r07 |

## Status

The design is not signed off: the last whole run ended SIGNOFF FAIL with 26
checks passing. What is closed and what is open:

Closed
- Full-size RTL of every unit, the Python reference model and a
  self-checking bench of twelve runs, all passing, with the FIGURE lines.
- Constraints for func_3g, func_hd and scan_shift, with a written reason on
  every exception; sign-off's sdc, constrained, exceptions, slack (90 of 90
  items), clocks and electrical checks pass in every mode and corner.
- Floorplan, grid, scan (eight chains, shift simulation passes on the final
  netlist), clock trees, routing, antenna repair, GDS, LVS and DRC.
- Coverage, crossings, structure and equivalence.

Open (each stands in signoff/pending with its figure)
- Insertion delay at ss: 3.80 ns (3G) and 4.75 ns (HD) against 3.5 ns;
  tt and ff meet it (runs/r06_clock_insertion.rst).
- High phase at the rx_vclk and tx_vclk ports in 3G: 6.614 ns at ss, 6.556
  at tt, 6.695 at ff against 6.7 ns, by the project's clock script;
  sign-off's own pulse-width check passes.
- scan_clk skew over the three trees together in scan_shift: 1.69 ns at ss.
- Mutants: see signoff/pending for the current figure.
- The RTL-to-netlist check differs on five parser registers that synthesis
  simplifies from reset on; they are listed under [[retimed]] with the
  equivalence proof as the reason.

RTL freeze: declared at commit 5f76c3e. The die is 3216.32 x
1460.64 um and the core 3196.08 x 1438.88 um, set by 45% utilization and the
2.2:1 outline; the placed cell count is 30,645. From this commit on, an RTL
change needs a reason from a report, a review or a failing test.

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
