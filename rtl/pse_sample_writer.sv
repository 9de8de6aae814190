module pse_sample_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,

  input  logic         smp_valid,
  input  logic         smp_sol,
  input  logic [95:0]  smp_data,
  input  logic         run,
  input  logic         bist_active,

  output logic [7:0]   wr_men,
  output logic [71:0]  wr_addr,
  output logic [511:0] wr_din,
  output logic [511:0] wr_bm,

  output logic         line_done,
  output logic         line_set,
  output logic         line_open,
  output logic         busy,
  output logic [15:0]  short_lines,
  output logic [15:0]  extra_beats,
  output logic         line_error
);

  logic        take;
  logic        input_clk;
  logic        input_valid;
  logic        input_sol;
  logic [95:0] input_data;

  logic [9:0]  beat_count;
  logic        fill_set;
  logic        beat_start;
  logic        beat_next;
  logic        beat_extra;
  logic        beat_accept;
  logic        beat_last;
  logic        abandon_stop;
  logic        short_line;
  logic [9:0]  beat;
  logic [2:0]  light;
  logic [6:0]  group;

  logic        complete;
  logic        complete_set;

  logic [1:0]  write_enable;
  logic [1:0]  write_clk;

  // input register at the ports
  assign take = smp_valid & run & ~bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= take;
    end
  end

  pse_clock_gate u_input_gate (
    .clk(clk),
    .enable(take),
    .test_se(test_se),
    .gclk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_sol <= smp_sol;
    input_data <= smp_data;
  end

  // line framing
  assign beat_start = input_valid & input_sol & ~bist_active;
  assign beat_next = input_valid & ~input_sol & line_open & ~bist_active;
  assign beat_extra = input_valid & ~input_sol & ~line_open & ~bist_active;
  assign beat_accept = beat_start | beat_next;
  assign beat_last = beat_next & (beat_count == 10'd1023);
  assign abandon_stop = ~run & ~input_valid & line_open;
  assign short_line = (beat_start & line_open) | abandon_stop;
  assign line_error = short_line | beat_extra;
  assign beat = beat_start ? 10'd0 : beat_count;
  assign light = beat[9:7];
  assign group = beat[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_open <= 1'b0;
      beat_count <= 10'd0;
      fill_set <= 1'b0;
    end else if (beat_start) begin
      line_open <= 1'b1;
      beat_count <= 10'd1;
    end else if (beat_next) begin
      line_open <= ~beat_last;
      beat_count <= beat_count + 10'd1;
      fill_set <= fill_set ^ beat_last;
    end else if (abandon_stop) begin
      line_open <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      short_lines <= 16'd0;
      extra_beats <= 16'd0;
    end else begin
      if (short_line && short_lines != 16'hFFFF) begin
        short_lines <= short_lines + 16'd1;
      end
      if (beat_extra && extra_beats != 16'hFFFF) begin
        extra_beats <= extra_beats + 16'd1;
      end
    end
  end

  // a line that completes during BIST entry is not handed to the reader,
  // because its banks are about to be tested
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      complete <= 1'b0;
      complete_set <= 1'b0;
      line_done <= 1'b0;
      line_set <= 1'b0;
    end else begin
      complete <= beat_last;
      complete_set <= fill_set;
      line_done <= complete & ~bist_active;
      line_set <= complete_set;
    end
  end

  // write stage, one register group per bank set
  for (genvar set = 0; set < 2; set++) begin : g_set
    logic       lane;
    logic [6:0] address_group;

    assign write_enable[set] = beat_accept & (fill_set == set[0]);

    pse_clock_gate u_write_gate (
      .clk(clk),
      .enable(write_enable[set]),
      .test_se(test_se),
      .gclk(write_clk[set])
    );

    always_ff @(posedge write_clk[set]) begin
      lane <= light[2];
      address_group <= group;
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      logic [1:0]  pair;
      logic [1:0]  address_pair;
      logic [23:0] data;

      assign pair = 2'(bank) - light[1:0];

      always_ff @(posedge write_clk[set]) begin
        address_pair <= pair;
        data <= input_data[24 * pair +: 24];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          wr_men[4 * set + bank] <= 1'b0;
        end else begin
          wr_men[4 * set + bank] <= write_enable[set];
        end
      end

      assign wr_addr[9 * (4 * set + bank) +: 9] = {address_group, address_pair};
      assign wr_din[64 * (4 * set + bank) +: 64] = {16'h0000, data, data};
      assign wr_bm[64 * (4 * set + bank) +: 64] = {16'hFFFF, {24{lane}}, {24{~lane}}};
    end
  end

  assign busy = input_valid | (|wr_men) | complete | line_done;

endmodule
