module pse_surface_delay #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_se,
  input  logic             flush,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,

  output logic             busy
);

  logic [DEPTH-1:0] stage_busy;

  for (genvar i = 0; i < DEPTH; i++) begin : g_stage
    logic             load_valid;
    logic [WIDTH-1:0] load_data;
    logic             stage_clk;
    logic             valid;
    logic [WIDTH-1:0] data;

    if (i == 0) begin : g_first
      assign load_valid = in_valid;
      assign load_data = in_data;
    end else begin : g_next
      assign load_valid = g_stage[i - 1].valid;
      assign load_data = g_stage[i - 1].data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid <= 1'b0;
      end else begin
        valid <= load_valid & ~flush;
      end
    end

    pse_clock_gate u_gate (.clk(clk), .enable(load_valid), .test_se(test_se), .gclk(stage_clk));

    always_ff @(posedge stage_clk) begin
      data <= load_data;
    end

    assign stage_busy[i] = valid;
  end

  assign out_valid = g_stage[DEPTH - 1].valid;
  assign out_data = g_stage[DEPTH - 1].data;
  assign busy = |stage_busy;

endmodule
