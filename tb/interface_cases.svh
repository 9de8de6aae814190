  // requests that meet at the AXI4-Lite slave

  localparam bit [7:0] RACE_ROW = 8'hE7;

  typedef struct {
    longint write_handshake;
    longint read_handshake;
    longint write_response;
    longint read_response;
    bit [1:0] bresp;
    bit [1:0] rresp;
    bit [31:0] rdata;
  } meeting_t;

  // raw offers from clk_axi edge A on
  task automatic offer_together(input bit [15:0] write_addr, input bit [31:0] data, input bit [15:0] read_addr,
                                input int address_delay, input int data_delay, output longint start,
                                output meeting_t seen);
    seen.write_handshake = NEVER;
    seen.read_handshake = NEVER;
    seen.write_response = NEVER;
    seen.read_response = NEVER;
    seen.bresp = OKAY;
    seen.rresp = OKAY;
    seen.rdata = '0;
    axi_busy = 1'b1;
    axi_next_cycle();
    start = core_edge;
    s_axil_awaddr = write_addr;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_araddr = read_addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    s_axil_bready = 1'b1;
    for (int cycle = 0; cycle < 24; cycle++) begin
      if (cycle == address_delay && seen.write_handshake == NEVER) s_axil_awvalid = 1'b1;
      if (cycle == data_delay && seen.write_handshake == NEVER) s_axil_wvalid = 1'b1;
      axi_next_cycle();
      if (core_edge == seen.write_handshake) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (core_edge == seen.read_handshake) s_axil_arvalid = 1'b0;
      if (s_axil_awready !== s_axil_wready || ((s_axil_awready || s_axil_wready) && s_axil_arready))
        report_error($sformatf("readies aw %b w %b ar %b at edge %0d", s_axil_awready, s_axil_wready,
                               s_axil_arready, core_edge));
      if (s_axil_awready && seen.write_handshake == NEVER) seen.write_handshake = core_edge + 2;
      if (s_axil_arready && seen.read_handshake == NEVER) seen.read_handshake = core_edge + 2;
      if (s_axil_bvalid && seen.write_response == NEVER) begin
        seen.write_response = core_edge;
        seen.bresp = s_axil_bresp;
      end
      if (s_axil_rvalid && seen.read_response == NEVER) begin
        seen.read_response = core_edge;
        seen.rresp = s_axil_rresp;
        seen.rdata = s_axil_rdata;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_bready = 1'b0;
    axi_busy = 1'b0;
    axi_free_from = core_edge + 2;
  endtask

  // expected edges, counted from A
  task automatic check_meeting(input string what, input longint start, input int address_delay,
                               input int data_delay, input meeting_t seen, input bit [31:0] read_expected);
    longint write_sample;
    longint read_sample;
    int write_ready = address_delay > data_delay ? address_delay : data_delay;
    if (write_ready == 0) begin
      write_sample = start + 2;
      read_sample = start + 14;
    end else begin
      read_sample = start + 2;
      write_sample = start + 2 * write_ready + 2;
      if (write_sample < start + 14) write_sample = start + 14;
    end
    if (seen.write_handshake != write_sample + 2 || seen.write_response != write_sample + 8)
      report_error($sformatf("%s: write handshake at %0d and response at %0d, expected %0d and %0d", what,
                             seen.write_handshake, seen.write_response, write_sample + 2, write_sample + 8));
    if (seen.read_handshake != read_sample + 2 || seen.read_response != read_sample + 8)
      report_error($sformatf("%s: read handshake at %0d and response at %0d, expected %0d and %0d", what,
                             seen.read_handshake, seen.read_response, read_sample + 2, read_sample + 8));
    if (seen.bresp !== OKAY || seen.rresp !== OKAY || seen.rdata !== read_expected)
      report_error($sformatf("%s: bresp %0d, rresp %0d, read %08h, expected OKAY and %08h", what, seen.bresp,
                             seen.rresp, seen.rdata, read_expected));
  endtask

  function automatic void core_reset_now();
    rst_core_n = 1'b0;
    core_ready_from = NEVER;
    run_from = NEVER;
    run_until = NEVER;
    line_open = 1'b0;
    lines_since_start = 0;
    reset_shadow();
    if (engine != ENGINE_BIST) engine = ENGINE_STOPPED;
    drop_outputs(core_edge, core_edge);
  endfunction

  task automatic restore_race_row(input bit [31:0] words [8]);
    for (int w = 0; w < 8; w++) store_table_word(RACE_ROW, w, words[w]);
  endtask

  task automatic run_axi_races();
    axi_result_t result;
    meeting_t seen;
    longint start;
    bit [31:0] row_words [8];
    bit [31:0] value;
    int taken_before = 0;
    int taken_at = 0;
    int taken_after = 0;
    int exit_okay = 0;
    int exit_refused = 0;
    choose_config(45.0, 64, 4000, 90, 120, 40, 32'h5EED_000C);
    start_run();
    load_config();
    load_rows(256'h1 << RACE_ROW);

    // write and read offered together
    value = 32'h1555_2AAA;
    offer_together(table_address(1, RACE_ROW, 3), value, table_address(2, RACE_ROW, 3), 0, 0, start, seen);
    check_meeting("table write and read together", start, 0, 0, seen, value);
    store_table_word(RACE_ROW, 3, value);
    axi_read(table_address(0, RACE_ROW, 3));

    // write address waiting for its data, then data waiting for its address
    offer_together(T_SPEC, 32'h0000_0456, T_SPEC, 0, 1, start, seen);
    check_meeting("T_SPEC read with the write data late", start, 0, 1, seen, reg_shadow[T_SPEC]);
    reg_shadow[T_SPEC] = 32'h0000_0456;
    axi_read(T_SPEC);
    offer_together(T_SPEC, 32'h0000_0789, T_SPEC, 9, 0, start, seen);
    check_meeting("T_SPEC read with the write address late", start, 9, 0, seen, reg_shadow[T_SPEC]);
    reg_shadow[T_SPEC] = 32'h0000_0789;
    axi_read(T_SPEC);

    // Core reset between edges H+delay and H+delay+1 after a write's
    // handshake. A table write has landed from a delay of 2 on, although it
    // still ends with SLVERR until the core has answered.
    for (int delay = 0; delay <= 5; delay++)
      for (int kind = 0; kind < 2; kind++) begin
        bit [31:0] old_word = table_words[RACE_ROW][6];
        bit [31:0] new_word = kind == 0 ? 32'h0000_0321 + 32'(delay) : (old_word ^ 32'h2AAA_5555) & 32'h3FFF_FFFF;
        bit [15:0] addr = kind == 0 ? T_SPEC : table_address(delay % 3, RACE_ROW, 6);
        fork
          axi_transfer(1'b1, addr, new_word, 4'hF, delay <= 4 ? MODE_CUT : MODE_CHECK, 0, result);
          begin
            longint handshake = axi_handshake_edge;
            wait (axi_handshake_edge != handshake);
            repeat (delay) @(negedge clk_core);
            #1.3;
            core_reset_now();
            repeat (12) @(negedge clk_core);
            release_core_reset();
          end
        join
        if (kind == 0) begin
          axi_read(T_SPEC);
        end else begin
          store_table_word(RACE_ROW, 6, delay >= 2 ? new_word : old_word);
          for (int copy = 0; copy < 3; copy++) axi_read(table_address(copy, RACE_ROW, 6));
        end
      end

    // BIST entry from four edges before the take to four after it. BIST is
    // left before the march reaches the row, so the row still shows whether
    // a write was performed.
    for (int kind = 0; kind < 3; kind++)
      for (int lead = 0; lead <= 8; lead++) begin
        bit write = kind != 1;
        bit [15:0] addr = kind == 2 ? light_address(3, 1) : table_address(lead % 3, RACE_ROW, 1);
        bit [31:0] old_value = kind == 2 ? reg_shadow[addr] : table_words[RACE_ROW][1];
        bit [31:0] new_value = kind == 2 ? old_value ^ 32'h0000_0A5A : old_value ^ 32'h1234_4321;
        longint taken;
        row_words = table_words[RACE_ROW];
        axi_next_cycle();
        fork
          axi_transfer(write, addr, new_value, 4'hF, MODE_FREE, 0, result);
          begin
            repeat (lead) @(negedge clk_core);
            enter_bist();
          end
        join
        taken = result.handshake + 1;
        if (taken < bist_entry_edge) taken_before++;
        else if (taken == bist_entry_edge) taken_at++;
        else taken_after++;
        if ((taken < bist_entry_edge && result.resp !== OKAY) || (taken > bist_entry_edge && result.resp !== SLVERR))
          report_error($sformatf("%s %04h taken at edge %0d, T0 at %0d, answered %0d", write ? "write" : "read", addr,
                                 taken, bist_entry_edge, result.resp));
        if (!write && result.rdata !== (result.resp == OKAY ? old_value : 32'h0))
          report_error($sformatf("read %04h answered %0d with %08h, the word holds %08h", addr, result.resp,
                                 result.rdata, old_value));
        leave_bist();
        restore_race_row(row_words);
        if (write && result.resp == OKAY) begin
          if (kind == 2) reg_shadow[addr] = new_value & 32'hFFF;
          else store_table_word(RACE_ROW, 1, new_value & 32'h3FFF_FFFF);
        end
        if (kind == 2) axi_read(addr);
        else axi_read(table_address((lead + 1) % 3, RACE_ROW, 1));
      end
    $display("axi_races: BIST entry took %0d transfers before T0, %0d at T0 and %0d after", taken_before, taken_at,
             taken_after);
    if (taken_before == 0 || taken_at == 0 || taken_after == 0)
      report_error($sformatf("bench: entry sweep took %0d transfers before T0, %0d at it and %0d after", taken_before,
                             taken_at, taken_after));

    // BIST exit around a table write. Only one process may offer transfers,
    // so the exit's STATUS polling waits until after the write.
    for (int lead = 0; lead <= 8; lead++) begin
      bit [31:0] new_value = table_words[RACE_ROW][4] ^ (32'h0101_0101 << (lead % 3));
      row_words = table_words[RACE_ROW];
      enter_bist();
      repeat (12) @(negedge clk_core);
      axi_next_cycle();
      fork
        axi_transfer(1'b1, table_address(lead % 3, RACE_ROW, 4), new_value, 4'hF, MODE_FREE, 0, result);
        begin
          repeat (lead) @(negedge clk_core);
          #1.9;
          test_mbist_en = 1'b0;
        end
      join
      leave_bist();
      restore_race_row(row_words);
      if (result.resp == OKAY) begin
        exit_okay++;
        store_table_word(RACE_ROW, 4, new_value & 32'h3FFF_FFFF);
      end else begin
        exit_refused++;
      end
      for (int copy = 0; copy < 3; copy++) axi_read(table_address(copy, RACE_ROW, 4));
    end
    $display("axi_races: around BIST exit %0d table writes were performed and %0d refused", exit_okay, exit_refused);
    if (exit_okay == 0 || exit_refused == 0)
      report_error($sformatf("bench: exit sweep had %0d writes performed and %0d refused", exit_okay, exit_refused));
    for (int w = 0; w < 8; w++) axi_read(table_address(w % 3, RACE_ROW, w));
    axi_read(light_address(3, 1));
    axi_read(BIST_FAIL_MAP);
    check_status(32'h1);
  endtask

  // stop and restart while lines stream

  task automatic run_restart();
    longint stop_handshake;
    choose_config(45.0, 64, 4000, 90, 120, 40, 32'h5EED_000D);
    for (int index = 0; index < 6; index++) make_textured(index, index);
    start_run();
    load_config();
    load_rows(rows_for(0, 6));

    // RUN rewritten while set, after an extra beat has set LINE_ERROR
    fork
      axi_write(CTRL, 32'h1);
      begin
        wait_run_start();
        drive_beat(1'b1, 1'b0, noise_beat());
        for (int index = 0; index < 3; index++) send_line(index);
        idle(1);
      end
      begin
        wait (lines_done == 1 && line_open && line_beats == 200);
        axi_write(CTRL, 32'h1);
      end
    join
    check_line_error(1'b1, "after CTRL written with RUN set while RUN is set");

    // stop and restart in mid-line, line 2 in the surface unit
    fork
      send_line(3);
      begin
        wait (line_open && line_beats == 300);
        axi_write(CTRL, 32'h0);
        axi_write(CTRL, 32'h1);
      end
    join
    send_line(4);
    send_line(5);
    idle(1);
    check_line_error(1'b1, "after extra beats that follow a restart");

    // Stop and restart just after the last beat of a line, whose pixel 0
    // then reaches the surface unit after the clear. It becomes the first
    // line after the start, so the curvature of the line before it never
    // leaves.
    fork
      begin
        send_line(0);
        idle(40);
      end
      begin
        longint waited;
        wait (line_open && line_beats == PIXELS - 2);
        waited = core_edge;
        axi_write(CTRL, 32'h0);
        stop_handshake = axi_handshake_edge;
        axi_write(CTRL, 32'h1);
        if (line_end_edge < waited || stop_handshake + 3 <= line_end_edge || axi_handshake_edge > line_end_edge + 30)
          report_error($sformatf("bench: stop at %0d and restart at %0d, last beat at %0d", stop_handshake,
                                 axi_handshake_edge, line_end_edge));
        for (int x = 0; x < PIXELS; x++) ct_expect.delete(line_end_edge + NA_DELAY + CT_DELAY + x);
        lines_since_start = 1;
      end
    join
    send_line(1);
    idle(1);
    wait_outputs();

    // Stop in mid-line and restart at the first edge at which the slave
    // samples again. Beats go on until the edge before RUN takes effect, so
    // no error follows the restart and LINE_ERROR must read clear.
    begin
      int starts = run_starts;
      fork
        begin
          send_line(2, 0, 300);
          while (run_starts == starts || core_edge + 2 < run_from) drive_beat(1'b1, 1'b0, noise_beat());
          idle(1);
        end
        begin
          wait (line_open && line_beats == 300);
          axi_write(CTRL, 32'h0);
          stop_handshake = axi_handshake_edge;
          axi_at_once = 1'b1;
          axi_write(CTRL, 32'h1);
          axi_at_once = 1'b0;
          if (axi_handshake_edge != stop_handshake + 12)
            report_error($sformatf("bench: stop at %0d and restart at %0d, not at the first edge the slave allows",
                                   stop_handshake, axi_handshake_edge));
        end
      join
    end
    check_line_error(1'b0, "after a restart at once after an abandoned line");
    axi_read(LINE_ERRORS);
    send_line(3);
    drive_beat(1'b1, 1'b0, noise_beat());
    idle(1);
    wait_outputs();
    stop_and_drain();
    axi_read(LINE_ERRORS);
    check_status(32'h51);
    if (expected_short != 2 || expected_extra == 0)
      report_error($sformatf("bench: %0d short lines and %0d extra beats", expected_short, expected_extra));
  endtask

  // core reset against a transfer at the slave

  // Waits from the falling clk_core edge after edge target - 1, or from
  // earlier, to lead_ns before edge target.
  task automatic wait_before_edge(input longint target, input real lead_ns);
    while (core_edge < target - 1 || clk_core) @(negedge clk_core);
    #(period_ns / 2.0 - lead_ns);
    if (core_edge != target - 1 || $realtime - core_rise_time < period_ns - lead_ns - 0.01)
      report_error($sformatf("bench: %0.1f ns before edge %0d missed", lead_ns, target));
  endtask

  // The reset falls 2 ns before core edge S and rises 2 ns before S+3, or
  // lasts an eighth of a cycle. Held: the valids rise after clk_axi edge A,
  // so the slave first samples them at A+2, and S is A+2 (a clk_axi edge) or
  // A+1. Offered: the ready rose at edge F, and S is F+2, the handshake
  // edge, or F+1.
  task automatic core_reset_at_transfer(input bit write, input bit offered, input bit axi_edge, input bit pulse,
                                        input int row, input int w);
    axi_result_t result;
    longint fall_edge;
    longint quiet_from;
    bit [15:0] addr = write ? table_address((row + w) % 3, row, w) : STATUS;
    bit [31:0] old_word = table_words[row][w];
    bit [31:0] new_word = (old_word ^ (32'h1357_9BDF << (w % 4))) & 32'h3FFF_FFFF;
    string what = write ? "table write" : "STATUS read";
    what = {what, offered ? " offered" : " held", axi_edge ? ", S a clk_axi edge" : ", S not a clk_axi edge"};
    what = {what, pulse ? ", reset of an eighth of a cycle" : ", reset of three edges"};
    repeat (3) axi_next_cycle();
    fork
      axi_transfer(write, addr, new_word, 4'hF, offered ? MODE_CUT : MODE_CHECK, 0, result);
      begin
        longint offer = axi_offer_edge;
        if (offered) begin
          wait (axi_offer_edge != offer);
          fall_edge = axi_offer_edge + (axi_edge ? 2 : 1);
          quiet_from = axi_offer_edge + 2;
        end else begin
          if (write) wait (s_axil_awvalid && s_axil_wvalid);
          else wait (s_axil_arvalid);
          fall_edge = core_edge + (axi_edge ? 2 : 1);
          quiet_from = fall_edge;
        end
        wait_before_edge(fall_edge, 2.0);
        if (offered != (write ? s_axil_awready && s_axil_wready : s_axil_arready))
          report_error($sformatf("bench: %s: ready %b when the reset falls", what, !offered));
        core_reset_now();
        ready_quiet_from = quiet_from;
        if (pulse) #(period_ns / 8.0);
        else wait_before_edge(fall_edge + 3, 2.0);
        rst_core_n = 1'b1;
        set_core_ready();
        ready_quiet_until = core_ready_from;
      end
    join
    if (offered) begin
      if (result.handshake != quiet_from || result.resp !== SLVERR)
        report_error($sformatf("%s: handshake at edge %0d, answered %0d, expected %0d and SLVERR", what,
                               result.handshake, result.resp, quiet_from));
    end else if (result.handshake != ready_quiet_until + 2 || result.resp !== OKAY) begin
      report_error($sformatf("%s: handshake at edge %0d, answered %0d, expected %0d and OKAY", what,
                             result.handshake, result.resp, ready_quiet_until + 2));
    end
    ready_quiet_from = NEVER;
    ready_quiet_until = NEVER;
    if (write)
      for (int copy = 0; copy < 3; copy++) axi_read(table_address(copy, row, w));
    axi_read(STATUS);
  endtask

  task automatic run_core_reset_at_transfers();
    for (int w = 0; w < 8; w++) axi_write(table_address(w % 3, 8'h81, w), 32'h0123_4567 * 32'(w + 1) & 32'h3FFF_FFFF);
    for (int index = 0; index < 16; index++)
      core_reset_at_transfer(index % 2 == 1, index / 8 == 1, (index / 2) % 2 == 0, (index / 4) % 2 == 1, 8'h81,
                             index % 8);
  endtask
