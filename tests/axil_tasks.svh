// AXI4-Lite master tasks: inputs change 1 ns after a clk_axi edge and
// outputs are sampled at the falling edge, away from the block's own edges.

int axil_timeouts = 0;

task automatic axil_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
  int cycles;

  @(posedge clk_axi);
  #1;
  s_axil_awaddr = address;
  s_axil_awvalid = 1'b1;
  s_axil_wdata = data;
  s_axil_wstrb = 4'hF;
  s_axil_wvalid = 1'b1;
  s_axil_bready = 1'b1;

  cycles = 0;
  do begin
    @(negedge clk_axi);
    cycles++;
  end while (!(s_axil_awready === 1'b1 && s_axil_wready === 1'b1) && cycles < 64);
  @(posedge clk_axi);
  #1;
  s_axil_awvalid = 1'b0;
  s_axil_wvalid = 1'b0;
  s_axil_awaddr = 'x;
  s_axil_wdata = 'x;
  s_axil_wstrb = 'x;

  do begin
    @(negedge clk_axi);
    cycles++;
  end while (s_axil_bvalid !== 1'b1 && cycles < 64);
  response = s_axil_bresp;
  if (cycles >= 64) begin
    axil_timeouts++;
    response = 2'bxx;
  end
  @(posedge clk_axi);
  #1;
  s_axil_bready = 1'b0;
endtask

task automatic axil_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
  int cycles;

  @(posedge clk_axi);
  #1;
  s_axil_araddr = address;
  s_axil_arvalid = 1'b1;
  s_axil_rready = 1'b1;

  cycles = 0;
  do begin
    @(negedge clk_axi);
    cycles++;
  end while (s_axil_arready !== 1'b1 && cycles < 64);
  @(posedge clk_axi);
  #1;
  s_axil_arvalid = 1'b0;
  s_axil_araddr = 'x;

  do begin
    @(negedge clk_axi);
    cycles++;
  end while (s_axil_rvalid !== 1'b1 && cycles < 64);
  data = s_axil_rdata;
  response = s_axil_rresp;
  if (cycles >= 64) begin
    axil_timeouts++;
    response = 2'bxx;
  end
  @(posedge clk_axi);
  #1;
  s_axil_rready = 1'b0;
endtask
