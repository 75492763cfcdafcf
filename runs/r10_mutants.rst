Mutants after the resampler model check
=======================================

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
the bench must catch 85% and 70% of them. The draw of the previous record,
repeated on commit d7680f2, still caught 25 of 30 (83.3%) and 16 of 20
(80%), with the same five survivors. This record answers the survivor in
the phase loop with a new check and shows that the one in the parser cannot
be caught. The draw below was made on commit 1b95ef6, whose RTL is the frozen
RTL and whose bench is that of commit bd46f84. A change to any RTL file, the
clock muxes included, can move the draw, so it must be made again after such
a change.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1016 s
   all      86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent, 1 set aside)
   control  80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

The same draw on commit bd46f84 gave the same figures and failed only because
the pending list still held the mutants row, which commit 1b95ef6 removed.

.. list-table::
   :header-rows: 1

   * - Draw
     - Commit
     - All modules
     - Control logic
     - Bench time
   * - Previous record, repeated
     - d7680f2
     - 25 of 30 (83.3%)
     - 16 of 20 (80%)
     - 33.2 s
   * - With the model check
     - 1b95ef6
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
     - 33.9 s

Bench time is sign-off's rtl_simulation_s from its bench check at three
threads on a shared machine. Run alone, the least of three CPU times of the
hd_1080i run went from 4.3 s to 6.3 s, and the other eleven runs did not
change beyond the spread of the measurement.

Phase loop
----------

The mutant inverts bit 13 (1/128 sample) of the value that phase_error
loads. The register loads the error at step 3 and reloads its own value at
step 4, through the same inverted bit, so the integral, slip and lock tests
see the error off by 1/128 sample and the proportional term sees it
restored. Each strobe the integral then takes in an error 1/128 sample too
large or too small, as bit 13 of the error says. Under a fixed frequency offset
the error stays near zero, the sign keeps changing, and the read position
only dithers by a few thousandths of a sample. The read position that
reaches the interpolator has 1/32-sample steps, so the earlier runs, at the
nominal rate, did not catch it.

When the loop tracks a frequency ramp, its steady error is not zero. With an
error between 1/128 and 1/64 sample, bit 13 is set on every strobe and the
faulty loop moves towards a read position 1/128 sample further on. The
hd_1080i run now sends its packets on an audio clock that starts 100 ppm
fast and gains 3 ppm a sample, which holds the error near 10,000/2^20
sample (7,500 to 12,800 from the 100th strobe on). The bench runs the
reference model's phase loop and interpolator on the same stamps as the
block (strobe_time, each sample's write slot and time, from the EAV, packet
and frame timing at the ports) and compares every TDM word of 140 frames in
which all four groups track. The model's arithmetic is checked at time 0 against
cases that model/make_cases.py writes from the Python model. On the RTL all
words are equal. With the mutant applied by hand to a copy of the RTL, the
difference in position grows to 3,300/2^20 sample by the 135th strobe after
reset and shows where the read phase crosses a 1/32 step, at strobes 135 to
140 and 188 to 194 (a probe of the loop's position in that copy):

.. code-block:: text

   RTL:    resampler against the model: 189 frames, 140 with every group tracking, 3024 words equal, 0 wrong
   mutant: ERROR at 2854996.605 ns: TDM output channel 0 carries 0f47ce00, the reference model 0f32cd00
           resampler against the model: 189 frames, 140 with every group tracking, 2880 words equal, 144 wrong

Tones are no longer fitted in this run, because an eight-frame fit misread
the amplitude by up to 0.63% (limit 0.2%) in the block where the read phase
stepped by 1/32 sample. The word-for-word comparison covers the corrected
group 2 audio that the fit used to check, and STATUS must show the model's
lock at the end. The tone fit stays in the workload run.

Parser record count
-------------------

The hd_720p24 run already sends 23 replaceable audio packets in the C stream
of each line, and the bench checks that the first 15 are replaced and the
rest pass unchanged. With records_c[3] held at 0 in a copy of the RTL, all
twelve runs pass. A probe in that copy showed the parser sending 23 records
per line in hd_720p24 and the accounting storing 15, as the unchanged RTL
does. The accounting's own count is cleared by the line summary, which comes
after every record of its line, and the parser's by the first word of a
line, which every locked line has. At any record the accounting's count is
therefore at least the parser's, and the accounting stops at 15 first. A
line that loses lock before its summary only leaves the accounting's count
higher (design review, row P6). The parser's limit never decides an output,
so no test can catch this mutant.

Survivors left
--------------

Four of the all-modules draw and four of the control draw survive. They were
read and argued, not proved:

* anc_parser, records_c[3] stuck at 0: redundant with the accounting's own
  limit, as above.
* glitch_free_mux, '~enable_b' stuck at 1 in the scan mux's synchronizer:
  the scan muxes' selects are complements, so whenever that synchronizer is
  out of reset the other leg's enable is held clear and the term is 1.
* packet_merge, op_tag[0] inverted: the case it selects only arises at
  position 0 of a buffer, which is 000h for every tag.
* video_front_end, luma4[5] stuck at 1 in the CRC function: that copy runs
  only on the phase-1 path at word 8, whose value the next SAV discards.
* Control draw: the accounting's plan_end condition and take term move only
  state that the next line start resets; a packet header inside words 0 to 7
  cannot form from valid XYZ, LN and CR words; a counter's saturation needs
  65,535 events, far beyond the bench's time.

Not checked
-----------

The word-for-word comparison runs in HD 1080i only. In 3G the resampler is
still judged by the tone fit. The bench's pipeline offsets for the model
(line stamp, sample write, strobe and loop read) were read from the RTL and
measured with probes in a scratch copy of the bench; the bench holds them as
constants, and they hold only for EAVs in slot 0. The argument for the parser
survivor was shown by runs and a probe, not proved.
