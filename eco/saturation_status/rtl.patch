diff --git a/rtl/accumulation_bank.sv b/rtl/accumulation_bank.sv
index de2e96b..6e0e576 100644
--- a/rtl/accumulation_bank.sv
+++ b/rtl/accumulation_bank.sv
@@ -31,7 +31,8 @@ module accumulation_bank (
   output logic [63:0] memory_write_data,
   output logic [63:0] memory_write_mask,
 
-  output logic        busy
+  output logic        busy,
+  output logic        saturation_flag
 );
 
   logic        read_update;
@@ -265,6 +266,14 @@ module accumulation_bank (
     write_mask_high <= ~partial_write | partial_half;
   end
 
+  // Flag a clipped update
+  always_ff @(posedge clock) begin
+    if (reset)
+      saturation_flag <= 1'b0;
+    else
+      saturation_flag <= accumulator_update & overflow;
+  end
+
   // Drive the macro write port
   assign memory_write_enable = write_enable;
   assign memory_write_address = write_address;
diff --git a/rtl/backprojection_sum.sv b/rtl/backprojection_sum.sv
index 9df90a7..1aa1382 100644
--- a/rtl/backprojection_sum.sv
+++ b/rtl/backprojection_sum.sv
@@ -14,7 +14,8 @@ module backprojection_sum #(
   output logic                              sum_valid,
   output logic [31:0]                       sum_data,
   output logic                              sum_last,
-  output logic                              busy
+  output logic                              busy,
+  output logic                              saturation_flag
 );
 
   localparam int F = FOOTPRINT_COLUMNS;
@@ -155,6 +156,14 @@ module backprojection_sum #(
     sum_last <= delayed_running[DELAY][32];
   end
 
+  // Flag a clipped running sum
+  always_ff @(posedge clock) begin
+    if (reset)
+      saturation_flag <= 1'b0;
+    else
+      saturation_flag <= stage_valid[DELAY] & overflow;
+  end
+
   assign busy = (|stage_valid) | sum_valid;
 
 endmodule
diff --git a/rtl/control_registers.sv b/rtl/control_registers.sv
index 6a12a88..ecc3280 100644
--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -49,7 +49,8 @@ module control_registers (
   input  logic         stream_error,
   input  logic [15:0]  column_truncations,
   input  logic [15:0]  row_truncations,
-  input  logic [15:0]  view_count
+  input  logic [15:0]  view_count,
+  input  logic         saturated
 );
 
   localparam int REGISTER_COUNT = 13;
@@ -276,7 +277,7 @@ module control_registers (
   end
 
   // Select the read value
-  assign status_word = {17'd0, stream_error, row_truncated, column_truncated, window_clear, core_reset, commit_pending, view_busy};
+  assign status_word = {16'd0, saturated, stream_error, row_truncated, column_truncated, window_clear, core_reset, commit_pending, view_busy};
   assign read_row = s_axil_araddr_pin[9:6] == 4'h1;
 
   always_comb begin
diff --git a/rtl/erding_sfp.sv b/rtl/erding_sfp.sv
index e3a287e..901cb04 100644
--- a/rtl/erding_sfp.sv
+++ b/rtl/erding_sfp.sv
@@ -152,6 +152,8 @@ module erding_sfp #(
   logic [31:0]         sum_data;
   logic                sum_last;
   logic                datapath_busy;
+  logic                datapath_saturation;
+  logic                saturated;
 
   // Synchronize resets
   reset_synchronizer core_reset_synchronizer (
@@ -215,7 +217,8 @@ module erding_sfp #(
     .stream_error       (stream_error_seen),
     .column_truncations (column_truncations),
     .row_truncations    (row_truncations),
-    .view_count         (view_count)
+    .view_count         (view_count),
+    .saturated          (saturated)
   );
 
   // Sequence views
@@ -273,6 +276,7 @@ module erding_sfp #(
     .row_truncated            (row_truncated),
     .input_error              (input_error),
     .load_error               (load_error),
+    .datapath_saturation      (datapath_saturation),
     .view_busy                (view_busy),
     .window_clear             (window_clear),
     .column_truncated_seen    (column_truncated_seen),
@@ -280,7 +284,8 @@ module erding_sfp #(
     .stream_error_seen        (stream_error_seen),
     .column_truncations       (column_truncations),
     .row_truncations          (row_truncations),
-    .view_count               (view_count)
+    .view_count               (view_count),
+    .saturated                (saturated)
   );
 
   // Split voxel input
@@ -386,7 +391,8 @@ module erding_sfp #(
     .sum_valid          (sum_valid),
     .sum_data           (sum_data),
     .sum_last           (sum_last),
-    .busy               (datapath_busy)
+    .busy               (datapath_busy),
+    .saturation         (datapath_saturation)
   );
 
   // Return running sums
diff --git a/rtl/projection_datapath.sv b/rtl/projection_datapath.sv
index f7036a0..0f55edd 100644
--- a/rtl/projection_datapath.sv
+++ b/rtl/projection_datapath.sv
@@ -34,7 +34,8 @@ module projection_datapath #(
   output logic [31:0]                       sum_data,
   output logic                              sum_last,
 
-  output logic                              busy
+  output logic                              busy,
+  output logic                              saturation
 );
 
   localparam int F = FOOTPRINT_COLUMNS;
@@ -56,6 +57,10 @@ module projection_datapath #(
   logic [BANKS-1:0]   bank_busy;
   logic               broadcast_busy;
   logic               sum_busy;
+  logic [BANKS-1:0]   bank_saturation;
+  logic [F-1:0]       group_saturation;
+  logic               sum_saturation;
+  logic               east_saturation;
 
   // Broadcast the step
   weight_broadcast #(
@@ -151,7 +156,8 @@ module projection_datapath #(
       .memory_write_address (write_address),
       .memory_write_data    (write_data),
       .memory_write_mask    (write_mask),
-      .busy                 (bank_busy[bank])
+      .busy                 (bank_busy[bank]),
+      .saturation_flag      (bank_saturation[bank])
     );
 
     bank_memory memory (
@@ -182,9 +188,26 @@ module projection_datapath #(
     .sum_valid     (sum_valid),
     .sum_data      (sum_data),
     .sum_last      (sum_last),
-    .busy          (sum_busy)
+    .busy          (sum_busy),
+    .saturation_flag (sum_saturation)
   );
 
+  // Combine the flags of each bank group
+  for (genvar group = 0; group < F; group++) begin : saturation_group
+    assign group_saturation[group] = bank_saturation[2*group] | bank_saturation[2*group+1];
+  end
+
+  // Register the east half's flags and the sum's flag near the centre
+  // The west half reaches the sequencer within the cycle, so each flag path spans at most half the strip.
+  always_ff @(posedge clock) begin
+    if (reset)
+      east_saturation <= 1'b0;
+    else
+      east_saturation <= (|group_saturation[F-1:F/2]) | sum_saturation;
+  end
+
+  assign saturation = (|group_saturation[F/2-1:0]) | east_saturation;
+
   // Register the busy flag
   // The step itself is included, so busy rises in the cycle after the step and never leaves a gap.
   always_ff @(posedge clock) begin
diff --git a/rtl/view_sequencer.sv b/rtl/view_sequencer.sv
index 53f752e..32bcc82 100644
--- a/rtl/view_sequencer.sv
+++ b/rtl/view_sequencer.sv
@@ -59,6 +59,7 @@ module view_sequencer (
   input  logic         row_truncated,
   input  logic         input_error,
   input  logic         load_error,
+  input  logic         datapath_saturation,
 
   output logic         view_busy,
   output logic         window_clear,
@@ -67,7 +68,8 @@ module view_sequencer (
   output logic         stream_error_seen,
   output logic [15:0]  column_truncations,
   output logic [15:0]  row_truncations,
-  output logic [15:0]  view_count
+  output logic [15:0]  view_count,
+  output logic         saturated
 );
 
   // Wait ten idle cycles before each phase, two more than needed, since the phase outputs are registered.
@@ -102,6 +104,7 @@ module view_sequencer (
   logic        status_gated_clock;
   logic        control_gated_clock;
   logic        table_gated_clock;
+  logic        saturation_running;
 
   // Take a commit
   assign commit_take = !reset && !cfg_reset && commit_toggle != commit_seen && phase == IDLE;
@@ -306,8 +309,21 @@ module view_sequencer (
   always_ff @(posedge view_count_gated_clock) begin
     if (reset) begin
       view_count <= '0;
+      saturated <= 1'b0;
     end else begin
       view_count <= view_count + 1'b1;
+      saturated <= saturation_running;
+    end
+  end
+
+  // Collect clips of the view in progress
+  // The pass end waits for the registered datapath busy, which outlasts the flag pipeline, so the
+  // running flag holds every clip of the pass by the edge that counts the view.
+  always_ff @(posedge clock) begin
+    if (reset || commit_take) begin
+      saturation_running <= 1'b0;
+    end else if (datapath_saturation) begin
+      saturation_running <= 1'b1;
     end
   end
 
