// Accounting full whenever the parser's record limit holds a record back

module record_count import cowrie_pkg::*; (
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

  logic [191:0] observed;
  logic         rec_c_valid;
  logic         sum_valid;

  record_pair #(.MUTANT(1'b0)) u_unit (.*);

  // Start in reset
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // Assume the front end's word timing
  word_timing u_word_timing (.*);

  // Assume the merge arms no line between a record and the end of its line's records, as for the miter
  logic records_open;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) records_open <= 1'b0;
    else if (sum_valid || u_unit.g_gold.u_anc_parser.head_line || !u_unit.g_gold.u_anc_parser.window3.locked) records_open <= 1'b0;
    else if (rec_c_valid) records_open <= 1'b1;
  end
`ifndef UNCONSTRAINED
  always_comb if (rst_n) assume (!(line_arm && (records_open || rec_c_valid)));
`endif

  // Assume no C record, or one the limit holds back, after the summary of its line, which record_order proves
  logic after_summary;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) after_summary <= 1'b0;
    else if (u_unit.g_gold.u_anc_parser.head_line) after_summary <= 1'b0;
    else if (sum_valid) after_summary <= 1'b1;
  end
  logic candidate;
  assign candidate = u_unit.g_gold.u_anc_parser.head_found[1] && embed_enable && (u_unit.g_gold.u_anc_parser.head_start[1][12:3] != '0)
                    && (u_unit.g_gold.u_anc_parser.head_next[1] <= {1'b0, u_unit.g_gold.u_anc_parser.hanc_end}) && u_unit.g_gold.u_anc_parser.head_replace[1];
  always_comb if (rst_n) assume (!((after_summary || sum_valid) && candidate));

  // A C record that the parser's limit of 15 holds back, which the mutant would send
  logic held_back;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) held_back <= 1'b0;
    else held_back <= u_unit.g_gold.u_anc_parser.head_found[1] && embed_enable
                      && (u_unit.g_gold.u_anc_parser.head_start[1][12:3] != '0)
                      && (u_unit.g_gold.u_anc_parser.head_next[1] <= {1'b0, u_unit.g_gold.u_anc_parser.hanc_end})
                      && u_unit.g_gold.u_anc_parser.head_replace[1]
                      && (u_unit.g_gold.u_anc_parser.records_c == 4'd15);
  end

  // The accounting has stored 15 records of the line when it would arrive
  always_comb if (rst_n && held_back) assert (u_unit.u_hanc_accounting.record_count[0] == 4'd15);

endmodule
