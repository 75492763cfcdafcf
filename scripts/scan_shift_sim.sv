// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD = 20.0;
  localparam int WARM_UP = 16;
  localparam int WINDOW = 256;

  int cycles;
  int seed;

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  logic [39:0] tx_data;
  logic        tx_valid;
  logic [1:0]  tx_format;
  logic        tx_vclk;
  logic        rx_vclk;
  logic        tdm_bclk;
  logic        tdm_fsync;
  logic [1:0]  tdm_dout;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;

  bit pushed [CHAINS][];
  bit seen [CHAINS][];

  // Functional clocks idle and resets released: test_mode holds every reset off anyway.
  cowrie_aed dut (
    .ref_clk   (1'b0),
    .vrst_n    (1'b1),
    .rx_data   (40'd0),
    .rx_valid  (1'b0),
    .rx_format (2'd0),
    .rx_vclk   (rx_vclk),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_format (tx_format),
    .tx_vclk   (tx_vclk),
    .aclk      (1'b0),
    .arst_n    (1'b1),
    .tdm_din   (2'd0),
    .tdm_bclk  (tdm_bclk),
    .tdm_fsync (tdm_fsync),
    .tdm_dout  (tdm_dout),
    .hclk      (1'b0),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (12'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd0),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp),
    .irq       (irq),
    .scan_clk  (scan_clk),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(HALF_PERIOD) scan_clk = ~scan_clk;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +cycles=N is required");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    foreach (pushed[chain]) begin
      pushed[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // Let the scan mux synchronizers pass scan_clk
    repeat (WARM_UP) @(negedge scan_clk);
    $display("scan_shift_tb: shifting %0d cycles into %0d chains", cycles, CHAINS);

    // Drive a random bit into each chain and sample every output, one cycle at a time
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        pushed[chain][cycle] = 1'($urandom);
        scan_in[chain] = pushed[chain][cycle];
      end
      if (cycle % 500 == 0) begin
        $display("scan_shift_tb: cycle %0d", cycle);
      end
    end

    // Find the delay at which each output repeats its own input over the last WINDOW cycles
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      found = -1;
      for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
        bit same;
        same = 1'b1;
        for (int cycle = cycles - WINDOW; cycle < cycles; cycle++) begin
          if (seen[chain][cycle] != pushed[chain][cycle - delay]) begin
            same = 1'b0;
            break;
          end
        end
        if (same) begin
          found = delay;
          break;
        end
      end
      $display("CHAIN %0d DELAY %0d", chain, found);
    end
    $finish;
  end

endmodule
