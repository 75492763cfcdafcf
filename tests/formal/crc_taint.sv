// Front end CRC started at word 8 reaches no check

module crc_taint import cowrie_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [39:0] rx_data,
  input  logic        rx_valid,
  input  logic [1:0]  rx_format
);

  video_front_end u_unit (
    .clk, .rst_n, .rx_data, .rx_valid, .rx_format, .word(), .sav_index(), .line_words(), .line_number(), .vtime(),
    .crc_error_y(), .crc_error_c()
  );

  // Start in reset
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // Assume every line has its SAV after word 5 and before the next EAV, as for the CRC miter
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

  // Follow the CRC that the phase-1 branch starts at pair 4, which is all the mutant changes,
  // until a branch loads the register from zero again
  logic started_at_word8;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) started_at_word8 <= 1'b0;
    else if (u_unit.pair4 == 12'd3) started_at_word8 <= u_unit.phase4 && started_at_word8;
    else if (u_unit.pair4 == 12'd4 && u_unit.phase4) started_at_word8 <= 1'b1;
    else if (u_unit.sav_delay2) started_at_word8 <= 1'b0;
  end

  // Follow it into crc_final at pair 3
  logic final_from_word8;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) final_from_word8 <= 1'b0;
    else if (u_unit.pair4 == 12'd3) final_from_word8 <= started_at_word8;
  end

  // That CRC is never compared: the check at pair 5 is disarmed or the line unlocked
  always_comb begin
    if (rst_n && final_from_word8 && u_unit.pair4 == 12'd5) assert (!(u_unit.check_armed && u_unit.word.locked));
  end

endmodule
