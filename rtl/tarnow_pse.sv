module tarnow_pse #(
  parameter int REFITS = 2
) (
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,
  input  logic         rst_fab_n,

  input  logic         smp_valid,
  input  logic         smp_sol,
  input  logic [95:0]  smp_data,

  output logic         na_valid,
  output logic         na_sol,
  output logic [47:0]  na_data,

  output logic         ct_valid,
  output logic         ct_sol,
  output logic [31:0]  ct_data,

  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [15:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic [143:0] pt_in,
  output logic [143:0] pt_out,

  input  logic         test_mode,
  input  logic         test_se,
  input  logic [15:0]  test_si,
  output logic [15:0]  test_so,
  input  logic         test_mbist_en,
  output logic         test_mbist_done,
  output logic         test_mbist_fail
);

  logic          core_rst_n;
  logic          axi_rst_n;
  logic          fab_rst_n;
  logic          mbist_en;

  logic          req;
  logic          req_write;
  logic [15:2]   req_addr;
  logic [31:0]   req_wdata;
  logic [3:0]    req_wstrb;
  logic          done;
  logic          resp_err;
  logic [31:0]   resp_rdata;
  logic          link_up;
  logic          link_ready;
  logic          axi_toggle;

  logic          run;
  logic          run_start;
  logic          line_clear;
  logic [11:0]   shadow_level;
  logic [11:0]   sat_level;
  logic [11:0]   t_shadow;
  logic [11:0]   t_spec;
  logic [11:0]   nz_floor;
  logic [287:0]  light;

  logic          cfg_tab_select;
  logic [3:0]    cfg_tab_men;
  logic          cfg_tab_wen;
  logic          cfg_tab_ren;
  logic [7:0]    cfg_tab_addr;
  logic [64*(REFITS > 1 ? 4 : 2)-1:0] cfg_tab_din;
  logic [63:0]   cfg_tab_bm;

  logic [7:0]    wr_men;
  logic [71:0]   wr_addr;
  logic [511:0]  wr_din;
  logic [511:0]  wr_bm;
  logic          line_done;
  logic          line_set;
  logic          writer_busy;
  logic [15:0]   short_lines;
  logic [15:0]   extra_beats;
  logic          line_error;

  logic [7:0]    bank_men;
  logic [7:0]    bank_wen;
  logic [7:0]    bank_ren;
  logic [71:0]   bank_addr;
  logic [511:0]  bank_q;
  logic          pix_valid;
  logic          pix_sol;
  logic [95:0]   pix_samples;
  logic [95:0]   pix_samples_next;
  logic          reader_busy;

  logic [2:0]    tab_ren;
  logic [23:0]   tab_addr;
  logic [719:0]  tab_q;
  logic [767:0]  table_q;
  logic          na_flag;
  logic          pipe_busy;

  logic          gbank0_men;
  logic          gbank0_wen;
  logic          gbank0_ren;
  logic [8:0]    gbank0_addr;
  logic [63:0]   gbank0_din;
  logic [63:0]   gbank0_bm;
  logic [63:0]   gbank0_q;
  logic          gbank1_men;
  logic          gbank1_wen;
  logic          gbank1_ren;
  logic [8:0]    gbank1_addr;
  logic [63:0]   gbank1_din;
  logic [63:0]   gbank1_bm;
  logic [63:0]   gbank1_q;
  logic          surface_busy;
  logic [1:0]    line_count;

  logic          bist_en;
  logic [2:0]    bist_men;
  logic [2:0]    bist_men_small;
  logic [2:0]    bist_wen;
  logic [2:0]    bist_ren;
  logic [26:0]   bist_addr;
  logic [191:0]  bist_din;
  logic [63:0]   bist_bm;
  logic [1407:0] mem_q;
  logic          bist_active;
  logic          bist_flush;
  logic          bist_end;
  logic [21:0]   fail_map;

  // resets and synchronizers
  pse_reset_sync u_core_reset (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  pse_reset_sync u_axi_reset (
    .clk(clk_axi),
    .rst_in_n(rst_axi_n),
    .test_mode(test_mode),
    .rst_out_n(axi_rst_n)
  );

  pse_reset_sync u_fab_reset (
    .clk(clk_fab),
    .rst_in_n(rst_fab_n),
    .test_mode(test_mode),
    .rst_out_n(fab_rst_n)
  );

  pse_sync u_mbist_sync (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .d(test_mbist_en),
    .q(mbist_en)
  );

  // configuration
  pse_axil_slave u_axil_slave (
    .clk(clk_axi),
    .rst_n(axi_rst_n),
    .test_se(test_se),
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
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .done(done),
    .resp_err(resp_err),
    .resp_rdata(resp_rdata),
    .link_up(link_up),
    .link_ready(link_ready),
    .axi_toggle(axi_toggle)
  );

  pse_regs #(
    .REFITS(REFITS)
  ) u_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_se(test_se),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .done(done),
    .resp_err(resp_err),
    .resp_rdata(resp_rdata),
    .link_up(link_up),
    .link_ready(link_ready),
    .axi_toggle(axi_toggle),
    .writer_busy(writer_busy),
    .reader_busy(reader_busy),
    .pipe_busy(pipe_busy),
    .surface_busy(surface_busy),
    .line_count(line_count),
    .short_lines(short_lines),
    .extra_beats(extra_beats),
    .line_error(line_error),
    .bist_active(bist_active),
    .bist_end(bist_end),
    .bist_done(test_mbist_done),
    .bist_fail(test_mbist_fail),
    .fail_map(fail_map),
    .run(run),
    .run_start(run_start),
    .line_clear(line_clear),
    .shadow_level(shadow_level),
    .sat_level(sat_level),
    .t_shadow(t_shadow),
    .t_spec(t_spec),
    .nz_floor(nz_floor),
    .light(light),
    .cfg_tab_select(cfg_tab_select),
    .cfg_tab_men(cfg_tab_men),
    .cfg_tab_wen(cfg_tab_wen),
    .cfg_tab_ren(cfg_tab_ren),
    .cfg_tab_addr(cfg_tab_addr),
    .cfg_tab_din(cfg_tab_din),
    .cfg_tab_bm(cfg_tab_bm),
    .tab_q(tab_q)
  );

  // sample path
  pse_sample_writer u_sample_writer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_se(test_se),
    .smp_valid(smp_valid),
    .smp_sol(smp_sol),
    .smp_data(smp_data),
    .run(run),
    .bist_active(bist_active),
    .wr_men(wr_men),
    .wr_addr(wr_addr),
    .wr_din(wr_din),
    .wr_bm(wr_bm),
    .line_done(line_done),
    .line_set(line_set),
    .line_open(),
    .busy(writer_busy),
    .short_lines(short_lines),
    .extra_beats(extra_beats),
    .line_error(line_error)
  );

  pse_bank_reader u_bank_reader (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_se(test_se),
    .line_done(line_done),
    .line_set(line_set),
    .flush(bist_flush),
    .wr_men(wr_men),
    .wr_addr(wr_addr),
    .bank_men(bank_men),
    .bank_wen(bank_wen),
    .bank_ren(bank_ren),
    .bank_addr(bank_addr),
    .bank_q(bank_q),
    .pix_valid(pix_valid),
    .pix_sol(pix_sol),
    .pix_samples(pix_samples),
    .pix_samples_next(pix_samples_next),
    .busy(reader_busy)
  );

  // pixel pipeline and surface unit
  pse_pixel_pipe #(
    .REFITS(REFITS)
  ) u_pixel_pipe (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_se(test_se),
    .pix_valid(pix_valid),
    .pix_sol(pix_sol),
    .pix_samples(pix_samples),
    .pix_samples_next(pix_samples_next),
    .flush(bist_flush),
    .run(run),
    .run_start(run_start),
    .shadow_level(shadow_level),
    .sat_level(sat_level),
    .t_shadow(t_shadow),
    .t_spec(t_spec),
    .light(light),
    .tab_ren(tab_ren),
    .tab_addr(tab_addr),
    .tab_q(tab_q),
    .na_valid(na_valid),
    .na_sol(na_sol),
    .na_data(na_data),
    .na_flag(na_flag),
    .busy(pipe_busy)
  );

  pse_surface u_surface (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_se(test_se),
    .na_valid(na_valid),
    .na_sol(na_sol),
    .na_data(na_data),
    .na_flag(na_flag),
    .nz_floor(nz_floor),
    .line_clear(line_clear),
    .flush(bist_flush),
    .gbank0_men(gbank0_men),
    .gbank0_wen(gbank0_wen),
    .gbank0_ren(gbank0_ren),
    .gbank0_addr(gbank0_addr),
    .gbank0_din(gbank0_din),
    .gbank0_bm(gbank0_bm),
    .gbank0_q(gbank0_q),
    .gbank1_men(gbank1_men),
    .gbank1_wen(gbank1_wen),
    .gbank1_ren(gbank1_ren),
    .gbank1_addr(gbank1_addr),
    .gbank1_din(gbank1_din),
    .gbank1_bm(gbank1_bm),
    .gbank1_q(gbank1_q),
    .ct_valid(ct_valid),
    .ct_sol(ct_sol),
    .ct_data(ct_data),
    .busy(surface_busy),
    .line_count(line_count)
  );

  // memory BIST
  pse_mbist #(
    .REFITS(REFITS)
  ) u_mbist (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .test_se(test_se),
    .mbist_en(mbist_en),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_men_small(bist_men_small),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .mem_q(mem_q),
    .bist_active(bist_active),
    .bist_flush(bist_flush),
    .bist_end(bist_end),
    .fail_map(fail_map),
    .test_mbist_done(test_mbist_done),
    .test_mbist_fail(test_mbist_fail)
  );

  assign mem_q[511:0] = bank_q;
  assign mem_q[575:512] = gbank0_q;
  assign mem_q[639:576] = gbank1_q;
  assign mem_q[1407:640] = table_q;

  // sample banks
  pse_sram_512x64 u_sbank0 (
    .clk(clk_core),
    .test_se(test_se),
    .men(bank_men[0]),
    .wen(bank_wen[0]),
    .ren(bank_ren[0]),
    .addr(bank_addr[8:0]),
    .din(wr_din[63:0]),
    .bm(wr_bm[63:0]),
    .bist_en(bist_en),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen[0]),
    .bist_ren(bist_ren[0]),
    .bist_addr(bist_addr[8:0]),
    .bist_din(bist_din[63:0]),
    .bist_bm(bist_bm),
    .q(bank_q[63:0])
  );

  pse_sram_512x64 u_sbank1 (
    .clk(clk_core),
    .test_se(test_se),
    .men(bank_men[1]),
    .wen(bank_wen[1]),
    .ren(bank_ren[1]),
    .addr(bank_addr[17:9]),
    .din(wr_din[127:64]),
    .bm(wr_bm[127:64]),
    .bist_en(bist_en),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen[0]),
    .bist_ren(bist_ren[0]),
    .bist_addr(bist_addr[8:0]),
    .bist_din(bist_din[63:0]),
    .bist_bm(bist_bm),
    .q(bank_q[127:64])
  );

  pse_sram_512x64 u_sbank2 (
    .clk(clk_core),
    .test_se(test_se),
    .men(bank_men[2]),
    .wen(bank_wen[2]),
    .ren(bank_ren[2]),
    .addr(bank_addr[26:18]),
    .din(wr_din[191:128]),
    .bm(wr_bm[191:128]),
    .bist_en(bist_en),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen[0]),
    .bist_ren(bist_ren[0]),
    .bist_addr(bist_addr[8:0]),
    .bist_din(bist_din[63:0]),
    .bist_bm(bist_bm),
    .q(bank_q[191:128])
  );

  pse_sram_512x64 u_sbank3 (
    .clk(clk_core),
    .test_se(test_se),
    .men(bank_men[3]),
    .wen(bank_wen[3]),
    .ren(bank_ren[3]),
    .addr(bank_addr[35:27]),
    .din(wr_din[255:192]),
    .bm(wr_bm[255:192]),
    .bist_en(bist_en),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen[0]),
    .bist_ren(bist_ren[0]),
    .bist_addr(bist_addr[8:0]),
    .bist_din(bist_din[63:0]),
    .bist_bm(bist_bm),
    .q(bank_q[255:192])
  );

  pse_sram_512x64 u_sbank4 (
    .clk(clk_core),
    .test_se(test_se),
    .men(bank_men[4]),
    .wen(bank_wen[4]),
    .ren(bank_ren[4]),
    .addr(bank_addr[44:36]),
    .din(wr_din[319:256]),
    .bm(wr_bm[319:256]),
    .bist_en(bist_en),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen[1]),
    .bist_ren(bist_ren[1]),
    .bist_addr(bist_addr[17:9]),
    .bist_din(bist_din[127:64]),
    .bist_bm(bist_bm),
    .q(bank_q[319:256])
  );

  pse_sram_512x64 u_sbank5 (
    .clk(clk_core),
    .test_se(test_se),
    .men(bank_men[5]),
    .wen(bank_wen[5]),
    .ren(bank_ren[5]),
    .addr(bank_addr[53:45]),
    .din(wr_din[383:320]),
    .bm(wr_bm[383:320]),
    .bist_en(bist_en),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen[1]),
    .bist_ren(bist_ren[1]),
    .bist_addr(bist_addr[17:9]),
    .bist_din(bist_din[127:64]),
    .bist_bm(bist_bm),
    .q(bank_q[383:320])
  );

  pse_sram_512x64 u_sbank6 (
    .clk(clk_core),
    .test_se(test_se),
    .men(bank_men[6]),
    .wen(bank_wen[6]),
    .ren(bank_ren[6]),
    .addr(bank_addr[62:54]),
    .din(wr_din[447:384]),
    .bm(wr_bm[447:384]),
    .bist_en(bist_en),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen[1]),
    .bist_ren(bist_ren[1]),
    .bist_addr(bist_addr[17:9]),
    .bist_din(bist_din[127:64]),
    .bist_bm(bist_bm),
    .q(bank_q[447:384])
  );

  pse_sram_512x64 u_sbank7 (
    .clk(clk_core),
    .test_se(test_se),
    .men(bank_men[7]),
    .wen(bank_wen[7]),
    .ren(bank_ren[7]),
    .addr(bank_addr[71:63]),
    .din(wr_din[511:448]),
    .bm(wr_bm[511:448]),
    .bist_en(bist_en),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen[1]),
    .bist_ren(bist_ren[1]),
    .bist_addr(bist_addr[17:9]),
    .bist_din(bist_din[127:64]),
    .bist_bm(bist_bm),
    .q(bank_q[511:448])
  );

  // gradient banks
  pse_sram_512x64 u_gbank0 (
    .clk(clk_core),
    .test_se(test_se),
    .men(gbank0_men),
    .wen(gbank0_wen),
    .ren(gbank0_ren),
    .addr(gbank0_addr),
    .din(gbank0_din),
    .bm(gbank0_bm),
    .bist_en(bist_en),
    .bist_men(bist_men[2]),
    .bist_wen(bist_wen[2]),
    .bist_ren(bist_ren[2]),
    .bist_addr(bist_addr[26:18]),
    .bist_din(bist_din[191:128]),
    .bist_bm(bist_bm),
    .q(gbank0_q)
  );

  pse_sram_512x64 u_gbank1 (
    .clk(clk_core),
    .test_se(test_se),
    .men(gbank1_men),
    .wen(gbank1_wen),
    .ren(gbank1_ren),
    .addr(gbank1_addr),
    .din(gbank1_din),
    .bm(gbank1_bm),
    .bist_en(bist_en),
    .bist_men(bist_men[2]),
    .bist_wen(bist_wen[2]),
    .bist_ren(bist_ren[2]),
    .bist_addr(bist_addr[26:18]),
    .bist_din(bist_din[191:128]),
    .bist_bm(bist_bm),
    .q(gbank1_q)
  );

  // table copies, written together through the configuration port while
  // the engine is stopped and drained
  pse_sram_256x64 u_table0_0 (
    .clk(clk_core),
    .test_se(test_se),
    .men(cfg_tab_select ? cfg_tab_men[0] : tab_ren[0]),
    .wen(cfg_tab_wen),
    .ren(cfg_tab_select ? cfg_tab_ren : tab_ren[0]),
    .addr(cfg_tab_select ? cfg_tab_addr : tab_addr[7:0]),
    .din(cfg_tab_din[63:0]),
    .bm(cfg_tab_bm),
    .bist_en(bist_en),
    .bist_men(bist_men_small[0]),
    .bist_wen(bist_wen[0]),
    .bist_ren(bist_ren[0]),
    .bist_addr(bist_addr[7:0]),
    .bist_din(bist_din[63:0]),
    .bist_bm(bist_bm),
    .q(table_q[63:0])
  );

  pse_sram_256x64 u_table0_1 (
    .clk(clk_core),
    .test_se(test_se),
    .men(cfg_tab_select ? cfg_tab_men[1] : tab_ren[0]),
    .wen(cfg_tab_wen),
    .ren(cfg_tab_select ? cfg_tab_ren : tab_ren[0]),
    .addr(cfg_tab_select ? cfg_tab_addr : tab_addr[7:0]),
    .din(cfg_tab_din[63:0]),
    .bm(cfg_tab_bm),
    .bist_en(bist_en),
    .bist_men(bist_men_small[0]),
    .bist_wen(bist_wen[0]),
    .bist_ren(bist_ren[0]),
    .bist_addr(bist_addr[7:0]),
    .bist_din(bist_din[63:0]),
    .bist_bm(bist_bm),
    .q(table_q[127:64])
  );

  pse_sram_256x64 u_table0_2 (
    .clk(clk_core),
    .test_se(test_se),
    .men(cfg_tab_select ? cfg_tab_men[2] : tab_ren[0]),
    .wen(cfg_tab_wen),
    .ren(cfg_tab_select ? cfg_tab_ren : tab_ren[0]),
    .addr(cfg_tab_select ? cfg_tab_addr : tab_addr[7:0]),
    .din(cfg_tab_din[63:0]),
    .bm(cfg_tab_bm),
    .bist_en(bist_en),
    .bist_men(bist_men_small[0]),
    .bist_wen(bist_wen[0]),
    .bist_ren(bist_ren[0]),
    .bist_addr(bist_addr[7:0]),
    .bist_din(bist_din[63:0]),
    .bist_bm(bist_bm),
    .q(table_q[191:128])
  );

  pse_sram_256x64 u_table0_3 (
    .clk(clk_core),
    .test_se(test_se),
    .men(cfg_tab_select ? cfg_tab_men[3] : tab_ren[0]),
    .wen(cfg_tab_wen),
    .ren(cfg_tab_select ? cfg_tab_ren : tab_ren[0]),
    .addr(cfg_tab_select ? cfg_tab_addr : tab_addr[7:0]),
    .din(cfg_tab_din[63:0]),
    .bm(cfg_tab_bm),
    .bist_en(bist_en),
    .bist_men(bist_men_small[0]),
    .bist_wen(bist_wen[0]),
    .bist_ren(bist_ren[0]),
    .bist_addr(bist_addr[7:0]),
    .bist_din(bist_din[63:0]),
    .bist_bm(bist_bm),
    .q(table_q[255:192])
  );

  pse_sram_256x64 u_table1_0 (
    .clk(clk_core),
    .test_se(test_se),
    .men(cfg_tab_select ? cfg_tab_men[0] : tab_ren[1]),
    .wen(cfg_tab_wen),
    .ren(cfg_tab_select ? cfg_tab_ren : tab_ren[1]),
    .addr(cfg_tab_select ? cfg_tab_addr : tab_addr[15:8]),
    .din(cfg_tab_din[127:64]),
    .bm(cfg_tab_bm),
    .bist_en(bist_en),
    .bist_men(bist_men_small[1]),
    .bist_wen(bist_wen[1]),
    .bist_ren(bist_ren[1]),
    .bist_addr(bist_addr[16:9]),
    .bist_din(bist_din[127:64]),
    .bist_bm(bist_bm),
    .q(table_q[319:256])
  );

  pse_sram_256x64 u_table1_1 (
    .clk(clk_core),
    .test_se(test_se),
    .men(cfg_tab_select ? cfg_tab_men[1] : tab_ren[1]),
    .wen(cfg_tab_wen),
    .ren(cfg_tab_select ? cfg_tab_ren : tab_ren[1]),
    .addr(cfg_tab_select ? cfg_tab_addr : tab_addr[15:8]),
    .din(cfg_tab_din[127:64]),
    .bm(cfg_tab_bm),
    .bist_en(bist_en),
    .bist_men(bist_men_small[1]),
    .bist_wen(bist_wen[1]),
    .bist_ren(bist_ren[1]),
    .bist_addr(bist_addr[16:9]),
    .bist_din(bist_din[127:64]),
    .bist_bm(bist_bm),
    .q(table_q[383:320])
  );

  pse_sram_256x64 u_table1_2 (
    .clk(clk_core),
    .test_se(test_se),
    .men(cfg_tab_select ? cfg_tab_men[2] : tab_ren[1]),
    .wen(cfg_tab_wen),
    .ren(cfg_tab_select ? cfg_tab_ren : tab_ren[1]),
    .addr(cfg_tab_select ? cfg_tab_addr : tab_addr[15:8]),
    .din(cfg_tab_din[127:64]),
    .bm(cfg_tab_bm),
    .bist_en(bist_en),
    .bist_men(bist_men_small[1]),
    .bist_wen(bist_wen[1]),
    .bist_ren(bist_ren[1]),
    .bist_addr(bist_addr[16:9]),
    .bist_din(bist_din[127:64]),
    .bist_bm(bist_bm),
    .q(table_q[447:384])
  );

  pse_sram_256x64 u_table1_3 (
    .clk(clk_core),
    .test_se(test_se),
    .men(cfg_tab_select ? cfg_tab_men[3] : tab_ren[1]),
    .wen(cfg_tab_wen),
    .ren(cfg_tab_select ? cfg_tab_ren : tab_ren[1]),
    .addr(cfg_tab_select ? cfg_tab_addr : tab_addr[15:8]),
    .din(cfg_tab_din[127:64]),
    .bm(cfg_tab_bm),
    .bist_en(bist_en),
    .bist_men(bist_men_small[1]),
    .bist_wen(bist_wen[1]),
    .bist_ren(bist_ren[1]),
    .bist_addr(bist_addr[16:9]),
    .bist_din(bist_din[127:64]),
    .bist_bm(bist_bm),
    .q(table_q[511:448])
  );

  if (REFITS > 1) begin : g_copy2
    pse_sram_256x64 u_table2_0 (
      .clk(clk_core),
      .test_se(test_se),
      .men(cfg_tab_select ? cfg_tab_men[0] : tab_ren[2]),
      .wen(cfg_tab_wen),
      .ren(cfg_tab_select ? cfg_tab_ren : tab_ren[2]),
      .addr(cfg_tab_select ? cfg_tab_addr : tab_addr[23:16]),
      .din(cfg_tab_din[191:128]),
      .bm(cfg_tab_bm),
      .bist_en(bist_en),
      .bist_men(bist_men_small[0]),
      .bist_wen(bist_wen[0]),
      .bist_ren(bist_ren[0]),
      .bist_addr(bist_addr[7:0]),
      .bist_din(bist_din[63:0]),
      .bist_bm(bist_bm),
      .q(table_q[575:512])
    );

    pse_sram_256x64 u_table2_1 (
      .clk(clk_core),
      .test_se(test_se),
      .men(cfg_tab_select ? cfg_tab_men[1] : tab_ren[2]),
      .wen(cfg_tab_wen),
      .ren(cfg_tab_select ? cfg_tab_ren : tab_ren[2]),
      .addr(cfg_tab_select ? cfg_tab_addr : tab_addr[23:16]),
      .din(cfg_tab_din[191:128]),
      .bm(cfg_tab_bm),
      .bist_en(bist_en),
      .bist_men(bist_men_small[0]),
      .bist_wen(bist_wen[0]),
      .bist_ren(bist_ren[0]),
      .bist_addr(bist_addr[7:0]),
      .bist_din(bist_din[63:0]),
      .bist_bm(bist_bm),
      .q(table_q[639:576])
    );

    pse_sram_256x64 u_table2_2 (
      .clk(clk_core),
      .test_se(test_se),
      .men(cfg_tab_select ? cfg_tab_men[2] : tab_ren[2]),
      .wen(cfg_tab_wen),
      .ren(cfg_tab_select ? cfg_tab_ren : tab_ren[2]),
      .addr(cfg_tab_select ? cfg_tab_addr : tab_addr[23:16]),
      .din(cfg_tab_din[255:192]),
      .bm(cfg_tab_bm),
      .bist_en(bist_en),
      .bist_men(bist_men_small[1]),
      .bist_wen(bist_wen[1]),
      .bist_ren(bist_ren[1]),
      .bist_addr(bist_addr[16:9]),
      .bist_din(bist_din[127:64]),
      .bist_bm(bist_bm),
      .q(table_q[703:640])
    );

    pse_sram_256x64 u_table2_3 (
      .clk(clk_core),
      .test_se(test_se),
      .men(cfg_tab_select ? cfg_tab_men[3] : tab_ren[2]),
      .wen(cfg_tab_wen),
      .ren(cfg_tab_select ? cfg_tab_ren : tab_ren[2]),
      .addr(cfg_tab_select ? cfg_tab_addr : tab_addr[23:16]),
      .din(cfg_tab_din[255:192]),
      .bm(cfg_tab_bm),
      .bist_en(bist_en),
      .bist_men(bist_men_small[1]),
      .bist_wen(bist_wen[1]),
      .bist_ren(bist_ren[1]),
      .bist_addr(bist_addr[16:9]),
      .bist_din(bist_din[127:64]),
      .bist_bm(bist_bm),
      .q(table_q[767:704])
    );
  end else begin : g_no_copy2
    assign table_q[767:512] = 256'd0;
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_tab_q
    for (genvar macro = 0; macro < 4; macro++) begin : g_macro
      assign tab_q[240 * copy + 60 * macro +: 60] = table_q[64 * (4 * copy + macro) +: 60];
    end
  end

  // pass-through
  pse_passthrough u_passthrough (
    .clk(clk_fab),
    .rst_n(fab_rst_n),
    .pt_in(pt_in),
    .pt_out(pt_out)
  );

  // scan chains are stitched in layout
  assign test_so = 16'd0;

endmodule
