diff --git a/rtl/pse_regs.sv b/rtl/pse_regs.sv
index 74dd663..e6437e9 100644
--- a/rtl/pse_regs.sv
+++ b/rtl/pse_regs.sv
@@ -22,6 +22,7 @@ module pse_regs #(
   input  logic [1:0]   line_count,
   input  logic [15:0]  short_lines,
   input  logic [15:0]  extra_beats,
+  input  logic         line_error,
   input  logic         bist_active,
   input  logic         bist_end,
   input  logic         bist_done,
@@ -86,6 +87,8 @@ module pse_regs #(
   logic        ctrl_write;
   logic        ctrl_blocked;
   logic        late_err;
+  logic        run_start;
+  logic        line_error_flag;
   logic [11:0] field_mask;
   logic [11:0] field_next;
   logic [4:0]  light_index;
@@ -244,6 +247,25 @@ module pse_regs #(
     end
   end
 
+  // A line error at the edge of the write that starts a run sets the flag,
+  // so that the flag shows every error that LINE_ERRORS counts. The two
+  // cannot meet from the ports, which the assertion checks.
+  assign run_start = ctrl_write & ~bist_active & ~run & cap_wdata[0];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      line_error_flag <= 1'b0;
+    end else if (line_error) begin
+      line_error_flag <= 1'b1;
+    end else if (run_start) begin
+      line_error_flag <= 1'b0;
+    end
+  end
+
+  line_error_apart: assert property (
+    @(posedge clk) disable iff (!rst_n) !((line_error & run_start) === 1'b1)
+  );
+
   // the configuration gates also open during reset, so that a simulation
   // that starts in reset, with no edge on rst_n, still loads the reset values
   pse_clock_gate u_level_gate (
@@ -324,7 +346,7 @@ module pse_regs #(
   always_comb begin
     case (cap_addr)
       ADDR_CTRL: read_next = {31'd0, run};
-      ADDR_STATUS: read_next = {26'd0, line_count, bist_fail, bist_done, bist_active, drained};
+      ADDR_STATUS: read_next = {25'd0, line_error_flag, line_count, bist_fail, bist_done, bist_active, drained};
       ADDR_SHADOW_LEVEL: read_next = {20'd0, shadow_level};
       ADDR_SAT_LEVEL: read_next = {20'd0, sat_level};
       ADDR_T_SHADOW: read_next = {20'd0, t_shadow};
diff --git a/rtl/pse_sample_writer.sv b/rtl/pse_sample_writer.sv
index 207ebd6..d62771e 100644
--- a/rtl/pse_sample_writer.sv
+++ b/rtl/pse_sample_writer.sv
@@ -19,7 +19,8 @@ module pse_sample_writer (
   output logic         line_open,
   output logic         busy,
   output logic [15:0]  short_lines,
-  output logic [15:0]  extra_beats
+  output logic [15:0]  extra_beats,
+  output logic         line_error
 );
 
   logic        take;
@@ -78,6 +79,7 @@ module pse_sample_writer (
   assign beat_last = beat_next & (beat_count == 10'd1023);
   assign abandon_stop = ~run & ~input_valid & line_open;
   assign short_line = (beat_start & line_open) | abandon_stop;
+  assign line_error = short_line | beat_extra;
   assign beat = beat_start ? 10'd0 : beat_count;
   assign light = beat[9:7];
   assign group = beat[6:0];
diff --git a/rtl/tarnow_pse.sv b/rtl/tarnow_pse.sv
index 44190b1..c87c1e0 100644
--- a/rtl/tarnow_pse.sv
+++ b/rtl/tarnow_pse.sv
@@ -91,6 +91,7 @@ module tarnow_pse #(
   logic          writer_busy;
   logic [15:0]   short_lines;
   logic [15:0]   extra_beats;
+  logic          line_error;
 
   logic [7:0]    bank_men;
   logic [7:0]    bank_wen;
@@ -224,6 +225,7 @@ module tarnow_pse #(
     .line_count(line_count),
     .short_lines(short_lines),
     .extra_beats(extra_beats),
+    .line_error(line_error),
     .bist_active(bist_active),
     .bist_end(bist_end),
     .bist_done(test_mbist_done),
@@ -266,7 +268,8 @@ module tarnow_pse #(
     .line_open(),
     .busy(writer_busy),
     .short_lines(short_lines),
-    .extra_beats(extra_beats)
+    .extra_beats(extra_beats),
+    .line_error(line_error)
   );
 
   pse_bank_reader u_bank_reader (
