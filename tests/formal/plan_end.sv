// Accounting plan end latched without its summary strobe

module plan_end (
  input  logic        clk,
  input  logic        rst_n,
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
  input  logic        line_arm,
  input  logic [1:0]  take
);

  logic [1:0] gold_place_valid;
  logic [1:0] mutant_place_valid;
  logic [1:0] gold_place_record;
  logic [1:0] mutant_place_record;
  logic [9:0] gold_place_start [2];
  logic [9:0] mutant_place_start [2];
  logic [3:0] gold_ctl_groups;
  logic [3:0] mutant_ctl_groups;
  logic [7:0] gold_frame_count;
  logic [7:0] mutant_frame_count;

  hanc_accounting u_gold (
    .clk, .rst_n, .rec_c_valid, .rec_c_start, .rec_y_valid, .rec_y_start, .sum_valid, .sum_append_c,
    .sum_append_y, .sum_hanc_end, .sum_line, .embed_enable, .own_groups, .ctl_line, .line_arm, .take,
    .place_valid(gold_place_valid), .place_record(gold_place_record), .place_start(gold_place_start),
    .ctl_groups(gold_ctl_groups), .frame_count(gold_frame_count)
  );

  hanc_accounting_mutant u_mutant (
    .clk, .rst_n, .rec_c_valid, .rec_c_start, .rec_y_valid, .rec_y_start, .sum_valid, .sum_append_c,
    .sum_append_y, .sum_hanc_end, .sum_line, .embed_enable, .own_groups, .ctl_line, .line_arm, .take,
    .place_valid(mutant_place_valid), .place_record(mutant_place_record), .place_start(mutant_place_start),
    .ctl_groups(mutant_ctl_groups), .frame_count(mutant_frame_count)
  );

  // Start in reset
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // Assume the parser's summary timing
  // The parser loads sum_hanc_end only with sum_valid. The merge arms the line
  // some cycles after its summary, and the only place it may take in the cycle
  // after a summary is a record of the next line's plan, which plan_end does
  // not size.
  logic [12:0] hanc_end_was;
  logic        summary_was;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hanc_end_was <= '0;
      summary_was  <= 1'b0;
    end else begin
      hanc_end_was <= sum_hanc_end;
      summary_was  <= sum_valid;
    end
  end
  always_comb begin
    if (!rst_n) assume (sum_hanc_end == '0);
    else assume (sum_valid || sum_hanc_end == hanc_end_was);
  end
`ifndef UNCONSTRAINED
  always_comb if (rst_n && summary_was) assume (!line_arm && (take & ~gold_place_record) == 2'b00);
`endif

  always_comb assert ({gold_place_valid, gold_place_record, gold_place_start[0], gold_place_start[1], gold_ctl_groups,
                       gold_frame_count}
                      == {mutant_place_valid, mutant_place_record, mutant_place_start[0], mutant_place_start[1],
                          mutant_ctl_groups, mutant_frame_count});

endmodule
