# Cowrie-AED sign-off settings shared by the base layout and its ECOs
# Each configuration names its own design description: ECO 2 ships patched copies of the RTL
# and bench.
patience = 3

[[mode]]
name = "func_3g"
sdc = ["constraints/func_3g.sdc"]

[[mode]]
name = "func_hd"
sdc = ["constraints/func_hd.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# The layout is made with a run-time copy of the SRAM's LEF that gives its
# inputs an antenna gate area, so that the router protects them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata"]
reason = "only word transfers are accepted, SEQ and NONSEQ are alike to a slave without wait states, and no register has bits 8 to 15 or 27 to 31"

[[allow]]
what = "constant_output"
names = ["hrdata[29]", "hrdata[31]"]
reason = "no register has a bit 29 or 31, so they always read 0"

# Crossings. Every synchronizer is a two-flop synchronizer wrapper.
# The scan chains' tails reach scan_out, which carries nothing in functional
# modes; this entry comes first so that it takes those crossings alone.
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan chain tails reach scan_out, which carries nothing in functional modes; the chains are used in scan_shift alone"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_registers.a_acknowledge", "u_ahb_registers.ctrl_rate", "u_ahb_registers.ctrl_rate_toggle", "u_ahb_registers.h_audio_request", "u_ahb_registers.h_video_request", "u_ahb_registers.v_acknowledge", "u_audio_resampler.fill_bank", "u_clock_reset.running_rate", "u_clock_reset.u_aclk_mux.u_enable_a", "u_clock_reset.u_aclk_mux.u_enable_b", "u_clock_reset.u_hclk_mux.u_enable_a", "u_clock_reset.u_hclk_mux.u_enable_b", "u_clock_reset.u_vclk_mux.u_enable_c", "u_embed_fifo.read_gray", "u_embed_fifo.write_gray", "u_tdm_transmitter.frame_toggle"]
reason = "request and acknowledge toggles, the rate level and its write toggle, the resampler's bank-done toggle, the 48 kHz frame toggle, the embed FIFO's Gray pointers, each scan mux's leg enable into the other leg's clock, and the vclk mux's scan leg enable into ref_clk"

[[crossing]]
scheme = "reset"
from = ["vrst_n"]
to = ["u_clock_reset.u_vrst_sync.stage1", "u_clock_reset.u_vrst_sync.q"]
reason = "vrst_n is asserted asynchronously and released through its vclk synchronizer"

[[crossing]]
scheme = "reset"
from = ["vrst_n"]
to = ["u_clock_reset.u_vrst_ref_sync.stage1"]
reason = "the rate path takes vrst_n as a synchronous reset through its ref_clk synchronizer, so no pulse is cut"

[[crossing]]
scheme = "reset"
from = ["arst_n"]
to = ["u_clock_reset.u_arst_sync.stage1", "u_clock_reset.u_arst_sync.q"]
reason = "arst_n is asserted asynchronously and released through its aclk synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_registers.u_host_ready_audio.stage1", "u_ahb_registers.u_host_ready_audio.q", "u_ahb_registers.u_host_ready_video.stage1", "u_ahb_registers.u_host_ready_video.q", "u_clock_reset.u_hrst_ref_sync.stage1", "u_clock_reset.u_hrst_ref_sync.q"]
reason = "hresetn clears the other domains' sides of the hclk handshakes through their own synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.u_arst_sync.q", "u_clock_reset.u_vrst_sync.q"]
reason = "a domain's synchronized reset clears the far side of each crossing it shares, through that side's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_audio_resampler.banks[*].words[*].word"]
to = ["u_audio_resampler.pp_rd_data"]
reason = "aclk reads the ping-pong bank that the synchronized bank-done toggle names, while vclk writes the other bank; the words have no reset, so no vclk reset changes a word under the read, and aclk takes the vclk reset only through its own synchronizer, sending silence from that copy"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_registers.h_control_hold", "u_ahb_registers.h_count_clear_hold", "u_ahb_registers.h_drop_clear_hold", "u_ahb_registers.v_status_hold", "u_ahb_registers.v_event_hold", "u_ahb_registers.a_dropped_hold", "u_ahb_registers.a_drop_hold"]
reason = "snapshot words held still from request to acknowledge of the register handshakes, and taken only after the synchronized toggle"

# The SRAMs' typical view asks a 40 ps slew on address and mask pins, which
# no kit cell drives; these pins are held to the SDC's 1.5 ns limit instead.
[[timing.macro_pin]]
name = ["u_deembed_fifo.u_de0.macro/addr0", "u_deembed_fifo.u_de0.macro/addr1", "u_deembed_fifo.u_de0.macro/wmask0",
        "u_deembed_fifo.u_de1.macro/addr0", "u_deembed_fifo.u_de1.macro/addr1", "u_deembed_fifo.u_de1.macro/wmask0",
        "u_embed_fifo.u_em0.macro/addr0", "u_embed_fifo.u_em0.macro/addr1", "u_embed_fifo.u_em0.macro/wmask0",
        "u_embed_fifo.u_em1.macro/addr0", "u_embed_fifo.u_em1.macro/addr1", "u_embed_fifo.u_em1.macro/wmask0",
        "u_video_delay_line.u_dl0.macro/addr0", "u_video_delay_line.u_dl0.macro/addr1", "u_video_delay_line.u_dl0.macro/wmask0",
        "u_video_delay_line.u_dl1.macro/addr0", "u_video_delay_line.u_dl1.macro/addr1", "u_video_delay_line.u_dl1.macro/wmask0"]
reason = "the SRAM's typical view sets a 0.04 ns transition limit on address and mask pins that no kit cell meets"
