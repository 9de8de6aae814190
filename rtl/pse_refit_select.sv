module pse_refit_select (
  input  logic         clk,
  input  logic         test_se,
  input  logic [1:0]   stage_valid,
  input  logic [287:0] light,
  input  logic [11:0]  t_shadow,
  input  logic [11:0]  t_spec,
  input  logic [227:0] g,
  input  logic [95:0]  samples,
  input  logic [7:0]   mask,
  output logic [7:0]   mask_next
);

  logic dot_clk;
  logic excess_clk;

  pse_clock_gate u_dot_gate (.clk(clk), .enable(stage_valid[0]), .test_se(test_se), .gclk(dot_clk));
  pse_clock_gate u_excess_gate (.clk(clk), .enable(stage_valid[1]), .test_se(test_se), .gclk(excess_clk));

  // a rejection needs four samples in the mask
  logic [3:0] population;
  logic       may_reject;

  always_comb begin
    population = 4'd0;
    for (int i = 0; i < 8; i++) begin
      population = population + {3'd0, mask[i]};
    end
  end

  assign may_reject = population >= 4'd4;

  logic [7:0]  candidate;
  logic [12:0] excess [8];
  logic [7:0]  mask_held;

  for (genvar i = 0; i < 8; i++) begin : g_light
    logic signed [11:0] component [3];
    logic signed [18:0] normal [3];
    logic signed [31:0] dot_q;
    logic signed [20:0] residual_wide;
    logic [13:0]        residual;
    logic [14:0]        shadow_excess;
    logic [14:0]        specular_excess;
    logic               shadow_hit;
    logic               specular_hit;
    logic               candidate_q;
    logic [12:0]        excess_q;

    // light vector dot g
    for (genvar c = 0; c < 3; c++) begin : g_component
      assign component[c] = light[12 * (3 * i + c) +: 12];
      assign normal[c] = g[57 * (i / 2) + 19 * c +: 19];
    end

    always_ff @(posedge dot_clk) begin
      dot_q <= component[0] * normal[0] + component[1] * normal[1] + component[2] * normal[2];
    end

    // residual, saturated to 14 bits
    assign residual_wide = $signed({9'd0, samples[12 * i +: 12]}) - 21'(dot_q >>> 12);

    always_comb begin
      if (residual_wide[20:13] == 8'h00 || residual_wide[20:13] == 8'hff) begin
        residual = residual_wide[13:0];
      end else if (residual_wide[20]) begin
        residual = 14'h2000;
      end else begin
        residual = 14'h1fff;
      end
    end

    // each excess is kept less one, so that a candidate has a non-negative value, and
    // at most one of the two is a hit because they add up to -T_SHADOW - T_SPEC - 2
    assign shadow_excess = ~{residual[13], residual} - {3'd0, t_shadow};
    assign specular_excess = {residual[13], residual} + ~{3'd0, t_spec};
    assign shadow_hit = ~shadow_excess[14];
    assign specular_hit = ~specular_excess[14];

    always_ff @(posedge excess_clk) begin
      candidate_q <= mask[i] & may_reject & (shadow_hit | specular_hit);
      excess_q <= shadow_hit ? shadow_excess[12:0] : specular_excess[12:0];
    end

    assign candidate[i] = candidate_q;
    assign excess[i] = excess_q;
  end

  always_ff @(posedge excess_clk) begin
    mask_held <= mask;
  end

  // worst sample: every pair is compared at once, and the lower light wins a tie
  logic [7:0] ahead [8];
  logic [7:0] beats [8];
  logic [7:0] worst;

  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar j = 0; j < 8; j++) begin : g_column
      if (i < j) begin : g_lower
        assign ahead[i][j] = excess[i] >= excess[j];
        assign beats[i][j] = ~candidate[j] | ahead[i][j];
      end else if (i > j) begin : g_higher
        assign ahead[i][j] = 1'b0;
        assign beats[i][j] = ~candidate[j] | ~ahead[j][i];
      end else begin : g_self
        assign ahead[i][j] = 1'b0;
        assign beats[i][j] = candidate[i];
      end
    end

    assign worst[i] = &beats[i];
  end

  assign mask_next = mask_held & ~worst;

endmodule
