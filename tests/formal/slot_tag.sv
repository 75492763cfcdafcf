// Merge slot tag of the next operation against its mutant, with the packet builder

module tag_pair import cowrie_pkg::*; #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  dl_word_t     in_word,
  input  logic [1:0]   place_valid,
  input  logic [1:0]   place_record,
  input  logic [19:0]  place_starts,
  input  logic [3:0]   ctl_groups,
  input  logic [3:0]   packet_total,
  input  logic         withdraw,
  input  logic         clear,
  input  logic         request_valid,
  input  logic         request_buffer,
  input  logic [1:0]   request_group,
  input  logic [5:0]   request_index,
  input  logic [7:0]   request_dbn,
  input  logic [12:0]  request_clock,
  input  logic         request_mpf,
  input  logic [31:0]  rd_data,
  input  logic         ecc_done,
  input  logic [47:0]  ecc_words,
  input  logic [7:0]   frame_count,
  output logic [1:0]   take,
  output logic [511:0] observed
);

  logic       line_arm;
  logic [9:0] place_start [2];
  logic       start_valid;
  logic       start_buffer;
  logic       release_valid;
  logic       release_buffer;
  logic       read_buffer [2];
  logic [4:0] read_position [2];
  logic [9:0] read_word [2];
  logic [1:0] control_group [2];
  logic [4:0] control_position [2];
  logic [9:0] control_word [2];
  logic [39:0] merged_video;
  logic        merged_valid;
  logic [1:0]  merged_format;
  logic        merged_active;
  logic [1:0]  merged_first;
  logic [1:0]  merged_word5;
  logic [1:0]  merged_word6;
  logic [1:0]  merged_word7;
  logic        ready;
  logic        rd_en;
  logic        rd_bank;
  logic [8:0]  rd_addr;
  logic        ecc_start;
  logic [7:0]  ecc_data [24];
  logic [7:0]  ecc_word [6];

  assign place_start[0] = place_starts[9:0];
  assign place_start[1] = place_starts[19:10];
  for (genvar k = 0; k < 6; k++) begin : g_ecc
    assign ecc_word[k] = ecc_words[8 * k +: 8];
  end

  if (MUTANT) begin : g_mutant
    packet_merge_mutant u_packet_merge (
      .clk, .rst_n, .in_word, .line_arm, .place_valid, .place_record, .place_start, .take, .ctl_groups,
      .packet_total, .withdraw, .start_valid, .start_buffer, .release_valid, .release_buffer, .read_buffer,
      .read_position, .read_word, .control_group, .control_position, .control_word, .merged_video,
      .merged_valid, .merged_format, .merged_active, .merged_first, .merged_word5, .merged_word6, .merged_word7
    );
  end else begin : g_gold
    packet_merge u_packet_merge (
      .clk, .rst_n, .in_word, .line_arm, .place_valid, .place_record, .place_start, .take, .ctl_groups,
      .packet_total, .withdraw, .start_valid, .start_buffer, .release_valid, .release_buffer, .read_buffer,
      .read_position, .read_word, .control_group, .control_position, .control_word, .merged_video,
      .merged_valid, .merged_format, .merged_active, .merged_first, .merged_word5, .merged_word6, .merged_word7
    );
  end

  packet_builder u_packet_builder (
    .clk, .rst_n, .clear, .request_valid, .request_buffer, .request_group, .request_index, .request_dbn,
    .request_clock, .request_mpf, .ready, .rd_en, .rd_bank, .rd_addr, .rd_data, .ecc_start, .ecc_data, .ecc_done,
    .ecc_word, .read_buffer, .read_position, .read_word, .control_group, .control_position, .frame_count,
    .control_word
  );

  // Compare what leaves the pair: the accounting's take, the scheduler's reports, the merged word,
  // the FIFO reads and the encoder's data
  logic [191:0] ecc_flat;
  for (genvar k = 0; k < 24; k++) begin : g_flat
    assign ecc_flat[8 * k +: 8] = ecc_data[k];
  end
  assign observed = {take, line_arm, start_valid, start_buffer, release_valid, release_buffer, merged_video,
                     merged_valid, merged_format, merged_active, merged_first, merged_word5, merged_word6,
                     merged_word7, ready, rd_en, rd_bank, rd_addr, ecc_start, ecc_flat, 251'd0};

endmodule

module slot_tag import cowrie_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  dl_word_t    in_word,
  input  logic [1:0]  place_valid,
  input  logic [1:0]  place_record,
  input  logic [19:0] place_starts,
  input  logic [3:0]  ctl_groups,
  input  logic [3:0]  packet_total,
  input  logic        withdraw,
  input  logic        clear,
  input  logic        request_valid,
  input  logic        request_buffer,
  input  logic [1:0]  request_group,
  input  logic [5:0]  request_index,
  input  logic [7:0]  request_dbn,
  input  logic [12:0] request_clock,
  input  logic        request_mpf,
  input  logic [31:0] rd_data,
  input  logic        ecc_done,
  input  logic [47:0] ecc_words,
  input  logic [7:0]  frame_count
);

  logic [511:0] gold_observed;
  logic [511:0] mutant_observed;
  logic [1:0]   take;
  logic [1:0]   mutant_take;

  tag_pair #(.MUTANT(1'b0)) u_gold (.*, .observed(gold_observed));
  tag_pair #(.MUTANT(1'b1)) u_mutant (.*, .take(mutant_take), .observed(mutant_observed));

  // Start in reset
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // Assume the delayed word's timing
  // The pair count steps by one each cycle from 0 at the EAV and stops at FFFh,
  // the phase changes only with pair 0, a locked word at pair 0 is a line start,
  // and a word turns active only at a line start.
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

  // Assume the accounting's places lie ahead of the merge and follow each other
  // The first place of a line starts at word 8 or later, each later one after
  // the end of the one before, and every one ends by the HANC cut-off. Once the
  // evaluated word is past word 1022 (index 1023, where it stops) the merge may
  // take places of the next line's plan, which lie far behind and are reset by
  // the next line start.
  logic [10:0] next_free [2];
  logic [10:0] eval_index;
  logic        eval_late;
  assign eval_index = {1'b0, u_gold.g_gold.u_packet_merge.eval_in.index};
  assign eval_late  = eval_index == 11'd1023;
  for (genvar x = 0; x < 2; x++) begin : g_places
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) next_free[x] <= 11'd8;
      else if (u_gold.g_gold.u_packet_merge.line_arm) next_free[x] <= 11'd8;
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
      assert (u_gold.g_gold.u_packet_merge.lead[0].active == active_was);
      assert (u_gold.g_gold.u_packet_merge.lead[0].index == input_index);
    end
  end
  for (genvar i = 1; i < LEAD_STAGES; i++) begin : g_lead
    always_comb begin
      if (rst_n && u_gold.g_gold.u_packet_merge.lead[i - 1].active) begin
        assert (u_gold.g_gold.u_packet_merge.lead[i - 1].line_start || (u_gold.g_gold.u_packet_merge.lead[i].active
                && (u_gold.g_gold.u_packet_merge.lead[i - 1].index == 10'h3FF
                    || u_gold.g_gold.u_packet_merge.lead[i - 1].index == u_gold.g_gold.u_packet_merge.lead[i].index + 10'd2
                    || (u_gold.g_gold.u_packet_merge.lead[i].index == 10'd0 && u_gold.g_gold.u_packet_merge.lead[i - 1].index == 10'd1))));
      end
      if (rst_n && u_gold.g_gold.u_packet_merge.lead[i - 1].line_start) assert (u_gold.g_gold.u_packet_merge.lead[i - 1].index == 10'd0);
    end
  end
  for (genvar x = 0; x < 2; x++) begin : g_operations
    localparam logic [10:0] LENGTH = (x == 0) ? 11'd31 : 11'd18;
    always_comb begin
      for (int o = 0; o < 2; o++) begin
        if (rst_n && u_gold.g_gold.u_packet_merge.op_valid[x][o]) begin
          assert (u_gold.g_gold.u_packet_merge.op_start[x][o] >= 10'd8);
          assert ({1'b0, u_gold.g_gold.u_packet_merge.op_start[x][o]} + LENGTH <= 11'(HANC_CUTOFF));
        end
      end
      if (rst_n && u_gold.g_gold.u_packet_merge.eval_in.active && !eval_late && !u_gold.g_gold.u_packet_merge.line_arm) begin
        if (u_gold.g_gold.u_packet_merge.op_valid[x][0]) begin
          assert (eval_index <= {1'b0, u_gold.g_gold.u_packet_merge.op_start[x][0]} + LENGTH - 11'd1);
          if (!u_gold.g_gold.u_packet_merge.op_valid[x][1]) assert (next_free[x] == {1'b0, u_gold.g_gold.u_packet_merge.op_start[x][0]} + LENGTH);
        end
        if (u_gold.g_gold.u_packet_merge.op_valid[x][1]) begin
          assert ({1'b0, u_gold.g_gold.u_packet_merge.op_start[x][1]} >= eval_index + 11'd1);
          assert (next_free[x] == {1'b0, u_gold.g_gold.u_packet_merge.op_start[x][1]} + LENGTH);
          if (u_gold.g_gold.u_packet_merge.op_valid[x][0])
            assert ({1'b0, u_gold.g_gold.u_packet_merge.op_start[x][1]} >= {1'b0, u_gold.g_gold.u_packet_merge.op_start[x][0]} + LENGTH);
        end
      end
    end
  end

  // Hold the copies' registers equal but for the slot groups
  always_comb begin
    if (rst_n) begin
      assert (u_gold.g_gold.u_packet_merge.lead == u_mutant.g_mutant.u_packet_merge.lead);
      assert (u_gold.g_gold.u_packet_merge.op_valid == u_mutant.g_mutant.u_packet_merge.op_valid);
      assert (u_gold.g_gold.u_packet_merge.op_start == u_mutant.g_mutant.u_packet_merge.op_start);
      assert (u_gold.g_gold.u_packet_merge.op_new == u_mutant.g_mutant.u_packet_merge.op_new);
      assert (u_gold.g_gold.u_packet_merge.op_tag == u_mutant.g_mutant.u_packet_merge.op_tag);
      assert (u_gold.g_gold.u_packet_merge.op_number == u_mutant.g_mutant.u_packet_merge.op_number);
      assert (u_gold.g_gold.u_packet_merge.op_append == u_mutant.g_mutant.u_packet_merge.op_append);
      assert (u_gold.g_gold.u_packet_merge.packets_loaded == u_mutant.g_mutant.u_packet_merge.packets_loaded);
      assert (u_gold.g_gold.u_packet_merge.line_packets == u_mutant.g_mutant.u_packet_merge.line_packets);
      assert (u_gold.g_gold.u_packet_merge.controls_used == u_mutant.g_mutant.u_packet_merge.controls_used);
      assert (u_gold.g_gold.u_packet_merge.start_valid == u_mutant.g_mutant.u_packet_merge.start_valid);
      assert (u_gold.g_gold.u_packet_merge.start_buffer == u_mutant.g_mutant.u_packet_merge.start_buffer);
      assert (u_gold.g_gold.u_packet_merge.release_valid == u_mutant.g_mutant.u_packet_merge.release_valid);
      assert (u_gold.g_gold.u_packet_merge.release_buffer == u_mutant.g_mutant.u_packet_merge.release_buffer);
      assert (u_gold.g_gold.u_packet_merge.eval_stage == u_mutant.g_mutant.u_packet_merge.eval_stage);
      assert (u_gold.g_gold.u_packet_merge.eval_kind == u_mutant.g_mutant.u_packet_merge.eval_kind);
      assert (u_gold.g_gold.u_packet_merge.eval_position == u_mutant.g_mutant.u_packet_merge.eval_position);
      assert (u_gold.g_gold.u_packet_merge.replace_stage == u_mutant.g_mutant.u_packet_merge.replace_stage);
      assert (u_gold.g_gold.u_packet_merge.sum_include == u_mutant.g_mutant.u_packet_merge.sum_include);
      assert (u_gold.g_gold.u_packet_merge.sum_last == u_mutant.g_mutant.u_packet_merge.sum_last);
      assert (u_gold.g_gold.u_packet_merge.checksum_slot == u_mutant.g_mutant.u_packet_merge.checksum_slot);
      assert (u_gold.g_gold.u_packet_merge.sum_restart == u_mutant.g_mutant.u_packet_merge.sum_restart);
      assert (u_gold.g_gold.u_packet_merge.checksum_run == u_mutant.g_mutant.u_packet_merge.checksum_run);
      assert (u_gold.g_gold.u_packet_merge.checksum_final == u_mutant.g_mutant.u_packet_merge.checksum_final);
      assert (u_gold.g_gold.u_packet_merge.insert_slot == u_mutant.g_mutant.u_packet_merge.insert_slot);
      assert (u_gold.g_gold.u_packet_merge.sum_stage == u_mutant.g_mutant.u_packet_merge.sum_stage);
      assert (u_gold.g_gold.u_packet_merge.checksum_stage == u_mutant.g_mutant.u_packet_merge.checksum_stage);
      for (int b = 0; b < 2; b++) begin
        for (int p = 3; p < 30; p++) assert (u_gold.u_packet_builder.payload[b][p] == u_mutant.u_packet_builder.payload[b][p]);
      end
      assert (u_gold.u_packet_builder.reading == u_mutant.u_packet_builder.reading);
      assert (u_gold.u_packet_builder.read_channel == u_mutant.u_packet_builder.read_channel);
      assert (u_gold.u_packet_builder.read_target == u_mutant.u_packet_builder.read_target);
      assert (u_gold.u_packet_builder.read_group == u_mutant.u_packet_builder.read_group);
      assert (u_gold.u_packet_builder.read_index == u_mutant.u_packet_builder.read_index);
      assert (u_gold.u_packet_builder.rd_en == u_mutant.u_packet_builder.rd_en);
      assert (u_gold.u_packet_builder.rd_bank == u_mutant.u_packet_builder.rd_bank);
      assert (u_gold.u_packet_builder.rd_addr == u_mutant.u_packet_builder.rd_addr);
      assert (u_gold.u_packet_builder.fetch_valid == u_mutant.u_packet_builder.fetch_valid);
      assert (u_gold.u_packet_builder.fetch_buffer == u_mutant.u_packet_builder.fetch_buffer);
      assert (u_gold.u_packet_builder.fetch_channel == u_mutant.u_packet_builder.fetch_channel);
      assert (u_gold.u_packet_builder.ecc_start == u_mutant.u_packet_builder.ecc_start);
      assert (u_gold.u_packet_builder.ecc_buffer == u_mutant.u_packet_builder.ecc_buffer);
      assert (u_gold.u_packet_builder.ecc_live == u_mutant.u_packet_builder.ecc_live);
    end
  end

  // The copies' slot groups differ only at the first word of a packet
  for (genvar s = 0; s < 2; s++) begin : g_tags
    always_comb begin
      if (rst_n) begin
        assert (u_gold.g_gold.u_packet_merge.eval_tag[1][s] == u_mutant.g_mutant.u_packet_merge.eval_tag[1][s]
                || u_gold.g_gold.u_packet_merge.eval_position[1][s] == 5'd0);
      end
    end
  end

  always_comb assert (gold_observed == mutant_observed);

endmodule
