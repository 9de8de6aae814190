module pse_regs #(
  parameter int REFITS = 2,
  parameter int WORD_COPIES = REFITS > 1 ? 4 : 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,

  input  logic         req,
  input  logic         req_write,
  input  logic [15:2]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_wstrb,
  output logic         done,
  output logic         resp_err,
  output logic [31:0]  resp_rdata,
  output logic         link_up,
  output logic         link_ready,
  input  logic         axi_toggle,

  input  logic         writer_busy,
  input  logic         reader_busy,
  input  logic         pipe_busy,
  input  logic         surface_busy,
  input  logic [1:0]   line_count,
  input  logic [15:0]  short_lines,
  input  logic [15:0]  extra_beats,
  input  logic         line_error,
  input  logic         bist_active,
  input  logic         bist_end,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [21:0]  fail_map,

  output logic         run,
  output logic         run_start,
  output logic         line_clear,
  output logic [11:0]  shadow_level,
  output logic [11:0]  sat_level,
  output logic [11:0]  t_shadow,
  output logic [11:0]  t_spec,
  output logic [11:0]  nz_floor,
  output logic [287:0] light,

  output logic         cfg_tab_select,
  output logic [3:0]   cfg_tab_men,
  output logic         cfg_tab_wen,
  output logic         cfg_tab_ren,
  output logic [7:0]   cfg_tab_addr,
  output logic [64*WORD_COPIES-1:0] cfg_tab_din,
  output logic [63:0]  cfg_tab_bm,
  input  logic [719:0] tab_q
);

  localparam logic [13:0] ADDR_CTRL = 14'h0000;
  localparam logic [13:0] ADDR_STATUS = 14'h0001;
  localparam logic [13:0] ADDR_SHADOW_LEVEL = 14'h0002;
  localparam logic [13:0] ADDR_SAT_LEVEL = 14'h0003;
  localparam logic [13:0] ADDR_T_SHADOW = 14'h0004;
  localparam logic [13:0] ADDR_T_SPEC = 14'h0005;
  localparam logic [13:0] ADDR_NZ_FLOOR = 14'h0006;
  localparam logic [13:0] ADDR_LINE_ERRORS = 14'h0007;
  localparam logic [13:0] ADDR_BIST_FAIL_MAP = 14'h0008;

  logic        request_last;
  logic        axi_toggle_seen;
  logic        axi_edge_next;
  logic        capture;
  logic        stopped;
  logic        drained;

  logic        is_ctrl;
  logic        is_level;
  logic        is_light;
  logic        is_table;
  logic        is_readable;
  logic        request_ok;

  logic        capture_clk;
  logic        cap_write;
  logic [15:2] cap_addr;
  logic [11:0] cap_wdata;
  logic [1:0]  cap_wstrb;
  logic        cap_ok;
  logic        cap_table;

  logic        step1;
  logic        step2;
  logic        step3;
  logic        step4;

  logic        perform;
  logic        ctrl_write;
  logic        ctrl_blocked;
  logic        late_err;
  logic        line_error_flag;
  logic [11:0] field_mask;
  logic [11:0] field_next;
  logic [4:0]  light_index;
  logic        light_write;
  logic        level_write;
  logic        light_clk;
  logic        level_clk;
  logic [31:0] read_next;
  logic [31:0] read_data;
  logic [29:0] table_word;
  logic [29:0] table_word_q [WORD_COPIES];
  logic [3:0]  table_strobe_q;
  logic        table_upper_q;
  logic [59:0] table_bm;
  logic [11:0] light_word;
  logic [29:0] table_read;

  // request from the AXI4-Lite clock, taken on its first core edge
  assign capture = req & ~request_last & link_up;

  // the AXI4-Lite side samples link_up and the response registers, so they
  // are reset synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= 1'b0;
    end else begin
      link_up <= 1'b1;
    end
  end

  // clk_axi rises with the next core edge when its toggle was seen at the last one
  always_ff @(posedge clk) begin
    axi_toggle_seen <= axi_toggle;
  end

  assign axi_edge_next = (axi_toggle == axi_toggle_seen);

  // link_up as it stands after the last core edge that clk_axi shares. The
  // slave's readies are gated by it, and the constraints give its paths to
  // the ready ports two core periods.
  always_ff @(posedge clk) begin
    if (axi_edge_next) begin
      link_ready <= rst_n;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_last <= 1'b0;
    end else begin
      request_last <= req;
    end
  end

  // address decode
  assign is_ctrl = (req_addr == ADDR_CTRL);
  assign is_level = (req_addr >= ADDR_SHADOW_LEVEL) && (req_addr <= ADDR_NZ_FLOOR);
  assign is_light = (req_addr[15:7] == 9'h002) && (req_addr[3:2] != 2'd3);
  assign is_table = req_addr[15] && (32'(req_addr[14:13]) <= REFITS);
  assign is_readable = (req_addr <= ADDR_BIST_FAIL_MAP) || is_light;
  assign stopped = ~run & drained & ~bist_active;

  always_comb begin
    if (req_write) begin
      request_ok = (is_ctrl & ~bist_active) | ((is_level | is_light | is_table) & stopped);
    end else begin
      request_ok = is_readable | (is_table & stopped);
    end
  end

  pse_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture),
    .test_se(test_se),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cap_write <= req_write;
    cap_addr <= req_addr;
    light_index <= 5'(3 * req_addr[6:4]) + 5'(req_addr[3:2]);
    cap_wdata <= req_wdata[11:0];
    cap_wstrb <= req_wstrb[1:0];
    cap_ok <= request_ok;
    cap_table <= is_table;
  end

  // fixed sequence, done three edges after the capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step1 <= 1'b0;
      step2 <= 1'b0;
      step3 <= 1'b0;
      step4 <= 1'b0;
    end else begin
      step1 <= capture;
      step2 <= step1;
      step3 <= step2;
      step4 <= step3;
    end
  end

  // table port, the macros take the access on the edge after the capture
  assign table_word = req_wdata[29:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tab_men <= 4'b0000;
      cfg_tab_wen <= 1'b0;
      cfg_tab_ren <= 1'b0;
    end else begin
      for (int macro = 0; macro < 4; macro++) begin
        cfg_tab_men[macro] <= capture & is_table & stopped & (req_addr[4:3] == 2'(macro));
      end
      cfg_tab_wen <= capture & is_table & stopped & req_write;
      cfg_tab_ren <= capture & is_table & stopped & ~req_write;
    end
  end

  // The strobes are registered once and fanned out to both halves after the
  // flops, so that few nets cross into the macro channels. The word is
  // registered once for each group of table macros (copy 0, copy 1, and each
  // half of copy 2), so that each copy can be placed beside its macros,
  // because one copy for a whole column missed setup at the far macros
  // against their early clock.
  always_ff @(posedge capture_clk) begin
    cfg_tab_addr <= req_addr[12:5];
    table_strobe_q <= req_wstrb;
    table_upper_q <= req_addr[2];
  end

  for (genvar copy = 0; copy < WORD_COPIES; copy++) begin : g_word
    always_ff @(posedge capture_clk) begin
      table_word_q[copy] <= table_word;
    end

    assign cfg_tab_din[64 * copy +: 64] = {4'h0, table_word_q[copy], table_word_q[copy]};
  end

  for (genvar bit_index = 0; bit_index < 30; bit_index++) begin : g_lane
    assign table_bm[bit_index] = table_strobe_q[bit_index / 8] & ~table_upper_q;
    assign table_bm[bit_index + 30] = table_strobe_q[bit_index / 8] & table_upper_q;
  end

  assign cfg_tab_bm = {4'h0, table_bm};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tab_select <= 1'b1;
    end else begin
      cfg_tab_select <= stopped;
    end
  end

  // register writes on the edge after the capture
  assign perform = step1 & cap_ok & cap_write;
  assign ctrl_write = perform & (cap_addr == ADDR_CTRL) & cap_wstrb[0];
  assign ctrl_blocked = step1 & cap_write & (cap_addr == ADDR_CTRL) & bist_active;
  assign field_mask = {{4{cap_wstrb[1]}}, {8{cap_wstrb[0]}}};
  assign light_write = perform & (cap_addr[15:7] == 9'h002);
  assign level_write = perform & (cap_addr >= ADDR_SHADOW_LEVEL) & (cap_addr <= ADDR_NZ_FLOOR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      line_clear <= 1'b0;
      late_err <= 1'b0;
    end else begin
      if (bist_active) begin
        run <= 1'b0;
      end else if (ctrl_write) begin
        run <= cap_wdata[0];
      end
      line_clear <= (ctrl_write & ~bist_active & ~run & cap_wdata[0]) | bist_end;
      if (step1) begin
        late_err <= ctrl_blocked;
      end
    end
  end

  // A line error at the edge of the write that starts a run sets the flag,
  // so that the flag shows every error that LINE_ERRORS counts. The two
  // cannot meet from the ports, which the assertion checks.
  assign run_start = ctrl_write & ~bist_active & ~run & cap_wdata[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_error_flag <= 1'b0;
    end else if (line_error) begin
      line_error_flag <= 1'b1;
    end else if (run_start) begin
      line_error_flag <= 1'b0;
    end
  end

  line_error_apart: assert property (
    @(posedge clk) disable iff (!rst_n) !((line_error & run_start) === 1'b1)
  );

  // the configuration gates also open during reset, so that a simulation
  // that starts in reset, with no edge on rst_n, still loads the reset values
  pse_clock_gate u_level_gate (
    .clk(clk),
    .enable(level_write | ~rst_n),
    .test_se(test_se),
    .gclk(level_clk)
  );

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_level <= 12'h000;
      sat_level <= 12'hFFF;
      t_shadow <= 12'hFFF;
      t_spec <= 12'hFFF;
      nz_floor <= 12'h000;
    end else begin
      case (cap_addr)
        ADDR_SHADOW_LEVEL: shadow_level <= field_next;
        ADDR_SAT_LEVEL: sat_level <= field_next;
        ADDR_T_SHADOW: t_shadow <= field_next;
        ADDR_T_SPEC: t_spec <= field_next;
        ADDR_NZ_FLOOR: nz_floor <= field_next;
        default: ;
      endcase
    end
  end

  always_comb begin
    case (cap_addr)
      ADDR_SHADOW_LEVEL: field_next = shadow_level;
      ADDR_SAT_LEVEL: field_next = sat_level;
      ADDR_T_SHADOW: field_next = t_shadow;
      ADDR_T_SPEC: field_next = t_spec;
      ADDR_NZ_FLOOR: field_next = nz_floor;
      default: field_next = light_word;
    endcase
    field_next = (field_next & ~field_mask) | (cap_wdata & field_mask);
  end

  pse_clock_gate u_light_gate (
    .clk(clk),
    .enable(light_write | ~rst_n),
    .test_se(test_se),
    .gclk(light_clk)
  );

  // each entry merges the write with its own value, so that the read
  // multiplexer stays off the write path to the 288 light flops
  always_ff @(posedge light_clk or negedge rst_n) begin
    if (!rst_n) begin
      light <= '0;
    end else begin
      for (int entry = 0; entry < 24; entry++) begin
        if (light_index == 5'(entry)) begin
          light[12 * entry +: 12] <= (light[12 * entry +: 12] & ~field_mask) | (cap_wdata & field_mask);
        end
      end
    end
  end

  always_comb begin
    light_word = 12'd0;
    for (int entry = 0; entry < 24; entry++) begin
      if (light_index == 5'(entry)) begin
        light_word = light[12 * entry +: 12];
      end
    end
  end

  // status and read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained <= 1'b1;
    end else begin
      drained <= ~run & ~writer_busy & ~reader_busy & ~pipe_busy & ~surface_busy;
    end
  end

  always_comb begin
    case (cap_addr)
      ADDR_CTRL: read_next = {31'd0, run};
      ADDR_STATUS: read_next = {25'd0, line_error_flag, line_count, bist_fail, bist_done, bist_active, drained};
      ADDR_SHADOW_LEVEL: read_next = {20'd0, shadow_level};
      ADDR_SAT_LEVEL: read_next = {20'd0, sat_level};
      ADDR_T_SHADOW: read_next = {20'd0, t_shadow};
      ADDR_T_SPEC: read_next = {20'd0, t_spec};
      ADDR_NZ_FLOOR: read_next = {20'd0, nz_floor};
      ADDR_LINE_ERRORS: read_next = {extra_beats, short_lines};
      ADDR_BIST_FAIL_MAP: read_next = {10'd0, fail_map};
      default: read_next = {20'd0, light_word};
    endcase
  end

  always_ff @(posedge clk) begin
    if (step1) begin
      read_data <= (cap_ok & ~cap_write & ~cap_table) ? read_next : 32'd0;
    end
  end

  always_comb begin
    table_read = 30'd0;
    for (int copy = 0; copy <= REFITS; copy++) begin
      for (int word = 0; word < 8; word++) begin
        if ({cap_addr[14:13], cap_addr[4:2]} == {2'(copy), 3'(word)}) begin
          table_read = tab_q[240 * copy + 30 * word +: 30];
        end
      end
    end
  end

  // response, held for two core cycles so that the next AXI4-Lite edge sees it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      resp_err <= 1'b0;
      resp_rdata <= 32'd0;
    end else begin
      done <= step3 | step4;
      if (step3) begin
        resp_err <= ~cap_ok | late_err;
        resp_rdata <= (cap_table & cap_ok & ~cap_write) ? {2'b00, table_read} : read_data;
      end
    end
  end

endmodule
