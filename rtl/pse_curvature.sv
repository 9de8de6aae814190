module pse_curvature (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        flush,

  input  logic        in_valid,
  input  logic        in_sol,
  input  logic        in_last,
  input  logic        in_odd,
  input  logic        in_full,
  input  logic        in_bank,
  input  logic [20:0] in_below,

  input  logic [63:0] bank0_q,
  input  logic [63:0] bank1_q,

  output logic        out_valid,
  output logic        out_sol,
  output logic [12:0] out_curvature,
  output logic [10:0] out_texture,
  output logic        out_flag,

  output logic        busy
);

  logic        window_valid;
  logic        sum_valid;
  logic        window_clk;
  logic        previous_clk;
  logic        sum_clk;
  logic        result_clk;

  logic [63:0] read_word;
  logic [63:0] above_word;
  logic [63:0] previous_read;
  logic [31:0] previous_above;
  logic [31:0] left;
  logic [31:0] center;
  logic [31:0] right;
  logic [31:0] above;

  logic [11:0] window_slope_x;
  logic [11:0] window_slope_y;
  logic [9:0]  window_side;
  logic [9:0]  window_vertical;
  logic [8:0]  window_center;
  logic        window_flag;
  logic        window_sol;

  logic [12:0] sum_curvature;
  logic [11:0] sum_texture;
  logic        sum_flag;
  logic        sum_sol;

  logic [10:0] texture_magnitude;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      window_valid <= in_valid & ~flush;
      sum_valid <= window_valid & ~flush;
      out_valid <= sum_valid & ~flush;
    end
  end

  assign busy = window_valid | sum_valid | out_valid;

  pse_clock_gate u_window_gate (.clk(clk), .enable(in_valid), .test_se(test_se), .gclk(window_clk));
  pse_clock_gate u_previous_gate (.clk(clk), .enable(in_valid & ~in_odd), .test_se(test_se), .gclk(previous_clk));
  pse_clock_gate u_sum_gate (.clk(clk), .enable(window_valid), .test_se(test_se), .gclk(sum_clk));
  pse_clock_gate u_result_gate (.clk(clk), .enable(sum_valid), .test_se(test_se), .gclk(result_clk));

  // window of five pixels
  // An even column finds its word in the bank register, and an odd column
  // finds the next word there, so the word of the pair is kept for it.
  assign read_word = in_bank ? bank0_q : bank1_q;
  assign above_word = in_bank ? bank1_q : bank0_q;

  always_ff @(posedge previous_clk) begin
    previous_read <= read_word;
    previous_above <= above_word[63:32];
  end

  always_comb begin
    if (in_odd) begin
      center = previous_read[63:32];
      left = previous_read[31:0];
      right = in_last ? center : read_word[31:0];
      above = in_full ? previous_above : center;
    end else begin
      center = read_word[31:0];
      left = in_sol ? center : previous_read[63:32];
      right = read_word[63:32];
      above = in_full ? above_word[31:0] : center;
    end
  end

  always_ff @(posedge window_clk) begin
    window_slope_x <= {right[10], right[10:0]} - {left[10], left[10:0]};
    window_slope_y <= {in_below[10], in_below[10:0]} - {above[21], above[21:11]};
    window_side <= {1'b0, left[30:22]} + {1'b0, right[30:22]};
    window_vertical <= {1'b0, above[30:22]} + {1'b0, in_below[19:11]};
    window_center <= center[30:22];
    window_flag <= left[31] | center[31] | right[31] | above[31] | in_below[20];
    window_sol <= in_sol;
  end

  // curvature and signed texture
  always_ff @(posedge sum_clk) begin
    sum_curvature <= {window_slope_x[11], window_slope_x} + {window_slope_y[11], window_slope_y};
    sum_texture <= {1'b0, window_center, 2'b00} - {2'b00, window_side} - {2'b00, window_vertical};
    sum_flag <= window_flag;
    sum_sol <= window_sol;
  end

  // magnitude and flagged output
  assign texture_magnitude = sum_texture[11] ? 11'd0 - sum_texture[10:0] : sum_texture[10:0];

  always_ff @(posedge result_clk) begin
    out_curvature <= sum_flag ? 13'd0 : sum_curvature;
    out_texture <= sum_flag ? 11'd0 : texture_magnitude;
    out_flag <= sum_flag;
    out_sol <= sum_sol;
  end

endmodule
