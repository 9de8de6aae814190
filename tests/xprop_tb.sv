`timescale 1ns/1ps

module tb_xprop;

  localparam real CORE_HIGH = 3.922;
  localparam real CORE_LOW = 3.921;
  localparam real FAB_HALF = 5.0;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_sol = 1'b0;
  logic [95:0] smp_data = 'x;
  wire na_valid;
  wire na_sol;
  wire [47:0] na_data;
  wire ct_valid;
  wire ct_sol;
  wire [31:0] ct_data;
  logic [15:0] s_axil_awaddr = 'x;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = 'x;
  logic [3:0] s_axil_wstrb = 'x;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [15:0] s_axil_araddr = 'x;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [143:0] pt_in = 'x;
  wire [143:0] pt_out;
  logic test_mode = 1'b0;
  logic test_se = 1'b0;
  logic [15:0] test_si = 'x;
  wire [15:0] test_so;
  logic test_mbist_en = 1'b0;
  wire test_mbist_done;
  wire test_mbist_fail;

  tarnow_pse dut (.*);

  `include "axil_tasks.svh"

  // clk_axi is clk_core divided by two, rising edges aligned
  initial begin
    forever begin
      #(CORE_LOW);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(CORE_HIGH);
      clk_core = 1'b0;
    end
  end

  always #(FAB_HALF) clk_fab = ~clk_fab;

  // control outputs, checked at every falling edge of clk_core once the
  // first reset has acted
  bit watching = 1'b0;
  int checks = 0;
  int unknown = 0;
  string phase = "power-up reset";

  wire [29:0] control = {na_valid, na_sol, ct_valid, ct_sol,
                         s_axil_awready, s_axil_wready, s_axil_arready,
                         s_axil_bvalid, s_axil_rvalid, s_axil_bresp, s_axil_rresp,
                         test_mbist_done, test_mbist_fail, test_so};

  always @(negedge clk_core) begin
    if (watching) begin
      checks++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 10) begin
          $display("note: unknown control output at %0t (%s): na_valid %b na_sol %b ct_valid %b ct_sol %b awready %b wready %b arready %b bvalid %b rvalid %b bresp %b rresp %b done %b fail %b test_so %b",
                   $realtime, phase, na_valid, na_sol, ct_valid, ct_sol, s_axil_awready, s_axil_wready,
                   s_axil_arready, s_axil_bvalid, s_axil_rvalid, s_axil_bresp, s_axil_rresp,
                   test_mbist_done, test_mbist_fail, test_so);
        end
      end
    end
  end

  int pixels = 0;

  always @(negedge clk_core) begin
    if (na_valid === 1'b1) begin
      pixels++;
    end
  end

  // one item a phase: no unknown control output since the last report
  int passed = 0;
  int failed = 0;
  int reported_checks = 0;
  int reported_unknown = 0;

  task automatic report(input string name);
    int phase_checks = checks - reported_checks;
    int phase_unknown = unknown - reported_unknown;
    if (phase_unknown == 0 && phase_checks > 0) begin
      passed++;
      $display("PASS: %s, %0d edges checked", name, phase_checks);
    end else begin
      failed++;
      $display("FAIL: %s, %0d of %0d edges with an unknown control output", name, phase_unknown, phase_checks);
    end
    reported_checks = checks;
    reported_unknown = unknown;
  endtask

  task automatic expect_okay(input string name, input logic [1:0] response);
    if (response === 2'b00) begin
      passed++;
      $display("PASS: %s answered OKAY", name);
    end else begin
      failed++;
      $display("FAIL: %s answered %b", name, response);
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  // beats with defined data while smp_valid is high, unknown data otherwise
  bit streaming = 1'b0;
  int beat = 0;

  always @(posedge clk_core) begin
    #1;
    if (streaming) begin
      smp_valid = 1'b1;
      smp_sol = (beat % 1024) == 0;
      smp_data = {$urandom, $urandom, $urandom};
      beat++;
    end else begin
      smp_valid = 1'b0;
      smp_sol = 1'b0;
      smp_data = 'x;
    end
  end

  // random pass-through data every fabric cycle once its reset is released
  always @(posedge clk_fab) begin
    #1;
    pt_in = {$urandom, $urandom, $urandom, $urandom, $urandom};
  end

  logic [1:0] response;
  logic [31:0] data;

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // all resets asserted with every clock running, checked once two
    // edges of each clock have passed
    repeat (3) @(posedge clk_axi);
    repeat (3) @(posedge clk_fab);
    @(posedge clk_core);
    #1;
    watching = 1'b1;
    core_cycles(8);
    report("all resets asserted");

    phase = "release of all resets";
    #2.5;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_fab_n = 1'b1;
    core_cycles(16);
    report("all resets released");

    phase = "configuration and streaming";
    axil_write(16'h0000, 32'h1, response);
    expect_okay("write of CTRL.RUN", response);
    axil_read(16'h0004, data, response);
    expect_okay("read of STATUS", response);
    core_cycles(4);
    streaming = 1'b1;
    core_cycles(2100);
    report("one line streamed and read out");
    if (pixels >= 1024) begin
      passed++;
      $display("PASS: %0d pixels left on the na stream", pixels);
    end else begin
      failed++;
      $display("FAIL: %0d pixels left on the na stream, at least 1024 expected", pixels);
    end

    // core reset alone in mid-line, with pixels in flight
    phase = "core reset alone";
    #2.5;
    rst_core_n = 1'b0;
    core_cycles(6);
    report("core reset asserted alone in mid-traffic");
    #2.5;
    rst_core_n = 1'b1;
    axil_read(16'h0004, data, response);
    expect_okay("read of STATUS after the core reset", response);
    axil_write(16'h0000, 32'h1, response);
    expect_okay("write of CTRL.RUN after the core reset", response);
    core_cycles(100);
    report("core reset released");

    // AXI reset alone during a write
    phase = "AXI reset alone";
    fork
      axil_write(16'h0008, 32'h10, response);
      begin
        @(posedge clk_axi);
        #3;
        rst_axi_n = 1'b0;
      end
    join_any
    disable fork;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    repeat (3) @(posedge clk_axi);
    core_cycles(4);
    report("AXI reset asserted alone");
    #2.5;
    rst_axi_n = 1'b1;
    axil_read(16'h0004, data, response);
    expect_okay("read of STATUS after the AXI reset", response);
    core_cycles(20);
    report("AXI reset released");

    // fabric reset alone
    phase = "fabric reset alone";
    #2.5;
    rst_fab_n = 1'b0;
    repeat (3) @(posedge clk_fab);
    core_cycles(2);
    report("fabric reset asserted alone");
    #2.5;
    rst_fab_n = 1'b1;
    core_cycles(20);
    report("fabric reset released");

    // all resets together once more, while lines stream
    phase = "all resets in mid-traffic";
    #2.5;
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (3) @(posedge clk_axi);
    core_cycles(2);
    report("all resets asserted in mid-traffic");
    streaming = 1'b0;
    #2.5;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_fab_n = 1'b1;
    core_cycles(40);
    report("all resets released again");

    if (axil_timeouts != 0) begin
      failed++;
      $display("FAIL: %0d AXI4-Lite transfers timed out", axil_timeouts);
    end
    $display("DONE");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
