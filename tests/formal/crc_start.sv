// Front end CRC start at word 8 against its mutant

module crc_start import cowrie_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] rx_data,
  input  logic        rx_valid,
  input  logic [1:0]  rx_format
);

  // The unit holds the CRC check twice: as written, and the mutant's copy
  // beside it, which reads the same front end.
  dl_word_t    word;
  logic [12:0] sav_index;
  logic [12:0] line_words;
  logic [10:0] line_number;
  logic [15:0] vtime;
  logic        crc_error_y;
  logic        crc_error_c;

  video_front_end_mutant u_unit (.*);

  // Start in reset
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // Assume every line has its SAV after word 5 and before the next EAV
  // A word with rx_valid low stands in for the SAV, since it disarms the check.
  logic sav_pending;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) sav_pending <= 1'b0;
    else if (u_unit.eav_found) sav_pending <= 1'b1;
    else if (u_unit.sav_found || !u_unit.stage3.valid) sav_pending <= 1'b0;
  end
`ifndef UNCONSTRAINED
  always_comb if (rst_n) assume (!(u_unit.eav_found && sav_pending));
  always_comb if (rst_n) assume (!(u_unit.sav_found && sav_pending && u_unit.pair4 < 12'd2));
`endif

  // Follow the CRC that the phase-1 branch starts at pair 4, the only value the
  // mutant's copy changes, until a branch loads the register from zero again,
  // and then into crc_final at pair 3, as the CRC proof on the unit as written does
  logic started_at_word8;
  logic final_from_word8;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_at_word8 <= 1'b0;
      final_from_word8 <= 1'b0;
    end else begin
      if (u_unit.pair4 == 12'd3) started_at_word8 <= u_unit.phase4 && started_at_word8;
      else if (u_unit.pair4 == 12'd4 && u_unit.phase4) started_at_word8 <= 1'b1;
      else if (u_unit.sav_delay2) started_at_word8 <= 1'b0;
      if (u_unit.pair4 == 12'd3) final_from_word8 <= started_at_word8;
    end
  end

  // Hold both copies together outside that CRC, and keep it from the compare
  always_comb begin
    if (rst_n) begin
      assert (u_unit.crc[1] == u_unit.crc_shadow[1] && u_unit.crc_final[1] == u_unit.crc_final_shadow[1]);
      assert (started_at_word8 || u_unit.crc[0] == u_unit.crc_shadow[0]);
      assert (final_from_word8 || u_unit.crc_final[0] == u_unit.crc_final_shadow[0]);
      assert (u_unit.crc_word0 == u_unit.crc_word0_shadow && u_unit.crc_word1 == u_unit.crc_word1_shadow);
      assert (u_unit.armed == u_unit.armed_shadow && u_unit.check_armed == u_unit.check_armed_shadow);
      assert (!(final_from_word8 && u_unit.pair4 == 12'd5 && u_unit.check_armed && u_unit.word.locked));
    end
  end

  always_comb assert (u_unit.crc_error == u_unit.crc_error_shadow);

endmodule
