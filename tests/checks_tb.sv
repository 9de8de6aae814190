`timescale 1ns/1ps

module tb_checks;

  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] BIST_FAIL_MAP = 16'h0020;
  localparam logic [15:0] LIGHT_BASE = 16'h0100;
  localparam logic [15:0] TABLE_BASE = 16'h8000;

  // edges from the last beat E: word a read at E + 4 + 2a, the even pixel
  // loaded into the na register 33 edges later and the odd one 34
  localparam int READ_START = 4;
  localparam int EVEN_LATENCY = 33;
  localparam int ODD_LATENCY = 34;
  localparam int LINE_BEATS = 1024;
  localparam int LINE_PIXELS = 1024;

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

`ifdef DUT_REFITS
  tarnow_pse #(.REFITS(`DUT_REFITS)) dut (.*);
`else
  tarnow_pse dut (.*);
`endif

  `include "axil_tasks.svh"

  int passed = 0;
  int failed = 0;

  task automatic result(input bit ok, input string text);
    if (ok) begin
      passed++;
      $display("PASS: %s", text);
    end else begin
      failed++;
      $display("FAIL: %s", text);
    end
  endtask

  // clocks: functional periods, or every clock at 40 ns in scan shift
  bit shift_mode = 1'b0;
  real core_half = 3.9215;
  real fab_half = 5.0;
  longint core_edge = 0;

  initial begin
    string test;
    if ($value$plusargs("test=%s", test) && test == "scan") begin
      shift_mode = 1'b1;
      core_half = 20.0;
      fab_half = 20.0;
    end
    #(core_half);
    forever begin
      core_edge++;
      clk_core = 1'b1;
      clk_axi = shift_mode ? 1'b1 : ~clk_axi;
      if (shift_mode) begin
        clk_fab = 1'b1;
      end
      #(core_half);
      clk_core = 1'b0;
      if (shift_mode) begin
        clk_axi = 1'b0;
        clk_fab = 1'b0;
      end
      #(core_half);
    end
  end

  initial begin
    #(fab_half / 2.0);
    if (!shift_mode) begin
      forever begin
        #(fab_half);
        clk_fab = ~clk_fab;
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_axi_n = 1'b0;
    rst_fab_n = 1'b0;
    core_cycles(8);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_fab_n = 1'b1;
    core_cycles(8);
  endtask

  // scan shift: a random stream into every chain, compared at its scan
  // output from the edge that equals the chain's length on
  localparam int CHAINS = 16;
  localparam int EXTRA_BITS = 256;

  task automatic scan_test();
    int length [CHAINS];
    int longest = 0;
    bit stream [CHAINS][$];
    int mismatches [CHAINS];
    int compared [CHAINS];
    int inverted [CHAINS];
    string name;

    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] <= 0) begin
        result(1'b0, $sformatf("chain %0d: no length given", chain));
        return;
      end
      name = $sformatf("inverted%0d=%%d", chain);
      if (!$value$plusargs(name, inverted[chain])) begin
        inverted[chain] = 0;
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
      mismatches[chain] = 0;
      compared[chain] = 0;
    end

    test_mode = 1'b1;
    test_se = 1'b1;
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    rst_fab_n = 1'b1;
    core_cycles(2);

    for (int edge_count = 1; edge_count <= longest + EXTRA_BITS; edge_count++) begin
      // the bit taken at this edge
      for (int chain = 0; chain < CHAINS; chain++) begin
        stream[chain].push_back($urandom_range(1));
        test_si[chain] = stream[chain][edge_count - 1];
      end
      @(posedge clk_core);
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= length[chain]) begin
          compared[chain]++;
          if (test_so[chain] !== (stream[chain][edge_count - length[chain]] ^ inverted[chain][0])) begin
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      result(mismatches[chain] == 0 && compared[chain] >= EXTRA_BITS,
             $sformatf("chain %0d: %0d flops, %0d bits compared at test_so[%0d], %0d wrong",
                       chain, length[chain], compared[chain], chain, mismatches[chain]));
    end
  endtask

  // memory BIST from test_mbist_en to test_mbist_done, then the fail map
  task automatic bist_test();
    logic [21:0] expected_map;
    logic [31:0] data;
    logic [1:0] response;
    longint started;

    if (!$value$plusargs("fail_map=%h", expected_map)) begin
      expected_map = '0;
    end
    reset_all();
    started = core_edge;
    test_mbist_en = 1'b1;
    while (test_mbist_done !== 1'b1 && core_edge - started < 20000) begin
      @(negedge clk_core);
    end
    result(test_mbist_done === 1'b1,
           $sformatf("test_mbist_done rose %0d core cycles after test_mbist_en", core_edge - started));
    result(test_mbist_fail === (expected_map != 0),
           $sformatf("test_mbist_fail is %b, %b expected", test_mbist_fail, expected_map != 0));
    axil_read(BIST_FAIL_MAP, data, response);
    result(response === 2'b00 && data[21:0] === expected_map,
           $sformatf("BIST_FAIL_MAP reads %h (response %b), %h expected", data[21:0], response, expected_map));
    for (int macro = 0; macro < 22; macro++) begin
      if (data[macro] === 1'b1) begin
        $display("note: fail-map bit %0d set", macro);
      end
    end
    axil_read(STATUS, data, response);
    result(response === 2'b00 && data[3:1] === {expected_map != 0, 2'b11},
           $sformatf("STATUS reads %h during BIST (BIST_ACTIVE, BIST_DONE and BIST_FAIL)", data));
    test_mbist_en = 1'b0;
    core_cycles(12);
    result(test_mbist_done === 1'b0 && test_mbist_fail === 1'b0,
           "test_mbist_done and test_mbist_fail fall after test_mbist_en");
  endtask

  // normal and albedo of a pixel whose eight samples all equal value, for
  // the table row of mask 0xFF and lights along z set up below
  function automatic logic [47:0] expected_na(input int value);
    longint gz = 4 * value;
    longint s = gz * gz;
    longint k = 0;
    longint e;
    longint h;
    longint m;
    longint seed;
    longint a;
    longint b;
    longint c;
    longint y1;
    longint nz;
    longint albedo;
    for (int bit_index = 0; bit_index < 38; bit_index++) begin
      if (s[bit_index]) begin
        k = bit_index;
      end
    end
    e = k - (k % 2);
    h = e / 2;
    m = (e <= 22) ? (s << (22 - e)) : (s >> (e - 22));
    seed = longint'($floor(4096.0 / $sqrt(((m >> 18) + 0.5) / 16.0) + 0.5));
    a = (seed * seed) >> 8;
    b = ((m >> 6) * a) >> 16;
    c = 196608 - b;
    y1 = (seed * c) >> 13;
    nz = (gz * y1) >>> (6 + h);
    nz = (nz > 2047) ? 2047 : nz;
    albedo = ((m >> 6) * y1) >> (34 - h);
    albedo = (albedo > 4095) ? 4095 : albedo;
    return {albedo[11:0], nz[11:0], 24'd0};
  endfunction

  function automatic int sample_of(input int pixel);
    return 1000 + 3 * pixel;
  endfunction

  // the edge at which the last beat of each line is taken
  longint last_beat_edge [$];
  bit streaming = 1'b0;
  int beat = 0;
  int lines_to_send = 0;

  always @(posedge clk_core) begin
    if (smp_valid && beat == LINE_BEATS) begin
      last_beat_edge.push_back(core_edge);
      beat = 0;
    end
    #1;
    if (streaming && lines_to_send > 0) begin
      smp_valid = 1'b1;
      smp_sol = beat == 0;
      for (int t = 0; t < 8; t++) begin
        smp_data[12 * t +: 12] = 12'(sample_of(8 * (beat % 128) + t));
      end
      beat++;
      if (beat == LINE_BEATS) begin
        lines_to_send--;
      end
    end else begin
      smp_valid = 1'b0;
      smp_sol = 1'b0;
      smp_data = '0;
    end
  end

  // na beats with the edge that loaded them
  longint na_edge [$];
  logic [47:0] na_word [$];
  bit na_first [$];

  always @(negedge clk_core) begin
    if (na_valid === 1'b1) begin
      na_edge.push_back(core_edge);
      na_word.push_back(na_data);
      na_first.push_back(na_sol === 1'b1);
    end
  end

  // pass-through: pt_out after a clk_fab edge equals pt_in at the edge before
  logic [143:0] pt_held [$];
  int pt_compared = 0;
  int pt_wrong = 0;
  int pt_one_cycle = 0;
  bit pt_running = 1'b0;

  always @(posedge clk_fab) begin
    if (!shift_mode) begin
      pt_held.push_front(pt_in);
      if (pt_held.size() > 3) begin
        void'(pt_held.pop_back());
      end
      #1;
      if (pt_running && pt_held.size() == 3) begin
        pt_compared++;
        if (pt_out !== pt_held[1]) begin
          pt_wrong++;
        end
        if (pt_out === pt_held[0]) begin
          pt_one_cycle++;
        end
      end
      pt_in = {$urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  task automatic latency_test();
    logic [1:0] response;
    logic [31:0] data;
    int bad_responses = 0;
    int lines;
    int pixel;
    int wrong_edge;
    int wrong_data;
    int wrong_sol;
    int odd_latency;
    longint read_edge;
    longint expected_edge;

    if (!$value$plusargs("lines=%d", lines)) begin
      lines = 2;
    end
    reset_all();
    pt_running = 1'b1;

    // row 0xFF of the table: z coefficients of 32 (1/8), x and y 0
    for (int word = 0; word < 8; word++) begin
      data = '0;
      for (int slot = 0; slot < 3; slot++) begin
        if ((3 * word + slot) / 8 == 2) begin
          data[10 * slot +: 10] = 10'd32;
        end
      end
      axil_write(TABLE_BASE + 16'(32 * 255 + 4 * word), data, response);
      bad_responses += (response !== 2'b00);
    end

    // every light along z
    for (int light = 0; light < 8; light++) begin
      for (int component = 0; component < 3; component++) begin
        axil_write(LIGHT_BASE + 16'(16 * light + 4 * component), (component == 2) ? 32'd1024 : 32'd0, response);
        bad_responses += (response !== 2'b00);
      end
    end
    axil_write(CTRL, 32'h1, response);
    bad_responses += (response !== 2'b00);
    result(bad_responses == 0, $sformatf("configuration over AXI4-Lite, %0d responses other than OKAY", bad_responses));
    core_cycles(4);

    lines_to_send = lines;
    streaming = 1'b1;
    while (last_beat_edge.size() < lines) begin
      core_cycles(1);
    end
    core_cycles(READ_START + 2 * (LINE_PIXELS / 2) + ODD_LATENCY + 20);
    streaming = 1'b0;

    result(na_edge.size() == lines * LINE_PIXELS,
           $sformatf("%0d na beats for %0d lines, %0d expected", na_edge.size(), lines, lines * LINE_PIXELS));
    wrong_edge = 0;
    wrong_data = 0;
    wrong_sol = 0;
    odd_latency = -1;
    for (int index = 0; index < na_edge.size() && index < lines * LINE_PIXELS; index++) begin
      pixel = index % LINE_PIXELS;
      read_edge = last_beat_edge[index / LINE_PIXELS] + READ_START + 2 * (pixel / 2);
      expected_edge = read_edge + ((pixel % 2) ? ODD_LATENCY : EVEN_LATENCY);
      if (na_edge[index] != expected_edge) begin
        if (wrong_edge < 5) begin
          $display("note: pixel %0d of line %0d loaded at E + %0d, E + %0d expected", pixel, index / LINE_PIXELS,
                   na_edge[index] - last_beat_edge[index / LINE_PIXELS],
                   expected_edge - last_beat_edge[index / LINE_PIXELS]);
        end
        wrong_edge++;
      end
      if (pixel == LINE_PIXELS - 1 && index / LINE_PIXELS == 0) begin
        odd_latency = int'(na_edge[index] - read_edge);
      end
      if (na_word[index] !== expected_na(sample_of(pixel))) begin
        if (wrong_data < 5) begin
          $display("note: pixel %0d of line %0d: na_data %h, %h expected", pixel, index / LINE_PIXELS,
                   na_word[index], expected_na(sample_of(pixel)));
        end
        wrong_data++;
      end
      wrong_sol += (na_first[index] != (pixel == 0));
    end
    result(wrong_edge == 0 && na_edge.size() > 0,
           $sformatf("every pixel loaded at E + 4 + 2a + 33, odd ones + 34: %0d at another edge", wrong_edge));
    result(odd_latency == ODD_LATENCY,
           $sformatf("odd pixel 1023 leaves %0d cycles after its bank read", odd_latency));
    result(wrong_data == 0 && na_edge.size() > 0,
           $sformatf("normal and albedo of each pixel in order: %0d wrong", wrong_data));
    result(wrong_sol == 0 && na_edge.size() > 0, $sformatf("na_sol with pixel 0 only: %0d wrong", wrong_sol));
    result(pt_compared > 100 && pt_wrong == 0 && pt_one_cycle == 0,
           $sformatf("pt_out two clk_fab cycles after pt_in: %0d edges compared, %0d wrong, %0d at one cycle",
                     pt_compared, pt_wrong, pt_one_cycle));
    $display("note: na latency of the odd pixel %0d cycles", odd_latency);
    if (pt_compared > 100 && pt_wrong == 0) begin
      $display("note: pt latency 2 cycles");
    end
  endtask

  initial begin
    string test;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    case (test)
      "scan": scan_test();
      "bist": bist_test();
      "latency": latency_test();
      default: result(1'b0, $sformatf("unknown test '%s'", test));
    endcase
    if (axil_timeouts != 0) begin
      result(1'b0, $sformatf("%0d AXI4-Lite transfers timed out", axil_timeouts));
    end
    $display("DONE");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
