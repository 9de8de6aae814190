// One bit stuck at 1 in two macros, bit 17 of word 300 of u_sbank3 and bit
// 40 of word 200 of u_table1_2, so fail-map bits 3 and 16 are expected. The
// instance is matched by its path name, which serves the RTL and the flat
// netlist alike.
module sram_stuck_bit_core #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 512,
  parameter int ADDR_BITS = 9
) (
  input                  A_CLK,
  input                  A_MEN,
  input                  A_WEN,
  input                  A_REN,
  input  [ADDR_BITS-1:0] A_ADDR,
  input  [WIDTH-1:0]     A_DIN,
  input  [WIDTH-1:0]     A_BM,
  output [WIDTH-1:0]     A_DOUT,
  input                  A_BIST_CLK,
  input                  A_BIST_EN,
  input                  A_BIST_MEN,
  input                  A_BIST_WEN,
  input                  A_BIST_REN,
  input  [ADDR_BITS-1:0] A_BIST_ADDR,
  input  [WIDTH-1:0]     A_BIST_DIN,
  input  [WIDTH-1:0]     A_BIST_BM
);

  reg [WIDTH-1:0] memory [0:DEPTH-1];
  reg [WIDTH-1:0] dout;
  string          instance_name;
  int             stuck_word;
  reg [WIDTH-1:0] stuck_mask;

  wire                 clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire                 men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                 wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                 ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [ADDR_BITS-1:0] addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0]     din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0]     bm = A_BIST_EN ? A_BIST_BM : A_BM;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    stuck_word = -1;
    stuck_mask = '0;
    instance_name = $sformatf("%m");
    if (contains(instance_name, "u_sbank3.")) begin
      stuck_word = 300;
      stuck_mask[17] = 1'b1;
    end else if (contains(instance_name, "u_table1_2.")) begin
      stuck_word = 200;
      stuck_mask[40] = 1'b1;
    end
    if (stuck_word >= 0) begin
      $display("note: stuck bit in %s, word %0d, mask %h", instance_name, stuck_word, stuck_mask);
    end
  end

  function automatic [WIDTH-1:0] stored(input [ADDR_BITS-1:0] address);
    stored = memory[address];
    if (int'(address) == stuck_word) begin
      stored = stored | stuck_mask;
    end
  endfunction

  always @(posedge clk) begin
    if (men && wen) begin
      memory[addr] <= (memory[addr] & ~bm) | (din & bm);
      if (ren) begin
        dout <= (stored(addr) & ~bm) | (din & bm);
      end
    end else if (men && ren) begin
      dout <= stored(addr);
    end
  end

  assign A_DOUT = dout;

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  sram_stuck_bit_core #(.WIDTH(64), .DEPTH(512), .ADDR_BITS(9)) core (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR),
    .A_DIN(A_DIN), .A_BM(A_BM), .A_DOUT(A_DOUT),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
  );

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  sram_stuck_bit_core #(.WIDTH(64), .DEPTH(256), .ADDR_BITS(8)) core (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR),
    .A_DIN(A_DIN), .A_BM(A_BM), .A_DOUT(A_DOUT),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
  );

endmodule
