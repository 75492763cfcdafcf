Release 2.2, faults at the ports
================================

Release 2.1's RTL (the frozen RTL with ECO 2's patch, CONFIG.REVISION 1)
showed eight faults at its ports with legal input. Each is mended at its
cause in release 2.2's RTL patch (eco/rel22_port_faults/rtl.patch), and each
has a bench run in the bench patch (bench.patch) that fails on release 2.1's
RTL and passes on release 2.2's. The two patches apply after ECO 2's to copies
of the frozen RTL and bench (make src). CONFIG.REVISION reads 2.

Every new run was judged against release 2.1's RTL with the new bench, in
Verilator as sign-off builds the bench, and most of them in the simulator of
the own checks as well. The failing lines below come from those runs.

Causes and runs
---------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 22 32

   * - Fault
     - Cause mended
     - Bench run (sign-off run that calls it)
     - Release 2.1, first failing line
   * - 1
     - packet_builder wrote UDW1 as {00, mpf, CLK[12:8]} and bch_decoder read
       it so. UDW1 is now {00, CLK[12], mpf, CLK[11:8]} both ways. The parser
       keeps the stamp of the line before, and the decoder dates a sample
       with mpf 1 from it.
     - phase_word (hd_720p24)
     - line 4 C word 256: group 1 CLK 14 mpf 1 places the sample -89872.0 ns
       after the previous one, expected 20833.3 ns
   * - 2
     - packet_scheduler drained every owned group while the word at the
       embedder was unlocked. The drain now takes only the groups that the
       last planned line does not embed, which keeps the vrst_n rule, and a
       sample that waited across an unlocked line start gets mpf 1 and CLK
       8191.
     - lock_loss_frames (replace)
     - lock loss: line 31, locked again, carried 0 new data packets
   * - 3
     - anc_parser planned a line with the previous line's SAV. It now finds
       each line's own SAV: a line whose SAV moved gets no new packets, and
       truncation and decoding are judged against the line's own SAV.
     - new_format_sav (replace)
     - line 3 Y: owned packet at word 600 (DID 1e3) left as it arrived beside
       new packets; TRUNCATED after the first 1080p50 line reads 1, expected 0
   * - 4
     - The line's sample count ignored a drain pop in flight. It counts the
       waiting frames less that pop.
     - relock_drain (reset_min)
     - vrst_n with a frame drained at the relock: group 1 embedded frame 100,
       which ended 62.50 us before the relocked EAV left tx_data
   * - 5
     - OWN and EMBED_EN were used as they arrived at several points of a
       line. The parser takes them at the line start and they travel with the
       summary and the plan to the scheduler, the drain and the merge.
     - ctrl_near_eav (reset_min)
     - line 8 C word 39: channel 2 carries 500061, not frame 112 of TDM
       channel 5
   * - 6
     - phase_loop let the taps pass the newest written slot once the fresh
       count had saturated. A group is audible only while its newest tap is
       at or before its newest sample.
     - stopped_group (hd_720p24)
     - TDM output channel 0 plays sample 41.63, so its newest tap lies past
       sample 55, the newest that group 1 sent
   * - 7
     - deembed_fifo wrote each sample into the next slot whatever its time.
       A sample k periods late is written k slots on, and the skipped slots
       are filled with the sample before the gap; a gap of eight or more
       starts the fresh count again.
     - lost_samples (hd_720p24)
     - TDM output channel 0 plays sample 23.91 after sample 28.91
   * - 8
     - vrst_n cleared the ping-pong words asynchronously while aclk read
       them. The words and their bank select have no reset, aclk takes the
       vclk reset through a synchronizer of its own and sends silence from
       that copy until a frame change takes bank 0.
     - vrst_at_fetch (errors)
     - vrst_n half an aclk cycle before the fetch of slot 5: channels 5 and 13
       carry 00000080 and 00000080, expected the samples fetched before aclk
       saw the reset

Fault 8 cannot show in zero-delay simulation as a mixed word. Its run catches
the missing synchronizer by time instead: on release 2.1 silence comes at the
first aclk edge after vrst_n's assertion, and on release 2.2 the slot fetched
within the synchronizer's edges still carries its samples.

The bench's twelve runs
-----------------------

The sign-off bench keeps its twelve runs. The new runs are reached from
them: hd_720p24 runs phase_word, then from all resets asserted together the
ramp with stopped_group and lost_samples side by side; replace runs
lock_loss_frames in place of its bare loss of lock and new_format_sav in its
last lines; reset_min runs relock_drain and ctrl_near_eav; errors runs the
slot fetch at its end. Each new run also runs alone under its own name.

The reference model's cases changed with the UDW1 layout and the phase loop
(a group whose newest tap passes its newest sample is silent), so release
2.2's bench reads them from tests/cases_2_2, which model/make_cases.py
writes. The frozen bench's cases in tests/cases stay as they are.

Weaknesses found while mending, left open
-----------------------------------------

* The bench sends no packet with mpf 1 out of the embedder in phase_word; the
  output check times such packets where other runs make them.
* ctrl_near_eav writes OWN alone, in 3G. Writes of EMBED_EN alone and hresetn
  near an EAV are mended by the same change and not run.
* At a filled gap of six samples the interpolator rings, and the played
  value dips by up to 1.2 samples. A gap of eight samples or more mutes the
  group for about 1 ms instead of holding it, and a second gap while one is
  being filled does the same.
* With video lost the de-embed FIFO's 16-bit sample age wraps, and in 3G the
  read can then replay old samples before the group is lost.
* On a line with no SAV that the parser finds, decoding is bounded only by
  the packets' DC, and truncation is judged at the EAV.
* In 720p24 with four groups owned, a line with no free HANC was seen to
  corrupt the next line's first packet (group 3's channel 4 in group 1's
  packet). It was seen on release 2.1's RTL with the phase word mend alone,
  was not run again on release 2.2's RTL, and is not in the bench.
