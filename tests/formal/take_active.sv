// Merge take term without the active flag

module take_pair import cowrie_pkg::*; #(
  parameter bit MUTANT = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  dl_word_t     in_word,
  input  logic         rec_c_valid,
  input  logic [12:0]  rec_c_start,
  input  logic         rec_y_valid,
  input  logic [12:0]  rec_y_start,
  input  logic         sum_valid,
  input  logic [12:0]  sum_append_c,
  input  logic [12:0]  sum_append_y,
  input  logic [12:0]  sum_hanc_end,
  input  logic [10:0]  sum_line,
  input  logic         embed_enable,
  input  logic [3:0]   own_groups,
  input  logic [10:0]  ctl_line,
  input  logic [3:0]   packet_total,
  input  logic         withdraw,
  input  logic [19:0]  read_words,
  input  logic [19:0]  control_words,
  output logic [127:0] observed
);

  logic       line_arm;
  logic [1:0] take;
  logic [1:0] place_valid;
  logic [1:0] place_record;
  logic [9:0] place_start [2];
  logic [3:0] ctl_groups;
  logic [7:0] frame_count;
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

  assign read_word[0]    = read_words[9:0];
  assign read_word[1]    = read_words[19:10];
  assign control_word[0] = control_words[9:0];
  assign control_word[1] = control_words[19:10];

  hanc_accounting u_hanc_accounting (
    .clk, .rst_n, .rec_c_valid, .rec_c_start, .rec_y_valid, .rec_y_start, .sum_valid, .sum_append_c,
    .sum_append_y, .sum_hanc_end, .sum_line, .embed_enable, .own_groups, .ctl_line, .line_arm, .take,
    .place_valid, .place_record, .place_start, .ctl_groups, .frame_count
  );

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

  // Compare what leaves the pair: the builder's read ports, the scheduler's reports and the merged word
  assign observed = {32'd0, ctl_groups, frame_count, line_arm, start_valid, start_buffer, release_valid,
                     release_buffer, read_buffer[0], read_buffer[1], read_position[0], read_position[1],
                     control_group[0], control_group[1], control_position[0], control_position[1],
                     merged_video, merged_valid, merged_format, merged_active, merged_first, merged_word5,
                     merged_word6, merged_word7};

endmodule

module take_active import cowrie_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  dl_word_t    in_word,
  input  logic        rec_c_valid,
  input  logic [12:0] rec_c_start,
  input  logic        rec_y_valid,
  input  logic [12:0] rec_y_start,
  input  logic        sum_valid,
  input  logic [12:0] sum_append_c,
  input  logic [12:0] sum_append_y,
  input  logic [12:0] sum_hanc_end,
  input  logic [10:0] sum_line,
  input  logic        embed_enable,
  input  logic [3:0]  own_groups,
  input  logic [10:0] ctl_line,
  input  logic [3:0]  packet_total,
  input  logic        withdraw,
  input  logic [19:0] read_words,
  input  logic [19:0] control_words
);

  logic [127:0] gold_observed;
  logic [127:0] mutant_observed;

  take_pair #(.MUTANT(1'b0)) u_gold (.*, .observed(gold_observed));
  take_pair #(.MUTANT(1'b1)) u_mutant (.*, .observed(mutant_observed));

  // Start in reset
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // Assume a word turns active only at a line start
  // The front end sets locked only on the word that carries line_start, and a
  // word with valid low is never locked, so the delayed words keep this.
  logic active_was;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) active_was <= 1'b0;
    else active_was <= in_word.valid && in_word.locked;
  end
`ifndef UNCONSTRAINED
  always_comb if (rst_n && !active_was && in_word.valid && in_word.locked) assume (in_word.line_start);
`endif

  always_comb assert (gold_observed == mutant_observed);

endmodule
