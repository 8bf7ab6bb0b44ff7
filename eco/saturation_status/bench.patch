diff --git a/tb/README.rst b/tb/README.rst
index 30d9a82..de6a91b 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -47,7 +47,9 @@ previous ones without a gap. The following checks run in every test:
   data and ``tlast`` hold while they are stalled. The same holds for the
   AXI4-Lite responses.
 - Every AXI4-Lite response is OKAY, and no response comes without a request.
-- Script reads match their expected values under their masks.
+- Script reads match their expected values under their masks. In a case
+  written before release 1.1, bit 7 of a STATUS read is left out of the mask,
+  since it was an unused bit then.
 - No port takes a transfer while the logic behind it is in reset. With the
   edges of a reset and of its release counted as in the Erding-SFP
   interface, section Reset timing, ``vin_tready`` and ``wload_tready`` are
@@ -223,3 +225,85 @@ by the four-state simulation, not by this testbench.
      - R5 and the throughput figures, R6 (backprojection view followed by a
        forward view with its clear), S1 (each commit written while the
        previous view runs)
+
+Saturation status (release 1.1)
+-------------------------------
+
+Release 1.1 adds ``STATUS.SATURATED``. Its scenarios run inside the release
+runs, so the bench keeps its twelve runs. A run with ``+status=NAME`` (several
+names separated by commas) first does everything the release run does. It
+then resets both domains and runs the case ``tests/cases/saturation_status/NAME``
+in the ``plain`` style, whatever the run's ``+test``, with the holds, waits
+and resets that the case's script asks for (Test cases, section Script
+commands). Every STATUS read of these cases is compared in bit 7 against the
+reference model, after every completed view and wherever a view is held
+open. The core reset checks of the release styles also expect
+``SATURATED`` to read 0 in the reset and after it.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 45 55
+
+   * - Plusargs
+     - Checks
+   * - ``+test=reset_before_address +case=forward_basic +status=forward_drain``
+     - clips low and high in the last two voxels of a forward view with a
+       drain read as 1, and cells brought exactly to both limits read as 0
+   * - ``+test=reset_before_beat +case=backprojection_basic
+       +status=vout_held,backprojection_basic``
+     - the last running sum of a view clipping high or low, or meeting both
+       limits exactly, read by count once the view completes with
+       ``vout_tready`` held low, then ``backprojection_basic`` with bit 7
+   * - ``+test=stalls +case=row_step_half +seed=1 +status=forward_no_drain,edge_lanes``
+     - a clip in the last voxel of a forward view without a drain, in east
+       bank 7 alone and in west bank 0 alone, each followed by a clean view
+       that reads 0, then footprints across every window edge with every
+       cell that no voxel reaches loaded at a limit, which must read 0
+   * - ``+test=stalls +case=row_step_quarter +seed=2 +status=drain_back_pressure``
+     - the view stays uncounted, with ``SATURATED`` at the previous view's 0,
+       while ``wdrain_tready`` is held low or toggled, and reads 1 once the
+       drain ends
+   * - ``+test=stalls +case=saturation +seed=3 +status=same_cycle,saturation``
+     - one voxel clipping in two banks of a group, in four banks over both
+       halves and in one bank of each half reads 1, then ``saturation`` with
+       bit 7
+   * - ``+test=cfg_reset_commit +case=back_to_back +status=held_commit``
+     - commits written while the running view is held, with ``STATUS`` read
+       while they are pending, and ``SATURATED`` of view n read by the
+       sequence ``VIEW_COUNT``, ``STATUS``, ``VIEW_COUNT`` while view n + 1
+       runs, also when view n + 1 has already clipped
+   * - ``+test=stalls +case=stream_errors +seed=4 +status=consecutive_cycles``
+     - clips from the last two voxels of a column in consecutive cycles, west
+       then east and east then west, so that two flags reach the running
+       flag in the same cycle
+   * - ``+test=plain +case=window_edges
+       +status=core_reset_mid_view,window_edges``
+     - a core reset in the voxel pass of a view that has clipped, with
+       ``STATUS`` read in the reset and in the first cycle after it, and a
+       clean view after it, then ``window_edges`` with bit 7
+   * - ``+test=core_reset +case=forward_basic +seed=5
+       +status=core_reset_after_clip``
+     - core resets in the cycle after a clipped running sum leaves on
+       ``vout_`` and after the first drain beat of a view that clipped, each
+       clearing a ``SATURATED`` of 1, with ``STATUS`` read in the reset and
+       in the first cycle after it
+   * - ``+test=cfg_reset +case=truncation +seed=6
+       +status=cfg_reset_mid_view,truncation``
+     - a configuration reset in the voxel pass of a view that has clipped,
+       with the first read after it showing the previous view's 1 and the
+       view completing with 1, a clip while ``cfg_rst_n`` is low, then
+       ``truncation`` with bit 7
+   * - ``+test=core_reset +case=saturation +seed=7
+       +status=cfg_reset_after_clip``
+     - configuration resets in the cycle after a clipped running sum leaves
+       on ``vout_`` and after the first drain beat of a view that clipped,
+       with ``SATURATED`` kept through each
+   * - ``+test=workload +case=workload``
+     - unchanged, so that its figures and its activity for power stay those
+       of the release run
+
+The running flag is cleared both by a core reset and by the commit that
+starts the next view, and only that commit can be followed by a completion,
+so its clear by a core reset alone cannot be seen at the ports. The cases
+show only that ``SATURATED`` reads 0 after a core reset and that a clean view
+after it reads 0.
diff --git a/tb/erding_sfp_tb.sv b/tb/erding_sfp_tb.sv
index 68f138b..7df50a0 100644
--- a/tb/erding_sfp_tb.sv
+++ b/tb/erding_sfp_tb.sv
@@ -49,6 +49,12 @@ module erding_sfp_tb;
   bit test_reset_before_address = 1'b0;
   bit test_cfg_reset_commit = 1'b0;
 
+  // Saturation status scenarios of release 1.1, run after the release stimulus
+  localparam int NO_STOP = 32'h7FFF_FFFF;
+  localparam int HOLD_LIMIT = 20000;
+  string status_names[$];
+  bit saturated_checked = 1'b0;
+
   // Clocks and resets
   logic core_clk = 1'b0;
   logic cfg_clk = 1'b0;
@@ -188,6 +194,17 @@ module erding_sfp_tb;
   int wdrain_limit = 0;
   int wdrain_base = 0;
 
+  // Holds and ready patterns set by the scripts of release 1.1, in beats of the case files
+  int vin_stop = NO_STOP;
+  int wload_stop = NO_STOP;
+  int vout_stop = NO_STOP;
+  int wdrain_stop = NO_STOP;
+  bit vout_toggle = 1'b0;
+  bit wdrain_toggle = 1'b0;
+  real trigger_time = -1.0;
+  int abandoned_view = -1;
+  bit restart_pending = 1'b0;
+
   // Stream engine state
   int vin_sent = 0;
   int wload_sent = 0;
@@ -527,7 +544,8 @@ module erding_sfp_tb;
       vin_sent++;
     end
     if (!vin_tvalid || vin_tready === 1'b1) begin
-      send = vin_sent < vin_limit && !vin_hold && source_ready_to_send(vin_random, vin_phase_left, vin_rate);
+      send = vin_sent < vin_limit && !vin_hold && vin_sent - vin_base < vin_stop &&
+             source_ready_to_send(vin_random, vin_phase_left, vin_rate);
       beat = send ? vin_beats[vin_sent - vin_base] : '0;
       #(drive_delay(vin_phase_random, period_ns));
       vin_tvalid = send;
@@ -548,7 +566,7 @@ module erding_sfp_tb;
       wload_sent++;
     end
     if (!wload_tvalid || wload_tready === 1'b1) begin
-      send = wload_sent < wload_limit && !wload_hold &&
+      send = wload_sent < wload_limit && !wload_hold && wload_sent - wload_base < wload_stop &&
              source_ready_to_send(wload_random, wload_phase_left, wload_rate);
       index = wload_sent - wload_base;
       #(drive_delay(wload_phase_random, period_ns));
@@ -609,6 +627,10 @@ module erding_sfp_tb;
       vout_received++;
     end
     ready = streams_open && sink_ready(vout_random, vout_phase_left, vout_mode, vout_tready);
+    if (vout_received - vout_base >= vout_stop)
+      ready = 1'b0;
+    else if (vout_toggle)
+      ready = streams_open && !vout_tready;
     #(drive_delay(vout_phase_random, period_ns));
     vout_tready = ready;
   end
@@ -639,6 +661,10 @@ module erding_sfp_tb;
       last_drain_edge = cycle + 1;
     end
     ready = streams_open && sink_ready(wdrain_random, wdrain_phase_left, wdrain_mode, wdrain_tready);
+    if (wdrain_received - wdrain_base >= wdrain_stop)
+      ready = 1'b0;
+    else if (wdrain_toggle)
+      ready = streams_open && !wdrain_tready;
     #(drive_delay(wdrain_phase_random, period_ns));
     wdrain_tready = ready;
   end
@@ -1061,6 +1087,8 @@ module erding_sfp_tb;
     longint start;
     if (views_started >= MAX_VIEWS)
       finish_bench("too many views");
+    while (restart_pending)
+      @(posedge cfg_clk);
 
     // Start new streams only once the first commit after a core reset has been taken
     if (discard_period) begin
@@ -1194,7 +1222,7 @@ module erding_sfp_tb;
     repeat (2) @(posedge cfg_clk);
 
     // Read status in reset
-    check_read(STATUS, 32'h4, 32'hF, "STATUS in core reset");
+    check_read(STATUS, 32'h4, 32'h8F, "STATUS in core reset");
     check_read(VIEW_COUNT, 32'h0, 32'hFFFF, "VIEW_COUNT in core reset");
 
     // Hold a write across the release
@@ -1239,7 +1267,7 @@ module erding_sfp_tb;
     end
     $display("discarded %0d vin and %0d wload beats after the release", vin_sent - vin_at_release,
              wload_sent - wload_at_release);
-    check_read(STATUS, 32'h0, 32'h7, "STATUS after discarding");
+    check_read(STATUS, 32'h0, 32'h87, "STATUS after discarding");
     check_read(VIEW_COUNT, 32'h0, 32'hFFFF, "VIEW_COUNT after discarding");
     check_read(VIEW_CONTROL, mirror_value(VIEW_CONTROL), 32'hFFFF_FFFF, "write held in core reset");
     restart_streams();
@@ -1276,9 +1304,9 @@ module erding_sfp_tb;
         core_rst_n = 1'b1;
       end
     join_none
-    check_read(STATUS, 32'h0, 32'h3, "STATUS in the first cycle after a core reset");
+    check_read(STATUS, 32'h0, 32'h83, "STATUS in the first cycle after a core reset");
     repeat (32) @(posedge cfg_clk);
-    check_read(STATUS, 32'h0, 32'h7F, "STATUS after a core reset");
+    check_read(STATUS, 32'h0, 32'hFF, "STATUS after a core reset");
     check_read(VIEW_COUNT, 32'h0, 32'hFFFF, "VIEW_COUNT after a core reset");
     check_read(COLUMN_TRUNCATIONS, 32'h0, 32'hFFFF, "COLUMN_TRUNCATIONS after a core reset");
     check_read(ROW_TRUNCATIONS, 32'h0, 32'hFFFF, "ROW_TRUNCATIONS after a core reset");
@@ -1404,7 +1432,7 @@ module erding_sfp_tb;
     axil_write(COS_BETA, data);
     check_read(COS_BETA, data, 32'hFFFF, "write in the first cycle after a configuration reset");
     check_read(SIN_BETA, 32'h0, 32'hFFFF, "register written just before a configuration reset");
-    check_read(STATUS, 32'h0, 32'h7F, "STATUS after a configuration reset");
+    check_read(STATUS, 32'h0, 32'hFF, "STATUS after a configuration reset");
   endtask
 
   task automatic run_address_trials();
@@ -1472,7 +1500,7 @@ module erding_sfp_tb;
     // Close the sinks, since no beat of the abandoned view may follow
     vout_limit = vout_received;
     wdrain_limit = wdrain_received;
-    check_read(STATUS, 32'h4, 32'hF, "STATUS in core reset");
+    check_read(STATUS, 32'h4, 32'h8F, "STATUS in core reset");
 
     // Release, then let the held beat be taken and discarded
     @(posedge cfg_clk);
@@ -1496,7 +1524,7 @@ module erding_sfp_tb;
       if (cycle - start > 200)
         finish_bench("sources cannot stop after the core reset");
     end
-    check_read(STATUS, 32'h0, 32'h7, "STATUS after the reset trial");
+    check_read(STATUS, 32'h0, 32'h87, "STATUS after the reset trial");
     restart_streams();
     discard_period = 1'b1;
   endtask
@@ -1632,6 +1660,251 @@ module erding_sfp_tb;
     end
   endtask
 
+  // Stream positions in beats of the case files
+  function automatic int stream_position(input int stream);
+    case (stream)
+      VIN: return vin_sent - vin_base;
+      WLOAD: return wload_sent - wload_base;
+      VOUT: return vout_received - vout_base;
+      default: return wdrain_received - wdrain_base;
+    endcase
+  endfunction
+
+  function automatic string stream_name(input int stream);
+    case (stream)
+      VIN: return "vin";
+      WLOAD: return "wload";
+      VOUT: return "vout";
+      default: return "wdrain";
+    endcase
+  endfunction
+
+  function automatic int parse_stream(input string text);
+    case (text)
+      "vin": return VIN;
+      "wload": return WLOAD;
+      "vout": return VOUT;
+      "wdrain": return WDRAIN;
+      default: begin
+        report_error($sformatf("unknown stream '%s' in script", text));
+        return VIN;
+      end
+    endcase
+  endfunction
+
+  // Hold a source before a beat, or a sink once it has taken that many beats
+  function automatic void hold_stream(input int stream, input int beat);
+    case (stream)
+      VIN: vin_stop = beat;
+      WLOAD: wload_stop = beat;
+      VOUT: begin
+        vout_stop = beat;
+        vout_toggle = 1'b0;
+      end
+      default: begin
+        wdrain_stop = beat;
+        wdrain_toggle = 1'b0;
+      end
+    endcase
+  endfunction
+
+  function automatic void resume_streams();
+    vin_stop = NO_STOP;
+    wload_stop = NO_STOP;
+    vout_stop = NO_STOP;
+    wdrain_stop = NO_STOP;
+    vout_toggle = 1'b0;
+    wdrain_toggle = 1'b0;
+  endfunction
+
+  // Wait until a stream has transferred a number of beats
+  // The wait ends just after the edge of the transfer, so that a reset pin can fall in the same cycle.
+  task automatic wait_beats(input int stream, input int count);
+    longint start;
+    start = cycle;
+    while (stream_position(stream) < count) begin
+      @(posedge core_clk);
+      #0.05;
+      trigger_time = $realtime;
+      if (cycle - start > HOLD_LIMIT) begin
+        report_error($sformatf("%s stays at beat %0d, waiting for beat %0d", stream_name(stream),
+                               stream_position(stream), count));
+        break;
+      end
+    end
+  endtask
+
+  // Let a reset pin fall between core edges, in the cycle of a transfer that wait_beats has just seen
+  task automatic reset_pin_moment();
+    if ($realtime == trigger_time)
+      #0.25;
+    else begin
+      @(posedge core_clk);
+      #0.3;
+    end
+  endtask
+
+  task automatic wait_count(input logic [15:0] count);
+    logic [31:0] data;
+    longint start;
+    start = cycle;
+    forever begin
+      axil_read(VIEW_COUNT, data);
+      if (data[15:0] == count)
+        break;
+      if (cycle - start > HOLD_LIMIT) begin
+        report_error($sformatf("VIEW_COUNT stays %h, waiting for %h", data[15:0], count));
+        break;
+      end
+    end
+  endtask
+
+  // Read STATUS by count, as the Erding-SFP interface tells software to in section Saturation status
+  task automatic read_status_by_count(input logic [15:0] expected_count, input logic [31:0] expected,
+                                      input logic [31:0] mask, input string what);
+    logic [31:0] count;
+    logic [31:0] count_again;
+    logic [31:0] status;
+    for (int attempt = 0; attempt < 8; attempt++) begin
+      axil_read(VIEW_COUNT, count);
+      axil_read(STATUS, status);
+      axil_read(VIEW_COUNT, count_again);
+      if (count[15:0] == count_again[15:0])
+        break;
+    end
+    $display("STATUS %h read by count with VIEW_COUNT %h, cycle %0d", status, count[15:0], cycle);
+    if (count[15:0] != count_again[15:0])
+      report_error($sformatf("%s: VIEW_COUNT does not settle", what));
+    else if (count[15:0] != expected_count)
+      report_error($sformatf("%s: VIEW_COUNT %h, expected %h", what, count[15:0], expected_count));
+    else if ((status & mask) !== (expected & mask))
+      report_error($sformatf("%s: STATUS %h with VIEW_COUNT %h, expected %h under mask %h", what, status,
+                             count[15:0], expected, mask));
+  endtask
+
+  // Core reset from a script, abandoning the running view
+  task automatic script_core_reset();
+    reset_pin_moment();
+    abandoned_view = views_started - 1;
+    vin_hold = 1'b1;
+    wload_hold = 1'b1;
+    core_rst_n = 1'b0;
+    $display("core reset at vin beat %0d, vout beat %0d, wdrain beat %0d, cycle %0d", stream_position(VIN),
+             stream_position(VOUT), stream_position(WDRAIN), cycle);
+    repeat (2) @(posedge cfg_clk);
+
+    // Close the sinks, since no beat of the abandoned view may follow
+    vout_limit = vout_received;
+    wdrain_limit = wdrain_received;
+    repeat (2) @(posedge cfg_clk);
+  endtask
+
+  // Release the core, and move the streams past the abandoned view once the held beats are discarded
+  task automatic script_core_reset_end();
+    restart_pending = 1'b1;
+    discard_period = 1'b1;
+    fork
+      begin
+        #0.2;
+        core_rst_n = 1'b1;
+        $display("core reset released, cycle %0d", cycle);
+        skip_abandoned_view();
+      end
+    join_none
+  endtask
+
+  task automatic skip_abandoned_view();
+    longint start;
+    start = cycle;
+    while (vin_tvalid || wload_tvalid) begin
+      @(posedge core_clk);
+      if (cycle - start > 400) begin
+        report_error("a beat held across the core reset was not taken after the release");
+        break;
+      end
+    end
+    if (abandoned_view >= 0) begin
+      vin_base = vin_sent - view_end[VIN][abandoned_view];
+      wload_base = wload_sent - view_end[WLOAD][abandoned_view];
+      vout_base = vout_received - view_end[VOUT][abandoned_view];
+      wdrain_base = wdrain_received - view_end[WDRAIN][abandoned_view];
+    end
+    vin_limit = vin_sent;
+    wload_limit = wload_sent;
+    resume_streams();
+    vin_hold = 1'b0;
+    wload_hold = 1'b0;
+    restart_pending = 1'b0;
+  endtask
+
+  // Configuration reset from a script
+  task automatic script_cfg_reset();
+    reset_pin_moment();
+    cfg_rst_n = 1'b0;
+    $display("configuration reset at vin beat %0d, vout beat %0d, wdrain beat %0d, cycle %0d",
+             stream_position(VIN), stream_position(VOUT), stream_position(WDRAIN), cycle);
+    repeat (10) @(posedge cfg_clk);
+  endtask
+
+  // Release it so that the next command comes in the first cfg_clk cycle after the release
+  task automatic script_cfg_reset_end();
+    fork
+      begin
+        #0.2;
+        cfg_rst_n = 1'b1;
+        $display("configuration reset released, cycle %0d", cycle);
+      end
+    join_none
+    mirror.delete();
+  endtask
+
+  // Run one saturation status case after both resets, as the cases expect
+  task automatic run_status_case(input string name);
+    restart_streams();
+    resume_streams();
+    style_stalls = 1'b0;
+    test_core_reset = 1'b0;
+    test_cfg_reset = 1'b0;
+    test_reset_before_beat = 1'b0;
+    test_cfg_reset_commit = 1'b0;
+    saturated_checked = 1'b0;
+    discard_period = 1'b0;
+
+    // Reset both domains
+    @(posedge cfg_clk);
+    #0.3;
+    core_rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    repeat (8) @(posedge cfg_clk);
+    #0.23;
+    cfg_rst_n = 1'b1;
+    repeat (3) @(posedge core_clk);
+    #0.41;
+    core_rst_n = 1'b1;
+    repeat (8) @(posedge cfg_clk);
+    mirror.delete();
+
+    // Load the case
+    case_name = {"saturation_status/", name};
+    script_lines.delete();
+    vin_beats.delete();
+    wload_beats.delete();
+    wload_last.delete();
+    vout_beats.delete();
+    wdrain_beats.delete();
+    case_views = 0;
+    load_case();
+    scan_views();
+    $display("status scenario %s, cycle %0d", name, cycle);
+
+    run_script();
+    wait_outputs();
+    if (vin_sent != vin_limit || wload_sent != wload_limit)
+      report_error($sformatf("sources not finished: vin %0d of %0d, wload %0d of %0d", vin_sent, vin_limit,
+                             wload_sent, wload_limit));
+    $display("status scenario %s done, cycle %0d, %0d errors so far", name, cycle, errors);
+  endtask
+
   // Pick the views that get a reset
   int core_reset_view = -1;
   int cfg_reset_views[2] = '{-1, -1};
@@ -1671,7 +1944,9 @@ module erding_sfp_tb;
     word_list_t words;
     int line;
     int view;
-    logic [31:0] data;
+    int stream;
+    logic [11:0] address;
+    logic [31:0] mask;
     line = 0;
     view = 0;
     while (line < script_lines.size()) begin
@@ -1693,8 +1968,63 @@ module erding_sfp_tb;
             tlast_beats.push_back(words[i].atoi());
         end
         "read": begin
-          check_read(12'(word_hex(words[1])), word_hex(words[2]), word_hex(words[3]),
-                     $sformatf("script line %0d", line));
+          address = 12'(word_hex(words[1]));
+          mask = word_hex(words[3]);
+
+          // Leave SATURATED out of a case written before release 1.1, in which bit 7 was an unused bit
+          if (address == STATUS && !saturated_checked)
+            mask[7] = 1'b0;
+          check_read(address, word_hex(words[2]), mask, $sformatf("script line %0d", line));
+        end
+        "release": begin
+          if (words[1] == "1.1") begin
+            saturated_checked = 1'b1;
+            $display("case written for release 1.1, STATUS compared with SATURATED");
+          end else begin
+            report_error($sformatf("unknown release '%s' on line %0d", words[1], line));
+          end
+        end
+        "hold": begin
+          stream = parse_stream(words[1]);
+          hold_stream(stream, words.size() > 2 ? words[2].atoi() : stream_position(stream));
+        end
+        "resume": begin
+          hold_stream(parse_stream(words[1]), NO_STOP);
+        end
+        "toggle": begin
+          stream = parse_stream(words[1]);
+          hold_stream(stream, NO_STOP);
+          if (stream == VOUT)
+            vout_toggle = 1'b1;
+          else if (stream == WDRAIN)
+            wdrain_toggle = 1'b1;
+          else
+            report_error($sformatf("toggle of the source %s on line %0d", words[1], line));
+        end
+        "wait_beats": begin
+          wait_beats(parse_stream(words[1]), words[2].atoi());
+        end
+        "wait_cycles": begin
+          repeat (words[1].atoi()) @(posedge core_clk);
+        end
+        "wait_count": begin
+          wait_count(16'(word_hex(words[1])));
+        end
+        "read_status_by_count": begin
+          read_status_by_count(16'(word_hex(words[1])), word_hex(words[2]), word_hex(words[3]),
+                               $sformatf("script line %0d", line));
+        end
+        "core_reset": begin
+          script_core_reset();
+        end
+        "core_reset_end": begin
+          script_core_reset_end();
+        end
+        "cfg_reset": begin
+          script_cfg_reset();
+        end
+        "cfg_reset_end": begin
+          script_cfg_reset_end();
         end
         "commit": begin
           if (test_core_reset && rerun && !rerun_reset_done) begin
@@ -1751,14 +2081,31 @@ module erding_sfp_tb;
     end
   endtask
 
+  // Names separated by commas
+  function automatic word_list_t split_list(input string text);
+    word_list_t names;
+    int first;
+    first = 0;
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text.getc(i) == ",") begin
+        if (i > first)
+          names.push_back(text.substr(first, i - 1));
+        first = i + 1;
+      end
+    return names;
+  endfunction
+
   // Main sequence
   initial begin
+    string status_list;
     if ($value$plusargs("test=%s", test_name)) begin
     end
     if ($value$plusargs("case=%s", case_name)) begin
     end
     if ($value$plusargs("seed=%d", seed)) begin
     end
+    if ($value$plusargs("status=%s", status_list))
+      status_names = split_list(status_list);
     case (test_name)
       "plain": ;
       "stalls": style_stalls = 1'b1;
@@ -1823,6 +2170,8 @@ module erding_sfp_tb;
       report_error($sformatf("%0d of %0d beat trials run", beat_trial, BEAT_TRIALS));
     if (test_cfg_reset_commit)
       report_commit_trials();
+    foreach (status_names[i])
+      run_status_case(status_names[i]);
     finish_bench("");
   end
 
