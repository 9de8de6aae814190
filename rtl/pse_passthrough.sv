module pse_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [143:0] pt_in,
  output logic [143:0] pt_out
);

  logic [143:0] stage1;

  // first stage inside the west macro column, second inside the east one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= '0;
      pt_out <= '0;
    end else begin
      stage1 <= pt_in;
      pt_out <= stage1;
    end
  end

endmodule
