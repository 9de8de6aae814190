module pse_surface (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  input  logic        na_valid,
  input  logic        na_sol,
  input  logic [47:0] na_data,
  input  logic        na_flag,

  input  logic [11:0] nz_floor,
  input  logic        line_clear,
  input  logic        flush,

  output logic        gbank0_men,
  output logic        gbank0_wen,
  output logic        gbank0_ren,
  output logic [8:0]  gbank0_addr,
  output logic [63:0] gbank0_din,
  output logic [63:0] gbank0_bm,
  input  logic [63:0] gbank0_q,

  output logic        gbank1_men,
  output logic        gbank1_wen,
  output logic        gbank1_ren,
  output logic [8:0]  gbank1_addr,
  output logic [63:0] gbank1_din,
  output logic [63:0] gbank1_bm,
  input  logic [63:0] gbank1_q,

  output logic        ct_valid,
  output logic        ct_sol,
  output logic [31:0] ct_data,

  output logic        busy,
  output logic [1:0]  line_count
);

  localparam int OUTPUT_DELAY = 10;

  logic        input_valid;
  logic        input_clk;
  logic        input_sol;
  logic [35:0] input_normal;
  logic [8:0]  input_albedo;
  logic        input_flag;

  logic        take_start;
  logic [1:0]  start_count;
  logic        line_emit;
  logic        line_full;
  logic        line_bank;

  logic        early_valid;
  logic [3:0]  early_tag;
  logic        early_sol;
  logic        early_emit;
  logic        early_full;
  logic        early_bank;
  logic [9:0]  early_column;
  logic        early_read;
  logic        early_write;
  logic [1:0]  early_store;
  logic [1:0]  early_fetch;

  logic        gradient_valid;
  logic [3:0]  gradient_tag;
  logic [31:0] gradient_word;
  logic        gradient_busy;
  logic [9:0]  column;

  logic        even_clk;
  logic [31:0] even_word;

  logic        below_valid;
  logic [25:0] below_data;
  logic        below_busy;

  logic        curvature_valid;
  logic        curvature_sol;
  logic [12:0] curvature;
  logic [10:0] texture;
  logic        curvature_flag;
  logic        curvature_busy;

  logic        delayed_valid;
  logic [25:0] delayed_data;
  logic        delayed_busy;
  logic        output_clk;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= na_valid & ~flush;
    end
  end

  pse_clock_gate u_input_gate (.clk(clk), .enable(na_valid), .test_se(test_se), .gclk(input_clk));

  always_ff @(posedge input_clk) begin
    input_sol <= na_sol;
    input_normal <= na_data[35:0];
    input_albedo <= na_data[47:39];
    input_flag <= na_flag;
  end

  // line count and bank roles
  // A clear in the cycle of a first pixel makes that line the first after
  // the start. A clear in mid-line leaves the line in flight as it began.
  assign take_start = na_valid & na_sol & ~flush;
  assign start_count = line_clear ? 2'd0 : line_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= 2'd0;
      line_emit <= 1'b0;
      line_full <= 1'b0;
      line_bank <= 1'b0;
    end else if (take_start) begin
      line_count <= (start_count == 2'd2) ? 2'd2 : start_count + 2'd1;
      line_emit <= start_count != 2'd0;
      line_full <= start_count == 2'd2;
      line_bank <= ~line_bank;
    end else begin
      line_count <= start_count;
    end
  end

  // gradients
  pse_gradient #(
    .TAG_WIDTH(4)
  ) u_gradient (
    .clk(clk),
    .rst_n(rst_n),
    .test_se(test_se),
    .flush(flush),
    .nz_floor(nz_floor),
    .in_valid(input_valid),
    .in_tag({input_sol, line_emit, line_full, line_bank}),
    .in_normal(input_normal),
    .in_albedo(input_albedo),
    .in_flag(input_flag),
    .early_valid(early_valid),
    .early_tag(early_tag),
    .out_valid(gradient_valid),
    .out_tag(gradient_tag),
    .out_word(gradient_word),
    .busy(gradient_busy)
  );

  assign early_sol = early_tag[3];
  assign early_emit = early_tag[2];
  assign early_full = early_tag[1];
  assign early_bank = early_tag[0];

  // column of the gradient register, which also addresses the banks
  assign early_column = early_sol ? 10'd0 : column + 10'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 10'd0;
    end else if (early_valid) begin
      column <= early_column;
    end
  end

  // bank accesses
  // An even pixel in the last divider stage reads both lines of its word,
  // and the odd pixel after it writes the pair over line n-2 in the next
  // cycle. Line n-1 is read only when curvature leaves, line n-2 only when
  // the line count was 2.
  assign early_read = early_valid & ~early_column[0] & ~flush;
  assign early_write = early_valid & early_column[0] & ~flush;

  for (genvar b = 0; b < 2; b++) begin : g_role
    assign early_store[b] = early_write & (early_bank == b[0]);
    assign early_fetch[b] = early_read & ((early_bank == b[0]) ? early_full : early_emit);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gbank0_men <= 1'b0;
      gbank0_wen <= 1'b0;
      gbank0_ren <= 1'b0;
      gbank1_men <= 1'b0;
      gbank1_wen <= 1'b0;
      gbank1_ren <= 1'b0;
    end else begin
      gbank0_men <= early_store[0] | early_fetch[0];
      gbank0_wen <= early_store[0];
      gbank0_ren <= early_fetch[0];
      gbank1_men <= early_store[1] | early_fetch[1];
      gbank1_wen <= early_store[1];
      gbank1_ren <= early_fetch[1];
    end
  end

  pse_clock_gate u_even_gate (.clk(clk), .enable(gradient_valid & ~column[0]), .test_se(test_se), .gclk(even_clk));

  always_ff @(posedge even_clk) begin
    even_word <= gradient_word;
  end

  assign gbank0_addr = column[9:1];
  assign gbank1_addr = column[9:1];
  assign gbank0_din = {gradient_word, even_word};
  assign gbank1_din = {gradient_word, even_word};
  assign gbank0_bm = {64{1'b1}};
  assign gbank1_bm = {64{1'b1}};

  // line n to the window
  pse_surface_delay #(
    .WIDTH(26),
    .DEPTH(3)
  ) u_below_delay (
    .clk(clk),
    .rst_n(rst_n),
    .test_se(test_se),
    .flush(flush),
    .in_valid(gradient_valid & gradient_tag[2]),
    .in_data({gradient_tag[3], column == 10'd1023, column[0], gradient_tag[1], gradient_tag[0], gradient_word[31:11]}),
    .out_valid(below_valid),
    .out_data(below_data),
    .busy(below_busy)
  );

  // curvature and texture
  pse_curvature u_curvature (
    .clk(clk),
    .rst_n(rst_n),
    .test_se(test_se),
    .flush(flush),
    .in_valid(below_valid),
    .in_sol(below_data[25]),
    .in_last(below_data[24]),
    .in_odd(below_data[23]),
    .in_full(below_data[22]),
    .in_bank(below_data[21]),
    .in_below(below_data[20:0]),
    .bank0_q(gbank0_q),
    .bank1_q(gbank1_q),
    .out_valid(curvature_valid),
    .out_sol(curvature_sol),
    .out_curvature(curvature),
    .out_texture(texture),
    .out_flag(curvature_flag),
    .busy(curvature_busy)
  );

  // The output stays 24 edges behind the na register, so the results wait
  // here, where the word is narrowest.
  pse_surface_delay #(
    .WIDTH(26),
    .DEPTH(OUTPUT_DELAY)
  ) u_output_delay (
    .clk(clk),
    .rst_n(rst_n),
    .test_se(test_se),
    .flush(flush),
    .in_valid(curvature_valid),
    .in_data({curvature_sol, curvature_flag, texture, curvature}),
    .out_valid(delayed_valid),
    .out_data(delayed_data),
    .busy(delayed_busy)
  );

  // output register, with the sol bit loaded on every edge as a valid bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ct_valid <= 1'b0;
      ct_sol <= 1'b0;
    end else begin
      ct_valid <= delayed_valid & ~flush;
      ct_sol <= delayed_valid & ~flush & delayed_data[25];
    end
  end

  pse_clock_gate u_output_gate (.clk(clk), .enable(delayed_valid & ~flush), .test_se(test_se), .gclk(output_clk));

  always_ff @(posedge output_clk) begin
    ct_data <= {delayed_data[24], 4'd0, delayed_data[23:13], {3{delayed_data[12]}}, delayed_data[12:0]};
  end

  assign busy = input_valid | gradient_busy | gbank0_men | gbank1_men | below_busy | curvature_busy | delayed_busy | ct_valid;

endmodule
