module pse_gradient #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_se,
  input  logic                 flush,
  input  logic [11:0]          nz_floor,

  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [35:0]          in_normal,
  input  logic [8:0]           in_albedo,
  input  logic                 in_flag,

  output logic                 early_valid,
  output logic [TAG_WIDTH-1:0] early_tag,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [31:0]          out_word,

  output logic                 busy
);

  logic                 magnitude_valid;
  logic                 upper_valid;
  logic                 middle_valid;
  logic                 lower_valid;
  logic                 last_valid;

  logic                 magnitude_clk;
  logic                 upper_clk;
  logic                 middle_clk;
  logic                 lower_clk;
  logic                 last_clk;
  logic                 word_clk;

  logic [1:0][10:0]     magnitude_remainder;
  logic [1:0]           magnitude_quotient;
  logic [1:0][2:0]      magnitude_dividend;
  logic [1:0]           magnitude_overflow;
  logic [1:0]           magnitude_sign;
  logic [10:0]          magnitude_divisor;
  logic                 magnitude_flag;
  logic [8:0]           magnitude_albedo;
  logic [TAG_WIDTH-1:0] magnitude_tag;

  logic [1:0][10:0]     upper_remainder;
  logic [1:0][2:0]      upper_quotient;
  logic [1:0]           upper_dividend;
  logic [1:0]           upper_overflow;
  logic [1:0]           upper_sign;
  logic [10:0]          upper_divisor;
  logic                 upper_flag;
  logic [8:0]           upper_albedo;
  logic [TAG_WIDTH-1:0] upper_tag;

  logic [1:0][10:0]     middle_remainder;
  logic [1:0][4:0]      middle_quotient;
  logic [1:0]           middle_overflow;
  logic [1:0]           middle_sign;
  logic [10:0]          middle_divisor;
  logic                 middle_flag;
  logic [8:0]           middle_albedo;
  logic [TAG_WIDTH-1:0] middle_tag;

  logic [1:0][10:0]     lower_remainder;
  logic [1:0][6:0]      lower_quotient;
  logic [1:0]           lower_overflow;
  logic [1:0]           lower_sign;
  logic [10:0]          lower_divisor;
  logic                 lower_flag;
  logic [8:0]           lower_albedo;
  logic [TAG_WIDTH-1:0] lower_tag;

  logic [1:0][10:0]     last_remainder;
  logic [1:0][8:0]      last_quotient;
  logic [1:0]           last_overflow;
  logic [1:0]           last_sign;
  logic [10:0]          last_divisor;
  logic                 last_flag;
  logic [8:0]           last_albedo;
  logic [TAG_WIDTH-1:0] last_tag;

  logic signed [11:0]   nz;
  logic                 nz_low;
  logic [1:0][11:0]     component;
  logic [1:0][11:0]     component_magnitude;
  logic [1:0][10:0]     first_remainder;
  logic [1:0]           first_bit;

  logic [1:0][2:0][10:0] upper_chain;
  logic [1:0][1:0]       upper_bits;
  logic [1:0][2:0][10:0] middle_chain;
  logic [1:0][1:0]       middle_bits;
  logic [1:0][2:0][10:0] lower_chain;
  logic [1:0][1:0]       lower_bits;
  logic [1:0][2:0][10:0] last_chain;
  logic [1:0][1:0]       last_bits;
  logic [1:0][10:0]      final_remainder;
  logic [1:0]            final_bit;
  logic [1:0][9:0]       quotient;
  logic [1:0][10:0]      gradient;

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_valid <= 1'b0;
      upper_valid <= 1'b0;
      middle_valid <= 1'b0;
      lower_valid <= 1'b0;
      last_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      magnitude_valid <= in_valid & ~flush;
      upper_valid <= magnitude_valid & ~flush;
      middle_valid <= upper_valid & ~flush;
      lower_valid <= middle_valid & ~flush;
      last_valid <= lower_valid & ~flush;
      out_valid <= last_valid & ~flush;
    end
  end

  assign early_valid = last_valid;
  assign early_tag = last_tag;
  assign busy = magnitude_valid | upper_valid | middle_valid | lower_valid | last_valid | out_valid;

  pse_clock_gate u_magnitude_gate (.clk(clk), .enable(in_valid), .test_se(test_se), .gclk(magnitude_clk));
  pse_clock_gate u_upper_gate (.clk(clk), .enable(magnitude_valid), .test_se(test_se), .gclk(upper_clk));
  pse_clock_gate u_middle_gate (.clk(clk), .enable(upper_valid), .test_se(test_se), .gclk(middle_clk));
  pse_clock_gate u_lower_gate (.clk(clk), .enable(middle_valid), .test_se(test_se), .gclk(lower_clk));
  pse_clock_gate u_last_gate (.clk(clk), .enable(lower_valid), .test_se(test_se), .gclk(last_clk));
  pse_clock_gate u_word_gate (.clk(clk), .enable(last_valid), .test_se(test_se), .gclk(word_clk));

  // magnitudes, flag, saturation and quotient bit 9
  // The quotient saturates when |n| >= 16 nz, which is the step for bit 10
  // taken on the top eight bits of |n| * 64.
  assign nz = in_normal[35:24];
  assign nz_low = (nz < $signed(nz_floor)) | (nz < 12'sd1);
  assign component[0] = in_normal[11:0];
  assign component[1] = in_normal[23:12];

  for (genvar c = 0; c < 2; c++) begin : g_magnitude
    assign component_magnitude[c] = component[c][11] ? 12'd0 - component[c] : component[c];

    pse_divide_step u_step (
      .remainder({3'b000, component_magnitude[c][11:4]}),
      .dividend_bit(component_magnitude[c][3]),
      .divisor(in_normal[34:24]),
      .next_remainder(first_remainder[c]),
      .quotient_bit(first_bit[c])
    );
  end

  always_ff @(posedge magnitude_clk) begin
    for (int c = 0; c < 2; c++) begin
      magnitude_remainder[c] <= first_remainder[c];
      magnitude_dividend[c] <= component_magnitude[c][2:0];
      magnitude_overflow[c] <= {3'b000, component_magnitude[c][11:4]} >= in_normal[34:24];
    end
    magnitude_quotient <= first_bit;
    magnitude_sign <= {component[1][11], component[0][11]};
    magnitude_divisor <= in_normal[34:24];
    magnitude_flag <= in_flag | nz_low;
    magnitude_albedo <= in_albedo;
    magnitude_tag <= in_tag;
  end

  // quotient bits 8 and 7
  for (genvar c = 0; c < 2; c++) begin : g_upper
    assign upper_chain[c][0] = magnitude_remainder[c];
    for (genvar s = 0; s < 2; s++) begin : g_step
      pse_divide_step u_step (
        .remainder(upper_chain[c][s]),
        .dividend_bit(magnitude_dividend[c][2 - s]),
        .divisor(magnitude_divisor),
        .next_remainder(upper_chain[c][s + 1]),
        .quotient_bit(upper_bits[c][1 - s])
      );
    end
  end

  always_ff @(posedge upper_clk) begin
    for (int c = 0; c < 2; c++) begin
      upper_remainder[c] <= upper_chain[c][2];
      upper_quotient[c] <= {magnitude_quotient[c], upper_bits[c]};
      upper_dividend[c] <= magnitude_dividend[c][0];
    end
    upper_overflow <= magnitude_overflow;
    upper_sign <= magnitude_sign;
    upper_divisor <= magnitude_divisor;
    upper_flag <= magnitude_flag;
    upper_albedo <= magnitude_albedo;
    upper_tag <= magnitude_tag;
  end

  // quotient bits 6 and 5
  for (genvar c = 0; c < 2; c++) begin : g_middle
    assign middle_chain[c][0] = upper_remainder[c];
    for (genvar s = 0; s < 2; s++) begin : g_step
      pse_divide_step u_step (
        .remainder(middle_chain[c][s]),
        .dividend_bit(s == 0 ? upper_dividend[c] : 1'b0),
        .divisor(upper_divisor),
        .next_remainder(middle_chain[c][s + 1]),
        .quotient_bit(middle_bits[c][1 - s])
      );
    end
  end

  always_ff @(posedge middle_clk) begin
    for (int c = 0; c < 2; c++) begin
      middle_remainder[c] <= middle_chain[c][2];
      middle_quotient[c] <= {upper_quotient[c], middle_bits[c]};
    end
    middle_overflow <= upper_overflow;
    middle_sign <= upper_sign;
    middle_divisor <= upper_divisor;
    middle_flag <= upper_flag;
    middle_albedo <= upper_albedo;
    middle_tag <= upper_tag;
  end

  // quotient bits 4 and 3
  for (genvar c = 0; c < 2; c++) begin : g_lower
    assign lower_chain[c][0] = middle_remainder[c];
    for (genvar s = 0; s < 2; s++) begin : g_step
      pse_divide_step u_step (
        .remainder(lower_chain[c][s]),
        .dividend_bit(1'b0),
        .divisor(middle_divisor),
        .next_remainder(lower_chain[c][s + 1]),
        .quotient_bit(lower_bits[c][1 - s])
      );
    end
  end

  always_ff @(posedge lower_clk) begin
    for (int c = 0; c < 2; c++) begin
      lower_remainder[c] <= lower_chain[c][2];
      lower_quotient[c] <= {middle_quotient[c], lower_bits[c]};
    end
    lower_overflow <= middle_overflow;
    lower_sign <= middle_sign;
    lower_divisor <= middle_divisor;
    lower_flag <= middle_flag;
    lower_albedo <= middle_albedo;
    lower_tag <= middle_tag;
  end

  // quotient bits 2 and 1
  for (genvar c = 0; c < 2; c++) begin : g_last
    assign last_chain[c][0] = lower_remainder[c];
    for (genvar s = 0; s < 2; s++) begin : g_step
      pse_divide_step u_step (
        .remainder(last_chain[c][s]),
        .dividend_bit(1'b0),
        .divisor(lower_divisor),
        .next_remainder(last_chain[c][s + 1]),
        .quotient_bit(last_bits[c][1 - s])
      );
    end
  end

  always_ff @(posedge last_clk) begin
    for (int c = 0; c < 2; c++) begin
      last_remainder[c] <= last_chain[c][2];
      last_quotient[c] <= {lower_quotient[c], last_bits[c]};
    end
    last_overflow <= lower_overflow;
    last_sign <= lower_sign;
    last_divisor <= lower_divisor;
    last_flag <= lower_flag;
    last_albedo <= lower_albedo;
    last_tag <= lower_tag;
  end

  // bit 0, saturation and sign
  for (genvar c = 0; c < 2; c++) begin : g_word
    pse_divide_step u_step (
      .remainder(last_remainder[c]),
      .dividend_bit(1'b0),
      .divisor(last_divisor),
      .next_remainder(final_remainder[c]),
      .quotient_bit(final_bit[c])
    );
    assign quotient[c] = last_overflow[c] ? 10'd1023 : {last_quotient[c], final_bit[c]};
    assign gradient[c] = last_sign[c] ? {1'b0, quotient[c]} : 11'd0 - {1'b0, quotient[c]};
  end

  always_ff @(posedge word_clk) begin
    out_word[10:0] <= last_flag ? 11'd0 : gradient[0];
    out_word[21:11] <= last_flag ? 11'd0 : gradient[1];
    out_word[30:22] <= last_albedo;
    out_word[31] <= last_flag;
    out_tag <= last_tag;
  end

endmodule
