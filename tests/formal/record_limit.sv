// Parser record limit against its mutant, with the accounting that reads the records

module record_pair import cowrie_pkg::*; #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  dl_word_t     word,
  input  logic [12:0]  sav_index,
  input  logic [10:0]  line_number,
  input  logic [15:0]  vtime,
  input  logic [3:0]   own_groups,
  input  logic         embed_enable,
  input  logic [10:0]  ctl_line,
  input  logic         line_arm,
  input  logic [1:0]   take,
  output logic         rec_c_valid,
  output logic         sum_valid,
  output logic [191:0] observed
);

  logic [1:0]  dec_word_en;
  logic [4:0]  dec_word_pos [2];
  logic [9:0]  dec_word [2];
  logic        dec_done;
  logic [1:0]  dec_group;
  logic [15:0] dec_line_time;
  logic [12:0] rec_c_start;
  logic        rec_y_valid;
  logic [12:0] rec_y_start;
  logic [12:0] sum_append_c;
  logic [12:0] sum_append_y;
  logic [12:0] sum_hanc_end;
  logic [10:0] sum_line;
  logic        truncated_event;
  logic        packet_event;
  logic [1:0]  place_valid;
  logic [1:0]  place_record;
  logic [9:0]  place_start [2];
  logic [3:0]  ctl_groups;
  logic [7:0]  frame_count;

  if (MUTANT) begin : g_mutant
    anc_parser_mutant u_anc_parser (
      .clk, .rst_n, .word, .sav_index, .line_number, .vtime, .own_groups, .embed_enable, .dec_word_en,
      .dec_word_pos, .dec_word, .dec_done, .dec_group, .dec_line_time, .rec_c_valid, .rec_c_start,
      .rec_y_valid, .rec_y_start, .sum_valid, .sum_append_c, .sum_append_y, .sum_hanc_end, .sum_line,
      .truncated_event, .packet_event
    );
  end else begin : g_gold
    anc_parser u_anc_parser (
      .clk, .rst_n, .word, .sav_index, .line_number, .vtime, .own_groups, .embed_enable, .dec_word_en,
      .dec_word_pos, .dec_word, .dec_done, .dec_group, .dec_line_time, .rec_c_valid, .rec_c_start,
      .rec_y_valid, .rec_y_start, .sum_valid, .sum_append_c, .sum_append_y, .sum_hanc_end, .sum_line,
      .truncated_event, .packet_event
    );
  end

  hanc_accounting u_hanc_accounting (
    .clk, .rst_n, .rec_c_valid, .rec_c_start, .rec_y_valid, .rec_y_start, .sum_valid, .sum_append_c,
    .sum_append_y, .sum_hanc_end, .sum_line, .embed_enable, .own_groups, .ctl_line, .line_arm, .take,
    .place_valid, .place_record, .place_start, .ctl_groups, .frame_count
  );

  // Compare what leaves the pair: the decoder's words, the events and the offered places
  assign observed = {dec_word_en, dec_word_pos[0], dec_word_pos[1], dec_word[0], dec_word[1], dec_done, dec_group,
                     dec_line_time, truncated_event, packet_event, place_valid, place_record, place_start[0],
                     place_start[1], ctl_groups, frame_count, 77'd0};

endmodule

// The front end's word timing, as the record proofs assume it
// The pair count steps by one each cycle from 0 at the EAV and stops at FFFh,
// and it restarts only on the valid word of an EAV, where alone lock can
// start. A line is at least 825 cycles long (1650 words, the shortest format),
// but for the one that reset cuts short. The phase changes only at a restart,
// and the SAV position only at the end of a whole line, where the front end
// measures it. Without LINE_LENGTH a line may be of any length.
module word_timing import cowrie_pkg::*; #(
  parameter bit LINE_LENGTH = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  dl_word_t    word,
  input  logic [12:0] sav_index
);

  logic [11:0] pair_was;
  logic        phase_was;
  logic [12:0] sav_index_was;
  logic        restart;
  logic        restarted;
  logic        locked_was;
  assign restart = word.pair == 12'd0 && pair_was != 12'd0;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_was      <= '0;
      phase_was     <= 1'b0;
      sav_index_was <= '0;
      restarted     <= 1'b0;
      locked_was    <= 1'b0;
    end else begin
      locked_was    <= word.locked;
      pair_was      <= word.pair;
      phase_was     <= word.phase;
      sav_index_was <= sav_index;
      if (restart) restarted <= 1'b1;
    end
  end
  always_comb begin
    if (rst_n) begin
      assume (word.pair == 12'd0 || word.pair == pair_was + 12'd1 || (pair_was == 12'hFFF && word.pair == 12'hFFF));
      assume (word.pair == 12'd0 || word.phase == phase_was);
      assume (!restart || word.valid);
      assume (!(word.locked && !locked_was) || word.pair == 12'd0);
      if (LINE_LENGTH) begin
        assume (!restart || !restarted || pair_was >= 12'd824);
        assume (sav_index == sav_index_was || (restart && restarted && pair_was >= 12'd824));
      end else begin
        assume (sav_index == sav_index_was || restart);
      end
    end else begin
      assume (word == '0 && sav_index == '0);
    end
  end

endmodule

module record_limit import cowrie_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  dl_word_t    word,
  input  logic [12:0] sav_index,
  input  logic [10:0] line_number,
  input  logic [15:0] vtime,
  input  logic [3:0]  own_groups,
  input  logic        embed_enable,
  input  logic [10:0] ctl_line,
  input  logic        line_arm,
  input  logic [1:0]  take
);

  logic [191:0] gold_observed;
  logic [191:0] mutant_observed;
  logic         rec_c_valid;
  logic         sum_valid;
  logic         mutant_rec_c_valid;
  logic         mutant_sum_valid;

  record_pair #(.MUTANT(1'b0)) u_gold (.*, .observed(gold_observed));
  record_pair #(.MUTANT(1'b1)) u_mutant (.*, .rec_c_valid(mutant_rec_c_valid), .sum_valid(mutant_sum_valid),
                                         .observed(mutant_observed));

  // Start in reset
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // Assume the front end's word timing
  word_timing u_word_timing (.*);

  // Assume the merge arms no line between a record and the end of its line's records
  // They end at the summary, at a loss of lock, which lasts until a line start,
  // or at the next line start. A line's summary reaches the accounting before
  // its words reach the merge, and the line before it has left the merge's
  // HANC by then.
  logic records_open;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) records_open <= 1'b0;
    else if (sum_valid || u_gold.g_gold.u_anc_parser.head_line || !u_gold.g_gold.u_anc_parser.window3.locked) records_open <= 1'b0;
    else if (rec_c_valid) records_open <= 1'b1;
  end
`ifndef UNCONSTRAINED
  always_comb if (rst_n) assume (!(line_arm && (records_open || rec_c_valid)));
`endif

  // Assume no C record, or one the limit holds back, after the summary of its line, which record_order proves
  logic after_summary;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) after_summary <= 1'b0;
    else if (u_gold.g_gold.u_anc_parser.head_line) after_summary <= 1'b0;
    else if (sum_valid) after_summary <= 1'b1;
  end
  logic candidate;
  assign candidate = u_gold.g_gold.u_anc_parser.head_found[1] && embed_enable && (u_gold.g_gold.u_anc_parser.head_start[1][12:3] != '0)
                    && (u_gold.g_gold.u_anc_parser.head_next[1] <= {1'b0, u_gold.g_gold.u_anc_parser.hanc_end}) && u_gold.g_gold.u_anc_parser.head_replace[1];
  always_comb if (rst_n) assume (!((after_summary || sum_valid) && candidate));

  always_comb assert (gold_observed == mutant_observed);

endmodule
