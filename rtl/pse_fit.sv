module pse_fit #(
  parameter int COPIES = 1
) (
  input  logic         clk,
  input  logic         test_se,
  input  logic [2:0]   stage_valid,
  input  logic [239:0] coefficients,
  input  logic [95:0]  samples,
  input  logic [7:0]   mask,
  output logic [57 * COPIES - 1:0] g
);

  logic product_clk;
  logic sum_clk;
  logic result_clk;

  pse_clock_gate u_product_gate (.clk(clk), .enable(stage_valid[0]), .test_se(test_se), .gclk(product_clk));
  pse_clock_gate u_sum_gate (.clk(clk), .enable(stage_valid[1]), .test_se(test_se), .gclk(sum_clk));
  pse_clock_gate u_result_gate (.clk(clk), .enable(stage_valid[2]), .test_se(test_se), .gclk(result_clk));

  for (genvar c = 0; c < 3; c++) begin : g_component
    logic signed [9:0]  coefficient [8];
    logic signed [12:0] operand [8];
    logic signed [23:0] low_sum;
    logic signed [23:0] high_sum;
    logic signed [23:0] low_sum_q;
    logic signed [23:0] high_sum_q;
    logic signed [24:0] total_q;
    logic [18:0]        result_q [COPIES];

    // a sample outside the mask enters as zero, whatever its coefficient
    for (genvar i = 0; i < 8; i++) begin : g_light
      assign coefficient[i] = coefficients[10 * (8 * c + i) +: 10];
      assign operand[i] = mask[i] ? $signed({1'b0, samples[12 * i +: 12]}) : 13'sd0;
    end

    // products, summed by halves
    always_comb begin
      low_sum = 24'sd0;
      high_sum = 24'sd0;
      for (int i = 0; i < 4; i++) begin
        low_sum = low_sum + coefficient[i] * operand[i];
        high_sum = high_sum + coefficient[i + 4] * operand[i + 4];
      end
    end

    always_ff @(posedge product_clk) begin
      low_sum_q <= low_sum;
      high_sum_q <= high_sum;
    end

    // sum of the halves
    always_ff @(posedge sum_clk) begin
      total_q <= 25'(low_sum_q) + 25'(high_sum_q);
    end

    // g = sum >>> 6, registered once more for the trip to the residual stage.
    // Each residual copy of g feeds two lights' multipliers, because one
    // register driving all eight needed a buffer tree of about 2 ns.
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      always_ff @(posedge result_clk) begin
        result_q[copy] <= total_q[24:6];
      end

      assign g[57 * copy + 19 * c +: 19] = result_q[copy];
    end
  end

endmodule
