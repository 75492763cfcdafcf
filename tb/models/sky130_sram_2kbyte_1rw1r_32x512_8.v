// Behavioural model of the 512 x 32 kit SRAM

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] memory [0:511];

  reg        select0_q;
  reg        write0_q;
  reg [3:0]  mask0_q;
  reg [8:0]  addr0_q;
  reg [31:0] data0_q;
  reg        select1_q;
  reg [8:0]  addr1_q;

  integer lane;

  // register port 0 inputs
  always @(posedge clk0) begin
    select0_q <= ~csb0;
    write0_q  <= ~web0;
    mask0_q   <= wmask0;
    addr0_q   <= addr0;
    data0_q   <= din0;
  end

  // register port 1 inputs
  always @(posedge clk1) begin
    select1_q <= ~csb1;
    addr1_q   <= addr1;
  end

  // Write and read in the low half of the cycle. Nonblocking updates make a
  // read of a row written on the same falling edge return the old word.
  always @(negedge clk0) begin
    if (select0_q && write0_q) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (mask0_q[lane]) begin
          memory[addr0_q][lane*8 +: 8] <= data0_q[lane*8 +: 8];
        end
      end
    end
    if (select0_q && !write0_q) begin
      dout0 <= memory[addr0_q];
    end
  end

  always @(negedge clk1) begin
    if (select1_q) begin
      dout1 <= memory[addr1_q];
    end
  end

endmodule
