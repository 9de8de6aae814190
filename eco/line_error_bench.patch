--- a/model/pse_model_pkg.sv
+++ b/model/pse_model_pkg.sv
@@ -336,6 +336,27 @@
       row[j / 8][j % 8] = int'(sign_extend(longint'(words[j / 3][10 * (j % 3) +: 10]), 10));
   endfunction
 
+  // status register
+
+  // An error at the edge of the write that sets RUN from 0 leaves the flag set.
+  function automatic bit line_error_next(bit flag, bit error, bit run_start);
+    if (error) return 1'b1;
+    if (run_start) return 1'b0;
+    return flag;
+  endfunction
+
+  function automatic bit [31:0] status_word(bit drained, bit bist_active, bit bist_done, bit bist_fail,
+                                            int line_count, bit line_error);
+    bit [31:0] word = '0;
+    word[0] = drained;
+    word[1] = bist_active;
+    word[2] = bist_done;
+    word[3] = bist_fail;
+    word[5:4] = 2'(line_count);
+    word[6] = line_error;
+    return word;
+  endfunction
+
   // sample stream
 
   function automatic void line_from_beats(const ref bit [95:0] beats [PIXELS], ref samples_t line [PIXELS]);
--- a/tb/interface_cases.svh
+++ b/tb/interface_cases.svh
@@ -257,14 +257,21 @@
     load_config();
     load_rows(rows_for(0, 6));
 
-    // RUN rewritten while set
+    // RUN rewritten while set, after an extra beat has set LINE_ERROR
     fork
-      run_lines(0, 3);
+      axi_write(CTRL, 32'h1);
+      begin
+        wait_run_start();
+        drive_beat(1'b1, 1'b0, noise_beat());
+        for (int index = 0; index < 3; index++) send_line(index);
+        idle(1);
+      end
       begin
         wait (lines_done == 1 && line_open && line_beats == 200);
         axi_write(CTRL, 32'h1);
       end
     join
+    check_line_error(1'b1, "after CTRL written with RUN set while RUN is set");
 
     // stop and restart in mid-line, line 2 in the surface unit
     fork
@@ -277,6 +284,8 @@
     join
     send_line(4);
     send_line(5);
+    idle(1);
+    check_line_error(1'b1, "after extra beats that follow a restart");
 
     // Stop and restart just after the last beat of a line, whose pixel 0
     // then reaches the surface unit after the clear. It becomes the first
@@ -304,9 +313,40 @@
     send_line(1);
     idle(1);
     wait_outputs();
+
+    // Stop in mid-line and restart at the first edge at which the slave
+    // samples again. Beats go on until the edge before RUN takes effect, so
+    // no error follows the restart and LINE_ERROR must read clear.
+    begin
+      int starts = run_starts;
+      fork
+        begin
+          send_line(2, 0, 300);
+          while (run_starts == starts || core_edge + 2 < run_from) drive_beat(1'b1, 1'b0, noise_beat());
+          idle(1);
+        end
+        begin
+          wait (line_open && line_beats == 300);
+          axi_write(CTRL, 32'h0);
+          stop_handshake = axi_handshake_edge;
+          axi_at_once = 1'b1;
+          axi_write(CTRL, 32'h1);
+          axi_at_once = 1'b0;
+          if (axi_handshake_edge != stop_handshake + 12)
+            report_error($sformatf("bench: stop at %0d and restart at %0d, not at the first edge the slave allows",
+                                   stop_handshake, axi_handshake_edge));
+        end
+      join
+    end
+    check_line_error(1'b0, "after a restart at once after an abandoned line");
+    axi_read(LINE_ERRORS);
+    send_line(3);
+    drive_beat(1'b1, 1'b0, noise_beat());
+    idle(1);
+    wait_outputs();
     stop_and_drain();
     axi_read(LINE_ERRORS);
-    check_status(32'h21);
-    if (expected_short != 1 || expected_extra == 0)
+    check_status(32'h51);
+    if (expected_short != 2 || expected_extra == 0)
       report_error($sformatf("bench: %0d short lines and %0d extra beats", expected_short, expected_extra));
   endtask
--- a/tb/tb_tarnow_pse.sv
+++ b/tb/tb_tarnow_pse.sv
@@ -200,6 +200,7 @@
   int expected_short = 0;
   int expected_extra = 0;
   bit short_count_open = 1'b0;
+  bit line_error = 1'b0;
 
   function automatic void reset_shadow();
     config_t defaults = reset_config();
@@ -214,6 +215,7 @@
     expected_short = 0;
     expected_extra = 0;
     short_count_open = 1'b0;
+    line_error = 1'b0;
     expected_fail_map = '0;
   endfunction
 
@@ -348,9 +350,19 @@
     line_end_edge = last_edge;
   endfunction
 
+  // Error edges are the bench's, at the ports. The core may count an error a
+  // few edges later, which only a read in those edges can tell.
+  longint line_error_edge = -1;
+
+  function automatic void note_line_error();
+    line_error = line_error_next(line_error, 1'b1, 1'b0);
+    line_error_edge = core_edge;
+  endfunction
+
   function automatic void abandon_line();
     if (line_open) begin
       expected_short++;
+      note_line_error();
       line_open = 1'b0;
     end
   endfunction
@@ -366,6 +378,7 @@
         end
         if (!line_open) begin
           expected_extra++;
+          note_line_error();
         end else begin
           line_data[line_beats] = smp_data;
           line_beats++;
@@ -611,6 +624,7 @@
   longint axi_offer_edge = -1;
   longint axi_handshake_edge = -1;
   bit axi_loose = 1'b0;
+  bit axi_at_once = 1'b0;
 
   function automatic longint axi_sample_from();
     longint from = axi_free_from;
@@ -624,11 +638,7 @@
   endtask
 
   function automatic bit [31:0] expected_status();
-    bit [31:0] value = '0;
-    value[0] = engine == ENGINE_STOPPED;
-    value[1] = engine == ENGINE_BIST;
-    value[5:4] = 2'(lines_since_start);
-    return value;
+    return status_word(engine == ENGINE_STOPPED, engine == ENGINE_BIST, 1'b0, 1'b0, lines_since_start, line_error);
   endfunction
 
   int run_starts = 0;
@@ -639,6 +649,7 @@
       run_from = handshake + 3;
       run_until = NEVER;
       lines_since_start = 0;
+      line_error = line_error_next(line_error, 1'b0, 1'b1);
       engine = ENGINE_RUNNING;
     end else if (!value && run_bit) begin
       run_until = handshake + 3;
@@ -730,7 +741,9 @@
     result.resp = OKAY;
     result.rdata = '0;
     result.handshake = -1;
-    axi_next_cycle();
+    // With axi_at_once the valids rise in the cycle of the last response
+    // handshake, so that the slave samples them at the first edge it may.
+    if (!axi_at_once) axi_next_cycle();
     axi_busy = 1'b1;
     if (write) begin
       s_axil_awaddr = addr;
@@ -890,10 +903,16 @@
     data = result.rdata;
   endtask
 
+  bit drain_flag_reported = 1'b0;
+
   task automatic wait_drained();
     bit [31:0] status;
     for (int poll = 0; poll < 300; poll++) begin
       axi_read_value(STATUS, status);
+      if (status[6] !== line_error && !drain_flag_reported) begin
+        report_error($sformatf("STATUS %08h while draining, expected LINE_ERROR %b", status, line_error));
+        drain_flag_reported = 1'b1;
+      end
       if (status[0]) begin
         if (engine != ENGINE_BIST) engine = ENGINE_STOPPED;
         return;
@@ -904,10 +923,23 @@
 
   task automatic check_status(input bit [31:0] expected);
     bit [31:0] status;
+    if (expected[6] != line_error)
+      report_error($sformatf("bench: STATUS expected as %08h, but the model holds LINE_ERROR %b", expected,
+                             line_error));
     axi_read_value(STATUS, status);
     if (status !== expected) report_error($sformatf("STATUS %08h, expected %08h", status, expected));
   endtask
 
+  // LINE_ERROR alone, for reads while lines stream
+  task automatic check_line_error(input bit expected, input string when);
+    bit [31:0] status;
+    if (expected != line_error)
+      report_error($sformatf("bench: LINE_ERROR expected %b %s, but the model holds %b", expected, when, line_error));
+    axi_read_value(STATUS, status);
+    if (status[6] !== expected)
+      report_error($sformatf("STATUS %08h %s, expected LINE_ERROR %b", status, when, expected));
+  endtask
+
   // configuration
 
   config_t target;
@@ -1290,12 +1322,24 @@
     load_rows(rows_for(0, 3));
     axi_write(table_address(0, 8'h81, 3), 32'h1555_5555);
 
+    // an extra beat before the lines sets LINE_ERROR, which only the core reset clears
+    fork
+      axi_write(CTRL, 32'h1);
+      begin
+        wait_run_start();
+        drive_beat(1'b1, 1'b0, noise_beat());
+        idle(1);
+      end
+    join
+    check_line_error(1'b1, "after an extra beat");
+
     // core reset in the middle of line 1, with a write offered from the first cycle after it
     fork
       run_lines(0, 3);
       begin
         wait (lines_done == 1);
         repeat (400) @(negedge clk_core);
+        check_line_error(1'b1, "in the line before the core reset");
         assert_core_reset();
         repeat (5) @(negedge clk_core);
         fork
@@ -1312,6 +1356,8 @@
     load_config();
     run_lines(0, 3);
     wait_outputs();
+    drive_beat(1'b1, 1'b0, noise_beat());
+    idle(1);
 
     // AXI reset alone while lines stream, after the handshake of a read
     base = lines_done;
@@ -1337,6 +1383,7 @@
           axi_read(T_SHADOW);
         join
         axi_read(light_address(7, 2));
+        check_line_error(1'b1, "after the AXI reset");
       end
     join
     wait_outputs();
@@ -1355,6 +1402,7 @@
     join
     wait_outputs();
     stop_and_drain();
+    check_status(32'h61);
 
     // core reset one to five cycles after the handshake of a read: SLVERR while
     // the core has not answered, and the core's own answer once it has (the
@@ -1492,7 +1540,121 @@
     if (expected_extra != 12 || expected_short != 5)
       report_error($sformatf("bench: %0d extra beats and %0d short lines", expected_extra, expected_short));
     axi_read(LINE_ERRORS);
-    check_status(32'h21);
+    check_status(32'h61);
+
+    // each kind of line error alone, after a start that clears LINE_ERROR
+    for (int kind = 0; kind < 3; kind++) begin
+      fork
+        axi_write(CTRL, 32'h1);
+        begin
+          wait_run_start();
+          send_line(4);
+          idle(1);
+        end
+      join
+      check_line_error(1'b0, "after the write that sets RUN");
+      case (kind)
+        0: begin
+          send_line(5, 0, 400);
+          send_line(5);
+          idle(1);
+          check_line_error(1'b1, "after a line that follows a short line");
+          stop_and_drain();
+          check_status(32'h61);
+        end
+        1: begin
+          fork
+            axi_write(CTRL, 32'h0);
+            send_line(5, 0, 700);
+          join
+          idle(1);
+          wait_drained();
+          check_status(32'h51);
+          axi_write(CTRL, 32'h0);
+          axi_read(STATUS);
+        end
+        default: begin
+          drive_beat(1'b1, 1'b0, noise_beat());
+          send_line(5);
+          idle(1);
+          check_line_error(1'b1, "after a line that follows an extra beat");
+          stop_and_drain();
+          check_status(32'h61);
+        end
+      endcase
+      wait_outputs();
+      axi_read(LINE_ERRORS);
+    end
+
+    // Reads of STATUS or LINE_ERRORS that return the value at edge H+2, with
+    // an extra beat taken offset edges before that. LINE_ERROR must read set
+    // exactly when the count includes the beat, and the next read set.
+    begin
+      string flag_seen = "";
+      string count_seen = "";
+      string flag_wanted;
+      int first_set;
+      int next_clear = 0;
+      for (int offset = -1; offset <= 5; offset++)
+        for (int kind = 0; kind < 2; kind++) begin
+          axi_result_t result;
+          longint start;
+          int extra_before;
+          bit [31:0] status;
+          fork
+            axi_write(CTRL, 32'h1);
+            begin
+              wait_run_start();
+              idle(1);
+            end
+          join
+          extra_before = expected_extra;
+          axi_next_cycle();
+          start = core_edge;
+          fork
+            axi_transfer(1'b0, kind == 0 ? STATUS : LINE_ERRORS, '0, 4'h0, MODE_FREE, 0, result);
+            begin
+              repeat (6 - offset) @(negedge clk_core);
+              drive_beat(1'b1, 1'b0, noise_beat());
+              idle(1);
+            end
+          join
+          if (result.handshake != start + 6 || line_error_edge != start + 8 - offset)
+            report_error($sformatf("bench: read handshake at %0d and extra beat at %0d, expected %0d and %0d",
+                                   result.handshake, line_error_edge, start + 6, start + 8 - offset));
+          if (result.resp !== OKAY)
+            report_error($sformatf("read %04h: response %0d", kind == 0 ? STATUS : LINE_ERRORS, result.resp));
+          if (kind == 0) begin
+            flag_seen = {flag_seen, result.rdata[6] ? "1" : "0"};
+          end else begin
+            count_seen = {count_seen, result.rdata[31:16] == 16'(extra_before + 1) ? "1" : "0"};
+            if (result.rdata[31:16] != 16'(extra_before) && result.rdata[31:16] != 16'(extra_before + 1))
+              report_error($sformatf("LINE_ERRORS %08h, expected %0d or %0d extra beats", result.rdata, extra_before,
+                                     extra_before + 1));
+          end
+          axi_read_value(STATUS, status);
+          if (status[6] !== 1'b1) next_clear++;
+          stop_and_drain();
+        end
+
+      // clear up to the value at the beat's edge, then set from one of the next five on
+      first_set = -1;
+      for (int k = flag_seen.len() - 1; k >= 0; k--)
+        if (flag_seen[k] == "1") first_set = k - 1;
+      flag_wanted = "";
+      for (int offset = -1; offset <= 5; offset++)
+        flag_wanted = {flag_wanted, (first_set > 0 && offset >= first_set) ? "1" : "0"};
+      if (flag_seen != count_seen)
+        report_error($sformatf("reads of the value -1 to 5 edges after an extra beat: LINE_ERROR %s, count %s",
+                               flag_seen, count_seen));
+      if (first_set < 1 || flag_seen != flag_wanted)
+        report_error($sformatf("reads of the value -1 to 5 edges after an extra beat: LINE_ERROR %s, %s",
+                               flag_seen, "expected clear at -1 and 0, then set from one offset on"));
+      else
+        $display("lines: LINE_ERROR and the extra-beat count first read set %0d edges after the beat", first_set);
+      if (next_clear != 0)
+        report_error($sformatf("STATUS read after the one at the edge: LINE_ERROR clear in %0d of 14", next_clear));
+    end
   endtask
 
   task automatic run_config_stream();
@@ -1818,7 +1980,7 @@
     idle(1);
     wait_drained();
     wait_outputs();
-    check_status(32'h21);
+    check_status(32'h61);
     axi_read(LINE_ERRORS);
     choose_config(38.0, 80, 3900, 100, 100, 50, 32'h5EED_0008);
     for (int index = 4; index < 7; index++) make_textured(index, index);
@@ -1899,6 +2061,7 @@
     bist_entry_edge = entry + 3;
     bist_phase = 1'b1;
     bist_stop = 1'b1;
+    if (line_open) note_line_error();
     line_open = 1'b0;
     short_count_open = 1'b1;
     run_bit = 1'b0;
@@ -1973,11 +2136,13 @@
     axi_read(T_SPEC);
     axi_read(table_address(1, 8'h11, 2));
     axi_read_value(STATUS, status);
-    if (status[1] !== 1'b1) report_error($sformatf("STATUS %08h during BIST", status));
+    if (status[1] !== 1'b1 || status[6] !== line_error)
+      report_error($sformatf("STATUS %08h during BIST, expected BIST_ACTIVE and LINE_ERROR %b", status, line_error));
     wait_bist_done();
     axi_read(BIST_FAIL_MAP);
     axi_read_value(STATUS, status);
-    if (status[3:1] !== 3'b011) report_error($sformatf("STATUS %08h at the end of BIST", status));
+    if (status[3:1] !== 3'b011 || status[6] !== line_error)
+      report_error($sformatf("STATUS %08h at the end of BIST, expected LINE_ERROR %b", status, line_error));
     axi_write(table_address(2, 8'h11, 2), 32'h0ABC_DEF0);
     axi_write(NZ_FLOOR, 32'h0000_0010);
     repeat (30) @(negedge clk_core);
@@ -1999,7 +2164,9 @@
     axi_read(light_address(5, 2));
     axi_read(BIST_FAIL_MAP);
     axi_read_value(STATUS, status);
-    if (status[0] !== 1'b1 || status[5:4] !== 2'b00) report_error($sformatf("STATUS %08h after BIST", status));
+    if (status[0] !== 1'b1 || status[5:4] !== 2'b00 || status[6] !== line_error)
+      report_error($sformatf("STATUS %08h after BIST, expected DRAINED, LINE_COUNT 0 and LINE_ERROR %b", status,
+                             line_error));
     load_rows(rows_for(3, 3));
     run_lines(3, 3);
     wait_outputs();
@@ -2042,11 +2209,12 @@
     if (result.handshake != bist_entry_edge + 1)
       report_error($sformatf("bench: STATUS handshake at edge %0d, T1 is %0d", result.handshake,
                              bist_entry_edge + 1));
-    else if (result.resp !== OKAY || result.rdata[3:0] !== 4'b0011)
-      report_error($sformatf("STATUS %08h, response %0d, read at T1 of BIST entry: DRAINED or BIST_ACTIVE clear",
-                             result.rdata, result.resp));
+    else if (result.resp !== OKAY || result.rdata[3:0] !== 4'b0011 || result.rdata[6] !== line_error)
+      report_error($sformatf("STATUS %08h, response %0d, read at T1 of BIST entry: %s %b", result.rdata, result.resp,
+                             "expected DRAINED, BIST_ACTIVE and LINE_ERROR", line_error));
     wait_bist_done();
     leave_bist();
+    check_line_error(1'b1, "after BIST that abandoned a line");
 
     // Writes racing BIST entry: one answered OKAY was performed, one answered
     // SLVERR was not, and RUN is clear after BIST whatever the answer. The
@@ -2070,6 +2238,9 @@
       if (ctrl && result.resp !== (result.handshake + 1 >= bist_entry_edge ? SLVERR : OKAY))
         report_error($sformatf("CTRL write taken at edge %0d, T0 at %0d, answered %0d", result.handshake + 1,
                                bist_entry_edge, result.resp));
+      // A write performed at T0 itself is not judged, since BIST clears RUN at that edge.
+      if (ctrl && result.resp === OKAY && result.handshake + 2 < bist_entry_edge)
+        line_error = line_error_next(line_error, 1'b0, 1'b1);
       wait_bist_done();
       leave_bist();
       axi_read_value(addr, value);
@@ -2079,8 +2250,34 @@
         report_error($sformatf("T_SPEC %08h after a write answered %0d", value, result.resp));
       if (!ctrl) reg_shadow[T_SPEC] = value;
     end
+
+    // a CTRL write refused at T0 leaves LINE_ERROR set
+    fork
+      axi_write(CTRL, 32'h1);
+      begin
+        wait_run_start();
+        drive_beat(1'b1, 1'b0, noise_beat());
+        idle(1);
+      end
+    join
+    axi_write(CTRL, 32'h0);
+    fork
+      axi_transfer(1'b1, CTRL, 32'h1, 4'hF, MODE_FREE, 0, result);
+      begin
+        longint offer = axi_offer_edge;
+        wait (axi_offer_edge != offer);
+        enter_bist();
+      end
+    join
+    if (result.handshake + 1 != bist_entry_edge)
+      report_error($sformatf("bench: CTRL write taken at edge %0d, T0 at %0d", result.handshake + 1, bist_entry_edge));
+    else if (result.resp !== SLVERR)
+      report_error($sformatf("CTRL write taken at T0 answered %0d", result.resp));
+    wait_bist_done();
+    leave_bist();
+    check_line_error(1'b1, "after a CTRL write refused at T0");
     axi_read(BIST_FAIL_MAP);
-    check_status(32'h1);
+    check_status(32'h41);
   endtask
 
   task automatic run_tables();
