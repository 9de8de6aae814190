module pse_mbist #(
  parameter int REFITS = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_se,

  input  logic          mbist_en,

  output logic          bist_en,
  output logic [2:0]    bist_men,
  output logic [2:0]    bist_men_small,
  output logic [2:0]    bist_wen,
  output logic [2:0]    bist_ren,
  output logic [26:0]   bist_addr,
  output logic [191:0]  bist_din,
  output logic [63:0]   bist_bm,
  input  logic [1407:0] mem_q,

  output logic          bist_active,
  output logic          bist_flush,
  output logic          bist_end,
  output logic [21:0]   fail_map,
  output logic          test_mbist_done,
  output logic          test_mbist_fail
);

  localparam logic [21:0] PRESENT = (REFITS > 1) ? 22'h3FFFFF : 22'h03FFFF;
  localparam logic [21:0] SMALL = 22'h3FFC00;

  typedef enum logic [3:0] {
    OFF,
    STOP,
    ARM,
    SETTLE,
    MARCH,
    FINISH,
    DONE,
    LEAVE,
    DISARM
  } state_t;

  state_t      state;
  logic [2:0]  finish_count;

  logic        issuing;
  logic        march_clk;
  logic [2:0]  element;
  logic [8:0]  address;
  logic        second_op;
  logic        two_ops;
  logic        down;
  logic        element_end;
  logic        last_op;
  logic        op_write;
  logic        op_value;
  logic [2:0]  next_element;

  logic        pattern;
  logic        check1;
  logic        check1_small;
  logic        expect1;
  logic [21:0] mismatch;
  logic [21:0] mismatch_held;

  // entry, march and exit sequence
  assign issuing = ((state == SETTLE) || (state == MARCH)) && mbist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      finish_count <= 3'd0;
      bist_active <= 1'b0;
      bist_flush <= 1'b0;
      bist_end <= 1'b0;
      test_mbist_done <= 1'b0;
      test_mbist_fail <= 1'b0;
    end else begin
      bist_flush <= 1'b0;
      bist_end <= 1'b0;
      case (state)
        OFF: begin
          if (mbist_en) begin
            state <= STOP;
            bist_active <= 1'b1;
            bist_flush <= 1'b1;
          end
        end
        STOP: begin
          state <= ARM;
        end
        ARM: begin
          state <= SETTLE;
        end
        SETTLE, MARCH: begin
          if (!mbist_en) begin
            state <= LEAVE;
          end else if (last_op) begin
            state <= FINISH;
          end else begin
            state <= MARCH;
          end
          finish_count <= 3'd0;
        end
        FINISH: begin
          finish_count <= finish_count + 3'd1;
          if (!mbist_en) begin
            state <= LEAVE;
          end else if (finish_count == 3'd4) begin
            state <= DONE;
            test_mbist_done <= 1'b1;
            test_mbist_fail <= |fail_map;
          end
        end
        DONE: begin
          if (!mbist_en) begin
            state <= LEAVE;
            test_mbist_done <= 1'b0;
            test_mbist_fail <= 1'b0;
          end
        end
        LEAVE: begin
          state <= DISARM;
        end
        DISARM: begin
          state <= OFF;
          bist_active <= 1'b0;
          bist_end <= 1'b1;
        end
        default: begin
          state <= OFF;
        end
      endcase
    end
  end

  // A core reset clears the BIST port registers at once but A_BIST_EN only
  // at the next edge, so that no access is made in the cycle before or after
  // the macros see it change.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
    end else if (state == ARM) begin
      bist_en <= 1'b1;
    end else if (state == LEAVE) begin
      bist_en <= 1'b0;
    end
  end

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign element_end = down ? (address == 9'd0) : (address == 9'd511);
  assign last_op = (element == 3'd5) && element_end;
  assign op_write = (element == 3'd0) || (two_ops && second_op);
  assign op_value = op_write ? ((element == 3'd1) || (element == 3'd3)) : ((element == 3'd2) || (element == 3'd4));
  assign next_element = element + 3'd1;

  pse_clock_gate u_march_gate (
    .clk(clk),
    .enable(issuing | (state == STOP)),
    .test_se(test_se),
    .gclk(march_clk)
  );

  always_ff @(posedge march_clk) begin
    if (state == STOP) begin
      element <= 3'd0;
      address <= 9'd0;
      second_op <= 1'b0;
    end else if (two_ops && !second_op) begin
      second_op <= 1'b1;
    end else begin
      second_op <= 1'b0;
      if (!element_end) begin
        address <= down ? address - 9'd1 : address + 9'd1;
      end else begin
        element <= next_element;
        address <= ((next_element == 3'd3) || (next_element == 3'd4)) ? 9'd511 : 9'd0;
      end
    end
  end

  // BIST port, one access a cycle while marching. The port registers are
  // kept once for each macro group (west column, east column, gradient
  // banks), because one set reaching all 22 macros missed setup at the far
  // ones against their early clock.
  logic [2:0] group_pattern;

  for (genvar group = 0; group < 3; group++) begin : g_port
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_men[group] <= 1'b0;
        bist_men_small[group] <= 1'b0;
        bist_wen[group] <= 1'b0;
        bist_ren[group] <= 1'b0;
        bist_addr[9 * group +: 9] <= 9'd0;
        group_pattern[group] <= 1'b0;
      end else begin
        bist_men[group] <= issuing;
        bist_men_small[group] <= issuing & ~address[8];
        bist_wen[group] <= issuing & op_write;
        bist_ren[group] <= issuing & ~op_write;
        if (issuing) begin
          bist_addr[9 * group +: 9] <= address;
          group_pattern[group] <= op_value;
        end
      end
    end

    assign bist_din[64 * group +: 64] = {64{group_pattern[group]}};
  end

  assign pattern = group_pattern[0];

  assign bist_bm = {64{1'b1}};

  // comparison in the pin-side registers one cycle after each read, with the
  // result registered beside each macro before it joins the fail map
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check1 <= 1'b0;
      check1_small <= 1'b0;
      expect1 <= 1'b0;
    end else begin
      check1 <= bist_men[0] & bist_ren[0];
      check1_small <= bist_men_small[0] & bist_ren[0];
      expect1 <= pattern;
    end
  end

  // The second stage is kept once for each macro, so that it stands beside
  // the macro's comparator rather than across the die from most of them.
  for (genvar macro = 0; macro < 22; macro++) begin : g_compare
    logic check2;
    logic expect2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        check2 <= 1'b0;
        expect2 <= 1'b0;
      end else begin
        check2 <= SMALL[macro] ? check1_small : check1;
        expect2 <= expect1;
      end
    end

    assign mismatch[macro] = check2 & (|(mem_q[64 * macro +: 64] ^ {64{expect2}}));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_held <= 22'd0;
    end else begin
      mismatch_held <= mismatch & PRESENT;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_map <= 22'd0;
    end else if (state == OFF && mbist_en) begin
      fail_map <= 22'd0;
    end else begin
      fail_map <= fail_map | mismatch_held;
    end
  end

endmodule
