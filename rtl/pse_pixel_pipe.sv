module pse_pixel_pipe #(
  parameter int REFITS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,

  input  logic         pix_valid,
  input  logic         pix_sol,
  input  logic [95:0]  pix_samples,
  input  logic [95:0]  pix_samples_next,
  input  logic         flush,
  input  logic         run,
  input  logic         run_start,

  input  logic [11:0]  shadow_level,
  input  logic [11:0]  sat_level,
  input  logic [11:0]  t_shadow,
  input  logic [11:0]  t_spec,
  input  logic [287:0] light,

  output logic [2:0]   tab_ren,
  output logic [23:0]  tab_addr,
  input  logic [719:0] tab_q,

  output logic         na_valid,
  output logic         na_sol,
  output logic [47:0]  na_data,
  output logic         na_flag,
  output logic         busy
);

  // edges count from the bank read, and the sample register is loaded at edge 2
  localparam int LAST_FIT = 7 + 7 * REFITS;
  localparam int LAST_SAMPLE = 4 + 7 * REFITS;
  localparam int OUTPUT = LAST_FIT + 12;

  // valid and start-of-line bits, on the free clock
  logic [OUTPUT:3] valid;
  logic [OUTPUT:3] sol;
  logic [OUTPUT:2] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      sol <= '0;
    end else if (flush) begin
      valid <= '0;
      sol <= '0;
    end else begin
      valid <= {valid[OUTPUT-1:3], pix_valid};
      sol <= {sol[OUTPUT-1:3], pix_valid & pix_sol};
    end
  end

  assign stage_valid = {valid, pix_valid};
  assign busy = |valid;

  // first mask, straight to the address of table copy 0
  logic [7:0] mask_first;
  logic [3:0] population;

  always_comb begin
    population = 4'd0;
    for (int i = 0; i < 8; i++) begin
      mask_first[i] = (shadow_level <= pix_samples[12 * i +: 12]) & (pix_samples[12 * i +: 12] < sat_level);
      population = population + {3'd0, mask_first[i]};
    end
  end

  // sample, mask and invalid-pixel delay lines, indexed by the edge that loads them
  logic [95:0] samples_at [2:LAST_SAMPLE];
  logic [7:0]  mask_at [2:LAST_SAMPLE];
  logic        invalid_at [2:LAST_FIT];
  logic [7:0]  mask_source [0:REFITS];

  assign samples_at[2] = pix_samples;
  assign mask_at[2] = mask_first;
  assign invalid_at[2] = population < 4'd3;
  assign mask_source[0] = mask_first;

  for (genvar n = 3; n <= LAST_FIT; n++) begin : g_delay
    logic stage_clk;
    logic invalid_q;

    pse_clock_gate u_gate (.clk(clk), .enable(stage_valid[n - 1]), .test_se(test_se), .gclk(stage_clk));

    always_ff @(posedge stage_clk) begin
      invalid_q <= invalid_at[n - 1];
    end

    assign invalid_at[n] = invalid_q;

    if (n <= LAST_SAMPLE) begin : g_samples
      logic [95:0] samples_q;

      always_ff @(posedge stage_clk) begin
        samples_q <= samples_at[n - 1];
      end

      assign samples_at[n] = samples_q;
    end

    // a mask runs from its table capture (edges 3, 10, 17) to the next residual stage
    if (n <= LAST_SAMPLE && (n - 3) % 7 != 6) begin : g_mask
      logic [7:0] mask_q;

      always_ff @(posedge stage_clk) begin
        mask_q <= (n - 3) % 7 == 0 ? mask_source[(n - 3) / 7] : mask_at[n - 1];
      end

      assign mask_at[n] = mask_q;
    end else if (n <= LAST_SAMPLE) begin : g_no_mask
      assign mask_at[n] = 8'd0;
    end
  end

  // first fit and refit passes, each but the last with a copy of g for every two lights
  logic [227:0] g_residual [0:REFITS - 1];
  logic [56:0]  g_final;

  for (genvar k = 0; k <= REFITS; k++) begin : g_fit_pass
    localparam int COEFFICIENT = 4 + 7 * k;
    localparam int COPIES = k < REFITS ? 4 : 1;

    logic [57 * COPIES - 1:0] g;

    pse_fit #(.COPIES(COPIES)) u_fit (
      .clk          (clk),
      .test_se      (test_se),
      .stage_valid  (stage_valid[COEFFICIENT + 2:COEFFICIENT]),
      .coefficients (tab_q[240 * k +: 240]),
      .samples      (samples_at[COEFFICIENT]),
      .mask         (mask_at[COEFFICIENT]),
      .g            (g)
    );

    if (k < REFITS) begin : g_to_select
      assign g_residual[k] = g;
    end else begin : g_to_normalize
      assign g_final = g;
    end
  end

  for (genvar k = 1; k <= REFITS; k++) begin : g_select_pass
    localparam int FIT = 7 * k;

    pse_refit_select u_select (
      .clk          (clk),
      .test_se      (test_se),
      .stage_valid  (stage_valid[FIT + 1:FIT]),
      .light        (light),
      .t_shadow     (t_shadow),
      .t_spec       (t_spec),
      .g            (g_residual[k - 1]),
      .samples      (samples_at[FIT + 1]),
      .mask         (mask_at[FIT + 1]),
      .mask_next    (mask_source[k])
    );
  end

  // Copy 0 makes no read where the row at its pins is the one that the pixel
  // needs. A_MEN needs about 1 ns more setup than A_ADDR, so the decision is
  // taken a cycle early from the sample register's input and registered.
  logic [7:0] mask_ahead;
  logic       repeat_first;
  logic       skip_first;
  logic       holding_first;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mask_ahead[i] = (shadow_level <= pix_samples_next[12 * i +: 12]) & (pix_samples_next[12 * i +: 12] < sat_level);
    end
  end

  pse_read_skip u_skip_first (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (run_start),
    .read      (tab_ren[0]),
    .read_addr (mask_first),
    .next_addr (mask_ahead),
    .holding   (holding_first),
    .repeated  (repeat_first)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_first <= 1'b0;
    end else begin
      skip_first <= repeat_first;
    end
  end

  // the bit that a stop and start must clear, since a read-back loads the pins
  first_clear_on_run: assert property (
    @(posedge clk) disable iff (!rst_n) $rose(run) |-> !holding_first
  );

  // table reads, captured by the macro's own input register
  assign tab_addr[7:0] = mask_first;
  assign tab_ren[0] = pix_valid & ~flush & ~skip_first;
  assign tab_addr[15:8] = mask_source[1];
  assign tab_ren[1] = valid[9] & ~flush;

  if (REFITS == 2) begin : g_second_table
    assign tab_addr[23:16] = mask_source[2];
    assign tab_ren[2] = valid[16] & ~flush;
  end else begin : g_no_second_table
    assign tab_addr[23:16] = 8'd0;
    assign tab_ren[2] = 1'b0;
  end

  // normal and albedo
  logic [35:0] normal;
  logic [11:0] albedo;
  logic        flag;

  pse_normalize u_normalize (
    .clk          (clk),
    .test_se      (test_se),
    .stage_valid  (stage_valid[LAST_FIT + 10:LAST_FIT]),
    .g            (g_final),
    .invalid      (invalid_at[LAST_FIT]),
    .normal       (normal),
    .albedo       (albedo),
    .flag         (flag)
  );

  // output register, held through a flush so that it changes only with na_valid
  logic output_clk;

  pse_clock_gate u_output_gate (.clk(clk), .enable(stage_valid[OUTPUT - 1] & ~flush), .test_se(test_se), .gclk(output_clk));

  always_ff @(posedge output_clk) begin
    na_data <= {albedo, normal};
    na_flag <= flag;
  end

  assign na_valid = valid[OUTPUT];
  assign na_sol = sol[OUTPUT];

endmodule
