`timescale 1ns/1ps

module tb_tarnow_pse;

  import pse_model_pkg::*;
  import pse_scene_pkg::*;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  localparam bit [15:0] CTRL = 16'h0000;
  localparam bit [15:0] STATUS = 16'h0004;
  localparam bit [15:0] SHADOW_LEVEL = 16'h0008;
  localparam bit [15:0] SAT_LEVEL = 16'h000C;
  localparam bit [15:0] T_SHADOW = 16'h0010;
  localparam bit [15:0] T_SPEC = 16'h0014;
  localparam bit [15:0] NZ_FLOOR = 16'h0018;
  localparam bit [15:0] LINE_ERRORS = 16'h001C;
  localparam bit [15:0] BIST_FAIL_MAP = 16'h0020;
  localparam bit [15:0] LIGHT_BASE = 16'h0100;
  localparam bit [15:0] TABLE_BASE = 16'h8000;
  localparam bit [15:0] TABLE_END = 16'hE000;

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  // pixel x of a line leaves at E + 4 + 33 + x, and its curvature 24 edges after the next line's
  localparam int NA_DELAY = 37;
  localparam int CT_DELAY = 24;
  localparam int MAX_ERRORS = 20;

  // ports

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_sol = 1'b0;
  logic [95:0] smp_data = '0;
  wire na_valid;
  wire na_sol;
  wire [47:0] na_data;
  wire ct_valid;
  wire ct_sol;
  wire [31:0] ct_data;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [143:0] pt_in = '0;
  wire [143:0] pt_out;
  logic test_mode = 1'b0;
  logic test_se = 1'b0;
  logic [15:0] test_si = '0;
  wire [15:0] test_so;
  logic test_mbist_en = 1'b0;
  wire test_mbist_done;
  wire test_mbist_fail;

  tarnow_pse dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .clk_fab(clk_fab),
    .rst_core_n(rst_core_n),
    .rst_axi_n(rst_axi_n),
    .rst_fab_n(rst_fab_n),
    .smp_valid(smp_valid),
    .smp_sol(smp_sol),
    .smp_data(smp_data),
    .na_valid(na_valid),
    .na_sol(na_sol),
    .na_data(na_data),
    .ct_valid(ct_valid),
    .ct_sol(ct_sol),
    .ct_data(ct_data),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .pt_in(pt_in),
    .pt_out(pt_out),
    .test_mode(test_mode),
    .test_se(test_se),
    .test_si(test_si),
    .test_so(test_so),
    .test_mbist_en(test_mbist_en),
    .test_mbist_done(test_mbist_done),
    .test_mbist_fail(test_mbist_fail)
  );

  // clocks

  real period_ns = 7.843;
  longint core_edge = 0;
  longint fab_edge = 0;
  bit core_reset_at_edge = 1'b1;
  bit axi_reset_at_edge = 1'b1;
  bit fab_reset_at_edge = 1'b1;

  // clk_axi toggles on every clk_core rising edge, so its rising edges are the odd core edges
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_edge++;
      core_reset_at_edge = !rst_core_n;
      if (!clk_axi) axi_reset_at_edge = !rst_axi_n;
      clk_core = 1'b1;
      clk_axi = !clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      fab_edge++;
      fab_reset_at_edge = !rst_fab_n;
      clk_fab = 1'b1;
      #5.0;
      clk_fab = 1'b0;
      #5.0;
    end
  end

  // errors and the end of a run

  string test_name = "";
  int errors = 0;
  bit checking = 1'b0;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void report_error(input string message);
    errors++;
    $display("ERROR %s: core edge %0d (%0.1f ns): %s", test_name, core_edge, $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  initial begin
    real limit_us = 4000.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("ERROR %s: watchdog after %0.0f us", test_name, limit_us);
    $display("BENCH FAIL");
    $finish;
  end

  // register shadow

  typedef enum int {ENGINE_STOPPED, ENGINE_RUNNING, ENGINE_DRAINING, ENGINE_BIST} engine_t;

  engine_t engine = ENGINE_STOPPED;
  bit run_bit = 1'b0;
  bit [31:0] reg_shadow [bit [15:0]];
  bit [31:0] table_words [256][8];
  bit table_known [256][8];
  coef_table_t coefs;
  bit [21:0] expected_fail_map = '0;
  int expected_short = 0;
  int expected_extra = 0;
  bit short_count_open = 1'b0;
  bit line_error = 1'b0;

  function automatic void reset_shadow();
    config_t defaults = reset_config();
    reg_shadow[SHADOW_LEVEL] = 32'(defaults.shadow_level);
    reg_shadow[SAT_LEVEL] = 32'(defaults.sat_level);
    reg_shadow[T_SHADOW] = 32'(defaults.t_shadow);
    reg_shadow[T_SPEC] = 32'(defaults.t_spec);
    reg_shadow[NZ_FLOOR] = 32'(defaults.nz_floor);
    for (int i = 0; i < LIGHTS; i++)
      for (int c = 0; c < 3; c++) reg_shadow[light_address(i, c)] = 0;
    run_bit = 1'b0;
    expected_short = 0;
    expected_extra = 0;
    short_count_open = 1'b0;
    line_error = 1'b0;
    expected_fail_map = '0;
  endfunction

  function automatic bit [15:0] light_address(input int i, input int c);
    return LIGHT_BASE + 16'(16 * i + 4 * c);
  endfunction

  function automatic bit [15:0] table_address(input int copy, input int row, input int w);
    return TABLE_BASE + 16'(16'h2000 * copy + 32 * row + 4 * w);
  endfunction

  function automatic config_t shadow_config();
    config_t cfg;
    cfg.shadow_level = int'(reg_shadow[SHADOW_LEVEL][11:0]);
    cfg.sat_level = int'(reg_shadow[SAT_LEVEL][11:0]);
    cfg.t_shadow = int'(reg_shadow[T_SHADOW][11:0]);
    cfg.t_spec = int'(reg_shadow[T_SPEC][11:0]);
    cfg.nz_floor = int'(sign_extend(longint'(reg_shadow[NZ_FLOOR][11:0]), 12));
    for (int i = 0; i < LIGHTS; i++)
      for (int c = 0; c < 3; c++)
        cfg.light[i][c] = int'(sign_extend(longint'(reg_shadow[light_address(i, c)][11:0]), 12));
    return cfg;
  endfunction

  function automatic bit [31:0] merge_bytes(input bit [31:0] old, input bit [31:0] data, input bit [3:0] strb);
    bit [31:0] merged = old;
    for (int b = 0; b < 4; b++)
      if (strb[b]) merged[8 * b +: 8] = data[8 * b +: 8];
    return merged;
  endfunction

  function automatic void store_table_word(input int row, input int w, input bit [31:0] word);
    bit [31:0] words [8];
    coef_row_t row_coefs;
    table_words[row][w] = word;
    table_known[row][w] = 1'b1;
    words = table_words[row];
    row_from_words(words, row_coefs);
    coefs[row] = row_coefs;
  endfunction

  function automatic bit row_loaded(input int row);
    for (int w = 0; w < 8; w++)
      if (!table_known[row][w]) return 1'b0;
    return 1'b1;
  endfunction

  // streams and the line count

  longint run_from = NEVER;
  longint run_until = NEVER;
  bit bist_stop = 1'b0;
  bit line_open = 1'b0;
  int line_beats = 0;
  bit [95:0] line_data [PIXELS];
  int lines_since_start = 0;
  grad_line_t grad_previous;
  grad_line_t grad_before;
  int lines_done = 0;
  int both_pass_pixels = 0;
  int valid_pixels = 0;

  typedef struct {
    bit sol;
    bit [47:0] data;
    bit optional;
    bit odd;
    longint read_edge;
  } na_expect_t;

  typedef struct {
    bit sol;
    bit [31:0] data;
    bit optional;
  } ct_expect_t;

  na_expect_t na_expect [longint];
  ct_expect_t ct_expect [longint];
  bit [47:0] na_hold = '0;
  bit [31:0] ct_hold = '0;
  longint na_beats = 0;
  longint na_first_edge = -1;
  longint na_last_edge = -1;
  longint ct_beats = 0;
  longint ct_last_edge = -1;
  int na_latency = 0;

  samples_t line_samples [PIXELS];
  grad_line_t grad_current;
  longint line_end_edge = -1;

  function automatic void complete_line(input longint last_edge);
    samples_t samples;
    config_t cfg = shadow_config();
    pixel_t result;
    line_from_beats(line_data, line_samples);
    for (int x = 0; x < PIXELS; x++) begin
      na_expect_t entry;
      samples = line_samples[x];
      result = pixel(samples, cfg, coefs);
      if (result.valid) begin
        valid_pixels++;
        if (result.mask[2] != result.mask[1] && result.mask[1] != result.mask[0]) both_pass_pixels++;
        for (int k = 0; k < COPIES; k++)
          if (!row_loaded(int'(result.mask[k])))
            report_error($sformatf("bench: pixel %0d uses table row %02h, which was not loaded", x, result.mask[k]));
      end
      entry.sol = x == 0;
      entry.data = result.na;
      entry.optional = 1'b0;
      entry.odd = x % 2 == 1;
      entry.read_edge = last_edge + 4 + 2 * (x / 2);
      na_expect[last_edge + NA_DELAY + x] = entry;
      grad_current[x] = result.grad;
    end
    if (lines_since_start >= 1) begin
      for (int x = 0; x < PIXELS; x++) begin
        ct_expect_t entry;
        entry.sol = x == 0;
        if (lines_since_start >= 2) entry.data = ct_word(grad_before, grad_previous, grad_current, x);
        else entry.data = ct_word(grad_previous, grad_previous, grad_current, x);
        entry.optional = 1'b0;
        ct_expect[last_edge + NA_DELAY + CT_DELAY + x] = entry;
      end
    end
    for (int x = 0; x < PIXELS; x++) begin
      grad_before[x] = grad_previous[x];
      grad_previous[x] = grad_current[x];
    end
    if (lines_since_start < 2) lines_since_start++;
    lines_done++;
    line_end_edge = last_edge;
  endfunction

  // Error edges are the bench's, at the ports. The core may count an error a
  // few edges later, which only a read in those edges can tell.
  longint line_error_edge = -1;

  function automatic void note_line_error();
    line_error = line_error_next(line_error, 1'b1, 1'b0);
    line_error_edge = core_edge;
  endfunction

  function automatic void abandon_line();
    if (line_open) begin
      expected_short++;
      note_line_error();
      line_open = 1'b0;
    end
  endfunction

  always @(posedge clk_core) begin
    if (checking) begin
      if (core_edge == run_until) abandon_line();
      if (smp_valid && rst_core_n && !bist_stop && core_edge >= run_from && core_edge < run_until) begin
        if (smp_sol) begin
          abandon_line();
          line_open = 1'b1;
          line_beats = 0;
        end
        if (!line_open) begin
          expected_extra++;
          note_line_error();
        end else begin
          line_data[line_beats] = smp_data;
          line_beats++;
          if (line_beats == PIXELS) begin
            line_open = 1'b0;
            complete_line(core_edge);
          end
        end
      end
    end
  end

  // Drops what a reset or BIST entry discards. Outputs due up to edge keep_until
  // must still appear, those up to maybe_until may appear, and later ones never.
  function automatic void drop_outputs(input longint keep_until, input longint maybe_until);
    longint keys [$];
    foreach (na_expect[key]) keys.push_back(key);
    foreach (keys[k]) begin
      if (keys[k] > maybe_until) na_expect.delete(keys[k]);
      else if (keys[k] > keep_until) na_expect[keys[k]].optional = 1'b1;
    end
    keys.delete();
    foreach (ct_expect[key]) keys.push_back(key);
    foreach (keys[k]) begin
      if (keys[k] > maybe_until) ct_expect.delete(keys[k]);
      else if (keys[k] > keep_until) ct_expect[keys[k]].optional = 1'b1;
    end
  endfunction

  // output checks

  bit bist_phase = 1'b0;
  bit axi_busy = 1'b0;
  bit reset_clear_reported = 1'b0;

  function automatic void check_na();
    longint e = core_edge;
    if (na_expect.exists(e)) begin
      na_expect_t entry = na_expect[e];
      na_expect.delete(e);
      if (na_valid) begin
        if (na_sol !== entry.sol || na_data !== entry.data)
          report_error($sformatf("na beat: sol %b data %012h, expected sol %b data %012h",
                                 na_sol, na_data, entry.sol, entry.data));
        na_hold = na_data;
        na_beats++;
        if (na_first_edge < 0) na_first_edge = e;
        na_last_edge = e;
        if (entry.odd && int'(e - entry.read_edge) > na_latency) na_latency = int'(e - entry.read_edge);
      end else if (!entry.optional) begin
        report_error($sformatf("na beat missing, expected sol %b data %012h", entry.sol, entry.data));
      end else if (na_data !== na_hold) begin
        report_error($sformatf("na_data changed to %012h without na_valid", na_data));
      end
    end else if (na_valid) begin
      report_error($sformatf("unexpected na beat: sol %b data %012h", na_sol, na_data));
      na_hold = na_data;
    end else if (na_data !== na_hold) begin
      report_error($sformatf("na_data changed from %012h to %012h without na_valid", na_hold, na_data));
      na_hold = na_data;
    end
  endfunction

  function automatic void check_ct();
    longint e = core_edge;
    if (ct_expect.exists(e)) begin
      ct_expect_t entry = ct_expect[e];
      ct_expect.delete(e);
      if (ct_valid) begin
        if (ct_sol !== entry.sol || ct_data !== entry.data)
          report_error($sformatf("ct beat: sol %b data %08h, expected sol %b data %08h",
                                 ct_sol, ct_data, entry.sol, entry.data));
        ct_hold = ct_data;
        ct_beats++;
        ct_last_edge = e;
      end else if (!entry.optional) begin
        report_error($sformatf("ct beat missing, expected sol %b data %08h", entry.sol, entry.data));
      end else if (ct_data !== ct_hold) begin
        report_error($sformatf("ct_data changed to %08h without ct_valid", ct_data));
      end
    end else if (ct_valid) begin
      report_error($sformatf("unexpected ct beat: sol %b data %08h", ct_sol, ct_data));
      ct_hold = ct_data;
    end else if (ct_data !== ct_hold) begin
      report_error($sformatf("ct_data changed from %08h to %08h without ct_valid", ct_hold, ct_data));
      ct_hold = ct_data;
    end
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      // The core reset clears the valid bits. The output data registers need not
      // be cleared, so from reset on they must only hold until the next beat.
      if (core_reset_at_edge) begin
        if (!reset_clear_reported && (na_valid !== 1'b0 || ct_valid !== 1'b0)) begin
          report_error($sformatf("core reset leaves na_valid %b ct_valid %b", na_valid, ct_valid));
          reset_clear_reported = 1'b1;
        end
        na_hold = na_data;
        ct_hold = ct_data;
      end else begin
        reset_clear_reported = 1'b0;
        check_na();
        check_ct();
      end
      if (!bist_phase && (test_mbist_done !== 1'b0 || test_mbist_fail !== 1'b0))
        report_error("test_mbist_done or test_mbist_fail high outside memory BIST");
      if (core_edge[0] && (axi_reset_at_edge || (rst_axi_n && !axi_busy))) begin
        if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0)
          report_error($sformatf("AXI4-Lite ready or valid high while idle or in reset: aw %b w %b ar %b b %b r %b",
                                 s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      end
    end
  end

  // a sol bit marks a loaded beat, so it is low whenever its valid is low
  bit na_sol_reported = 1'b0;
  bit ct_sol_reported = 1'b0;

  always @(negedge clk_core) begin
    if (checking) begin
      if (na_valid !== 1'b1 && na_sol !== 1'b0) begin
        if (!na_sol_reported) report_error($sformatf("na_sol %b with na_valid %b", na_sol, na_valid));
        na_sol_reported = 1'b1;
      end else begin
        na_sol_reported = 1'b0;
      end
      if (ct_valid !== 1'b1 && ct_sol !== 1'b0) begin
        if (!ct_sol_reported) report_error($sformatf("ct_sol %b with ct_valid %b", ct_sol, ct_valid));
        ct_sol_reported = 1'b1;
      end else begin
        ct_sol_reported = 1'b0;
      end
    end
  end

  // The slave's outputs belong to clk_axi, so they change only at its rising
  // edges, and a ready seen between two of them is the one the next edge samples.
  realtime core_rise_time = 0.0;
  realtime axi_rise_time = -1.0;

  always @(posedge clk_core) core_rise_time = $realtime;
  always @(posedge clk_axi) axi_rise_time = $realtime;

  always @(s_axil_awready or s_axil_wready or s_axil_arready or s_axil_bvalid or s_axil_bresp or s_axil_rvalid or
           s_axil_rresp or s_axil_rdata) begin
    if (checking && $realtime != axi_rise_time)
      report_error($sformatf("AXI4-Lite outputs changed %0.3f ns after a clk_axi edge: aw %b w %b ar %b b %b r %b",
                             $realtime - axi_rise_time, s_axil_awready, s_axil_wready, s_axil_arready,
                             s_axil_bvalid, s_axil_rvalid));
  end

  // no ready from edge ready_quiet_from up to the edge before ready_quiet_until
  longint ready_quiet_from = NEVER;
  longint ready_quiet_until = NEVER;

  always @(negedge clk_core) begin
    if (checking && core_edge >= ready_quiet_from && core_edge < ready_quiet_until &&
        {s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b0)
      report_error($sformatf("ready with the core in reset or not yet back: aw %b w %b ar %b", s_axil_awready,
                             s_axil_wready, s_axil_arready));
  end

  task automatic wait_outputs();
    int guard = 0;
    while (na_expect.size() != 0 || ct_expect.size() != 0) begin
      @(negedge clk_core);
      guard++;
      if (guard > 3000) begin
        report_error($sformatf("%0d na and %0d ct beats never came", na_expect.size(), ct_expect.size()));
        na_expect.delete();
        ct_expect.delete();
      end
    end
  endtask

  // pass-through

  longint unsigned pt_state = 64'h0123_4567_89AB_CDEF;
  logic [143:0] pt_sampled [4];
  longint fab_ready_edge = NEVER;
  longint pt_checks = 0;
  longint pt_matches [4] = '{0, 0, 0, 0};

  function automatic logic [143:0] random_pt();
    logic [143:0] value;
    for (int w = 0; w < 5; w++) value[32 * w +: 32] = next_random(pt_state);
    return value;
  endfunction

  always @(posedge clk_fab) begin
    for (int k = 3; k > 0; k--) pt_sampled[k] = pt_sampled[k - 1];
    pt_sampled[0] = pt_in;
  end

  // pt_out after fabric edge F equals pt_in at edge F-1. After the reset rises
  // before edge F1, the synchronizer releases the first stage at F3.
  always @(negedge clk_fab) begin
    if (checking) begin
      if (fab_reset_at_edge || fab_edge < fab_ready_edge) begin
        if (pt_out !== '0) report_error($sformatf("pt_out %036h during or just after the fabric reset", pt_out));
      end else begin
        if (pt_out !== pt_sampled[1])
          report_error($sformatf("pt_out %036h, expected %036h", pt_out, pt_sampled[1]));
        pt_checks++;
        for (int k = 0; k < 4; k++)
          if (pt_out === pt_sampled[k]) pt_matches[k]++;
      end
    end
    pt_in = random_pt();
  end

  function automatic int pt_latency();
    for (int k = 0; k < 4; k++)
      if (pt_checks > 0 && pt_matches[k] == pt_checks) return k + 1;
    return -1;
  endfunction

  // resets

  longint axi_free_from = 0;
  longint axi_reset_from = NEVER;
  longint core_ready_from = NEVER;

  task automatic assert_core_reset();
    @(negedge clk_core);
    #1.3;
    rst_core_n = 1'b0;
    core_ready_from = NEVER;
    run_from = NEVER;
    run_until = NEVER;
    line_open = 1'b0;
    lines_since_start = 0;
    reset_shadow();
    if (engine != ENGINE_BIST) engine = ENGINE_STOPPED;
    drop_outputs(core_edge, core_edge);
  endtask

  // The core is ready from C3, or from C1 in scan mode, where the synchronizer
  // is bypassed. The slave samples at the first clk_axi edge after that.
  function automatic void set_core_ready();
    longint ready = test_mode ? core_edge + 1 : core_edge + 3;
    core_ready_from = ready + (ready % 2 == 1 ? 2 : 1);
  endfunction

  task automatic release_core_reset();
    @(negedge clk_core);
    #1.3;
    rst_core_n = 1'b1;
    set_core_ready();
  endtask

  task automatic assert_axi_reset();
    rst_axi_n = 1'b0;
    axi_reset_from = NEVER;
    axi_free_from = 0;
  endtask

  // the slave samples at A3, the third clk_axi edge after the release
  task automatic release_axi_reset();
    longint first = (core_edge % 2 == 0) ? core_edge + 1 : core_edge + 2;
    rst_axi_n = 1'b1;
    axi_reset_from = first + 4;
  endtask

  task automatic assert_fab_reset();
    @(negedge clk_fab);
    #2.1;
    rst_fab_n = 1'b0;
    fab_ready_edge = NEVER;
  endtask

  task automatic release_fab_reset();
    @(negedge clk_fab);
    #1.7;
    rst_fab_n = 1'b1;
    fab_ready_edge = fab_edge + 4;
  endtask

  // AXI4-Lite master

  typedef enum int {MODE_CHECK, MODE_CUT, MODE_FREE} axi_mode_t;

  typedef struct {
    bit lost;
    bit [1:0] resp;
    bit [31:0] rdata;
    longint handshake;
  } axi_result_t;

  longint axi_offer_edge = -1;
  longint axi_handshake_edge = -1;
  bit axi_loose = 1'b0;
  bit axi_at_once = 1'b0;

  function automatic longint axi_sample_from();
    longint from = axi_free_from;
    if (axi_reset_from > from) from = axi_reset_from;
    if (core_ready_from > from) from = core_ready_from;
    return from;
  endfunction

  task automatic axi_next_cycle();
    do @(negedge clk_core); while (!core_edge[0]);
  endtask

  function automatic bit [31:0] expected_status();
    return status_word(engine == ENGINE_STOPPED, engine == ENGINE_BIST, 1'b0, 1'b0, lines_since_start, line_error);
  endfunction

  int run_starts = 0;

  function automatic void set_run(input bit value, input longint handshake);
    if (value && !run_bit) begin
      run_starts++;
      run_from = handshake + 3;
      run_until = NEVER;
      lines_since_start = 0;
      line_error = line_error_next(line_error, 1'b0, 1'b1);
      engine = ENGINE_RUNNING;
    end else if (!value && run_bit) begin
      run_until = handshake + 3;
      engine = ENGINE_DRAINING;
    end
    run_bit = value;
  endfunction

  // Outcome of a transfer as the specification gives it, taken at its handshake;
  // apply also updates the shadow.
  function automatic void access_outcome(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                                         input bit [3:0] strb, input longint handshake, input bit apply,
                                         output bit [1:0] resp, output bit [31:0] rdata, output bit known);
    bit [15:0] word = {addr[15:2], 2'b00};
    bit stopped = engine == ENGINE_STOPPED;
    resp = OKAY;
    rdata = '0;
    known = 1'b1;
    if (word == CTRL) begin
      if (write) begin
        if (engine == ENGINE_BIST) resp = SLVERR;
        else if (apply && strb[0]) set_run(wdata[0], handshake);
      end else begin
        rdata = {31'b0, run_bit};
      end
    end else if (word == STATUS) begin
      if (write) resp = SLVERR;
      else begin
        rdata = expected_status();
        known = engine == ENGINE_STOPPED && !bist_phase;
      end
    end else if (word == LINE_ERRORS) begin
      if (write) resp = SLVERR;
      else begin
        rdata = {16'(expected_extra > 'hFFFF ? 'hFFFF : expected_extra),
                 16'(expected_short > 'hFFFF ? 'hFFFF : expected_short)};
        known = !short_count_open;
      end
    end else if (word == BIST_FAIL_MAP) begin
      if (write) resp = SLVERR;
      else rdata = {10'b0, expected_fail_map};
    end else if (reg_shadow.exists(word)) begin
      if (write) begin
        if (!stopped) resp = SLVERR;
        else if (apply) reg_shadow[word] = merge_bytes(reg_shadow[word], wdata, strb) & 32'hFFF;
      end else begin
        rdata = reg_shadow[word];
      end
    end else if (word >= TABLE_BASE && word < TABLE_END) begin
      int row = int'(word[12:5]);
      int w = int'(word[4:2]);
      if (!stopped) begin
        resp = SLVERR;
      end else if (write) begin
        if (apply) store_table_word(row, w, merge_bytes(table_words[row][w], wdata, strb) & 32'h3FFF_FFFF);
      end else begin
        rdata = table_words[row][w];
        known = table_known[row][w];
      end
    end else begin
      resp = SLVERR;
    end
    if (resp == SLVERR) begin
      rdata = '0;
      known = 1'b1;
    end
  endfunction

  function automatic bit axi_readies_are(input bit aw, input bit w, input bit ar);
    return s_axil_awready === aw && s_axil_wready === w && s_axil_arready === ar;
  endfunction

  // One transfer, checked cycle by cycle against the slave's timing: ready at
  // the first sampling edge, response valid at the third clk_axi edge after the
  // handshake, held until its ready.
  task automatic axi_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                            input bit [3:0] strb, input axi_mode_t mode, input int ready_delay,
                            output axi_result_t result);
    longint first_sample;
    longint handshake = NEVER;
    longint ready_edge = NEVER;
    bit [1:0] expected_resp = OKAY;
    bit [31:0] expected_rdata = '0;
    bit rdata_known = 1'b0;
    bit response_valid;
    string what = $sformatf("%s %04h", write ? "write" : "read", addr);
    int cycles = 0;
    result.lost = 1'b0;
    result.resp = OKAY;
    result.rdata = '0;
    result.handshake = -1;
    // With axi_at_once the valids rise in the cycle of the last response
    // handshake, so that the slave samples them at the first edge it may.
    if (!axi_at_once) axi_next_cycle();
    axi_busy = 1'b1;
    if (write) begin
      s_axil_awaddr = addr;
      s_axil_wdata = wdata;
      s_axil_wstrb = strb;
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_bready = ready_delay == 0;
    end else begin
      s_axil_araddr = addr;
      s_axil_arvalid = 1'b1;
      s_axil_rready = ready_delay == 0;
    end
    first_sample = core_edge + 2;
    forever begin
      axi_next_cycle();
      cycles++;
      if (!rst_axi_n || axi_reset_at_edge) begin
        result.lost = 1'b1;
        break;
      end
      response_valid = write ? s_axil_bvalid : s_axil_rvalid;
      if (handshake == NEVER) begin
        if (core_edge >= first_sample && core_edge >= axi_sample_from() &&
            (!axi_loose || s_axil_awready || s_axil_wready || s_axil_arready)) begin
          if (!axi_readies_are(write, write, !write) || s_axil_bvalid || s_axil_rvalid)
            report_error($sformatf("%s: ready expected after edge %0d: aw %b w %b ar %b", what, core_edge,
                                   s_axil_awready, s_axil_wready, s_axil_arready));
          axi_offer_edge = core_edge;
          handshake = core_edge + 2;
        end else begin
          if (!axi_readies_are(0, 0, 0) || s_axil_bvalid || s_axil_rvalid)
            report_error($sformatf("%s: ready or valid too early: aw %b w %b ar %b", what,
                                   s_axil_awready, s_axil_wready, s_axil_arready));
          if (cycles > 600) begin
            report_error($sformatf("%s: never accepted", what));
            break;
          end
        end
      end else if (core_edge == handshake) begin
        if (!axi_readies_are(0, 0, 0) || response_valid)
          report_error($sformatf("%s: ready held or response early after the handshake", what));
        if (write) begin
          s_axil_awvalid = 1'b0;
          s_axil_wvalid = 1'b0;
          s_axil_awaddr = 16'(next_random(pt_state));
          s_axil_wdata = next_random(pt_state);
        end else begin
          s_axil_arvalid = 1'b0;
          s_axil_araddr = 16'(next_random(pt_state));
        end
        result.handshake = handshake;
        axi_handshake_edge = handshake;
        access_outcome(write, addr, wdata, strb, handshake, mode == MODE_CHECK, expected_resp, expected_rdata,
                       rdata_known);
        if (mode == MODE_CUT) begin
          expected_resp = SLVERR;
          expected_rdata = '0;
          rdata_known = 1'b1;
        end
        ready_edge = handshake + 8 + 2 * ready_delay;
      end else if (core_edge < handshake + 6) begin
        if (!axi_readies_are(0, 0, 0) || s_axil_bvalid || s_axil_rvalid)
          report_error($sformatf("%s: response before the third clk_axi edge after the handshake", what));
      end else if (core_edge < ready_edge) begin
        bit [1:0] resp = write ? s_axil_bresp : s_axil_rresp;
        if (!response_valid || !axi_readies_are(0, 0, 0) || (write ? s_axil_rvalid : s_axil_bvalid))
          report_error($sformatf("%s: response valid %b at edge %0d, handshake %0d", what, response_valid,
                                 core_edge, handshake));
        if (core_edge == handshake + 6) begin
          result.resp = resp;
          result.rdata = write ? '0 : s_axil_rdata;
        end else if (resp !== result.resp || (!write && s_axil_rdata !== result.rdata)) begin
          report_error($sformatf("%s: response changed before its ready", what));
        end
        if (core_edge == ready_edge - 2) begin
          if (write) s_axil_bready = 1'b1;
          else s_axil_rready = 1'b1;
        end
      end else begin
        if (response_valid || !axi_readies_are(0, 0, 0))
          report_error($sformatf("%s: after the response handshake: valid %b, aw %b w %b ar %b", what,
                                 response_valid, s_axil_awready, s_axil_wready, s_axil_arready));
        axi_free_from = ready_edge + 2;
        break;
      end
    end
    if (write) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
    end else begin
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
    end
    axi_busy = 1'b0;
    if (!result.lost && mode != MODE_FREE && handshake != NEVER) begin
      if (result.resp !== expected_resp)
        report_error($sformatf("%s: response %0d, expected %0d", what, result.resp, expected_resp));
      else if (!write && rdata_known && result.rdata !== expected_rdata)
        report_error($sformatf("%s: read %08h, expected %08h", what, result.rdata, expected_rdata));
    end
  endtask

  // Every transfer runs in this one process, so that its checks are compiled once.
  typedef struct {
    bit write;
    bit [15:0] addr;
    bit [31:0] wdata;
    bit [3:0] strb;
    axi_mode_t mode;
    int ready_delay;
  } axi_request_t;

  axi_request_t axi_request;
  axi_result_t axi_answer;
  bit axi_pending = 1'b0;

  initial begin
    forever begin
      wait (axi_pending);
      axi_access(axi_request.write, axi_request.addr, axi_request.wdata, axi_request.strb, axi_request.mode,
                 axi_request.ready_delay, axi_answer);
      axi_pending = 1'b0;
    end
  end

  task automatic axi_transfer(input bit write, input bit [15:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                              input axi_mode_t mode, input int ready_delay, output axi_result_t result);
    wait (!axi_pending);
    axi_request.write = write;
    axi_request.addr = addr;
    axi_request.wdata = wdata;
    axi_request.strb = strb;
    axi_request.mode = mode;
    axi_request.ready_delay = ready_delay;
    axi_pending = 1'b1;
    wait (!axi_pending);
    result = axi_answer;
  endtask

  task automatic axi_write(input bit [15:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hF,
                           input int ready_delay = 0);
    axi_result_t result;
    axi_transfer(1'b1, addr, data, strb, MODE_CHECK, ready_delay, result);
  endtask

  task automatic axi_read(input bit [15:0] addr, input int ready_delay = 0);
    axi_result_t result;
    axi_transfer(1'b0, addr, '0, 4'h0, MODE_CHECK, ready_delay, result);
  endtask

  task automatic axi_read_value(input bit [15:0] addr, output bit [31:0] data);
    axi_result_t result;
    axi_transfer(1'b0, addr, '0, 4'h0, MODE_FREE, 0, result);
    if (result.resp != OKAY) report_error($sformatf("read %04h: SLVERR", addr));
    data = result.rdata;
  endtask

  bit drain_flag_reported = 1'b0;

  task automatic wait_drained();
    bit [31:0] status;
    for (int poll = 0; poll < 300; poll++) begin
      axi_read_value(STATUS, status);
      if (status[6] !== line_error && !drain_flag_reported) begin
        report_error($sformatf("STATUS %08h while draining, expected LINE_ERROR %b", status, line_error));
        drain_flag_reported = 1'b1;
      end
      if (status[0]) begin
        if (engine != ENGINE_BIST) engine = ENGINE_STOPPED;
        return;
      end
    end
    report_error("DRAINED never set");
  endtask

  task automatic check_status(input bit [31:0] expected);
    bit [31:0] status;
    if (expected[6] != line_error)
      report_error($sformatf("bench: STATUS expected as %08h, but the model holds LINE_ERROR %b", expected,
                             line_error));
    axi_read_value(STATUS, status);
    if (status !== expected) report_error($sformatf("STATUS %08h, expected %08h", status, expected));
  endtask

  // LINE_ERROR alone, for reads while lines stream
  task automatic check_line_error(input bit expected, input string when);
    bit [31:0] status;
    if (expected != line_error)
      report_error($sformatf("bench: LINE_ERROR expected %b %s, but the model holds %b", expected, when, line_error));
    axi_read_value(STATUS, status);
    if (status[6] !== expected)
      report_error($sformatf("STATUS %08h %s, expected LINE_ERROR %b", status, when, expected));
  endtask

  // configuration

  config_t target;
  coef_table_t full_coefs;

  function automatic void choose_config(input real tilt_deg, input int shadow_level, input int sat_level,
                                        input int t_shadow, input int t_spec, input int nz_floor,
                                        input int unsigned filler_seed);
    light_t light;
    target = reset_config();
    ring_lights(tilt_deg, light);
    target.light = light;
    target.shadow_level = shadow_level;
    target.sat_level = sat_level;
    target.t_shadow = t_shadow;
    target.t_spec = t_spec;
    target.nz_floor = nz_floor;
    build_table(light, filler_seed, full_coefs);
  endfunction

  task automatic load_config();
    axi_write(SHADOW_LEVEL, 32'(target.shadow_level));
    axi_write(SAT_LEVEL, 32'(target.sat_level));
    axi_write(T_SHADOW, 32'(target.t_shadow));
    axi_write(T_SPEC, 32'(target.t_spec));
    axi_write(NZ_FLOOR, 32'(target.nz_floor) & 32'hFFF);
    for (int i = 0; i < LIGHTS; i++)
      for (int c = 0; c < 3; c++) axi_write(light_address(i, c), 32'(target.light[i][c]) & 32'hFFF);
  endtask

  // Rows of all three copies, written through the three windows in turn
  task automatic load_rows(input bit [255:0] rows);
    for (int row = 0; row < 256; row++)
      if (rows[row]) begin
        coef_row_t row_coefs = full_coefs[row];
        for (int w = 0; w < 8; w++) axi_write(table_address((row + w) % 3, row, w), table_word(row_coefs, w));
      end
  endtask

  // scenes

  samples_t scene [12][PIXELS];
  longint unsigned stim_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [255:0] rows_for(input int first, input int count);
    bit [255:0] rows = '0;
    for (int index = first; index < first + count; index++)
      for (int x = 0; x < PIXELS; x++) begin
        samples_t samples = scene[index][x];
        pixel_t result = pixel(samples, target, full_coefs);
        if (result.valid)
          for (int k = 0; k < COPIES; k++) rows[result.mask[k]] = 1'b1;
      end
    return rows;
  endfunction

  samples_t line_buffer [PIXELS];

  function automatic void make_textured(input int index, input int line_index);
    light_t light = target.light;
    textured_line(stim_state, light, line_index, line_buffer);
    for (int x = 0; x < PIXELS; x++) scene[index][x] = line_buffer[x];
  endfunction

  function automatic void make_plain(input int index);
    light_t light = target.light;
    plain_line(stim_state, light, line_buffer);
    for (int x = 0; x < PIXELS; x++) scene[index][x] = line_buffer[x];
  endfunction

  function automatic bit [95:0] noise_beat();
    return {next_random(stim_state), next_random(stim_state), next_random(stim_state)};
  endfunction

  // beat j carries light j / 128 of pixels 8 (j mod 128) to 8 (j mod 128) + 7
  function automatic bit [95:0] scene_beat(input int index, input int beat);
    bit [95:0] data;
    for (int t = 0; t < 8; t++) data[12 * t +: 12] = scene[index][8 * (beat % 128) + t][beat / 128][11:0];
    return data;
  endfunction

  task automatic drive_beat(input bit valid, input bit sol, input bit [95:0] data);
    @(negedge clk_core);
    smp_valid = valid;
    smp_sol = sol;
    smp_data = data;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) drive_beat(1'b0, next_random(stim_state) % 2 == 0, noise_beat());
  endtask

  // Beats first to beats-1 of a scene line; a gap cycle leaves smp_valid low
  // with noise on the other inputs.
  task automatic send_line(input int index, input int gap_percent = 0, input int beats = PIXELS,
                           input int first = 0);
    for (int beat = first; beat < beats; beat++) begin
      while (gap_percent > 0 && random_range(stim_state, 0, 99) < gap_percent)
        drive_beat(1'b0, next_random(stim_state) % 2 == 0, noise_beat());
      drive_beat(1'b1, beat == 0, scene_beat(index, beat));
    end
  endtask

  // Waits for the handshake of the write that sets RUN, then offers a line
  // start one edge before it may be taken, which must be ignored.
  task automatic wait_run_start();
    int starts = run_starts;
    wait (run_starts != starts);
    if (core_edge != run_from - 3) report_error("bench: RUN handshake seen late");
    drive_beat(1'b1, 1'b1, noise_beat());
  endtask

  task automatic run_lines(input int first, input int count);
    if (run_bit) begin
      for (int index = first; index < first + count; index++) send_line(index);
      idle(1);
      return;
    end
    fork
      axi_write(CTRL, 32'h1);
      begin
        wait_run_start();
        for (int index = first; index < first + count; index++) send_line(index);
        idle(1);
      end
    join
  endtask

  task automatic stop_and_drain();
    axi_write(CTRL, 32'h0);
    wait_drained();
  endtask

  // model sanity

  coef_table_t check_coefs;

  // The model must return the normal and albedo of noise-free Lambertian
  // pixels to within a few units.
  function automatic void check_model();
    config_t cfg;
    light_t light;
    samples_t samples;
    pixel_t result;
    real normal [3];
    int worst = 0;
    cfg = reset_config();
    ring_lights(45.0, light);
    cfg.light = light;
    build_table(light, 0, check_coefs);
    for (int slope = 0; slope <= 40; slope += 8)
      for (int azimuth = 0; azimuth < 360; azimuth += 40) begin
        unit_normal(real'(slope), real'(azimuth), normal);
        lambert(light, normal, 3000.0, samples);
        result = pixel(samples, cfg, check_coefs);
        for (int c = 0; c < 3; c++) begin
          int deviation = result.n[c] - int'($floor(normal[c] * 1024.0 + 0.5));
          if (deviation < 0) deviation = -deviation;
          if (deviation > worst) worst = deviation;
        end
        if (result.albedo < 2970 || result.albedo > 3030)
          report_error($sformatf("model: albedo %0d for 3000", result.albedo));
      end
    if (worst > 4) report_error($sformatf("model: normal off by %0d units", worst));
  endfunction

  // run start

  task automatic start_run();
    check_model();
    reset_shadow();
    for (int row = 0; row < 256; row++)
      for (int w = 0; w < 8; w++) begin
        table_words[row][w] = '0;
        table_known[row][w] = 1'b0;
      end
    repeat (3) @(negedge clk_core);
    checking = 1'b1;
    fork
      release_fab_reset();
      begin
        @(negedge clk_core);
        #2.0;
        release_axi_reset();
        repeat (4) @(negedge clk_core);
        release_core_reset();
      end
    join_none
    axi_read(STATUS);
    axi_read(CTRL);
  endtask

  // directed pixels

  function automatic pixel_t model_pixel(input samples_t samples);
    return pixel(samples, target, full_coefs);
  endfunction

  // The model with one rule changed, to show that a directed pixel tells the
  // rule apart: ties to the higher index in one pass, or a zero excess counted
  // as a candidate, or candidates taken from every light.
  function automatic bit [47:0] variant_na(input samples_t samples, input int tie_high_pass,
                                           input bit zero_candidate, input bit any_light);
    longint g [3];
    residuals_t r;
    residuals_t e;
    bit [7:0] mask;
    int worst;
    longint s;
    int n [3];
    int albedo;
    mask = first_mask(samples, target);
    if (popcount(mask) < 3) return '0;
    fit(mask, full_coefs[mask], samples, g);
    for (int pass = 1; pass <= REFITS; pass++) begin
      residuals(g, samples, target, r, e);
      worst = -1;
      if (popcount(mask) >= 4)
        for (int i = 0; i < LIGHTS; i++)
          if ((mask[i] || any_light) && (e[i] > 0 || (zero_candidate && e[i] == 0)))
            if (worst < 0 || e[i] > e[worst] || (pass == tie_high_pass && e[i] == e[worst])) worst = i;
      if (worst >= 0) mask[worst] = 1'b0;
      fit(mask, full_coefs[mask], samples, g);
    end
    normalize(g, s, n, albedo);
    return na_word(n, albedo);
  endfunction

  // The pixel as it would leave if the first fit took the coefficients of
  // another row, left at the pins of copy 0 by an earlier read.
  function automatic bit [47:0] stale_first_fit_na(input samples_t samples, input int stale_row);
    longint g [3];
    residuals_t r;
    residuals_t e;
    bit [7:0] mask;
    int worst;
    longint s;
    int n [3];
    int albedo;
    mask = first_mask(samples, target);
    if (popcount(mask) < 3) return '0;
    fit(mask, full_coefs[stale_row], samples, g);
    for (int pass = 1; pass <= REFITS; pass++) begin
      residuals(g, samples, target, r, e);
      worst = rejected_light(mask, e);
      if (worst >= 0) mask[worst] = 1'b0;
      fit(mask, full_coefs[mask], samples, g);
    end
    normalize(g, s, n, albedo);
    return na_word(n, albedo);
  endfunction

  function automatic bit tie_in_pass(input samples_t samples, input int pass_wanted);
    pixel_t result = model_pixel(samples);
    longint g [3];
    residuals_t r;
    residuals_t e;
    int best = 0;
    int count = 0;
    bit [7:0] mask = result.mask[pass_wanted - 1];
    g = result.g[pass_wanted - 1];
    residuals(g, samples, target, r, e);
    if (popcount(mask) < 4) return 1'b0;
    for (int i = 0; i < LIGHTS; i++)
      if (mask[i] && e[i] > best) best = e[i];
    for (int i = 0; i < LIGHTS; i++)
      if (mask[i] && e[i] == best && best > 0) count++;
    return count >= 2;
  endfunction

  function automatic int max_excess(input samples_t samples, input int pass_wanted);
    pixel_t result = model_pixel(samples);
    longint g [3];
    residuals_t r;
    residuals_t e;
    int best = -100000;
    bit [7:0] mask = result.mask[pass_wanted - 1];
    g = result.g[pass_wanted - 1];
    residuals(g, samples, target, r, e);
    for (int i = 0; i < LIGHTS; i++)
      if (mask[i] && e[i] > best) best = e[i];
    return best;
  endfunction

  function automatic void lit_pixel(input real slope, input real azimuth, input real albedo,
                                    output samples_t samples);
    real normal [3];
    light_t light = target.light;
    unit_normal(slope, azimuth, normal);
    lambert(light, normal, albedo, samples);
  endfunction

  // runs

  // pass-through input at each fabric edge of the workload, for its stimulus report
  realtime pt_edge_times [$];
  logic [143:0] pt_edge_changes [$];

  task automatic run_workload();
    real pixels_per_cycle;
    longint stream_start_edge;
    real peak_start_ns;
    real peak_end_ns;
    int lines_before;
    int both_before;
    int valid_before;
    int window_pixels;
    int window_both;
    int pt_edges = 0;
    int pt_held = 0;
    longint pt_bit_changes = 0;
    logic [143:0] pt_changed = '0;
    choose_config(45.0, 64, 4000, 90, 120, 40, 32'h5EED_0001);
    for (int index = 0; index < 5; index++) make_textured(index, index);
    start_run();
    fork
      begin
        logic [143:0] pt_before = pt_in;
        forever begin
          @(posedge clk_fab);
          pt_edge_times.push_back($realtime);
          pt_edge_changes.push_back(pt_in ^ pt_before);
          pt_before = pt_in;
        end
      end
    join_none
    load_config();
    load_rows(rows_for(0, 5));
    lines_before = lines_done;
    both_before = both_pass_pixels;
    valid_before = valid_pixels;
    run_lines(0, 5);
    stream_start_edge = run_from;
    wait_outputs();
    peak_start_ns = (real'(stream_start_edge) - 0.5) * period_ns;
    peak_end_ns = (real'(ct_last_edge) - 0.5) * period_ns;

    // rejection and pass-through stimulus inside the peak window
    window_pixels = (lines_done - lines_before) * PIXELS;
    window_both = both_pass_pixels - both_before;
    if (window_both * 10 < window_pixels * 8)
      report_error($sformatf("bench: only %0d of %0d pixels reject in both passes", window_both, window_pixels));
    $display("workload: %0d of %0d pixels of the peak window (%0.1f%%, %0d valid) reject in both refit passes",
             window_both, window_pixels, 100.0 * window_both / window_pixels, valid_pixels - valid_before);
    foreach (pt_edge_times[k])
      if (pt_edge_times[k] >= peak_start_ns && pt_edge_times[k] <= peak_end_ns) begin
        pt_edges++;
        if (pt_edge_changes[k] == '0) pt_held++;
        pt_changed |= pt_edge_changes[k];
        pt_bit_changes += $countones(pt_edge_changes[k]);
      end
    if (pt_edges == 0 || pt_held != 0 || pt_changed != '1)
      report_error($sformatf("bench: pt_in held over %0d of %0d fabric cycles, %0d bits never changed",
                             pt_held, pt_edges, 144 - $countones(pt_changed)));
    $display("workload: pt_in unchanged in %0d of %0d fabric cycles of the peak window, %0d of 144 bits changed, %0.1f bits a cycle",
             pt_held, pt_edges, $countones(pt_changed), real'(pt_bit_changes) / real'(pt_edges));
    stop_and_drain();
    check_status(32'h21);
    axi_read(LINE_ERRORS);
    pixels_per_cycle = real'(na_beats) / real'(na_last_edge - na_first_edge + 1);
    if (na_beats != 5 * PIXELS || ct_beats != 4 * PIXELS || pixels_per_cycle < 1.0)
      report_error($sformatf("%0d pixels and %0d curvature words at %0.4f a cycle", na_beats, ct_beats,
                             pixels_per_cycle));
    $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle);
    $display("FIGURE na_latency_cycles %0d", na_latency);
    $display("FIGURE pt_latency_cycles %0d", pt_latency());
    // window of the sustained stream, from its first beat to its last curvature word
    $display("FIGURE peak_start_ns %0.1f", peak_start_ns);
    $display("FIGURE peak_end_ns %0.1f", peak_end_ns);
  endtask

  task automatic run_resets();
    axi_result_t result;
    longint handshake;
    int base;
    choose_config(45.0, 64, 4000, 90, 120, 40, 32'h5EED_0002);
    for (int index = 0; index < 3; index++) make_textured(index, index);
    start_run();
    load_config();
    load_rows(rows_for(0, 3));
    axi_write(table_address(0, 8'h81, 3), 32'h1555_5555);

    // an extra beat before the lines sets LINE_ERROR, which only the core reset clears
    fork
      axi_write(CTRL, 32'h1);
      begin
        wait_run_start();
        drive_beat(1'b1, 1'b0, noise_beat());
        idle(1);
      end
    join
    check_line_error(1'b1, "after an extra beat");

    // core reset in the middle of line 1, with a write offered from the first cycle after it
    fork
      run_lines(0, 3);
      begin
        wait (lines_done == 1);
        repeat (400) @(negedge clk_core);
        check_line_error(1'b1, "in the line before the core reset");
        assert_core_reset();
        repeat (5) @(negedge clk_core);
        fork
          release_core_reset();
          axi_write(SHADOW_LEVEL, 32'(target.shadow_level));
        join
      end
    join
    check_status(32'h1);
    axi_read(CTRL);
    axi_read(LINE_ERRORS);
    axi_read(T_SPEC);
    axi_read(light_address(3, 1));
    load_config();
    run_lines(0, 3);
    wait_outputs();
    drive_beat(1'b1, 1'b0, noise_beat());
    idle(1);

    // AXI reset alone while lines stream, after the handshake of a read
    base = lines_done;
    fork
      run_lines(1, 2);
      begin
        wait (lines_done == base + 1);
        repeat (200) @(negedge clk_core);
        fork
          axi_transfer(1'b0, T_SHADOW, '0, 4'h0, MODE_FREE, 0, result);
          begin
            handshake = axi_handshake_edge;
            wait (axi_handshake_edge != handshake);
            #3.0;
            assert_axi_reset();
          end
        join
        if (!result.lost) report_error("bench: read not cut by the AXI reset");
        repeat (3) @(negedge clk_core);
        #2.9;
        fork
          release_axi_reset();
          axi_read(T_SHADOW);
        join
        axi_read(light_address(7, 2));
        check_line_error(1'b1, "after the AXI reset");
      end
    join
    wait_outputs();

    // fabric reset alone while lines stream
    base = lines_done;
    fork
      run_lines(0, 2);
      begin
        wait (lines_done == base + 1);
        repeat (300) @(negedge clk_core);
        assert_fab_reset();
        repeat (7) @(negedge clk_fab);
        release_fab_reset();
      end
    join
    wait_outputs();
    stop_and_drain();
    check_status(32'h61);

    // core reset one to five cycles after the handshake of a read: SLVERR while
    // the core has not answered, and the core's own answer once it has (the
    // reset then falls after the fifth core edge from the handshake)
    for (int delay = 1; delay <= 5; delay++) begin
      fork
        axi_transfer(1'b0, delay % 2 == 1 ? table_address(delay % 3, 8'h81, 3) : T_SPEC, '0, 4'h0,
                     delay <= 4 ? MODE_CUT : MODE_CHECK, 0, result);
        begin
          handshake = axi_handshake_edge;
          wait (axi_handshake_edge != handshake);
          repeat (delay - 1) @(negedge clk_core);
          assert_core_reset();
          repeat (12) @(negedge clk_core);
          release_core_reset();
        end
      join
    end
    axi_read(table_address(2, 8'h81, 3));

    // core reset after the slave offered a table write: the write is cut and changes nothing
    fork
      axi_transfer(1'b1, table_address(0, 8'h81, 3), 32'h2AAA_AAAA, 4'hF, MODE_CUT, 0, result);
      begin
        handshake = axi_offer_edge;
        wait (axi_offer_edge != handshake);
        #1.3;
        rst_core_n = 1'b0;
        core_ready_from = NEVER;
        reset_shadow();
        repeat (12) @(negedge clk_core);
        release_core_reset();
      end
    join
    axi_read(table_address(1, 8'h81, 3));
    axi_read(CTRL);

    // Scan mode takes the port resets round the synchronizers, so the first
    // pass-through stage loads at the first fabric edge after the release.
    test_mode = 1'b1;
    assert_fab_reset();
    assert_axi_reset();
    assert_core_reset();
    repeat (6) @(negedge clk_core);
    release_axi_reset();
    axi_reset_from = 0;
    release_core_reset();
    core_ready_from = 0;
    @(negedge clk_fab);
    #1.7;
    rst_fab_n = 1'b1;
    fab_ready_edge = fab_edge + 2;
    axi_loose = 1'b1;
    axi_read(STATUS);
    axi_loose = 1'b0;
    axi_write(T_SPEC, 32'h0000_0246);
    axi_read(T_SPEC);

    // core reset alone in scan mode, with a read offered in the first cycle after it
    assert_core_reset();
    repeat (4) @(negedge clk_core);
    fork
      release_core_reset();
      axi_read(T_SPEC);
    join
    axi_write(T_SPEC, 32'h0000_0135);

    // A core reset pulse between two core edges, three edges after the
    // handshake of a read. No edge samples it, and the read still ends with
    // SLVERR while the configuration returns to its reset values.
    fork
      axi_transfer(1'b0, T_SPEC, '0, 4'h0, MODE_CUT, 0, result);
      begin
        handshake = axi_handshake_edge;
        wait (axi_handshake_edge != handshake);
        repeat (3) @(negedge clk_core);
        #0.6;
        rst_core_n = 1'b0;
        reset_shadow();
        lines_since_start = 0;
        #1.5;
        rst_core_n = 1'b1;
        set_core_ready();
      end
    join
    axi_read(T_SPEC);
    axi_read(CTRL);
    repeat (10) @(negedge clk_fab);
    test_mode = 1'b0;

    // core reset against a read or a table write held or offered at the slave
    run_core_reset_at_transfers();
  endtask

  task automatic run_lines_errors();
    choose_config(40.0, 0, 3900, 150, 150, 30, 32'h5EED_0003);
    for (int index = 0; index < 4; index++) make_plain(index);
    for (int index = 4; index < 7; index++) make_textured(index, index);
    // dark spots: all samples zero, a valid pixel with s = 0
    for (int x = 100; x < 1000; x += 97) scene[2][x] = '{0, 0, 0, 0, 0, 0, 0, 0};
    start_run();
    load_config();
    load_rows(rows_for(0, 7));
    fork
      axi_write(CTRL, 32'h1);
      begin
        wait_run_start();
        repeat (5) drive_beat(1'b1, 1'b0, noise_beat());
        send_line(0, 20);
        send_line(1, 0, 300);
        send_line(2);
        send_line(3, 0, PIXELS);
        repeat (7) drive_beat(1'b1, 1'b0, noise_beat());
        send_line(4, 5);
        send_line(5, 0, PIXELS - 1);
        drive_beat(1'b1, 1'b1, noise_beat());
        send_line(5);
        idle(40);
        send_line(6, 30);
        send_line(0, 0, 600);
        idle(1);
      end
    join
    wait_outputs();
    if (expected_extra != 12 || expected_short != 3)
      report_error($sformatf("bench: %0d extra beats and %0d short lines", expected_extra, expected_short));
    axi_read(LINE_ERRORS);
    fork
      axi_write(CTRL, 32'h0);
      send_line(1, 0, 400);
    join
    idle(1);
    wait_drained();
    repeat (20) drive_beat(1'b1, 1'b0, noise_beat());
    drive_beat(1'b1, 1'b1, noise_beat());
    idle(1);
    wait_outputs();
    if (expected_extra != 12 || expected_short != 5)
      report_error($sformatf("bench: %0d extra beats and %0d short lines", expected_extra, expected_short));
    axi_read(LINE_ERRORS);
    check_status(32'h61);

    // each kind of line error alone, after a start that clears LINE_ERROR
    for (int kind = 0; kind < 3; kind++) begin
      fork
        axi_write(CTRL, 32'h1);
        begin
          wait_run_start();
          send_line(4);
          idle(1);
        end
      join
      check_line_error(1'b0, "after the write that sets RUN");
      case (kind)
        0: begin
          send_line(5, 0, 400);
          send_line(5);
          idle(1);
          check_line_error(1'b1, "after a line that follows a short line");
          stop_and_drain();
          check_status(32'h61);
        end
        1: begin
          fork
            axi_write(CTRL, 32'h0);
            send_line(5, 0, 700);
          join
          idle(1);
          wait_drained();
          check_status(32'h51);
          axi_write(CTRL, 32'h0);
          axi_read(STATUS);
        end
        default: begin
          drive_beat(1'b1, 1'b0, noise_beat());
          send_line(5);
          idle(1);
          check_line_error(1'b1, "after a line that follows an extra beat");
          stop_and_drain();
          check_status(32'h61);
        end
      endcase
      wait_outputs();
      axi_read(LINE_ERRORS);
    end

    // Reads of STATUS or LINE_ERRORS that return the value at edge H+2, with
    // an extra beat taken offset edges before that. LINE_ERROR must read set
    // exactly when the count includes the beat, and the next read set.
    begin
      string flag_seen = "";
      string count_seen = "";
      string flag_wanted;
      int first_set;
      int next_clear = 0;
      for (int offset = -1; offset <= 5; offset++)
        for (int kind = 0; kind < 2; kind++) begin
          axi_result_t result;
          longint start;
          int extra_before;
          bit [31:0] status;
          fork
            axi_write(CTRL, 32'h1);
            begin
              wait_run_start();
              idle(1);
            end
          join
          extra_before = expected_extra;
          axi_next_cycle();
          start = core_edge;
          fork
            axi_transfer(1'b0, kind == 0 ? STATUS : LINE_ERRORS, '0, 4'h0, MODE_FREE, 0, result);
            begin
              repeat (6 - offset) @(negedge clk_core);
              drive_beat(1'b1, 1'b0, noise_beat());
              idle(1);
            end
          join
          if (result.handshake != start + 6 || line_error_edge != start + 8 - offset)
            report_error($sformatf("bench: read handshake at %0d and extra beat at %0d, expected %0d and %0d",
                                   result.handshake, line_error_edge, start + 6, start + 8 - offset));
          if (result.resp !== OKAY)
            report_error($sformatf("read %04h: response %0d", kind == 0 ? STATUS : LINE_ERRORS, result.resp));
          if (kind == 0) begin
            flag_seen = {flag_seen, result.rdata[6] ? "1" : "0"};
          end else begin
            count_seen = {count_seen, result.rdata[31:16] == 16'(extra_before + 1) ? "1" : "0"};
            if (result.rdata[31:16] != 16'(extra_before) && result.rdata[31:16] != 16'(extra_before + 1))
              report_error($sformatf("LINE_ERRORS %08h, expected %0d or %0d extra beats", result.rdata, extra_before,
                                     extra_before + 1));
          end
          axi_read_value(STATUS, status);
          if (status[6] !== 1'b1) next_clear++;
          stop_and_drain();
        end

      // clear up to the value at the beat's edge, then set from one of the next five on
      first_set = -1;
      for (int k = flag_seen.len() - 1; k >= 0; k--)
        if (flag_seen[k] == "1") first_set = k - 1;
      flag_wanted = "";
      for (int offset = -1; offset <= 5; offset++)
        flag_wanted = {flag_wanted, (first_set > 0 && offset >= first_set) ? "1" : "0"};
      if (flag_seen != count_seen)
        report_error($sformatf("reads of the value -1 to 5 edges after an extra beat: LINE_ERROR %s, count %s",
                               flag_seen, count_seen));
      if (first_set < 1 || flag_seen != flag_wanted)
        report_error($sformatf("reads of the value -1 to 5 edges after an extra beat: LINE_ERROR %s, %s",
                               flag_seen, "expected clear at -1 and 0, then set from one offset on"));
      else
        $display("lines: LINE_ERROR and the extra-beat count first read set %0d edges after the beat", first_set);
      if (next_clear != 0)
        report_error($sformatf("STATUS read after the one at the edge: LINE_ERROR clear in %0d of 14", next_clear));
    end
  endtask

  task automatic run_config_stream();
    real pixels_per_cycle;
    int base;
    choose_config(45.0, 64, 4000, 90, 120, 40, 32'h5EED_0004);
    for (int index = 0; index < 4; index++) make_textured(index, index + 7);
    start_run();
    load_config();
    load_rows(rows_for(0, 4));
    axi_write(table_address(1, 8'h18, 5), 32'h1234_5678);
    fork
      run_lines(0, 4);
      begin
        wait (lines_done == 1);
        repeat (300) @(negedge clk_core);
        if (!line_open) report_error("bench: configuration not in the middle of a line");
        axi_write(table_address(0, 8'h18, 5), 32'h0765_4321);
        axi_write(T_SHADOW, 32'h0000_0123);
        axi_read(table_address(1, 8'h18, 5));
        axi_write(light_address(2, 0), 32'h0000_0555);
        axi_read(T_SHADOW);
        axi_read(CTRL);
        axi_read(table_address(2, 8'hFF, 0));
        axi_write(table_address(2, 8'hFF, 0), 32'h0);
        check_status(32'h10);
      end
    join
    wait_outputs();
    pixels_per_cycle = real'(na_beats) / real'(na_last_edge - na_first_edge + 1);
    if (na_beats != 4 * PIXELS || pixels_per_cycle < 1.0)
      report_error($sformatf("%0d pixels at %0.4f a cycle", na_beats, pixels_per_cycle));

    // stopped but not drained
    base = lines_done;
    fork
      begin
        send_line(0);
        idle(1);
      end
      begin
        wait (lines_done == base + 1);
        axi_write(CTRL, 32'h0);
        axi_write(table_address(0, 8'h18, 5), 32'h0111_1111);
        axi_read(table_address(1, 8'h18, 5));
        axi_write(T_SPEC, 32'h0000_0321);
      end
    join
    wait_drained();
    wait_outputs();
    for (int copy = 0; copy < 3; copy++) axi_read(table_address(copy, 8'h18, 5));
    axi_read(T_SHADOW);
    axi_read(T_SPEC);
    axi_read(light_address(2, 0));

    // A stop whose handshake falls within two edges of the last beat of a
    // line. The line is complete and must leave whole, so the tables stay with
    // the pixels until it has drained. A read-back of another row first leaves
    // other coefficients at the pins of copy 0.
    begin
      int other_row = -1;
      int best = 0;
      for (int row = 255; row >= 0 && best < 3; row--)
        if (row_loaded(row) && row != 8'h18) begin
          int changed = 0;
          for (int x = 0; x < 3; x++)
            if (stale_first_fit_na(scene[1][x], row) != model_pixel(scene[1][x]).na) changed++;
          if (changed > best) begin
            best = changed;
            other_row = row;
          end
        end
      if (best < 3) report_error($sformatf("bench: stale coefficients change only %0d of pixels 0 to 2", best));
      for (int w = 0; w < 8; w += 2) axi_read(table_address(0, other_row, w));
    end
    fork
      axi_write(CTRL, 32'h1);
      begin
        wait_run_start();
        send_line(1);
        idle(1);
      end
      begin
        wait (run_bit && line_open && line_beats == PIXELS - 4);
        axi_write(CTRL, 32'h0);
        if (axi_handshake_edge < line_end_edge - 2 || axi_handshake_edge > line_end_edge + 2)
          report_error($sformatf("bench: stop handshake at edge %0d, last beat at %0d", axi_handshake_edge,
                                 line_end_edge));
      end
    join
    wait_drained();
    wait_outputs();
    check_status(expected_status());
  endtask

  // Directed pixels for the rejection rule. Each is searched for with the
  // model and kept only when it shows what it is meant to.
  int directed_count = 0;

  function automatic void place(input samples_t samples);
    int x = 20 + 6 * (directed_count % 160);
    int index = directed_count / 160;
    for (int i = 0; i < LIGHTS; i++) samples[i] = int'(clamp(samples[i], 0, 4095));
    scene[index][x] = samples;
    directed_count++;
  endfunction

  task automatic run_reject();
    samples_t samples;
    pixel_t result;
    int found;
    choose_config(45.0, 100, 4000, 110, 70, 30, 32'h5EED_0005);
    for (int index = 0; index < 4; index++) make_plain(index);

    // mask 0x0F with light 1 specular: the rejection down to three is allowed
    found = 0;
    for (int azimuth = 0; azimuth < 180 && found < 4; azimuth += 3) begin
      lit_pixel(30.0, real'(azimuth), 2600.0, samples);
      for (int i = 4; i < 8; i++) samples[i] = 20 + 10 * i;
      samples[1] += 400 + 5 * azimuth;
      result = model_pixel(samples);
      if (result.mask[0] == 8'h0F && result.mask[1] == 8'h0D && result.mask[2] == 8'h0D) begin
        place(samples);
        found++;
      end
    end
    if (found == 0) report_error("bench: no pixel for mask 0x0F with light 1 specular");

    // light 5 saturated with a large negative residual, light 3 specular: a
    // rule that took candidates from every light would pick light 5
    found = 0;
    for (int azimuth = 215; azimuth <= 235 && found < 4; azimuth += 2)
      for (int albedo = 4300; albedo <= 4800 && found < 4; albedo += 50)
        for (int highlight = 150; highlight <= 900; highlight += 25) begin
          residuals_t r;
          residuals_t e;
          lit_pixel(35.0, real'(azimuth), real'(albedo), samples);
          samples[3] = int'(clamp(samples[3] + highlight, 0, 3999));
          result = model_pixel(samples);
          residuals(result.g[0], samples, target, r, e);
          if (result.mask[0] == 8'hDF && result.mask[1] == 8'hD7 && r[5] < -300 && e[5] > e[3] &&
              variant_na(samples, 0, 1'b0, 1'b1) != result.na) begin
            place(samples);
            found++;
            break;
          end
        end
    if (found == 0) report_error("bench: no pixel for light 5 saturated and light 3 specular");

    // every population from 3 to 8, with one or two outliers
    for (int population = 3; population <= 8; population++)
      for (int variant = 0; variant < 24; variant++) begin
        int first_out = random_range(stim_state, 0, 7);
        lit_pixel(5.0 + 30.0 * random_real(stim_state), 360.0 * random_real(stim_state),
                  1500.0 + 2000.0 * random_real(stim_state), samples);
        for (int k = 0; k < 8 - population; k++) samples[(first_out + k) % 8] = random_range(stim_state, 0, 99);
        for (int k = 0; k < 1 + variant % 2; k++) begin
          int light = (first_out + 8 - population + random_range(stim_state, 0, population - 1)) % 8;
          if ((variant / 2) % 2 == 0) samples[light] = int'(clamp(samples[light] + 400 + 40 * variant, 100, 3999));
          else samples[light] = samples[light] / 4 + 100;
        end
        result = model_pixel(samples);
        if (popcount(result.mask[0]) != population) report_error("bench: population pixel has the wrong mask");
        if (population == 3 && result.mask[2] != result.mask[0]) report_error("bench: three-sample mask changed");
        place(samples);
      end

    // ties in pass 1 and pass 2 that decide the final mask, and excesses of exactly zero
    for (int pass = 1; pass <= 2; pass++) begin
      found = 0;
      for (int attempt = 0; attempt < 150 && found < 6; attempt++) begin
        int low = random_range(stim_state, 0, 6);
        int high = random_range(stim_state, low + 1, 7);
        int third = (high + 1 + random_range(stim_state, 0, 5)) % 8;
        int shadowed = (pass == 1) ? random_range(stim_state, 2, 4) : random_range(stim_state, 0, 2);
        samples_t base;
        lit_pixel(10.0 + 20.0 * random_real(stim_state), 360.0 * random_real(stim_state),
                  2000.0 + 1500.0 * random_real(stim_state), base);
        for (int i = 0, k = 0; i < LIGHTS && k < shadowed; i++)
          if (i != low && i != high && i != third) begin
            base[i] = 40;
            k++;
          end
        if (random_range(stim_state, 0, 1) == 0) base[low] = base[low] + 500;
        else base[low] = base[low] / 3 + 100;
        if (pass == 2) base[third] = int'(clamp(base[third] + 1500, 0, 3999));
        for (int step = -600; step <= 600; step++) begin
          samples = base;
          samples[high] = int'(clamp(base[high] + step, 100, 3999));
          if (tie_in_pass(samples, pass) && variant_na(samples, pass, 1'b0, 1'b0) != model_pixel(samples).na) begin
            place(samples);
            found++;
            break;
          end
        end
      end
      if (found < 3) report_error($sformatf("bench: only %0d ties found in pass %0d", found, pass));
    end
    found = 0;
    for (int attempt = 0; attempt < 200 && found < 6; attempt++) begin
      int light = random_range(stim_state, 0, 7);
      samples_t base;
      lit_pixel(15.0 + 15.0 * random_real(stim_state), 360.0 * random_real(stim_state), 2500.0, base);
      for (int step = 0; step < 600; step++) begin
        samples = base;
        samples[light] = base[light] + step;
        if (max_excess(samples, 1) == 0 && variant_na(samples, 0, 1'b1, 1'b0) != model_pixel(samples).na) begin
          place(samples);
          found++;
          break;
        end
      end
    end
    if (found < 3) report_error($sformatf("bench: only %0d zero-excess pixels found", found));

    // random samples: wild fits, saturated residuals and gradients
    for (int k = 0; k < 100; k++) begin
      for (int i = 0; i < LIGHTS; i++) samples[i] = random_range(stim_state, 0, 4095);
      place(samples);
    end
    $display("reject: %0d directed pixels", directed_count);

    start_run();
    load_config();
    load_rows(rows_for(0, 4));
    run_lines(0, 4);
    wait_outputs();
  endtask

  task automatic run_grazing();
    samples_t samples;
    pixel_t result;
    choose_config(45.0, 30, 3800, 200, 200, 45, 32'h5EED_0006);
    for (int index = 0; index < 4; index++) make_plain(index);
    for (int index = 0; index < 3; index++) begin
      int base = 300 + 211 * index;
      // invalid: six lights saturated
      samples = '{3900, 4000, 4095, 3850, 3990, 4095, 200, 300};
      scene[index][base] = samples;
      scene[index][index == 1 ? 0 : 1023] = samples;
      // 85 degrees: large but valid gradient
      lit_pixel(85.0, 20.0 + 40.0 * index, 3800.0, samples);
      result = model_pixel(samples);
      if (result.flag || result.n[2] < 70 || result.n[2] > 110)
        report_error($sformatf("bench: 85-degree pixel gives nz %0d", result.n[2]));
      scene[index][base + 5] = samples;
      // 87 degrees: p saturates
      lit_pixel(87.0, 10.0 + 90.0 * index, 4000.0, samples);
      result = model_pixel(samples);
      if (result.flag || (grad_p(result.grad) != 1023 && grad_p(result.grad) != -1023 &&
                          grad_q(result.grad) != 1023 && grad_q(result.grad) != -1023))
        report_error($sformatf("bench: 87-degree pixel gives %08h", result.grad));
      scene[index][base + 9] = samples;
      // 89 degrees: below the nz floor
      lit_pixel(89.0, 200.0 + 30.0 * index, 4000.0, samples);
      result = model_pixel(samples);
      if (!result.flag || result.n[2] < 1) report_error($sformatf("bench: 89-degree pixel gives nz %0d", result.n[2]));
      scene[index][base + 13] = samples;
      // back-facing: a fit with nz below 1
      for (int attempt = 0; attempt < 5000; attempt++) begin
        lit_pixel(90.0 + 10.0 * random_real(stim_state), 360.0 * random_real(stim_state), 4000.0, samples);
        for (int i = 0; i < LIGHTS; i++)
          if (samples[i] >= 30) samples[i] = int'(clamp(samples[i] + random_range(stim_state, -300, 300), 30, 3700));
        result = model_pixel(samples);
        if (result.valid && result.s != 0 && result.n[2] < 1) break;
      end
      if (!result.flag || result.n[2] >= 1 || result.s == 0)
        report_error($sformatf("bench: back-facing pixel gives nz %0d", result.n[2]));
      scene[index][base + 14 + index] = samples;
      // dim pixels over the whole range of the squared norm
      for (int k = 0; k < 12; k++) begin
        lit_pixel(20.0, 30.0 * k, 40.0 + 330.0 * k, samples);
        scene[index][base + 40 + 2 * k] = samples;
      end
    end
    start_run();
    load_config();
    load_rows(rows_for(0, 4));
    run_lines(0, 4);
    wait_outputs();
  endtask

  task automatic run_first_lines();
    choose_config(45.0, 64, 4000, 90, 120, 40, 32'h5EED_0007);
    for (int index = 0; index < 4; index++) make_textured(index, index);
    start_run();
    load_config();
    load_rows(rows_for(0, 4));

    // core reset in the middle of line 2; tables survive it
    fork
      run_lines(0, 3);
      begin
        wait (lines_done == 2);
        repeat (700) @(negedge clk_core);
        assert_core_reset();
        repeat (9) @(negedge clk_core);
        fork
          release_core_reset();
          axi_read(CTRL);
        join
      end
    join
    load_config();
    check_status(32'h1);
    fork
      run_lines(1, 3);
      begin
        wait (run_bit);
        repeat (40) @(negedge clk_core);
        check_status(32'h0);
      end
    join
    wait_outputs();

    // stop in the middle of a line, reload and restart: the count starts again
    run_lines(0, 1);
    send_line(3, 0, 500);
    fork
      axi_write(CTRL, 32'h0);
      send_line(3, 0, 600, 500);
    join
    idle(1);
    wait_drained();
    wait_outputs();
    check_status(32'h61);
    axi_read(LINE_ERRORS);
    choose_config(38.0, 80, 3900, 100, 100, 50, 32'h5EED_0008);
    for (int index = 4; index < 7; index++) make_textured(index, index);
    load_config();
    load_rows(rows_for(4, 3));
    run_lines(4, 3);
    wait_outputs();
    stop_and_drain();
    check_status(32'h21);
  endtask

  // The AXI reset falls at a sweep of delays from the write's valid, which
  // covers every core clock phase and every point of the transfer.
  task automatic run_axi_reset();
    bit [15:0] addresses [$];
    axi_result_t result;
    bit [31:0] old_value;
    bit [31:0] read_value;
    bit [31:0] value;
    choose_config(45.0, 64, 4000, 90, 120, 40, 32'h5EED_0009);
    start_run();
    load_config();
    load_rows(256'h1 << 8'hA5);
    addresses = '{SHADOW_LEVEL, SAT_LEVEL, T_SHADOW, T_SPEC, NZ_FLOOR};
    for (int i = 0; i < LIGHTS; i++)
      for (int c = 0; c < 3; c++) addresses.push_back(light_address(i, c));
    for (int w = 0; w < 8; w++) addresses.push_back(table_address(w % 3, 8'hA5, w));
    for (int step = 0; step < 132; step++) begin
      bit [15:0] addr = addresses[step % addresses.size()];
      bit table_access = addr >= TABLE_BASE;
      int row = int'(addr[12:5]);
      int w = int'(addr[4:2]);
      real delay = (real'(step) + 0.37) * period_ns / 12.0;
      old_value = table_access ? table_words[row][w] : reg_shadow[addr];
      value = table_access ? ~old_value & 32'h3FFF_FFFF : ~old_value & 32'hFFF;
      fork
        axi_transfer(1'b1, addr, value, 4'hF, MODE_FREE, 0, result);
        begin
          axi_next_cycle();
          #(delay);
          assert_axi_reset();
        end
      join
      repeat (2 + step % 3) @(negedge clk_core);
      #(0.9 + 0.4 * (step % 7));
      fork
        release_axi_reset();
        axi_read_value(addr, read_value);
      join
      if (read_value !== old_value && read_value !== value)
        report_error($sformatf("%04h holds %08h after an AXI reset, neither %08h nor %08h", addr, read_value, old_value, value));
      else if (!result.lost && result.resp == OKAY && read_value !== value)
        report_error($sformatf("%04h: write answered but not performed", addr));
      if (table_access) store_table_word(row, w, read_value);
      else reg_shadow[addr] = read_value;
    end
    axi_read(CTRL);
    check_status(32'h1);
    axi_read(LINE_ERRORS);
    axi_read(BIST_FAIL_MAP);
    foreach (addresses[k])
      if (addresses[k] < TABLE_BASE) axi_read(addresses[k]);
    for (int copy = 0; copy < 3; copy++)
      for (int w = 0; w < 8; w++) axi_read(table_address(copy, 8'hA5, w));
  endtask

  longint bist_entry_edge = NEVER;

  // BIST entry clears RUN and drops the open line and the pixels in flight.
  // test_mbist_en passes a synchronizer, so outputs due in the few edges after
  // it may or may not appear. It is sampled at the next core edge and seen
  // through the synchronizer two edges later, at T0.
  task automatic enter_bist();
    longint entry;
    #2.2;
    test_mbist_en = 1'b1;
    entry = core_edge;
    bist_entry_edge = entry + 3;
    bist_phase = 1'b1;
    bist_stop = 1'b1;
    if (line_open) note_line_error();
    line_open = 1'b0;
    short_count_open = 1'b1;
    run_bit = 1'b0;
    run_from = NEVER;
    engine = ENGINE_BIST;
    drop_outputs(entry + 2, entry + 8);
  endtask

  longint bist_done_edge = NEVER;

  task automatic wait_bist_done();
    int guard = 0;
    while (test_mbist_done !== 1'b1 && guard < 40000) begin
      drive_beat(guard % 3 == 0, guard % 1024 == 0, noise_beat());
      guard++;
    end
    bist_done_edge = core_edge;
    idle(1);
    if (test_mbist_done !== 1'b1) report_error("test_mbist_done never rose");
    if (test_mbist_fail !== 1'b0) report_error("test_mbist_fail is set");
  endtask

  // After BIST the tables hold the last march element's zeros.
  task automatic leave_bist();
    bit [31:0] status;
    int guard = 0;
    #1.9;
    test_mbist_en = 1'b0;
    repeat (12) @(negedge clk_core);
    if (test_mbist_done !== 1'b0) report_error("test_mbist_done still high after test_mbist_en fell");
    bist_phase = 1'b0;
    do begin
      axi_read_value(STATUS, status);
      guard++;
    end while (status[1] && guard < 50);
    if (status[1]) report_error("BIST_ACTIVE never cleared");
    bist_stop = 1'b0;
    engine = ENGINE_STOPPED;
    lines_since_start = 0;
    for (int row = 0; row < 256; row++)
      for (int w = 0; w < 8; w++) begin
        table_words[row][w] = '0;
        table_known[row][w] = 1'b1;
      end
    for (int row = 0; row < 256; row++)
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < LIGHTS; i++) coefs[row][c][i] = 0;
  endtask

  // Lines stream back to back, and test_mbist_en rises so that T0 is the
  // edge that loads pixel 0 of the last complete line into the na register,
  // or column 0 of the line before it into the ct register. That beat may
  // leave, and its sol bit must fall with its valid.
  task automatic bist_after_column_0(input bit curvature);
    int base = lines_done;
    longint first_column;
    bit column_left = 1'b0;
    load_rows(rows_for(0, 3));
    fork
      axi_write(CTRL, 32'h1);
      begin
        wait_run_start();
        for (int index = 0; index < 3; index++) send_line(index);
        send_line(3, 0, 80);
        idle(1);
      end
      begin
        wait (lines_done == base + 3);
        first_column = line_end_edge + NA_DELAY + (curvature ? CT_DELAY : 0);
        while (core_edge != first_column - 3) @(negedge clk_core);
        enter_bist();
        if (bist_entry_edge != first_column)
          report_error($sformatf("bench: T0 at edge %0d, column 0 loaded at %0d", bist_entry_edge, first_column));
        while (core_edge != first_column) @(negedge clk_core);
        if (curvature) column_left = ct_valid === 1'b1 && ct_sol === 1'b1;
        else column_left = na_valid === 1'b1 && na_sol === 1'b1;
      end
    join
    if (!column_left) report_error($sformatf("bench: column 0 did not leave on the %s stream at T0",
                                             curvature ? "ct" : "na"));
    wait_bist_done();
    leave_bist();
    repeat (100) @(negedge clk_core);
  endtask

  // A core reset a third of a cycle after a march access must end BIST with
  // no access next to the change of A_BIST_EN, which the SRAM wrappers
  // assert. The block must then take configuration and pass BIST again.
  task automatic core_reset_in_march(input longint access_from_t0);
    longint access_edge;
    enter_bist();
    access_edge = bist_entry_edge + access_from_t0;
    while (core_edge != access_edge) @(posedge clk_core);
    #(period_ns / 3.0);
    core_reset_now();
    repeat (2) @(negedge clk_core);
    #1.1;
    test_mbist_en = 1'b0;
    repeat (3) @(negedge clk_core);
    release_core_reset();
    bist_phase = 1'b0;
    bist_stop = 1'b0;
    engine = ENGINE_STOPPED;
    for (int row = 0; row < 256; row++)
      for (int w = 0; w < 8; w++) table_known[row][w] = 1'b0;
    check_status(32'h1);
    axi_read(BIST_FAIL_MAP);
    axi_read(LINE_ERRORS);
    axi_write(table_address(int'(access_from_t0 % 3), 8'h3C, 5), 32'h2345_6789 ^ 32'(access_from_t0));
    for (int copy = 0; copy < 3; copy++) axi_read(table_address(copy, 8'h3C, 5));
  endtask

  task automatic core_resets_in_march();
    longint march = bist_done_edge - bist_entry_edge;
    if (march < 4000 || march > 8000) report_error($sformatf("bench: test_mbist_done rose %0d edges after T0", march));
    $display("mbist: test_mbist_done rises %0d edges after T0", march);

    // After the first access (T4), in the middle, and after each of the last
    // two edges that may hold the last read. test_mbist_done rises five edges
    // after the edge that issues it and four after the macros take it.
    core_reset_in_march(4);
    core_reset_in_march(march / 2);
    core_reset_in_march(march - 5);
    core_reset_in_march(march - 4);

    enter_bist();
    wait_bist_done();
    axi_read(BIST_FAIL_MAP);
    leave_bist();
    check_status(32'h1);
  endtask

  task automatic run_mbist();
    int base;
    bit [31:0] status;
    bit [31:0] value;
    axi_result_t result;
    choose_config(45.0, 64, 4000, 90, 120, 40, 32'h5EED_000A);
    for (int index = 0; index < 7; index++) make_textured(index, index);
    start_run();
    load_config();
    load_rows(rows_for(0, 3));

    // entry in the middle of line 2, with curvature in flight and beats still coming
    fork
      run_lines(0, 3);
      begin
        wait (lines_done == 2);
        repeat (500) @(negedge clk_core);
        enter_bist();
      end
    join
    repeat (20) @(negedge clk_core);
    axi_write(table_address(0, 8'h11, 2), 32'h0ABC_DEF0);
    axi_write(T_SPEC, 32'h0000_0077);
    axi_write(CTRL, 32'h1);
    axi_read(CTRL);
    axi_read(T_SPEC);
    axi_read(table_address(1, 8'h11, 2));
    axi_read_value(STATUS, status);
    if (status[1] !== 1'b1 || status[6] !== line_error)
      report_error($sformatf("STATUS %08h during BIST, expected BIST_ACTIVE and LINE_ERROR %b", status, line_error));
    wait_bist_done();
    axi_read(BIST_FAIL_MAP);
    axi_read_value(STATUS, status);
    if (status[3:1] !== 3'b011 || status[6] !== line_error)
      report_error($sformatf("STATUS %08h at the end of BIST, expected LINE_ERROR %b", status, line_error));
    axi_write(table_address(2, 8'h11, 2), 32'h0ABC_DEF0);
    axi_write(NZ_FLOOR, 32'h0000_0010);
    repeat (30) @(negedge clk_core);
    if (test_mbist_done !== 1'b1 || test_mbist_fail !== 1'b0) report_error("BIST result not held");

    // exit while beats keep coming
    fork
      send_line(5);
      leave_bist();
    join
    idle(1);

    // march data in the tables, configuration kept, RUN clear
    axi_read(CTRL);
    axi_read(table_address(0, 8'h00, 0));
    axi_read(table_address(1, 8'hFF, 7));
    axi_read(table_address(2, 8'h80, 4));
    axi_read(T_SPEC);
    axi_read(light_address(5, 2));
    axi_read(BIST_FAIL_MAP);
    axi_read_value(STATUS, status);
    if (status[0] !== 1'b1 || status[5:4] !== 2'b00 || status[6] !== line_error)
      report_error($sformatf("STATUS %08h after BIST, expected DRAINED, LINE_COUNT 0 and LINE_ERROR %b", status,
                             line_error));
    load_rows(rows_for(3, 3));
    run_lines(3, 3);
    wait_outputs();
    stop_and_drain();
    short_count_open = 1'b0;
    begin
      bit [31:0] counts;
      axi_read_value(LINE_ERRORS, counts);
      if (counts[31:16] != 16'(expected_extra) || (counts[15:0] != 16'(expected_short) &&
                                                   counts[15:0] != 16'(expected_short + 1)))
        report_error($sformatf("LINE_ERRORS %08h after BIST, expected %0d extra and %0d or %0d short", counts,
                               expected_extra, expected_short, expected_short + 1));
      expected_short = int'(counts[15:0]);
    end

    // A second entry in mid-line, timed so that the flush meets an even column
    // in the gradient stage where the first met an odd one. The bank read of
    // that column must not fall next to the change of A_BIST_EN.
    base = lines_done;
    fork
      run_lines(3, 3);
      begin
        wait (lines_done == base + 2);
        repeat (500) @(negedge clk_core);
        if (core_edge[0]) report_error("bench: BIST entry not one clk_core edge after a clk_axi edge");
        fork
          axi_transfer(1'b0, STATUS, '0, 4'h0, MODE_FREE, 0, result);
          begin
            @(negedge clk_core);
            enter_bist();
          end
        join
      end
    join

    // The STATUS read, with its handshake at T1, returns the value from T2,
    // when DRAINED is already set. A gradient-bank read of the flushed column
    // after T1 would hold DRAINED low until T3, and that is the only sign of
    // such a read at the ports.
    if (result.handshake != bist_entry_edge + 1)
      report_error($sformatf("bench: STATUS handshake at edge %0d, T1 is %0d", result.handshake,
                             bist_entry_edge + 1));
    else if (result.resp !== OKAY || result.rdata[3:0] !== 4'b0011 || result.rdata[6] !== line_error)
      report_error($sformatf("STATUS %08h, response %0d, read at T1 of BIST entry: %s %b", result.rdata, result.resp,
                             "expected DRAINED, BIST_ACTIVE and LINE_ERROR", line_error));
    wait_bist_done();
    leave_bist();
    check_line_error(1'b1, "after BIST that abandoned a line");

    // Writes racing BIST entry: one answered OKAY was performed, one answered
    // SLVERR was not, and RUN is clear after BIST whatever the answer. The
    // core takes a write at the first core edge after its handshake, and a
    // CTRL write taken at T0 or later ends with SLVERR.
    for (int trial = 0; trial < 16; trial++) begin
      int offset = trial % 8;
      bit ctrl = trial % 2 != trial / 8;
      bit [15:0] addr = ctrl ? CTRL : T_SPEC;
      bit [31:0] old_value = ctrl ? 32'h0 : reg_shadow[T_SPEC];
      bit [31:0] new_value = ctrl ? 32'h1 : old_value ^ 32'h0000_0A5A;
      fork
        axi_transfer(1'b1, addr, new_value, 4'hF, MODE_FREE, 0, result);
        begin
          longint offer = axi_offer_edge;
          wait (axi_offer_edge != offer);
          repeat (offset) @(negedge clk_core);
          enter_bist();
        end
      join
      if (ctrl && result.resp !== (result.handshake + 1 >= bist_entry_edge ? SLVERR : OKAY))
        report_error($sformatf("CTRL write taken at edge %0d, T0 at %0d, answered %0d", result.handshake + 1,
                               bist_entry_edge, result.resp));
      // A write performed at T0 itself is not judged, since BIST clears RUN at that edge.
      if (ctrl && result.resp === OKAY && result.handshake + 2 < bist_entry_edge)
        line_error = line_error_next(line_error, 1'b0, 1'b1);
      wait_bist_done();
      leave_bist();
      axi_read_value(addr, value);
      if (ctrl && value !== 32'h0)
        report_error($sformatf("CTRL %08h after BIST", value));
      if (!ctrl && value !== (result.resp == OKAY ? new_value : old_value))
        report_error($sformatf("T_SPEC %08h after a write answered %0d", value, result.resp));
      if (!ctrl) reg_shadow[T_SPEC] = value;
    end

    // a CTRL write refused at T0 leaves LINE_ERROR set
    fork
      axi_write(CTRL, 32'h1);
      begin
        wait_run_start();
        drive_beat(1'b1, 1'b0, noise_beat());
        idle(1);
      end
    join
    axi_write(CTRL, 32'h0);
    fork
      axi_transfer(1'b1, CTRL, 32'h1, 4'hF, MODE_FREE, 0, result);
      begin
        longint offer = axi_offer_edge;
        wait (axi_offer_edge != offer);
        enter_bist();
      end
    join
    if (result.handshake + 1 != bist_entry_edge)
      report_error($sformatf("bench: CTRL write taken at edge %0d, T0 at %0d", result.handshake + 1, bist_entry_edge));
    else if (result.resp !== SLVERR)
      report_error($sformatf("CTRL write taken at T0 answered %0d", result.resp));
    wait_bist_done();
    leave_bist();
    check_line_error(1'b1, "after a CTRL write refused at T0");
    axi_read(BIST_FAIL_MAP);
    check_status(32'h41);

    // each stream cut by BIST right after a column 0, then core resets in mid-march
    bist_after_column_0(1'b1);
    bist_after_column_0(1'b0);
    core_resets_in_march();
  endtask

  task automatic run_tables();
    bit [15:0] unmapped [$];
    bit [15:0] rw_registers [$];
    int rows [$];
    choose_config(45.0, 64, 4000, 90, 120, 40, 32'h5EED_000B);
    start_run();

    // reset values
    rw_registers = '{SHADOW_LEVEL, SAT_LEVEL, T_SHADOW, T_SPEC, NZ_FLOOR};
    for (int i = 0; i < LIGHTS; i++)
      for (int c = 0; c < 3; c++) rw_registers.push_back(light_address(i, c));
    axi_read(LINE_ERRORS);
    axi_read(BIST_FAIL_MAP);
    foreach (rw_registers[k]) axi_read(rw_registers[k]);

    // register writes, unused bits and byte strobes
    foreach (rw_registers[k]) begin
      axi_write(rw_registers[k], 32'hFFFF_FFFF);
      axi_read(rw_registers[k]);
      axi_write(rw_registers[k], 32'h0000_0A5A ^ 32'(k * 97), 4'b0001);
      axi_write(rw_registers[k], 32'h0000_05A5 ^ 32'(k * 31), 4'b0010);
      axi_read(rw_registers[k] | 16'(k % 4));
    end
    axi_write(SAT_LEVEL, 32'h0000_0123, 4'b0000);
    axi_write(SAT_LEVEL | 16'h2, 32'hFFFF_F456, 4'b1100);
    axi_read(SAT_LEVEL, 3);
    axi_write(CTRL, 32'h0000_0001, 4'b0000);
    axi_read(CTRL);
    check_status(32'h1);

    // table rows through each window, read back from every copy
    rows = '{8'h00, 8'h01, 8'h55, 8'hAA, 8'hFF, 8'h80, 8'h7F, 8'hC3};
    foreach (rows[k]) begin
      coef_row_t row_coefs = full_coefs[rows[k]];
      for (int w = 0; w < 8; w++) axi_write(table_address((k + w) % 3, rows[k], w), table_word(row_coefs, w));
    end
    foreach (rows[k])
      for (int copy = 0; copy < 3; copy++)
        for (int w = 0; w < 8; w++) axi_read(table_address(copy, rows[k], w));

    // byte strobes and unused bits of table words
    for (int copy = 0; copy < 3; copy++) begin
      axi_write(table_address(copy, 8'h55, 2 + copy), 32'hFFFF_FFFF);
      axi_read(table_address((copy + 1) % 3, 8'h55, 2 + copy));
      axi_write(table_address(copy, 8'h55, 2 + copy), 32'h1234_5678, 4'b0001);
      axi_write(table_address(copy, 8'h55, 2 + copy), 32'h9ABC_DEF0, 4'b0100);
      axi_write(table_address(copy, 8'h55, 2 + copy), 32'h0F0F_0F0F, 4'b1010);
      axi_write(table_address(copy, 8'h55, 2 + copy), 32'h6666_6666, 4'b0000);
      for (int other = 0; other < 3; other++) axi_read(table_address(other, 8'h55, 2 + copy) | 16'(other));
    end

    // every address of one window and its neighbours
    for (int row = 0; row < 256; row += 51)
      for (int w = 0; w < 8; w++) begin
        axi_write(table_address(2, row, w), 32'(row * 8 + w) * 32'h0010_0401);
        axi_read(table_address(0, row, w));
      end

    // unmapped addresses and read-only registers
    unmapped = '{16'h0024, 16'h0028, 16'h00FC, 16'h010C, 16'h017C, 16'h0180, 16'h0200, 16'h4000,
                 16'h7FFC, 16'hE000, 16'hF124, 16'hFFFC};
    foreach (unmapped[k]) begin
      axi_write(unmapped[k], 32'hFFFF_FFFF);
      axi_read(unmapped[k]);
    end
    axi_write(STATUS, 32'h0000_0000);
    axi_write(LINE_ERRORS, 32'hFFFF_FFFF);
    axi_write(BIST_FAIL_MAP, 32'hFFFF_FFFF);
    check_status(32'h1);
    axi_read(LINE_ERRORS);
    axi_read(BIST_FAIL_MAP);
    foreach (rw_registers[k]) axi_read(rw_registers[k]);

    // a read and a write offered together: the write goes first
    fork
      axi_write(T_SPEC, 32'h0000_0BCD);
      begin
        axi_next_cycle();
        s_axil_araddr = T_SPEC;
        s_axil_arvalid = 1'b1;
        s_axil_rready = 1'b1;
      end
    join
    axi_busy = 1'b1;
    axi_next_cycle();
    if (!axi_readies_are(0, 0, 1)) report_error("read not offered at the first sampling edge after the write");
    axi_next_cycle();
    s_axil_arvalid = 1'b0;
    repeat (2) begin
      axi_next_cycle();
      if (s_axil_rvalid) report_error("read response early");
    end
    axi_next_cycle();
    if (s_axil_rvalid !== 1'b1 || s_axil_rdata !== 32'h0000_0BCD || s_axil_rresp !== OKAY)
      report_error($sformatf("read after the write: valid %b data %08h", s_axil_rvalid, s_axil_rdata));
    axi_next_cycle();
    if (s_axil_rvalid) report_error("read response held after its ready");
    s_axil_rready = 1'b0;
    axi_busy = 1'b0;
    axi_free_from = core_edge + 2;

    // a slow response ready
    axi_write(T_SHADOW, 32'h0000_0321, 4'hF, 4);
    axi_read(T_SHADOW, 2);
    axi_read(table_address(1, 8'hC3, 7), 5);
  endtask

  `include "interface_cases.svh"

  // selection

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    pt_sampled = '{default: '0};
    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "lines": run_lines_errors();
      "config_stream": run_config_stream();
      "reject": run_reject();
      "grazing": run_grazing();
      "first_lines": run_first_lines();
      "axi_reset": run_axi_reset();
      "mbist": run_mbist();
      "tables": run_tables();
      "axi_races": run_axi_races();
      "restart": run_restart();
      default: report_error($sformatf("no run named %s", test_name));
    endcase
    wait_outputs();
    repeat (4) @(negedge clk_core);
    finish_run();
  end

endmodule
