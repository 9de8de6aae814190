module pse_bank_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,

  input  logic         line_done,
  input  logic         line_set,
  input  logic         flush,

  input  logic [7:0]   wr_men,
  input  logic [71:0]  wr_addr,
  output logic [7:0]   bank_men,
  output logic [7:0]   bank_wen,
  output logic [7:0]   bank_ren,
  output logic [71:0]  bank_addr,
  input  logic [511:0] bank_q,

  output logic         pix_valid,
  output logic         pix_sol,
  output logic [95:0]  pix_samples,
  output logic [95:0]  pix_samples_next,
  output logic         busy
);

  logic        reading;
  logic        read_set;
  logic [8:0]  read_word;
  logic [1:0]  read_strobe;

  logic        data_pending;
  logic        data_set;
  logic [1:0]  data_rotation;
  logic        data_first;
  logic        data_ready;
  logic        ready_set;
  logic [1:0]  ready_rotation;
  logic        ready_first;
  logic        odd_pending;

  logic        sample_load;
  logic        sample_clk;
  logic [95:0] sample_next;

  // read schedule, one word every other cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_set <= 1'b0;
      read_word <= 9'd0;
      read_strobe <= 2'b00;
    end else if (flush) begin
      reading <= 1'b0;
      read_strobe <= 2'b00;
    end else if (line_done) begin
      reading <= 1'b1;
      read_set <= line_set;
      read_word <= 9'd0;
      read_strobe <= line_set ? 2'b10 : 2'b01;
    end else if (reading) begin
      if (|read_strobe) begin
        read_strobe <= 2'b00;
        reading <= (read_word != 9'd511);
      end else begin
        read_strobe <= read_set ? 2'b10 : 2'b01;
        read_word <= read_word + 9'd1;
      end
    end
  end

  // bank ports, the writer owns the other set
  for (genvar bank = 0; bank < 8; bank++) begin : g_port
    assign bank_men[bank] = wr_men[bank] | read_strobe[bank / 4];
    assign bank_wen[bank] = wr_men[bank];
    assign bank_ren[bank] = read_strobe[bank / 4];
    assign bank_addr[9 * bank +: 9] = read_strobe[bank / 4] ? read_word : wr_addr[9 * bank +: 9];
  end

  write_read_apart: assert property (
    @(posedge clk) disable iff (!rst_n) !((|(wr_men & bank_ren)) === 1'b1)
  );

  // read data stages, the q registers load one edge after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_pending <= 1'b0;
      data_ready <= 1'b0;
      odd_pending <= 1'b0;
    end else if (flush) begin
      data_pending <= 1'b0;
      data_ready <= 1'b0;
      odd_pending <= 1'b0;
    end else begin
      data_pending <= |read_strobe;
      data_ready <= data_pending;
      odd_pending <= data_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_strobe) begin
      data_set <= read_set;
      data_rotation <= read_word[1:0];
      data_first <= (read_word == 9'd0);
    end
    if (data_pending) begin
      ready_set <= data_set;
      ready_rotation <= data_rotation;
      ready_first <= data_first;
    end
  end

  // light order restored, even pixel first and the odd one a cycle later
  for (genvar light = 0; light < 8; light++) begin : g_light
    logic [2:0]  bank;
    logic [23:0] lane;

    assign bank = {ready_set, ready_rotation + 2'(light)};
    assign lane = bank_q[64 * bank + 24 * (light / 4) +: 24];
    assign sample_next[12 * light +: 12] = odd_pending ? lane[23:12] : lane[11:0];
  end

  assign sample_load = (data_ready | odd_pending) & ~flush;

  pse_clock_gate u_sample_gate (
    .clk(clk),
    .enable(sample_load),
    .test_se(test_se),
    .gclk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    pix_samples <= sample_next;
  end

  assign pix_samples_next = sample_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_sol <= 1'b0;
    end else begin
      pix_valid <= sample_load;
      pix_sol <= data_ready & ready_first & ~flush;
    end
  end

  assign busy = reading | data_pending | data_ready | odd_pending | pix_valid;

endmodule
