module pse_axil_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [15:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        req,
  output logic        req_write,
  output logic [15:2] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        done,
  input  logic        resp_err,
  input  logic [31:0] resp_rdata,
  input  logic        link_up,
  input  logic        link_ready,
  output logic        axi_toggle
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic       idle;
  logic       write_offer;
  logic       read_offer;
  logic       handshake;
  logic       request_clk;
  logic       wait1;
  logic       respond;
  logic       failed;
  logic       write_err;
  logic       read_err;

  assign idle = ~(write_offer | read_offer | req | wait1 | respond | s_axil_bvalid | s_axil_rvalid);
  assign handshake = s_axil_awready | s_axil_arready;

  // every register here resets synchronously, so that an AXI reset alone
  // never changes a signal between two core edges
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_offer <= 1'b0;
      read_offer <= 1'b0;
    end else begin
      write_offer <= idle & link_up & s_axil_awvalid & s_axil_wvalid;
      read_offer <= idle & link_up & s_axil_arvalid & ~(s_axil_awvalid & s_axil_wvalid);
    end
  end

  // An offer made at the edge at which a core reset clears link_up would
  // otherwise reach a handshake with the core in reset. link_ready falls at
  // that same edge, and it changes only at core edges that this clock
  // shares, so a ready seen at one of these edges was offered with the core up.
  assign s_axil_awready = write_offer & link_ready;
  assign s_axil_wready = s_axil_awready;
  assign s_axil_arready = read_offer & link_ready;

  // phase of this clock for the core
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_toggle <= 1'b0;
    end else begin
      axi_toggle <= ~axi_toggle;
    end
  end

  // request to the core, held for one cycle of this clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
      wait1 <= 1'b0;
      respond <= 1'b0;
    end else begin
      req <= handshake;
      wait1 <= req;
      respond <= wait1;
    end
  end

  pse_clock_gate u_request_gate (
    .clk(clk),
    .enable(handshake),
    .test_se(test_se),
    .gclk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    req_write <= s_axil_awready;
    req_addr <= s_axil_awready ? s_axil_awaddr[15:2] : s_axil_araddr[15:2];
    req_wdata <= s_axil_wdata;
    req_wstrb <= s_axil_wstrb;
  end

  // response on the third edge after the handshake, SLVERR if the core
  // did not finish the transfer
  assign failed = ~done | resp_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axil_bvalid <= 1'b0;
      write_err <= 1'b0;
      s_axil_rvalid <= 1'b0;
      read_err <= 1'b0;
      s_axil_rdata <= 32'd0;
    end else begin
      if (respond && req_write) begin
        s_axil_bvalid <= 1'b1;
        write_err <= failed;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
      if (respond && !req_write) begin
        s_axil_rvalid <= 1'b1;
        read_err <= failed;
        s_axil_rdata <= failed ? 32'd0 : resp_rdata;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_bresp = write_err ? SLVERR : OKAY;
  assign s_axil_rresp = read_err ? SLVERR : OKAY;

endmodule
