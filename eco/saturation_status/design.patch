diff --git a/design.json b/design.json
index 23bccde..3bf64e6 100644
--- a/design.json
+++ b/design.json
@@ -1,26 +1,26 @@
 {
   "top": "erding_sfp",
   "files": [
-    "rtl/clock_gate.sv",
-    "rtl/reset_synchronizer.sv",
-    "rtl/register_fifo.sv",
-    "rtl/bank_memory.sv",
-    "rtl/control_registers.sv",
-    "rtl/view_sequencer.sv",
-    "rtl/voxel_input.sv",
-    "rtl/iterative_divider.sv",
-    "rtl/column_geometry.sv",
-    "rtl/transaxial_integrator.sv",
-    "rtl/axial_stepper.sv",
-    "rtl/column_path.sv",
-    "rtl/weight_broadcast.sv",
-    "rtl/product_lane.sv",
-    "rtl/accumulation_bank.sv",
-    "rtl/backprojection_sum.sv",
-    "rtl/projection_datapath.sv",
-    "rtl/voxel_output.sv",
-    "rtl/window_port.sv",
-    "rtl/erding_sfp.sv"
+    "build/erding_sfp_saturation/src/rtl/clock_gate.sv",
+    "build/erding_sfp_saturation/src/rtl/reset_synchronizer.sv",
+    "build/erding_sfp_saturation/src/rtl/register_fifo.sv",
+    "build/erding_sfp_saturation/src/rtl/bank_memory.sv",
+    "build/erding_sfp_saturation/src/rtl/control_registers.sv",
+    "build/erding_sfp_saturation/src/rtl/view_sequencer.sv",
+    "build/erding_sfp_saturation/src/rtl/voxel_input.sv",
+    "build/erding_sfp_saturation/src/rtl/iterative_divider.sv",
+    "build/erding_sfp_saturation/src/rtl/column_geometry.sv",
+    "build/erding_sfp_saturation/src/rtl/transaxial_integrator.sv",
+    "build/erding_sfp_saturation/src/rtl/axial_stepper.sv",
+    "build/erding_sfp_saturation/src/rtl/column_path.sv",
+    "build/erding_sfp_saturation/src/rtl/weight_broadcast.sv",
+    "build/erding_sfp_saturation/src/rtl/product_lane.sv",
+    "build/erding_sfp_saturation/src/rtl/accumulation_bank.sv",
+    "build/erding_sfp_saturation/src/rtl/backprojection_sum.sv",
+    "build/erding_sfp_saturation/src/rtl/projection_datapath.sv",
+    "build/erding_sfp_saturation/src/rtl/voxel_output.sv",
+    "build/erding_sfp_saturation/src/rtl/window_port.sv",
+    "build/erding_sfp_saturation/src/rtl/erding_sfp.sv"
   ],
   "inc": [],
   "clocks": [
@@ -50,29 +50,29 @@
   "bench": {
     "top": "erding_sfp_tb",
     "files": [
-      "tb/erding_sfp_tb.sv"
+      "build/erding_sfp_saturation/src/tb/erding_sfp_tb.sv"
     ],
     "inc": [],
     "data": [
       "tests/cases"
     ],
     "plusargs": [
-      "+test=reset_before_address +case=forward_basic",
-      "+test=reset_before_beat +case=backprojection_basic",
-      "+test=stalls +case=row_step_half +seed=1",
-      "+test=stalls +case=row_step_quarter +seed=2",
-      "+test=stalls +case=saturation +seed=3",
-      "+test=cfg_reset_commit +case=back_to_back",
-      "+test=stalls +case=stream_errors +seed=4",
-      "+test=plain +case=window_edges",
-      "+test=core_reset +case=forward_basic +seed=5",
-      "+test=cfg_reset +case=truncation +seed=6",
-      "+test=core_reset +case=saturation +seed=7",
+      "+test=reset_before_address +case=forward_basic +status=forward_drain",
+      "+test=reset_before_beat +case=backprojection_basic +status=vout_held,backprojection_basic",
+      "+test=stalls +case=row_step_half +seed=1 +status=forward_no_drain,edge_lanes",
+      "+test=stalls +case=row_step_quarter +seed=2 +status=drain_back_pressure",
+      "+test=stalls +case=saturation +seed=3 +status=same_cycle,saturation",
+      "+test=cfg_reset_commit +case=back_to_back +status=held_commit",
+      "+test=stalls +case=stream_errors +seed=4 +status=consecutive_cycles",
+      "+test=plain +case=window_edges +status=core_reset_mid_view,window_edges",
+      "+test=core_reset +case=forward_basic +seed=5 +status=core_reset_after_clip",
+      "+test=cfg_reset +case=truncation +seed=6 +status=cfg_reset_mid_view,truncation",
+      "+test=core_reset +case=saturation +seed=7 +status=cfg_reset_after_clip",
       "+test=workload +case=workload"
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/erding_model.py",
+  "model": "build/erding_sfp_saturation/src/model/erding_model.py",
   "macros": [
     "fakeregfile_128x64"
   ],
