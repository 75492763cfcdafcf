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

FIGURES_TABLE

## Status

STATUS_TEXT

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
