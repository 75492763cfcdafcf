// No C record after the summary of its line

module record_order import cowrie_pkg::*; (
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
  // The run that must fail leaves the line length free.
`ifndef UNCONSTRAINED
  word_timing #(.LINE_LENGTH(1'b1)) u_word_timing (.*);
`else
  word_timing #(.LINE_LENGTH(1'b0)) u_word_timing (.*);
`endif

  // C records of a line, and those its limit holds back, come before its summary
  logic candidate;
  assign candidate = u_unit.g_gold.u_anc_parser.head_found[1] && embed_enable && (u_unit.g_gold.u_anc_parser.head_start[1][12:3] != '0)
                    && (u_unit.g_gold.u_anc_parser.head_next[1] <= {1'b0, u_unit.g_gold.u_anc_parser.hanc_end}) && u_unit.g_gold.u_anc_parser.head_replace[1];

  logic after_summary;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) after_summary <= 1'b0;
    else if (u_unit.g_gold.u_anc_parser.head_line) after_summary <= 1'b0;
    else if (sum_valid) after_summary <= 1'b1;
  end

  always_comb if (rst_n) assert (!((after_summary || sum_valid) && candidate));

endmodule
