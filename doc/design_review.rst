========================
Cowrie-AED design review
========================

This table keeps the faults found in the plan before design work and in the
project's own runs since. Rows R1 to R15 are the findings of the review of
the plan against the requirements. Rows S1 to S4 come from a second reading
of the plan's cases, made after the packet placement and de-embedding rules
had changed, and row S5 is a case reported against the rate write handshake
after RTL freeze. Rows C1 to C11 come from a reading of the three-leg vclk
mux (section Clocks and modes) against the requirements, made before it was
built, which worked the rate switch, scan entry and exit, power-up and
vrst_n through it. Rows P1 to P7 are faults that the project's own bench, checks,
sign-off runs and reading found. Rows E1 to E7 come from a reading of the
sections changed for release 1.3 (CTRL.RATE across hresetn alone: the
interface's Rate changes and When requests meet, the registers CTRL, STATUS
and CONFIG, and the specification's Rate switch and Resets) against the
requirements, by a reader who had no part in them, before the RTL patch was
written. Its cases were counted by hand on the first text of the change;
the fixes below are in the text and the patch that ship. For each row the table gives the failing case, its
severity, the fix now in *Cowrie-AED specification* (or why there is none)
and the bench run or check that covers it. Bench runs are named by their
plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 1080i59.94 with all four groups owned: if replaced packets were only
       marked deleted, the 8 deleted packets of a 2-sample line (248 words)
       would leave 20 of 268 HANC words, no new packet would fit, and the
       embed FIFO would overflow within about 75 lines.
     - high
     - New packets are written over replaceable packets of the same length,
       only the surplus is appended, and only slots left over are marked
       deleted. Samples that don't fit wait for the next line (section
       Packet placement).
     - bench run test=hd_1080i, bench run test=workload (3G 1080p59.94, 16
       channels each way)
   * - R2
     - AND/OR glitch-free muxes delay the falling edge by 0.3 to 0.6 ns each
       at ss, so two in series leave a 3G low phase of 5.5 to 6.3 ns, under
       6.7 ns, without any switch.
     - high
     - NAND-NAND muxes, a tree of inverter pairs or matched buffers, a
       minimum pulse width of 6.7 ns on vclk, rx_vclk and tx_vclk in every
       mode, and a delay-line read budget on the measured low phase
       (sections Duty cycle, Delay-line read).
     - signoff timing slack, the project clock edge script (high and low
       phase against 6.7 ns at the registers, SRAMs and both exported ports
       per corner, which sign-off's pulse-width check does not measure
       because it takes each cell's Liberty minimum), bench run
       test=rate_switch (pulse monitor) on RTL and the final netlist
   * - R3
     - Scan exit with scan_clk stopped leaves the scan leg enabled, since its
       enable could only clear on a scan_clk edge, so every clock root stays
       at 0. At power-up enables without reset leave every clock unknown.
     - high
     - test_mode clears asynchronously the enable of the leg that it turns
       off, in both directions, and the leg that it turns on is enabled
       through a synchronizer in its own clock.
     - bench run test=scan_power, project four-state simulation
   * - R4
     - After vrst_n the delay line reads about 380 unwritten or stale rows,
       so tx_valid and tx_format are unknown, or old video leaves flagged
       valid, for 5 to 10 us.
     - high
     - A fill counter cleared by vrst_n forces the output flags to 0 until
       382 words have been written (section Latency).
     - bench run test=resets, project four-state simulation
   * - R5
     - hresetn alone (a host reboot) returns CTRL.RATE to its reset value,
       and two ref_clk cycles later the live video changes rate and stays
       wrong.
     - high
     - The running rate is a ref_clk register that follows CTRL.RATE only
       during vrst_n and otherwise changes only at a CTRL write event
       (section Rate switch).
     - bench run test=resets
   * - R6
     - Insertion delay in HD at ss: divider, buffer and two AND/OR muxes take
       2.1 ns before any wire, and about 3 mm of wire brings the estimate to
       3.8 to 5.8 ns against 3.5 ns.
     - medium
     - NAND muxes, one small buffer where ref_div2 is made, a per-stage
       budget, the ref_clk pin facing a clear channel to the root and a tree
       built for ss. The 3.5 ns target stays at every corner, and a miss at
       ss stays listed with its figure (section Clock tree and insertion
       delay).
     - project clock script (insertion and skew per domain, mode and
       corner, placed and routed)
   * - R7
     - The latency goal read only the workload run, so a 720p run at 401
       cycles would have passed.
     - medium
     - Every run prints its latency and fails on any word not at 400. The
       goals bound the least and the largest value over all runs.
     - every bench run (latency_cycles), signoff goals
       bench_min_latency_cycles, bench_max_latency_cycles
   * - R8
     - Nothing bounded INTERP_TAPS, so 4 or 40 taps would have passed.
     - medium
     - A goal holds INTERP_TAPS between 8 and 32.
     - bench run test=workload (interp_taps), signoff goal
       bench_interp_taps
   * - R9
     - The catch-all clock entry allowed 0.404 ns of setup uncertainty on
       inner clocks of 26.9 or 40.7 ns.
     - medium
     - In the functional modes the catch-all asks at least 1.221 ns, the
       largest 3% of any functional clock.
     - signoff timing sdc, every mode
   * - R10
     - video_words_per_cycle counted output words over all cycles, so the
       400-cycle fill gave 0.9997 and the goal could never pass.
     - medium
     - The figure counts tx_valid words over the cycles from the first
       tx_valid word to the last.
     - bench run test=workload (video_words_per_cycle), signoff goal
       bench_video_words_per_cycle
   * - R11
     - A synchronizer on hresetn would lose a transfer in the first two hclk
       cycles after release, which is the access that the requirements ask
       to test.
     - medium
     - hresetn is used as the AHB system releases it, in step with hclk,
       and its release is timed at the port.
     - bench run test=resets, bench run test=reset_min
   * - R12
     - A truncated packet near the end of the HANC (DC = 24 starting at word
       250 of 268) would have its checksum rewritten over the SAV.
     - medium
     - Only complete packets wholly inside the HANC are replaced or marked
       deleted. The checksum condition of the first fix was dropped by S2,
       and the truncation case stays covered by the completeness rule.
     - bench run test=errors
   * - R13
     - vrst_n asserted in HD cleared the divider asynchronously and cut a
       vclk high phase to anything between 0 and 13.5 ns.
     - medium
     - Every clock_reset register takes a synchronous reset from vrst_n
       synchronized to ref_clk.
     - bench run test=resets, bench run test=rate_switch (pulse monitor)
   * - R14
     - Audio control packets travel in the Y stream, so a parser that
       searched only C words would miss them and never delete a replaced
       group's control packet.
     - medium
     - The parser searches both streams, and the accounting keeps a count
       for each stream's HANC.
     - bench run test=replace
   * - R15
     - One full HANC of look-ahead can't hold at exactly 400 cycles in
       1080p24 and 23.98 (818 HANC words) or in 720p at 30 Hz and below.
     - medium
     - The requirements conflict, and the genlocked latency wins. The
       accounting covers HANC words below HANC_CUTOFF = 728 in those formats,
       listed as a deviation (section Look-ahead and the HANC cut-off).
     - bench run test=hd_1080p24 (existing packets beyond word 728)
   * - S1
     - A group that is absent, or lost and then back, fed the interpolator
       with stale or missing history, so its channels played garbage.
     - high
     - Each group keeps a fresh count, cleared when the group is lost, and
       its channels are silent with V = 1 until INTERP_TAPS new samples
       exist (section De-embedding).
     - bench run test=absent_groups
   * - S2
     - An owned packet with a bad checksum was not replaceable, so it stayed
       beside the new packet of its group.
     - medium
     - The checksum is no longer required for replacement.
     - bench run test=replace
   * - S3
     - Deleted packets (DID 180h) were never reused, so their space was lost
       to later lines.
     - medium
     - Deleted packets of the stream's length are replaceable.
     - bench run test=replace
   * - S4
     - In 720p24 a line is 4125 words, so every other line starts in the
       second slot and a fixed TRS phase lost lock on it.
     - high
     - The TRS phase is found on every line and carried in the delay-line
       word, and the CRC check and regeneration work in both phases.
     - bench run test=hd_720p24
   * - S5
     - A CTRL.RATE write near the release of vrst_n was reported to be
       answered OKAY and never take effect, and hresetn alone, clearing a
       write toggle that stands at 1, to look like a write and switch live
       video to the RATE reset value.
     - high
     - None in the RTL. Directed runs found neither fault. The written rate
       runs after the release at every one of 47 write offsets, and hresetn
       never makes a write event. The outcome of a write event that is still
       crossing when hresetn comes was not stated, and *Cowrie-AED
       interface*, section When requests meet, now gives it (the order is
       free below 61 ns).
     - bench run test=rate_switch (CTRL.RATE written from 57 ns before to
       81 ns after the vrst_n release in 3 ns steps, hresetn 0 to 5 hclk
       cycles after a RATE write with either toggle value, hresetn alone with
       HD running), bench run test=resets
   * - C1
     - A NAND3 output stage has a falling edge 40 to 80 ps slower than
       its rising edge at ss, which takes the 3G low phase under 6.7 ns.
     - high
     - The ref_clk leg meets a NAND2 output alone, and the ref_div2 and
       scan_clk legs are joined by a NAND2 and an inverter ahead of it.
     - bench run test=rate_switch; own clock edges (high and low
       phase)
   * - C2
     - With the divider held through vrst_n and the HD enable left at 1
       (at power-up, or when the running rate follows RATE to 3G during
       the reset), the HD enable gets no clock edge to clear, so vclk
       stops in 3G.
     - high
     - A flag set while the divider is held low clears the HD enable
       asynchronously, while ref_div2 is low.
     - own four-state reset simulation (power-up with every enable
       unknown); bench run test=rate_switch (CTRL.RATE written during
       vrst_n, alternating 3G and HD)
   * - C3
     - The reset values of the rate enables and the divider were not
       stated.
     - low
     - The rate enables take no reset from vrst_n (the HD enable is
       cleared while the divider is held, row C2), and the divider resets
       to 0.
     - section Clocks and modes
   * - C4
     - An asynchronously asserted reset at the divider's input could
       leave a runt ref_div2 phase.
     - medium
     - The ref_clk registers take vrst_n through a two-stage ref_clk
       synchronizer with no asynchronous reset, so assertion and release
       are both synchronous.
     - bench run test=reset_min
   * - C5
     - A scan leg opened by "both rate enables clear" could open in
       functional mode during a 3G to HD hand-off, and merged two clocks
       ahead of its synchronizer.
     - high
     - The scan leg's synchronizer takes test_mode alone and is held
       clear while test_mode is 0.
     - bench run test=scan_power; sign-off crossings check
   * - C6
     - At scan exit with a scan leg that never opened, the rate enables'
       clear could release with a 1 at their inputs at any moment
       against ref_clk.
     - medium
     - The ref_clk synchronizer is held at "scan leg open" while
       test_mode is 1, so the rate enables see a 0 when their clear
       releases.
     - bench run test=scan_power
   * - C7
     - The plan held a write event until a running switch ended, but no
       busy condition was defined, and the running rate's edge and the
       HD request's timing were not stated.
     - medium
     - A write event during a switch loads the running rate at once, and
       the enables hand over by the same rules. The running rate is on
       the rising edge of ref_clk, and each request reaches its enable
       half a period ahead.
     - bench run test=rate_switch
   * - C8
     - The insertion-delay budget still named the ref_div2 buffer and
       two muxes.
     - low
     - The budget is derived again for the new root and tree (section
       Clock tree and insertion delay).
     - own clock figures
   * - C9
     - The constraints for the new mux were not stated: scan_clk in the
       functional modes, the generated clock on the divider's Q pin, the
       bounded crossings.
     - low
     - Stated in section Modes.
     - sign-off sdc, constrained and exceptions checks
   * - C10
     - The clock control flip-flops must not be on a scan chain, and the
       ref_clk registers have no chain domain.
     - medium
     - The clock control flip-flops are not on a chain, and their faults
       are covered by the bench's rate-switch and scan runs.
     - make own-scan-shift; bench runs test=rate_switch and
       test=scan_power
   * - C11
     - At power-up both rate enables may start at 1, which gives one
       long high phase rather than a short one, and reaches the PHYs.
     - low
     - vrst_n must be asserted at power-up, and the integration notes
       say that the PHYs may see that phase.
     - integration notes
   * - P1
     - The line CRC was first defined over the whole line from the first HANC
       word. SMPTE 292 covers the active line through LN1, so every line
       would have carried a CRC that other equipment rejects.
     - high
     - The check and the regeneration cover the words from the one after
       SAV through LN1 (section Line CRC).
     - bench CRC check on every output line; model/test_model.py
   * - P2
     - The reset synchronizers and the register block's views of the other
       domains' resets are scan flops, so data shifting through them reset
       whole domains in mid-shift and no chain shifted.
     - high
     - test_mode holds every synchronized or derived reset off where it
       meets reset pins.
     - make own-scan-shift (all eight chains, exact lengths)
   * - P3
     - Both rate-mux legs closed while vrst_n was synchronized into ref_clk,
       so vclk and the PHYs' word clocks stopped during vrst_n in 3G too.
     - medium
     - Only the HD leg, whose divider is held, closes during vrst_n.
     - bench run test=reset_min
   * - P4
     - A change of test_mode cuts the phase in progress (3.37 ns seen),
       because the scan mux closes the leg it turns off at once. This is
       what lets scan entry work with the functional clocks stopped (R3).
     - low
     - None in the design. The specification states that the 6.7 ns holds
       in operation and rate switches, not across a test_mode change, and
       the integration notes tell you to change test_mode only while the
       PHYs are in test.
     - bench run test=scan_power (the cut phase is exempt, all others checked)
   * - P5
     - The stitcher could end a chain on a reset synchronizer or a word held
       for another clock, which then reached scan_out as an unlisted
       crossing.
     - low
     - Chains end on a register of their own domain's logic.
     - sign-off crossings check; make check-floorplan
   * - P6
     - Found by reading the embedder, not by a run: if the front end loses
       lock inside a line's HANC before that line's summary, the accounting's
       record count of that line is not cleared, and the next locked line
       could be planned at stale slot positions.
     - medium
     - The accounting clears its record count when the line is armed at the
       merge as well as at its summary, so a line that lost lock before its
       summary gets no new packets and its records never reach a later line
       (section Packet placement). The new run failed before the change,
       with packets written at the lost line's slot positions in the next
       locked line, and passes after it.
     - bench run test=replace (rx_valid low 40 words before the SAV of a
       line whose two owned packets lie behind a 20-word packet)
   * - P7
     - The clock edge script found the 3G high phase of registers behind
       clock gate copies at 6.692 ns at ss on the routed layout of release
       1.1. A gate copy's rise minus fall delay falls steeply with its input
       slew at ss, and the sharp edges of the level-0 inverters left the
       gated sinks 40 ps short at ss while they were among the longest at
       tt and ff.
     - medium
     - ECO 1 on the routed layout resizes 19 level-0 inverters to clkinv_8
       and 12 lightly loaded leaf buffers to larger clkbufs (section Duty
       cycle), and every phase keeps 6.704 ns or more at each corner.
     - the project clock edge script on the ECO's layout at ss, tt and ff,
       make clock-stages
   * - E1
     - Overlap of hresetn and vrst_n was not defined. Counted on the first
       text: vrst_n asserted 14 ns into a two-cycle hresetn in HD ended in HD
       with RATE = 0, where the text promised 3G; hresetn asserted 23 ns after
       vrst_n's release switched HD video to 3G with no write, because the
       ref_clk copy of RATE was reset to 1 while the vclk reset was still
       seen in ref_clk. Two rows of the table covered the same instants with
       opposite outcomes.
     - high
     - The ref_clk copy of RATE has no reset, so hresetn never sets the
       running rate on its own. Overlap is judged on hclk edges A1 to E1:
       where STATUS bit 2 (set at once by vrst_n) reads 1, RATE becomes 1,
       and the running rate follows it during vrst_n. The table gives the
       windows in counted edges, and the rows no longer overlap.
     - bench run test=rate_reset_meet (overlaps from HD in both orders:
       hresetn asserted from 598 ns before to 10 ns after vrst_n's release,
       vrst_n from before hresetn to 4 ns before E1), also inside sign-off's
       test=resets
   * - E2
     - vrst_n asserted 19 ns after the release of hresetn alone took the
       running rate to 3G for about three ref_clk cycles, from the reset
       value of the ref_clk copy of RATE, with a possible 6.7 ns phase on the
       forwarded clocks in HD.
     - high
     - Same fix as E1: the copy is never reset, so it carries RATE, which
       holds the running rate after hresetn alone. The exception in the
       table is gone.
     - bench run test=rate_reset_meet (vrst_n 21 to 60 ns and 1 us after the
       release of hresetn alone in HD: no 3G period allowed, RATE and STATUS
       bit 0 read HD during and after vrst_n)
   * - E3
     - The text did not say whether hresetn clears the synchronizer behind
       STATUS bit 2. Reset to 1 it would let hresetn alone in HD set RATE to
       1 for two accesses; reset to 0 it would leave the power-up rate to a
       loop through an unreset register.
     - high
     - The text states that bits 0, 2 and 3 of STATUS are cleared only by
       their own sources, bit 2 at once by vrst_n, and that rule 1 reads bit
       2 before each edge.
     - bench runs test=rate_after_hresetn (CTRL and STATUS read in the first
       cycle after hresetn alone in HD, then a read-modify-write with no
       switch) and test=rate_reset_meet (power-up with each reset released
       first)
   * - E4
     - The time bounds for a write event in flight at hresetn ("fourth
       edge", "four cycles", "always meets") did not follow from the text,
       and disagreed by one edge; the structure of the ref_clk clear was not
       stated.
     - medium
     - The text states that hresetn clears the ref_clk side at once and
       releases it through a two-flop synchronizer, counts every bound in
       hclk edges from A1 and E1, and gives the outcome as the first or the
       second access after the release.
     - bench run test=rate_reset_meet (hresetn 0 to 7 hclk cycles after a
       write of the other rate, CTRL or STATUS read first; writes that keep
       RATE 0 to 3 cycles before hresetn)
   * - E5
     - An asynchronous clear of the ref_clk copy of RATE could load 3G into
       the unreset running-rate register when a keep-HD write event was
       taken at the instant of hresetn, an outcome the table did not list.
     - medium
     - The copy has no reset, so a write event that the clear's skew might
       make loads RATE's level, which is the running rate or the value of
       the write in flight, both listed outcomes. The residual, a running
       rate that could go metastable when hresetn meets the edge that takes
       a write of the other value, is the same as in release 1.2 and is
       listed in the integration notes.
     - reading; sign-off crossings check on the ECO's layout
   * - E6
     - Statements a software or verification engineer could not use: STATUS
       bit 0's latency, "once STATUS bit 2 has fallen" against "within four
       cycles", CTRL's value after hresetn given as one number, times counted
       from unnamed edges.
     - low
     - Latency given as the second or third hclk edge; one rule for software
       (wait for STATUS bit 2 = 0, then 60 ns); CTRL given as 0x0009_0004 in
       HD and 0x0009_0005 in 3G; bounds counted from A1 and E1.
     - bench run test=rate_reset_meet (a read in every hclk cycle after the
       release, checked against the rule for STATUS bit 2)
   * - E7
     - REVISION was only in a paragraph, with no access type, no statement
       that bits 15:8 read 0 before, and no rule for later values.
     - low
     - CONFIG's table gives REVISION (read-only, 1); bits 15:8 read 0 in
       every earlier release; every value of 1 or more keeps the rule.
     - bench: the exact CONFIG check (0x0190_0120) in every run's bring-up

The planned cell count in the limits (76,000) was also questioned as too
loose, since the size check allows 1.5 times it. It was first kept as twice
the 38,000 estimate. After RTL freeze the limit became 62,000, twice the
planned 31,000 placed cells at INTERP_TAPS = 32, because the function does
not reach the 38,000 estimate at the top of the INTERP_TAPS range.


Compact derivative
==================

The section Compact derivative of *Cowrie-AED specification* was read
against the requirements and the derivative's sign-off limits by a reader
who had no part in it, while the first layouts were being built: after the
first placement and the first clock tree trials, and before the layout that
ships. Rows D1 to D3 come
from the derivative's architecture and are answered in that section. The
fix column of rows D4 to D7 gives the reader's proposal; what was done and
which run covers each row follows the table. Clock figures in the failing
cases come from the clock tree stage of ``make compact`` on the first
placement, with estimated wires.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The largest 2.2:1 core under the die limit of 3,300,000 um2, about
       2,662 x 1,210 um, holds about 387,000 um2 of standard cells at 65%,
       only 4.7% more than the 370,000 um2 of release 1.3.1 at its first
       placement. A larger first netlist would push a 65% outline over the
       limit, and the section did not say which rule gives way.
     - medium
     - The die limit binds. The die takes the largest outline under it, and
       the utilization rises above 65% if the netlist needs it (section
       Outline of the derivative).
     - the floorplan script on the derivative's first placement (cell and
       SRAM area, utilization, die area and ratio against the goals);
       sign-off goals die_area_um2 and die_aspect_ratio
   * - D2
     - The section said that the smaller die eases the delay-line read
       wires, but the captures sit at the read ports in both layouts, and
       the bound is the largest dout1 load of 27.56 fF. A 150 um dout1 route
       on met3 comes to about 33.8 fF, 23% over, and leaves the macro's delay
       table.
     - low
     - The read wires are bounded by capacitance and planned at no more than
       24 fF a net, and the captures are held near their read ports (section
       Delay-line read wires).
     - sign-off's electrical check of the capacitance of all 192 dout1 nets
       at ss in func_3g; the worst dout1 net in the derivative's run record
   * - D3
     - The derivative keeps the top module cowrie_aed, so its GDS top cell,
       LEF macro and Liberty cell would carry the name of release 1.3.1 with
       another size and timing. A library that holds both keeps only one.
     - low
     - The hand-off views name the cell cowrie_aed_compact. The top module
       stays cowrie_aed for synthesis, equivalence and sign-off (section
       Hand-off views).
     - the derivative's hand-off checks (the cell name in every view, the LEF
       size equal to its DEF die, both LEFs read in one session without a
       duplicate)
   * - D4
     - Each of the seven tree stage runs read for this review, whose tree
       settings changed between runs, misses both vclk targets at ss. The
       insertion delay from the ref_clk pin in HD is 3.58 to 4.35 ns against
       3.5 ns, and the skew is 0.62 to 1.03 ns against 0.6 ns, with 3.60 ns
       and 0.67 ns in the latest (3G insertion 2.75 to 3.16 ns). The block's
       tree stage gives 3.23 ns and 0.50 ns and its routed layout 3.19 and
       0.42 ns, so routing is not expected to close the gap. In scan_shift
       vclk alone spans 0.70 to 0.92 ns, so the delay cells cannot bring the
       three trees within 0.6 ns. The section says that neither figure closes
       on estimates, but it gives no measure and no decision for a miss.
     - high
     - Proposed for section Clock tree: the layout is routed only once the
       tree stage meets 3.5 ns and 0.6 ns at ss in every mode. The first
       measure is a placement region for bank 1 of the resampler. Its 448
       registers lie at x = 2,094 to 2,525 um in the north band and the
       north end of the east band, and they are 425 of the 486 vclk
       registers more than 2,350 um from the ref_clk pin. Moved within that
       distance, they leave the tx output registers (about 2,420 um) as the
       farthest sinks instead of 2,783 um. If the targets are still missed,
       the section states the miss and its figures as a deviation from the
       requirements.
     - the tree stage's clock report at ss and ff before routing; make
       own-clock-figures-compact (insertion and skew per domain, mode and
       corner on the extracted wires)
   * - D5
     - The pulse-width report of the tree stage in func_3g at ss gives 3G
       phases under 6.7 ns in each of its last four runs: a low phase of
       6.58 ns at the clk1 pin of DL0 and its read captures in one, and a
       high phase of 6.68 ns at 51 sinks in the latest. The section turns
       ECO 1's resizes into rules of the tree and drops the ECO stage, so a
       routed layout that misses has no planned repair. It also lets the
       trim take a level-0 inverter that the phase rule made a clkinv_8 on
       to clkinv_4.
     - medium
     - Proposed for section Clock tree: the phase sizing at level 0 is the
       last change to those inverters, and the trim that holds early
       branches back works one level higher. A phase ECO on the routed
       layout, made from the per-sink phases of the clock edge check as ECO 1
       was, stays a planned stage of the derivative and is run whenever a
       phase at any corner is under 6.7 ns.
     - the tree stage's pulse-width report in func_3g at ss before routing;
       make own-clock-edges-compact at ss, tt and ff on the routed and
       extracted layout, and again on the ECO's layout
   * - D6
     - Nothing in the derivative's settings holds the read captures near
       their read ports, and the placement stage of ``make compact`` does
       not. The captures of DL0 lie a median 267 um and up to 941 um
       (dout1[1]) from their dout1 pins, and 27 of its 32 dout1 nets (54 of
       the 192) got a repair buffer at the pin. The 150 um and 0.05 ns of
       section Delay-line read then do not hold, and the capacitance check of
       row D2 sees only the short net up to the buffer. The capture of EM0's
       dout1[2], 108 um away without a buffer, comes to 24.8 fF on met3 by the
       section's own figures, over the 24 fF planned.
     - low
     - Each read capture is placed within 100 um of its dout1 pin (24 fF at
       0.215 fF per um with the 1.6 fF D pin), moved beside its pin before
       detailed placement as the tree script does for the vclk mux. Where a
       repair buffer stays, the delay-line read budget takes the buffer and
       its wire.
     - a check of each capture's distance from its dout1 pin on the
       derivative's placement, to be added to make check-floorplan-compact;
       sign-off timing of the delay-line read paths at ss in func_3g; the
       capacitance check of row D2
   * - D7
     - The utilization check takes the top of each row as its origin plus
       one database unit, so the core that it reads is one row short:
       2,662.5 x 1,194.1 um instead of 440 rows of 2.72 um, 1,196.8 um. The
       section's 65.21% at the first global placement and 65.52% after repair
       are 65.06% and 65.37%. The block's 45.17% is read the same way and is
       45.08%.
     - low
     - The check takes each row's height from its site (2.72 um), and the
       section gives 65.06% and 65.37%.
     - make own-utilization-compact and make check-floorplan-compact, which
       must read a core of 2,662.48 x 1,196.80 um on the derivative's first
       placement

What each row led to:

* D1: the 65% outline from the first synthesis is a die of 3,269,055 um2,
  30,945 um2 under the limit, so the limit does not bind (run record
  *Compact derivative: first synthesis and outline*). The row's figures
  leave out the margins: the largest 2.2:1 die under the limit holds a core
  of about 2,675.8 x 1,202.2 um, or about 383,800 um2 of standard cells at
  65%, against about 366,100 um2 at release 1.3.1's first placement.
* D2: the read nets are held to the macro's limit by the repair's buffers at
  the pins, not by holding the captures near the ports (row D6).
  ``make own-dout1-load-compact`` sums each read dout1 net's extracted wire
  and pins at ss, and sign-off's electrical check passes on all of them; the
  figures are in the run record *Release 2.0 sign-off*.
* D3: done as proposed (``make handoff-compact``, ``make
  handoff-checks-compact``).
* D4: the skew is met (0.591 ns at ss on the routed layout). The func_hd
  insertion delay is not: 3.625 ns at ss after the trials of the run records
  *Compact derivative: floorplan and clock tree trials* and *Compact
  derivative: clock tree*. The region for the resampler's banks was tried
  and made the tree later (4.19 ns and 1.35 ns of skew at the tree stage).
  The miss stands in signoff/pending.
* D5: the skew trim now works at level 1, so it no longer changes the cells
  that set the phase, and every leaf is sized for the phase. The phase is
  still short. A post-route stage that tried every leaf size at three
  corners found no gain at the worst leaf and was removed; sizing the leaves
  again on the global routes took the miss to 16 ps at ss, 9 ps at tt and
  8 ps at ff. The miss stands in signoff/pending.
* D6: placement regions that held each SRAM's read captures within 40 um of
  its read port were tried and cost placement slack (-0.44 to -0.75 ns) and
  clock skew, so they are not used. The read paths meet setup in sign-off's
  slack check, and every dout1 net stays within its limit (row D2).
* D7: done. Both scripts take a row's height from the row pitch; the first
  placement reads 65.07% (the row's 65.06% was read on an earlier
  placement), and release 1.3.1's 45.09%.

Compact derivative, release 2.1
===============================

The subsection *Release 2.1: causes and fixes* of the section Compact
derivative of *Cowrie-AED specification* was read against the requirements
by a reader who had no part in it, while the first trial of release 2.1 was
at its clock tree stage and before any layout of the release was routed.
The reader read the section, the release 2.0 run records and the flow
settings, and ran no tools. The fix column gives the reader's proposal;
what was done and which run covers each row follows the table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D8
     - Release 2.0's insertion budget (1.34 ns to the root, at most 2.16 ns
       of routed tree) carries no derating but is set against the derated
       3.5 ns. Release 2.0 met it (1.43 + 2.05 = 3.48 ns) and measured
       3.625 ns. The new budget stood beside the old one, and its 4.2%
       derating share was not explained (the constraints set a 1.05 late
       derate on cells).
     - high
     - Give the budget once, at the derate of the constraints, and remove
       the old one.
     - the clock figures check on the routed and extracted layout
       (``make own-clock-figures-compact``)
   * - D9
     - The 0.10 ns margin is below the 0.12 to 0.18 ns by which the tree
       stage fell short of the extraction, and no limit is given for the
       tree stage or the global routes.
     - high
     - Measure the new gap between the estimate and the extraction on the
       first trial, and judge each trial against a limit that allows for it.
     - the clock figures check on each trial's global-route estimates and
       on its extracted layout
   * - D10
     - No fix aims at the phase spread across corners. Gate copies move from
       30 ps below the leaf buffers at ss to 12 to 15 ps above them at tt
       and ff, two thirds of the 68 ps window.
     - high
     - Size each leaf against its worst phase over the corners, or give the
       phase a correction that moves the corners apart less.
     - the clock edge check at ss, tt and ff on each trial's global-route
       estimates and on the routed layout
   * - D11
     - The wide-wire arithmetic is wrong. A 0.6 um wire at 0.6 um spacing
       blocks three tracks alone and two per net in a bundle, on met3 and on
       met4. The spine's free met3 tracks already carry the delay-line word
       and the de-embed read data, and the level-0 wire that moves onto met3
       and met4 is not counted.
     - high
     - Correct the arithmetic and count the crossings on the global routes.
     - global routing's overflow and congestion report on each trial
   * - D12
     - The hand-off model miss and the read-port overflow are listed but get
       no cause and no fix in the subsection.
     - high
     - Add them, or say where they are dealt with.
     - the hand-off model check; global routing's overflow
   * - D13
     - No pass criteria are given for the trial stages (insertion, skew,
       phase at three corners, the rule on all 34 wide nets, zero overflow),
       nor what follows when a trial fails.
     - medium
     - Give them.
     - the trial table of the run record
   * - D14
     - Figures of the subsection name no run record, several sentences cite
       files by name, and the release 2.0 text gives the wrong phase for two
       corners.
     - low
     - Cite the run record, and correct the phases.
     - reading

What each row led to:

* D8: done. Section *Release 2.1: causes and fixes* gives the budget once,
  at the 1.05 late derate on cells, and the old budget table is gone.
* D9: done. The estimates now use the slow extraction rules, and on the
  trials they lay between 52 ps under and 21 ps over the extracted insertion;
  a trial is taken forward at 3.45 ns on its global routes. Every trial was
  also routed and extracted (run record *Compact derivative: release 2.1
  trials*).
* D10: in part. Sizing each leaf against its worst phase over ss and ff in
  the tree stage's session was tried and dropped, because the script could
  not read the fast corner's clock arrivals at a pin there (the path
  iterator gave the slow corner's alone). The phase is corrected once at the ref_clk pin's buffer instead,
  and the leaves may take weaker cells up to the latest leaf's arrival. The
  spread at ss stays over the window (about 79 ps), so the 3G phase at ss
  stays open in signoff/pending; tt and ff meet it.
* D11: done differently. The wide rule was dropped after trials H and H2:
  without it the latest sink came 81 ps earlier and global routing left 15
  tracks of overflow against 25, so the subsection no longer plans wide
  wires. Each trial's overflow is in the trial record.
* D12: done. The subsection now gives the causes and fixes of the hand-off
  model and of the overflow.
* D13: done. The pass criteria stand in the subsection, and each trial's
  figures in the trial record.
* D14: done, apart from the two older citations of doc/clock_cells.txt,
  which stand in release 2.0's text.

Release 2.2
===========

The sections of *Cowrie-AED specification* and *Cowrie-AED interface* that
release 2.2 changed were read against the requirements by a reader who had
no part in them, after the mends were written and before the layouts were
signed off. The reader read the changed text and the rest of both documents,
not the RTL or the bench, and ran no tools. The fix column gives the
reader's proposal; what was done follows the table.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D15
     - The new parser text said that a packet is counted or decoded only
       once the line's own SAV has arrived, so eight packets of a 1080i50
       HANC would wait for the SAV with a decoder buffer of two.
     - high
     - Judge each packet at its own last word.
     - reading
   * - D16
     - A sample with CLK = 8191 (time lost) is dated EAV + 8191 clocks, so
       the gap fill can count a gap of four or five samples where none was
       lost, and the next samples of that line give a gap below zero.
     - high
     - Judge no gap from a sample with CLK = 8191, and take a gap below
       zero as none.
     - CLK 8191 check (absent_groups)
   * - D17
     - After vrst_n, frames that end between a relock and a second loss of
       lock got three outcomes: leave, discarded, and wait.
     - medium
     - Choose one rule and name the vrst_n exception.
     - relock_drain (reset_min)
   * - D18
     - "Embedded" was undefined for lines that are not planned. With no EAV
       for 100 ms, EMBED_EN and OWN are never taken, so hresetn does not
       reach the video path, frames wait and are counted in DROPPED. The
       first line of a new format passes the source's packets of owned
       groups.
     - medium
     - Define an embedded group by the values last taken, take them at the
       4096-cycle tick too, and delete owned packets on a line left
       unchanged.
     - none
   * - D19
     - A long loss of video fills the FIFO after 61 to 63 frames, not 64,
       floods DROPPED and splices up to 1.33 ms of old audio ahead of live
       audio at the relock.
     - medium
     - Keep waiting frames only for a short loss, and correct the figure.
     - reading
   * - D20
     - After arst_n, a frame change can take bank 0 of the ping-pong buffer
       before vclk has filled it again, so one frame of audio from before
       the reset plays.
     - medium
     - Send silence until bank 0 has been written since the release.
     - none
   * - D21
     - The interface promised a hold for every gap of up to seven samples,
       while the specification restarts the fresh count at a second gap
       during a fill.
     - medium
     - State the restart in the interface, or queue the fills.
     - reading
   * - D22
     - A gap of 64 samples or more would wrap the FIFO if it were filled.
     - medium
     - Fill only gaps under eight, and start the group again above.
     - reading
   * - D23
     - The relock line's count min(waiting, 3) per group does not fit a
       1080i HANC with four groups.
     - low
     - Add "as far as the HANC holds them".
     - reading
   * - D24
     - The time to silence after a group stops is about 32 - INTERP_TAPS / 2
       sample periods, not INTERP_TAPS / 2, and the 391 cycles to the
       settings' sampling point did not add up.
     - low
     - Correct both.
     - reading

What each row led to:

* D15: done in the text. The parser drops only a packet that is still being
  decoded when the SAV arrives and decodes no header after it, which the
  specification now says. new_format_sav (replace) runs both cases.
* D16: done in release 2.3. A sample with CLK = 8191 is dated one sample
  period after its group's newest and judges no gap, and an elapsed time
  below zero judges none (specification, section De-embedding).
  absent_groups sends such samples around a held relock and checks that
  every sample plays once and in order at the old delay.
* D17: done in the text. The specification and the interface give the vrst_n
  exception once, in section Embedding after a reset, which relock_drain
  runs.
* D18: in part. The interface names the last planned line; the case without
  EAVs and the owned packets on a line left unchanged are open, and the
  second is how the specification mends the first line of a new format.
* D19: in part. The figure is corrected; frames keep waiting across any loss
  of lock, as the specification asks for release 2.2.
* D20: open. It was seen by reasoning only, and it is one frame of whole
  words after arst_n.
* D21: done in the text.
* D22: done in the text; gaps of eight or more are not filled.
* D23 and D24: done in the text.
