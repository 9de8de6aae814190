module pse_normalize (
  input  logic        clk,
  input  logic        test_se,
  input  logic [10:0] stage_valid,
  input  logic [56:0] g,
  input  logic        invalid,
  output logic [35:0] normal,
  output logic [11:0] albedo,
  output logic        flag
);

  logic [10:0] stage_clk;

  for (genvar n = 0; n < 11; n++) begin : g_gate
    pse_clock_gate u_gate (.clk(clk), .enable(stage_valid[n]), .test_se(test_se), .gclk(stage_clk[n]));
  end

  function automatic logic [11:0] seed(input logic [5:0] index);
    case (index)
      6'd16: seed = 12'd4033;
      6'd17: seed = 12'd3917;
      6'd18: seed = 12'd3809;
      6'd19: seed = 12'd3710;
      6'd20: seed = 12'd3619;
      6'd21: seed = 12'd3533;
      6'd22: seed = 12'd3454;
      6'd23: seed = 12'd3380;
      6'd24: seed = 12'd3310;
      6'd25: seed = 12'd3245;
      6'd26: seed = 12'd3183;
      6'd27: seed = 12'd3124;
      6'd28: seed = 12'd3069;
      6'd29: seed = 12'd3017;
      6'd30: seed = 12'd2967;
      6'd31: seed = 12'd2919;
      6'd32: seed = 12'd2874;
      6'd33: seed = 12'd2831;
      6'd34: seed = 12'd2789;
      6'd35: seed = 12'd2750;
      6'd36: seed = 12'd2712;
      6'd37: seed = 12'd2675;
      6'd38: seed = 12'd2641;
      6'd39: seed = 12'd2607;
      6'd40: seed = 12'd2574;
      6'd41: seed = 12'd2543;
      6'd42: seed = 12'd2513;
      6'd43: seed = 12'd2484;
      6'd44: seed = 12'd2456;
      6'd45: seed = 12'd2429;
      6'd46: seed = 12'd2403;
      6'd47: seed = 12'd2377;
      6'd48: seed = 12'd2353;
      6'd49: seed = 12'd2329;
      6'd50: seed = 12'd2306;
      6'd51: seed = 12'd2283;
      6'd52: seed = 12'd2261;
      6'd53: seed = 12'd2240;
      6'd54: seed = 12'd2219;
      6'd55: seed = 12'd2199;
      6'd56: seed = 12'd2180;
      6'd57: seed = 12'd2161;
      6'd58: seed = 12'd2142;
      6'd59: seed = 12'd2124;
      6'd60: seed = 12'd2106;
      6'd61: seed = 12'd2089;
      6'd62: seed = 12'd2072;
      6'd63: seed = 12'd2056;
      default: seed = 12'd0;
    endcase
  endfunction

  // squares
  logic [36:0] square_1 [3];
  logic [56:0] g_1;
  logic        invalid_1;

  // the square of -2^18 needs all 37 bits, so it is kept unsigned
  for (genvar c = 0; c < 3; c++) begin : g_square
    logic signed [18:0] component;
    logic [36:0]        square;

    assign component = g[19 * c +: 19];

    always_ff @(posedge stage_clk[0]) begin
      square <= component * component;
    end

    assign square_1[c] = square;
  end

  always_ff @(posedge stage_clk[0]) begin
    g_1 <= g;
    invalid_1 <= invalid;
  end

  // squared norm
  logic [37:0] norm_2;
  logic [56:0] g_2;
  logic        invalid_2;

  always_ff @(posedge stage_clk[1]) begin
    norm_2 <= {1'b0, square_1[0]} + {1'b0, square_1[1]} + {1'b0, square_1[2]};
    g_2 <= g_1;
    invalid_2 <= invalid_1;
  end

  // even leading-one position 2h, and the mantissa m scaled to [2^22, 2^24), kept as m >> 6
  logic [4:0]  half_lead;
  logic [53:0] window;
  logic [17:0] mantissa_3;
  logic [4:0]  half_3;
  logic        flag_3;
  logic [56:0] g_3;

  always_comb begin
    half_lead = 5'd0;
    for (int b = 0; b < 38; b++) begin
      if (norm_2[b]) begin
        half_lead = 5'(b / 2);
      end
    end
  end

  assign window = {norm_2, 16'd0} >> {half_lead, 1'b0};

  always_ff @(posedge stage_clk[2]) begin
    mantissa_3 <= window[17:0];
    half_3 <= half_lead;
    flag_3 <= invalid_2 | (norm_2 == 38'd0);
    g_3 <= g_2;
  end

  // seed
  logic [11:0] seed_4;
  logic [17:0] mantissa_4;
  logic [4:0]  half_4;
  logic        flag_4;
  logic [56:0] g_4;

  always_ff @(posedge stage_clk[3]) begin
    seed_4 <= seed(mantissa_3[17:12]);
    mantissa_4 <= mantissa_3;
    half_4 <= half_3;
    flag_4 <= flag_3;
    g_4 <= g_3;
  end

  // a = y0 * y0 >> 8
  logic [23:0] seed_square;
  logic [15:0] a_5;
  logic [11:0] seed_5;
  logic [17:0] mantissa_5;
  logic [4:0]  half_5;
  logic        flag_5;
  logic [56:0] g_5;

  assign seed_square = seed_4 * seed_4;

  always_ff @(posedge stage_clk[4]) begin
    a_5 <= seed_square[23:8];
    seed_5 <= seed_4;
    mantissa_5 <= mantissa_4;
    half_5 <= half_4;
    flag_5 <= flag_4;
    g_5 <= g_4;
  end

  // b = (m >> 6) * a >> 16, below 2^17 for every seed
  logic [33:0] b_product;
  logic [16:0] b_6;
  logic [11:0] seed_6;
  logic [17:0] mantissa_6;
  logic [4:0]  half_6;
  logic        flag_6;
  logic [56:0] g_6;

  assign b_product = mantissa_5 * a_5;

  always_ff @(posedge stage_clk[5]) begin
    b_6 <= b_product[32:16];
    seed_6 <= seed_5;
    mantissa_6 <= mantissa_5;
    half_6 <= half_5;
    flag_6 <= flag_5;
    g_6 <= g_5;
  end

  // c = 196608 - b
  logic [17:0] c_7;
  logic [11:0] seed_7;
  logic [17:0] mantissa_7;
  logic [4:0]  half_7;
  logic        flag_7;
  logic [56:0] g_7;

  always_ff @(posedge stage_clk[6]) begin
    c_7 <= 18'd196608 - {1'b0, b_6};
    seed_7 <= seed_6;
    mantissa_7 <= mantissa_6;
    half_7 <= half_6;
    flag_7 <= flag_6;
    g_7 <= g_6;
  end

  // y1 = y0 * c >> 13, below 2^16 for every seed
  logic [29:0] y1_product;
  logic [15:0] y1_8;
  logic [17:0] mantissa_8;
  logic [4:0]  half_8;
  logic        flag_8;
  logic [56:0] g_8;

  assign y1_product = seed_7 * c_7;

  always_ff @(posedge stage_clk[7]) begin
    y1_8 <= y1_product[28:13];
    mantissa_8 <= mantissa_7;
    half_8 <= half_7;
    flag_8 <= flag_7;
    g_8 <= g_7;
  end

  // products with y1
  logic signed [34:0] normal_product_9 [3];
  logic [33:0]        albedo_product_9;
  logic [4:0]         half_9;
  logic               flag_9;

  for (genvar c = 0; c < 3; c++) begin : g_normal_product
    logic signed [18:0] component;
    logic signed [34:0] product;

    assign component = g_8[19 * c +: 19];

    always_ff @(posedge stage_clk[8]) begin
      product <= component * $signed({1'b0, y1_8});
    end

    assign normal_product_9[c] = product;
  end

  always_ff @(posedge stage_clk[8]) begin
    albedo_product_9 <= mantissa_8 * y1_8;
    half_9 <= half_8;
    flag_9 <= flag_8;
  end

  // shifts by 6 + h and 34 - h
  logic signed [28:0] normal_shift_10 [3];
  logic [17:0]        albedo_shift_10;
  logic               flag_10;

  for (genvar c = 0; c < 3; c++) begin : g_normal_shift
    logic signed [28:0] shifted;

    always_ff @(posedge stage_clk[9]) begin
      shifted <= 29'(normal_product_9[c] >>> (6 + half_9));
    end

    assign normal_shift_10[c] = shifted;
  end

  always_ff @(posedge stage_clk[9]) begin
    albedo_shift_10 <= 18'(albedo_product_9 >> (34 - half_9));
    flag_10 <= flag_9;
  end

  // saturation, and zero for a flagged pixel
  logic [11:0] albedo_clamped;
  logic [11:0] albedo_11;
  logic        flag_11;

  for (genvar c = 0; c < 3; c++) begin : g_saturate
    logic signed [28:0] value;
    logic [11:0]        clamped;
    logic [11:0]        result;

    assign value = normal_shift_10[c];

    always_comb begin
      if (value > 29'sd2047) begin
        clamped = 12'h7ff;
      end else if (value < -29'sd2048) begin
        clamped = 12'h800;
      end else begin
        clamped = value[11:0];
      end
    end

    always_ff @(posedge stage_clk[10]) begin
      result <= flag_10 ? 12'd0 : clamped;
    end

    assign normal[12 * c +: 12] = result;
  end

  assign albedo_clamped = (albedo_shift_10 > 18'd4095) ? 12'hfff : albedo_shift_10[11:0];

  always_ff @(posedge stage_clk[10]) begin
    albedo_11 <= flag_10 ? 12'd0 : albedo_clamped;
    flag_11 <= flag_10;
  end

  assign albedo = albedo_11;
  assign flag = flag_11;

endmodule
