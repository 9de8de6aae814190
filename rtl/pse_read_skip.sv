module pse_read_skip (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       read,
  input  logic [7:0] read_addr,
  input  logic [7:0] next_addr,
  output logic       holding,
  output logic       repeated
);

  logic [7:0] kept;
  logic [7:0] kept_next;
  logic       holding_next;

  // row at the pins once this edge's read is made
  assign kept_next = read ? read_addr : kept;
  assign holding_next = ~clear & (read | holding);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else begin
      holding <= holding_next;
    end
  end

  always_ff @(posedge clk) begin
    kept <= kept_next;
  end

  assign repeated = holding_next & (next_addr == kept_next);

  holding_reset: assert property (
    @(posedge clk) $rose(rst_n) |-> !holding
  );

endmodule
