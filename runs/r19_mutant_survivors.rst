Mutant survivors
================

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the bench must catch 85% and 70% of them. On commit 4aa63d3, whose RTL and
bench are those of release 1.1, sign-off's mutant check (``--only mutants
-j 3``) caught 26 of 30 and 16 of 20 and met both bars, with eight
survivors. This record gives each of them a check that fails with the mutant
or a proof that it changes no output. Each mutant that a check answers was
put by hand into a scratch copy of the RTL outside the repository, the
proofs write their own mutated copies, and rtl/ was not changed.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1216 s
   all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
   control  80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Answer
   * - 5 (all)
     - packet_merge, op_tag[0] inverted where the next operation covers a slot
     - proof, see below
   * - 12 (all)
     - clock_reset, vclk inverted at the tx_vclk buffer
     - every run checks that tx_vclk rises with rx_vclk
   * - 13 (all)
     - video_front_end, luma4[5] stuck at 1 in the CRC started at pair 4
     - proof, see below
   * - 31 (all)
     - anc_parser, records_c[3] stuck at 0
     - first part of a proof; the second did not finish
   * - 96 (control)
     - hanc_accounting, plan_end loaded while sum_valid is low
     - proof
   * - 102 (control)
     - ahb_registers, PACKETS_IN counts on past FFFFh
     - unit bench of the register block
   * - 103 (control)
     - anc_parser, a Y header before word 8 taken as in the HANC
     - errors run, a Y CRC pair that forms a header at word 6
   * - 105 (control)
     - packet_merge, take without eval_in.active
     - proof

New checks
----------

tx_vclk and rx_vclk both forward vclk, and tx_data leaves on the edge that
rx_data is taken on. Every run now checks, at each falling edge of rx_vclk,
that the last rising edges of both ports came at the same time. Looking
back from the falling edge keeps the check clear of the order in which the
simulator updates the two ports within one time step. With survivor 12 in a
scratch copy, the errors run fails from the first period:

.. code-block:: text

   ERROR at 53.872 ns: tx_vclk last rose at 40.404 ns, rx_vclk at 47.138 ns
   [1857.7 us] tx_vclk rose with rx_vclk in 137932 periods

Survivor 103 holds the parser's test for a header inside the HANC at 1 in
the Y stream, so that a header starting before word 8 is recorded, counted
as occupying the HANC and checked for truncation. No valid EAV, line number
or CRC word can form a header there, but a line that arrives with a wrong
CRC can. The errors run now sends one line whose Y CR0 and CR1 are 000h and
3FFh, followed by an owned control packet from word 8, so that a header of
that packet starts at word 6. The specification puts the HANC at word 8 and
on, so every word of it must leave unchanged but CR0 and CR1, which are
regenerated, and CRC_ERR_Y counts one more error. The line is never the
control line. With the mutant the packet is taken as a record of the line
and deleted:

.. code-block:: text

   ERROR at 791258.468 ns: line 3 Y: HANC word 9 changed from 1e3 to 180 outside any packet

Survivor 102 is PACKETS_IN (counter index 6) counting on past FFFFh. The
top-level bench would need about a million vclk cycles (14 ms) of HANC
packed with audio packets to send 65,535 of them, far past sign-off's 40 s
for all runs, so the unit bench
tb/counter_saturation_tb.sv drives all eight vclk count events of the
register block for 65,540 cycles. It reads every counter over AHB and
expects FFFFh, again after 20 more events, and 0 after COUNT_CLEAR.
``make own-counter-saturation`` runs it in the simulator and in Verilator
(14 s, most of it Verilator's build), and it is one of the own checks. With
the mutant in a scratch copy of the register block both simulators report:

.. code-block:: text

   ERROR at 883931.000 ns: PACKETS_IN reads 4 after 65540 events, expected 65535
   ERROR at 884731.000 ns: PACKETS_IN reads 24 after 65560 events, expected 65535
   counter_saturation: FAIL

Since the unit bench is not one of sign-off's bench runs, sign-off still
counts survivor 102 as a survivor.

Proofs
------

Four of the other five mutants change no output of their unit in any state
that the design reaches from reset in functional mode, and the proof of the
fifth (survivor 31) did not finish. The proofs use Yosys with
the slang front end and SBY, with ABC's PDR or an SMT k-induction, so each is
unbounded. ``make own-mutant-proofs`` runs the six that finish (97 s, one
of the own checks), and ``python3 tests/formal/run_proofs.py NAME`` runs any
one by name. The script
copies the unit from rtl/ into its work folder and writes the mutant as a
renamed copy of the module, changed by exact text replacement, which must
match once. Each proof starts from all registers at zero with reset asserted
in the first cycle, and its assumptions are written in the harness
tests/formal/NAME.sv. Three proofs compare the unit with and without the
mutant directly. The others prove, on the unit as written, the one property
on which the mutant's change depends. Each proof is run again without its
assumptions, and that run must fail, which shows that the assertions can
fail and that the assumptions decide.

Each assumption is a property of the unit's inputs that its neighbours give.
A probe in a scratch copy of the bench counted each one in all twelve runs
of sign-off's bench (simulator, final bench). None was seen to fail in
functional mode from a reset:

.. list-table::
   :header-rows: 1

   * - Assumption
     - Probe over the twelve runs
   * - A word at the merge turns active (valid and locked) only with
       line_start
     - 26 rises, 21 with line_start; the other 5 in scan_power, each after a
       scan exit and before the reset that must follow it
   * - The merge arms a line no earlier than two cycles after a summary,
       and in the cycle after a summary it takes no append place
     - shortest summary to arm 19 cycles (hd_720p24), 201 to 246 in the
       other formats; no append take in the cycle after a summary
   * - The merge arms no line between a C record and the end of its line's
       records (the summary, a loss of lock, or the next line start)
     - none
   * - A place that the merge takes before index 1023 starts at least 3
       words after the evaluated index and after the place taken before it
       in the line; every place starts at word 8 or later and ends by word
       728
     - 4,308 takes, no exception; at index 1023 the merge may take places
       of the next line's plan, which lie behind it and are reset by the next
       line start
   * - Lines of at least 825 cycles but the one that reset cuts short, the
       SAV position changing only at the end of a whole line, and lock
       starting only at pair 0
     - shortest line 825 cycles (720p), no other change of the SAV position
   * - Every line has an SAV at least 3 cycles after its EAV and before the
       next EAV, or a word with rx_valid low in between
     - 819 EAVs, none without an SAV and no early SAV

.. list-table::
   :header-rows: 1

   * - Survivor
     - Proof
     - Unit
     - Result
   * - 105
     - take_active
     - accounting and merge, with and without the mutant
     - PDR, PASS in 52 s; without the assumption FAIL in 7 s
   * - 96
     - plan_end
     - accounting, with and without the mutant
     - PDR, PASS in 3 s; without the assumption FAIL in 3 s
   * - 5
     - slot_position
     - merge and packet builder as written
     - k-induction (SMT, base case 8 steps, induction at step 2), PASS in
       1 s; without the assumptions FAIL in 3 s
   * - 13
     - crc_start
     - front end with the mutant's copy of the CRC check beside the original
     - PDR, PASS in 4 s; without the assumption FAIL in 4 s
   * - 13
     - crc_taint
     - front end as written
     - PDR, PASS in 1 s; without the assumption FAIL in 1 s
   * - 31
     - record_order
     - parser and accounting as written
     - PDR, PASS in 14 s; without the line length FAIL in 2 s
   * - 31
     - record_count
     - parser and accounting as written
     - PDR, no result after 25 minutes (stopped)

Survivor 105 lets the merge offer takes while its word is inactive. They step
the accounting through its places, which no inactive cycle uses, and the
line start that makes the word active again resets them. The proof keeps the
merge's take inside the unit, so the mutant's extra takes are compared only
through what leaves the pair.

Survivor 96 loads plan_end in every cycle without a summary instead of in
the summary's cycle. The parser loads sum_hanc_end and sum_valid from the
same register enable, so the mutant's plan_end lags the design's by one
cycle after each summary and equals it otherwise. plan_end sizes only the
append places at the line's arm and at an append take. The probe first
counted up to 65 takes in the cycle after a summary in some runs, which a
stricter assumption had excluded. All were record takes of the next line's
plan, which start while the merge is past index 1023 and are reset at the
next arm, so the assumption was narrowed to append takes and the proof run
again.

Survivor 5 inverts bit 0 of the control group that the merge takes from its
next operation for a Y slot. The group reaches the output only through the
builder's control word. The proof shows, on the merge and builder as
written, that whenever the next operation covers a slot of the evaluated
cycle that the current one does not, the slot is the first word of the
packet, and that the builder's control word at that position is 000h for
every group. Which operation covers a slot and at what position do not
depend on the tags, so the mutant's output is the design's. Supporting
properties (the lead stages step the index by 2 within a line, the current
operation never runs past its last word, the next one starts after it and
after the evaluated slots) are proved with it. A miter of the merge and
builder with and without the mutant (slot_tag_0) ran 25 minutes in PDR
without a result and was stopped.

Survivor 13 holds bit 5 of the Y word at 1 in the CRC that the front end
starts at pair 4 in phase 1, where the HANC begins. The check reads the rest
of the front end and feeds nothing back, so crc_start puts the mutant's copy
of the check beside the original in one front end and proves that the two
CRC error outputs are equal. Only the CRC started at pair 4 differs, until
the register is loaded from zero again at the SAV or at pair 3 in phase 0.
The proof follows that CRC into crc_final at pair 3 and shows that at pair
5, where the check compares, the check is not armed or the line is not
locked. crc_taint proves the last step alone on the front end as written. A
first form of it, which asked for the check to be disarmed, failed: a word
with rx_valid low in the first cycles of a line and no SAV lets the check
arm again at pair 4, but the line after it is not locked, so nothing is
compared. A miter of two whole front ends, and the one-front-end miter
before the CRC was followed, ran 20 minutes each in PDR without a result.

Survivor 31 holds bit 3 of the parser's C record count at 0, so the parser
never stops at 15 records. All it changes is the C records that the limit
holds back, which the mutant sends on to the accounting. The proof is in two
parts. record_order shows, on the parser as written, that no C record, and
no record that the limit holds back, comes in or after the cycle of its
line's summary; a line ends its records at the summary, as the accounting
expects. The second part, record_count, assumes that result and asks, on
the parser and the accounting as written, that whenever the limit holds a
record back, the accounting has already stored 15 records of the line, so
that it drops the one the mutant would send. A first form of record_count failed on a line of
about 210 cycles, shorter than the HANC, whose last words passed the parser
after the next line's SAV position had arrived and so fitted. The line
length was then assumed as the formats give it, and record_order's result
added as an assumption. In that form record_count, and a miter of the
parser and accounting with and without the mutant, each ran 25 minutes in
PDR without a result and were stopped. Survivor 31 is therefore not shown
equivalent: record_order is proved, and the count argument of the mutants
record after the resampler model check stands with it, read and not proved.
Both proofs stay in the script, outside the default set, and run by name.

Results
-------

The final draw was made by ``signoff run signoff/cowrie_aed.toml --only
bench,coverage,mutants --out build/signoff_mut2 -j 2`` on commit 20fe567,
whose bench and RTL are those of every later commit of this record. It took
48 minutes of wall time beside two proofs and another sign-off run on the
machine. The twelve runs took 31.6 s together (rtl_simulation_s).

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1953 s
   PASS  bench        18 of 18 items passed, 1963 s
   PASS  mutants      2 of 2 items passed, 2890 s
   all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   control  85 % (at least 70), 17 of 20 caught (2 others proved equivalent)
   12,all,caught,test=scan_power,rtl/clock_reset.sv:158: u_audio_resampler.banks[0].words[0].u_word_gate.clk inverted at pin A of u_clock_reset.u_tx_vclk_buf
   103,control,caught,test=errors,"rtl/anc_parser.sv:233: 'head_start[s][12:3] != '0' stuck at 1, in the logic of u_anc_parser.occupies"

.. list-table::
   :header-rows: 1

   * - Check
     - Before (4aa63d3)
     - After (20fe567)
   * - Sign-off mutants, all modules
     - 26 of 30 (86.7%)
     - 27 of 30 (90%), survivor 12 caught by scan_power
   * - Sign-off mutants, control logic
     - 16 of 20 (80%)
     - 17 of 20 (85%), survivor 103 caught by errors
   * - Survivors without an answer
     - 8
     - 2: survivor 31 (argued, part proved) and survivor 102 for sign-off
       (caught by the unit bench only)
   * - Sign-off bench and coverage
     - not run
     - 18 of 18 bench items, 99.5% lines (1764 of 1772), 98.1% branches
       (570 of 581)
   * - Twelve runs in the simulator, final bench
     - not run
     - 12 pass, 23 s with one thread each
   * - ``make own-counter-saturation``
     - -
     - PASS (14 s); FAIL with survivor 102
   * - ``make own-mutant-proofs``
     - -
     - PASS, six proofs in 97 s

Sign-off counts the three proved mutants and survivor 102 as survivors
still, since it reads only its own proofs and the twelve runs.

What went unchecked
-------------------

The proofs start from reset in functional mode. After a scan exit and before
the reset that must follow it, the merge's word is not covered, and the
probe saw the first assumption fail there. The assumptions were counted by
a probe in a scratch copy of the bench, over one seed of the twelve runs,
and the probe is not committed. For survivors 5 and 31 the step from the
proved property to the mutant (which slots or records the mutant changes)
was read from the RTL and not proved. Only the proofs of survivors 105, 96
and 13 compare the unit with its mutant directly; a miter of the merge and
builder for survivor 5 did not close by induction, and PDR on it ran 25
minutes without a result. The tx_vclk check was run on the RTL only, in
Verilator and the simulator; sign-off's gate-level runs were not made. The
counter bench covers the register block alone, and the top-level bench still
does not reach a saturated counter.
