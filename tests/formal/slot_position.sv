// Merge slots taken from the next operation start its packet

module slot_position import cowrie_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  dl_word_t    in_word,
  input  logic [1:0]  place_valid,
  input  logic [1:0]  place_record,
  input  logic [19:0] place_starts,
  input  logic [3:0]  ctl_groups,
  input  logic [3:0]  packet_total,
  input  logic        withdraw,
  input  logic [19:0] read_words,
  input  logic [19:0] control_words,
  input  logic [7:0]  frame_count
);

  logic       line_arm;
  logic [1:0] take;
  logic [9:0] place_start [2];
  logic       read_buffer [2];
  logic [4:0] read_position [2];
  logic [9:0] read_word [2];
  logic [1:0] control_group [2];
  logic [4:0] control_position [2];
  logic [9:0] control_word [2];

  assign place_start[0]  = place_starts[9:0];
  assign place_start[1]  = place_starts[19:10];
  assign read_word[0]    = read_words[9:0];
  assign read_word[1]    = read_words[19:10];
  assign control_word[0] = control_words[9:0];
  assign control_word[1] = control_words[19:10];

  packet_merge u_packet_merge (
    .clk, .rst_n, .in_word, .line_arm, .place_valid, .place_record, .place_start, .take, .ctl_groups,
    .packet_total, .withdraw, .start_valid(), .start_buffer(), .release_valid(), .release_buffer(), .read_buffer,
    .read_position, .read_word, .control_group, .control_position, .control_word, .merged_video(),
    .merged_valid(), .merged_format(), .merged_active(), .merged_first(), .merged_word5(), .merged_word6(),
    .merged_word7()
  );

  // The builder's control words at position 0, for every group
  logic [9:0] first_word [2];
  logic [1:0] any_group [2];
  logic [4:0] zero_position [2];
  assign zero_position[0] = 5'd0;
  assign zero_position[1] = 5'd0;
  assign any_group[0]     = place_starts[1:0];
  assign any_group[1]     = place_starts[3:2];

  packet_builder u_packet_builder (
    .clk, .rst_n, .clear(1'b0), .request_valid(1'b0), .request_buffer(1'b0), .request_group(2'd0),
    .request_index(6'd0), .request_dbn(8'd0), .request_clock(13'd0), .request_mpf(1'b0), .ready(), .rd_en(),
    .rd_bank(), .rd_addr(), .rd_data(32'd0), .ecc_start(), .ecc_data(), .ecc_done(1'b0), .ecc_word('{default: 8'd0}),
    .read_buffer, .read_position, .read_word(), .control_group(any_group), .control_position(zero_position),
    .frame_count, .control_word(first_word)
  );

  // Start in reset
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // Assume the delayed word's timing, as for the merge's other proofs
  logic [11:0] pair_was;
  logic        phase_was;
  logic        active_was;
  logic        active;
  assign active = in_word.valid && in_word.locked;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_was   <= '0;
      phase_was  <= 1'b0;
      active_was <= 1'b0;
    end else begin
      pair_was   <= in_word.pair;
      phase_was  <= in_word.phase;
      active_was <= active;
    end
  end
  always_comb begin
    if (rst_n) begin
      assume (in_word.pair == 12'd0 || in_word.pair == pair_was + 12'd1 || (pair_was == 12'hFFF && in_word.pair == 12'hFFF));
      assume (in_word.pair == 12'd0 || in_word.phase == phase_was);
      assume (!in_word.line_start || in_word.pair == 12'd0);
      assume (!(active && in_word.pair == 12'd0) || in_word.line_start);
      assume (active_was || !active || in_word.line_start);
    end
  end

  // Assume the accounting's places, as for the merge's other proofs
  logic [10:0] next_free [2];
  logic [10:0] eval_index;
  logic        eval_late;
  assign eval_index = {1'b0, u_packet_merge.eval_in.index};
  assign eval_late  = eval_index == 11'd1023;
  for (genvar x = 0; x < 2; x++) begin : g_places
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) next_free[x] <= 11'd8;
      else if (line_arm) next_free[x] <= 11'd8;
      else if (take[x] && !eval_late) next_free[x] <= {1'b0, place_starts[10 * x +: 10]} + ((x == 0) ? 11'd31 : 11'd18);
    end
`ifndef UNCONSTRAINED
    always_comb begin
      if (rst_n && take[x]) begin
        assume ({1'b0, place_starts[10 * x +: 10]} >= 11'd8);
        assume ({1'b0, place_starts[10 * x +: 10]} + ((x == 0) ? 11'd31 : 11'd18) <= 11'(HANC_CUTOFF));
        if (!eval_late) begin
          assume ({1'b0, place_starts[10 * x +: 10]} >= eval_index + 11'd3);
          assume ({1'b0, place_starts[10 * x +: 10]} >= next_free[x]);
        end
      end
    end
`endif
  end

  // Hold the pipeline and the operations to their places, so that the proof
  // is inductive: the lead stages step the index by 2 within a line, the
  // current operation never runs past its last word, and the next one starts
  // after it and after the evaluated slots.
  localparam int LEAD_STAGES = EMBED_DEPTH - 6;
  logic [9:0] input_index;
  assign input_index = (pair_was[11:9] != 3'd0) ? 10'h3FF : (pair_was == 12'd0) ? 10'd0
                       : {pair_was[8:0], 1'b0} - {9'd0, phase_was};
  always_comb begin
    if (rst_n && started) begin
      assert (u_packet_merge.lead[0].active == active_was);
      assert (u_packet_merge.lead[0].index == input_index);
    end
  end
  for (genvar i = 1; i < LEAD_STAGES; i++) begin : g_lead
    always_comb begin
      if (rst_n && u_packet_merge.lead[i - 1].active) begin
        assert (u_packet_merge.lead[i - 1].line_start || (u_packet_merge.lead[i].active
                && (u_packet_merge.lead[i - 1].index == 10'h3FF
                    || u_packet_merge.lead[i - 1].index == u_packet_merge.lead[i].index + 10'd2
                    || (u_packet_merge.lead[i].index == 10'd0 && u_packet_merge.lead[i - 1].index == 10'd1))));
      end
      if (rst_n && u_packet_merge.lead[i - 1].line_start) assert (u_packet_merge.lead[i - 1].index == 10'd0);
    end
  end
  for (genvar x = 0; x < 2; x++) begin : g_operations
    localparam logic [10:0] LENGTH = (x == 0) ? 11'd31 : 11'd18;
    always_comb begin
      for (int o = 0; o < 2; o++) begin
        if (rst_n && u_packet_merge.op_valid[x][o]) begin
          assert (u_packet_merge.op_start[x][o] >= 10'd8);
          assert ({1'b0, u_packet_merge.op_start[x][o]} + LENGTH <= 11'(HANC_CUTOFF));
        end
      end
      if (rst_n && u_packet_merge.eval_in.active && !eval_late && !line_arm) begin
        if (u_packet_merge.op_valid[x][0]) begin
          assert (eval_index <= {1'b0, u_packet_merge.op_start[x][0]} + LENGTH - 11'd1);
          if (!u_packet_merge.op_valid[x][1]) assert (next_free[x] == {1'b0, u_packet_merge.op_start[x][0]} + LENGTH);
        end
        if (u_packet_merge.op_valid[x][1]) begin
          assert ({1'b0, u_packet_merge.op_start[x][1]} >= eval_index + 11'd1);
          assert (next_free[x] == {1'b0, u_packet_merge.op_start[x][1]} + LENGTH);
          if (u_packet_merge.op_valid[x][0])
            assert ({1'b0, u_packet_merge.op_start[x][1]} >= {1'b0, u_packet_merge.op_start[x][0]} + LENGTH);
        end
      end
    end
  end

  // A slot of the evaluated cycle that the next operation covers, and the
  // current one does not, is the first word of its packet, whose control
  // word is 000h for every group
  for (genvar s = 0; s < 2; s++) begin : g_slots
    always_comb begin
      if (u_packet_merge.eval_in.active && u_packet_merge.covers[1][1][s] && !u_packet_merge.covers[1][0][s])
        assert (u_packet_merge.slot_position[1][s] == 5'd0);
      assert (first_word[s] == 10'h000);
    end
  end

endmodule
