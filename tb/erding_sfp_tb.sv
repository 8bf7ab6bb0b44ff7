// Erding-SFP top-level testbench
`timescale 1ns / 1ps

module erding_sfp_tb;

  localparam int MAX_VIEWS = 256;
  localparam int MAX_PRINTED = 12;
  localparam int AXIL_LIMIT = 100000;
  localparam int WAIT_IDLE_LIMIT = 150000;
  localparam int STALL_LIMIT = 60000;
  localparam real TIME_LIMIT_NS = 2.0e6;
  localparam real DRIVE_DELAY = 0.1;
  // Core cycles from the last vin beat of a view whose voxels all miss the window to its first drain beat,
  // when the view needs no clear and nothing stalls. This is the RTL's own latency, not a figure of the
  // specification, so a change of the pipeline depth must update it.
  localparam int MISS_DRAIN_CYCLES = 84;

  // Reset timing, in edges of the domain's own clock from edge 0, the first edge that samples the pin low
  localparam int RESET_EDGE = 3;
  // Core edge, counted from the one on which cfg_clk edge 0 falls, from which no commit is taken
  localparam int COMMIT_CUT_EDGE = 5;

  localparam logic [11:0] COMMAND = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] COLUMN_TRUNCATIONS = 12'h008;
  localparam logic [11:0] ROW_TRUNCATIONS = 12'h00C;
  localparam logic [11:0] VIEW_COUNT = 12'h010;
  localparam logic [11:0] VIEW_CONTROL = 12'h040;
  localparam logic [11:0] COS_BETA = 12'h044;
  localparam logic [11:0] SIN_BETA = 12'h048;

  localparam int VIN = 0;
  localparam int WLOAD = 1;
  localparam int VOUT = 2;
  localparam int WDRAIN = 3;

  typedef string word_list_t[$];

  // Run selection
  string test_name = "plain";
  string case_name = "forward_basic";
  int unsigned seed = 1;
  real period_ns = 0.9375;
  bit style_stalls = 1'b0;
  bit test_core_reset = 1'b0;
  bit test_cfg_reset = 1'b0;
  bit test_workload = 1'b0;
  bit test_reset_before_beat = 1'b0;
  bit test_reset_before_address = 1'b0;
  bit test_cfg_reset_commit = 1'b0;

  // Saturation status scenarios of release 1.1, run after the release stimulus
  localparam int NO_STOP = 32'h7FFF_FFFF;
  localparam int HOLD_LIMIT = 20000;
  string status_names[$];
  bit saturated_checked = 1'b0;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  // Voxel streams
  logic [63:0] vin_tdata = '0;
  logic vin_tvalid = 1'b0;
  logic vin_tready;
  logic vin_tlast = 1'b0;
  logic vin_tuser = 1'b0;
  logic [63:0] vout_tdata;
  logic vout_tvalid;
  logic vout_tready = 1'b0;
  logic vout_tlast;

  // Window streams
  logic [127:0] wload_tdata = '0;
  logic wload_tvalid = 1'b0;
  logic wload_tready;
  logic wload_tlast = 1'b0;
  logic [127:0] wdrain_tdata;
  logic wdrain_tvalid;
  logic wdrain_tready = 1'b0;
  logic wdrain_tlast;

  // AXI4-Lite
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = 4'hF;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  // Scan
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  erding_sfp dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .vin_tdata      (vin_tdata),
    .vin_tvalid     (vin_tvalid),
    .vin_tready     (vin_tready),
    .vin_tlast      (vin_tlast),
    .vin_tuser      (vin_tuser),
    .vout_tdata     (vout_tdata),
    .vout_tvalid    (vout_tvalid),
    .vout_tready    (vout_tready),
    .vout_tlast     (vout_tlast),
    .wload_tdata    (wload_tdata),
    .wload_tvalid   (wload_tvalid),
    .wload_tready   (wload_tready),
    .wload_tlast    (wload_tlast),
    .wdrain_tdata   (wdrain_tdata),
    .wdrain_tvalid  (wdrain_tvalid),
    .wdrain_tready  (wdrain_tready),
    .wdrain_tlast   (wdrain_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Case data
  string script_lines[$];
  logic [65:0] vin_beats[$];
  logic [127:0] wload_beats[$];
  bit wload_last[$];
  logic [32:0] vout_beats[$];
  logic [127:0] wdrain_beats[$];

  // Views of the case in script order
  int case_views = 0;
  int case_number[MAX_VIEWS];
  bit case_direction[MAX_VIEWS];
  int case_load[MAX_VIEWS];
  int case_vin[MAX_VIEWS];
  int case_vin_start[MAX_VIEWS];
  int case_load_start[MAX_VIEWS];

  // Views started since the last restart
  int views_started = 0;
  int view_number[MAX_VIEWS];
  bit view_direction[MAX_VIEWS];
  int view_voxels[MAX_VIEWS];
  int view_end[4][MAX_VIEWS];
  int view_cursor[4] = '{0, 0, 0, 0};
  longint view_last_cycle[MAX_VIEWS];
  int view_drain_first[MAX_VIEWS];
  longint view_vin_done[MAX_VIEWS];
  bit view_miss[MAX_VIEWS];
  bit next_view_miss = 1'b0;
  longint first_commit_cycle = -1;
  longint last_drain_edge = 0;

  // Stream engine controls, written by the script thread
  int vin_limit = 0;
  int vin_base = 0;
  bit vin_hold = 1'b0;
  int wload_limit = 0;
  int wload_base = 0;
  bit wload_hold = 1'b0;
  int vout_limit = 0;
  int vout_base = 0;
  int wdrain_limit = 0;
  int wdrain_base = 0;

  // Holds and ready patterns set by the scripts of release 1.1, in beats of the case files
  int vin_stop = NO_STOP;
  int wload_stop = NO_STOP;
  int vout_stop = NO_STOP;
  int wdrain_stop = NO_STOP;
  bit vout_toggle = 1'b0;
  bit wdrain_toggle = 1'b0;
  real trigger_time = -1.0;
  int abandoned_view = -1;
  bit restart_pending = 1'b0;

  // Stream engine state
  int vin_sent = 0;
  int wload_sent = 0;
  int vout_received = 0;
  int wdrain_received = 0;
  int vout_mismatches = 0;
  int wdrain_mismatches = 0;

  // Load beats that carry tlast in the next view with a load, when the script moves it
  int tlast_beats[$];
  bit tlast_moved = 1'b0;

  // Shadow register copy
  logic [31:0] mirror[logic [11:0]];

  // Bookkeeping
  longint cycle = 0;
  longint last_stream_cycle = 0;
  int errors = 0;
  int printed_errors = 0;
  bit finished = 1'b0;
  int writes_sent = 0;
  int write_responses = 0;
  int reads_sent = 0;
  int read_responses = 0;
  bit streams_open = 1'b0;
  bit discard_period = 1'b0;
  bit rerun = 1'b0;
  bit rerun_reset_done = 1'b0;
  int commits_written = 0;
  real write_accept_time = 0.0;
  real read_accept_time = 0.0;
  int together_checks = 0;

  // Random generators
  logic [31:0] vin_random = 32'h1;
  logic [31:0] wload_random = 32'h2;
  logic [31:0] vout_random = 32'h3;
  logic [31:0] wdrain_random = 32'h4;
  logic [31:0] axil_random = 32'h5;
  logic [31:0] script_random = 32'h6;
  logic [31:0] vin_phase_random = 32'h7;
  logic [31:0] wload_phase_random = 32'h8;
  logic [31:0] vout_phase_random = 32'h9;
  logic [31:0] wdrain_phase_random = 32'hA;
  logic [31:0] axil_phase_random = 32'hB;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned draw(ref logic [31:0] state, input int unsigned range);
    state = next_random(state);
    return state % range;
  endfunction

  // Input drive time after the clock edge
  // With stalls the inputs change anywhere from 10% to 90% of the period after the edge, so that a register
  // taking them on the wrong edge misses a beat.
  function automatic real drive_delay(ref logic [31:0] state, input real period);
    if (!style_stalls)
      return DRIVE_DELAY;
    return period * (0.1 + 0.001 * real'(draw(state, 801)));
  endfunction

  // Error reporting
  function automatic void report_error(input string message);
    if (finished)
      return;
    errors++;
    if (printed_errors < 60) begin
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
      printed_errors++;
    end
  endfunction

  task automatic finish_bench(input string reason);
    if (finished)
      return;
    if (reason != "")
      report_error(reason);
    finished = 1'b1;
    $display("vin %0d beats sent, wload %0d beats sent", vin_sent, wload_sent);
    $display("vout %0d beats checked, %0d mismatches", vout_received, vout_mismatches);
    $display("wdrain %0d beats checked, %0d mismatches", wdrain_received, wdrain_mismatches);
    $display("FIGURE cycles %0d", cycle);
    if (style_stalls)
      $display("%0d reads checked together with a write", together_checks);
    $display("errors %0d", errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Text parsing
  function automatic word_list_t split_words(input string text);
    word_list_t words;
    string word;
    byte character;
    word = "";
    for (int i = 0; i < text.len(); i++) begin
      character = text.getc(i);
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word.len() > 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() > 0)
      words.push_back(word);
    return words;
  endfunction

  function automatic logic [131:0] parse_hex(input string text, output bit valid);
    logic [131:0] value;
    byte character;
    value = '0;
    valid = text.len() > 0;
    for (int i = 0; i < text.len(); i++) begin
      character = text.getc(i);
      value = value << 4;
      if (character >= "0" && character <= "9")
        value[3:0] = 4'(character - "0");
      else if (character >= "a" && character <= "f")
        value[3:0] = 4'(character - "a" + 10);
      else if (character >= "A" && character <= "F")
        value[3:0] = 4'(character - "A" + 10);
      else
        valid = 1'b0;
    end
    return value;
  endfunction

  function automatic logic [31:0] word_hex(input string text);
    bit valid;
    logic [131:0] value;
    value = parse_hex(text, valid);
    if (!valid)
      report_error($sformatf("bad hex number '%s' in script", text));
    return value[31:0];
  endfunction

  // Case files
  task automatic read_text(input string path, output string lines[$]);
    int file;
    string line;
    lines.delete();
    file = $fopen(path, "r");
    if (file == 0)
      finish_bench($sformatf("cannot open %s", path));
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      lines.push_back(line);
    end
    $fclose(file);
  endtask

  task automatic read_beats(input string path, input bit required, input int digits,
                            output logic [131:0] beats[$]);
    string lines[$];
    word_list_t words;
    bit valid;
    int file;
    beats.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      if (required)
        finish_bench($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);
    read_text(path, lines);
    foreach (lines[i]) begin
      words = split_words(lines[i]);
      if (words.size() == 0 || words[0].getc(0) == "#")
        continue;
      if (words[0].len() != digits)
        report_error($sformatf("%s line %0d: expected %0d hex digits", path, i + 1, digits));
      beats.push_back(parse_hex(words[0], valid));
      if (!valid)
        report_error($sformatf("%s line %0d: bad hex number", path, i + 1));
    end
  endtask

  task automatic load_case();
    string folder;
    logic [131:0] beats[$];
    folder = {"tests/cases/", case_name, "/"};
    read_text({folder, "script.txt"}, script_lines);
    read_beats({folder, "vin.hex"}, 1'b1, 17, beats);
    foreach (beats[i])
      vin_beats.push_back(beats[i][65:0]);
    read_beats({folder, "wload.hex"}, 1'b0, 32, beats);
    foreach (beats[i]) begin
      wload_beats.push_back(beats[i][127:0]);
      wload_last.push_back(i % 512 == 511);
    end
    read_beats({folder, "vout.hex"}, 1'b0, 9, beats);
    foreach (beats[i])
      vout_beats.push_back(beats[i][32:0]);
    read_beats({folder, "wdrain.hex"}, 1'b0, 32, beats);
    foreach (beats[i])
      wdrain_beats.push_back(beats[i][127:0]);
    $display("case %s: %0d script lines, %0d vin, %0d wload, %0d vout, %0d wdrain beats",
             case_name, script_lines.size(), vin_beats.size(), wload_beats.size(),
             vout_beats.size(), wdrain_beats.size());
  endtask

  function automatic bit parse_direction(input string text);
    if (text == "1" || text == "backprojection" || text == "backward" || text == "b")
      return 1'b1;
    if (!(text == "0" || text == "forward" || text == "f"))
      report_error($sformatf("unknown view direction '%s'", text));
    return 1'b0;
  endfunction

  // List the views before running
  task automatic scan_views();
    word_list_t words;
    int vin_total;
    int load_total;
    vin_total = 0;
    load_total = 0;
    foreach (script_lines[i]) begin
      words = split_words(script_lines[i]);
      if (words.size() < 7 || words[0] != "view")
        continue;
      if (case_views >= MAX_VIEWS)
        finish_bench("too many views in the case");
      case_number[case_views] = words[1].atoi();
      case_direction[case_views] = parse_direction(words[2]);
      case_load[case_views] = words[3].atoi();
      case_vin[case_views] = words[4].atoi();
      case_load_start[case_views] = load_total;
      case_vin_start[case_views] = vin_total;
      load_total += case_load[case_views];
      vin_total += case_vin[case_views];
      case_views++;
    end
    if (vin_total > vin_beats.size())
      report_error($sformatf("script sends %0d vin beats, vin.hex holds %0d", vin_total, vin_beats.size()));
    if (load_total > wload_beats.size())
      report_error($sformatf("script sends %0d wload beats, wload.hex holds %0d", load_total, wload_beats.size()));
  endtask

  // Clocks
  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9375;
    high_ns = period_ns / 2.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  // Divide by two a little after the core edge, as the divider outside the block does
  always @(posedge core_clk) begin
    #0.05;
    cfg_clk = ~cfg_clk;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Time the drain from the last voxel beat
  // A view whose voxels all miss the window writes no bank, so only its timing shows when its pass ends.
  // In the plain style nothing stalls, and a pass that ends early or late moves the first drain beat.
  function automatic void check_drain_start(input int view);
    longint latency;
    latency = cycle - view_vin_done[view];
    $display("view %0d: first drain beat %0d cycles after the last vin beat", view_number[view], latency);
    if (view_miss[view] && test_name == "plain" && latency != MISS_DRAIN_CYCLES)
      report_error($sformatf("view %0d misses the window: first drain beat %0d cycles after the last vin beat, expected %0d",
                             view_number[view], latency, MISS_DRAIN_CYCLES));
  endfunction

  // Record the last transfer of each view per stream
  function automatic void note_transfer(input int stream, input int index);
    while (view_cursor[stream] < views_started && index >= view_end[stream][view_cursor[stream]])
      view_cursor[stream]++;
    if (view_cursor[stream] < views_started && view_last_cycle[view_cursor[stream]] < cycle)
      view_last_cycle[view_cursor[stream]] = cycle;
    last_stream_cycle = cycle;
    if (view_cursor[stream] < views_started) begin
      if (stream == VIN && index == view_end[VIN][view_cursor[stream]] - 1)
        view_vin_done[view_cursor[stream]] = cycle;
      if (stream == WDRAIN && index == view_drain_first[view_cursor[stream]])
        check_drain_start(view_cursor[stream]);
    end
  endfunction

  // Valid gaps of the sources
  int vin_phase_left = 0;
  int vin_rate = 8;
  int wload_phase_left = 0;
  int wload_rate = 8;

  function automatic bit source_ready_to_send(ref logic [31:0] state, ref int phase_left, ref int rate);
    if (!style_stalls)
      return 1'b1;
    if (phase_left == 0) begin
      case (draw(state, 4))
        0: rate = 8;
        1: rate = 6;
        2: rate = 4;
        default: rate = 1;
      endcase
      phase_left = 16 + draw(state, 500);
    end
    phase_left--;
    return draw(state, 8) < rate;
  endfunction

  // Voxel source
  always @(posedge core_clk) begin
    logic [65:0] beat;
    bit send;
    if (vin_tvalid && vin_tready === 1'b1) begin
      note_transfer(VIN, vin_sent - vin_base);
      vin_sent++;
    end
    if (!vin_tvalid || vin_tready === 1'b1) begin
      send = vin_sent < vin_limit && !vin_hold && vin_sent - vin_base < vin_stop &&
             source_ready_to_send(vin_random, vin_phase_left, vin_rate);
      beat = send ? vin_beats[vin_sent - vin_base] : '0;
      #(drive_delay(vin_phase_random, period_ns));
      vin_tvalid = send;
      if (send) begin
        vin_tdata = beat[63:0];
        vin_tlast = beat[64];
        vin_tuser = beat[65];
      end
    end
  end

  // Window load source
  always @(posedge core_clk) begin
    int index;
    bit send;
    if (wload_tvalid && wload_tready === 1'b1) begin
      note_transfer(WLOAD, wload_sent - wload_base);
      wload_sent++;
    end
    if (!wload_tvalid || wload_tready === 1'b1) begin
      send = wload_sent < wload_limit && !wload_hold && wload_sent - wload_base < wload_stop &&
             source_ready_to_send(wload_random, wload_phase_left, wload_rate);
      index = wload_sent - wload_base;
      #(drive_delay(wload_phase_random, period_ns));
      wload_tvalid = send;
      if (send) begin
        wload_tdata = wload_beats[index];
        wload_tlast = wload_last[index];
      end
    end
  end

  // Ready patterns of the sinks
  int vout_phase_left = 0;
  int vout_mode = 0;
  int wdrain_phase_left = 0;
  int wdrain_mode = 0;

  function automatic logic sink_ready(ref logic [31:0] state, ref int phase_left, ref int mode,
                                      input logic ready);
    if (!style_stalls)
      return 1'b1;
    if (phase_left == 0) begin
      mode = draw(state, 5);
      phase_left = mode == 3 ? 64 + draw(state, 1000) : 16 + draw(state, 400);
    end
    phase_left--;
    case (mode)
      0: return 1'b1;
      1: return draw(state, 2) == 0;
      2: return ~ready;
      3: return 1'b0;
      default: return draw(state, 8) != 0;
    endcase
  endfunction

  // Voxel output checker
  always @(posedge core_clk) begin
    logic [32:0] expected;
    int index;
    logic ready;
    if (vout_tvalid === 1'b1 && vout_tready) begin
      index = vout_received - vout_base;
      if (vout_received >= vout_limit) begin
        vout_mismatches++;
        report_error($sformatf("unexpected vout beat %h last %b", vout_tdata, vout_tlast));
      end else begin
        expected = vout_beats[index];
        if (vout_tdata !== {32'h0, expected[31:0]} || vout_tlast !== expected[32]) begin
          vout_mismatches++;
          if (vout_mismatches <= MAX_PRINTED)
            report_error($sformatf("vout beat %0d: got %h last %b, expected %h last %b",
                                   index, vout_tdata, vout_tlast, expected[31:0], expected[32]));
          else
            errors++;
        end
      end
      note_transfer(VOUT, index);
      vout_received++;
    end
    ready = streams_open && sink_ready(vout_random, vout_phase_left, vout_mode, vout_tready);
    if (vout_received - vout_base >= vout_stop)
      ready = 1'b0;
    else if (vout_toggle)
      ready = streams_open && !vout_tready;
    #(drive_delay(vout_phase_random, period_ns));
    vout_tready = ready;
  end

  // Window drain checker
  always @(posedge core_clk) begin
    logic [127:0] expected;
    int index;
    logic ready;
    if (wdrain_tvalid === 1'b1 && wdrain_tready) begin
      index = wdrain_received - wdrain_base;
      if (wdrain_received >= wdrain_limit) begin
        wdrain_mismatches++;
        report_error($sformatf("unexpected wdrain beat %h", wdrain_tdata));
      end else begin
        expected = wdrain_beats[index];
        if (wdrain_tdata !== expected || wdrain_tlast !== (index % 512 == 511)) begin
          wdrain_mismatches++;
          if (wdrain_mismatches <= MAX_PRINTED)
            report_error($sformatf("wdrain beat %0d: got %h last %b, expected %h last %b",
                                   index, wdrain_tdata, wdrain_tlast, expected, index % 512 == 511));
          else
            errors++;
        end
      end
      note_transfer(WDRAIN, index);
      wdrain_received++;
      last_drain_edge = cycle + 1;
    end
    ready = streams_open && sink_ready(wdrain_random, wdrain_phase_left, wdrain_mode, wdrain_tready);
    if (wdrain_received - wdrain_base >= wdrain_stop)
      ready = 1'b0;
    else if (wdrain_toggle)
      ready = streams_open && !wdrain_tready;
    #(drive_delay(wdrain_phase_random, period_ns));
    wdrain_tready = ready;
  end

  // Core domain monitors
  // Edge 0 is the first edge that samples a reset pin low, or high again at the release.
  int core_reset_edges = 0;
  int core_run_edges = 0;
  int core_last_reset_edges = 0;
  bit vout_stalled = 1'b0;
  logic [64:0] vout_held = '0;
  bit wdrain_stalled = 1'b0;
  logic [128:0] wdrain_held = '0;

  function automatic bit core_closed(input int from_edge);
    if (!core_rst_n)
      return core_reset_edges - 1 >= from_edge;
    return core_last_reset_edges >= RESET_EDGE && core_run_edges - 1 <= RESET_EDGE;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      core_run_edges = 0;
    end else begin
      if (core_reset_edges > 0)
        core_last_reset_edges = core_reset_edges;
      core_reset_edges = 0;
      core_run_edges++;
    end

    // Check that no beat is taken from the reset edge to the end of the release
    if (core_closed(RESET_EDGE)) begin
      if (vin_tvalid && vin_tready !== 1'b0)
        report_error($sformatf("vin_ beat taken at edge %0d of the core reset%s",
                               core_rst_n ? core_run_edges - 1 : core_reset_edges - 1, core_rst_n ? " release" : ""));
      if (wload_tvalid && wload_tready !== 1'b0)
        report_error($sformatf("wload_ beat taken at edge %0d of the core reset%s",
                               core_rst_n ? core_run_edges - 1 : core_reset_edges - 1, core_rst_n ? " release" : ""));
      if (vin_tready !== 1'b0 && !vin_tvalid)
        report_error("vin_tready is not low during the core reset");
      if (wload_tready !== 1'b0 && !wload_tvalid)
        report_error("wload_tready is not low during the core reset");
    end
    if (core_closed(RESET_EDGE + 1)) begin
      if (vout_tvalid !== 1'b0)
        report_error("vout_tvalid is not low after the core reset edge");
      if (wdrain_tvalid !== 1'b0)
        report_error("wdrain_tvalid is not low after the core reset edge");
    end

    // Check for unknown control outputs
    if (core_run_edges >= 4 && $isunknown({vin_tready, wload_tready, vout_tvalid, wdrain_tvalid}))
      report_error("unknown stream control output after reset");

    // Check that stalled outputs hold
    if (core_run_edges >= 2 && vout_stalled) begin
      if (vout_tvalid !== 1'b1)
        report_error("vout_tvalid fell before vout_tready");
      else if ({vout_tlast, vout_tdata} !== vout_held)
        report_error("vout_tdata or vout_tlast changed while stalled");
    end
    if (core_run_edges >= 2 && wdrain_stalled) begin
      if (wdrain_tvalid !== 1'b1)
        report_error("wdrain_tvalid fell before wdrain_tready");
      else if ({wdrain_tlast, wdrain_tdata} !== wdrain_held)
        report_error("wdrain_tdata or wdrain_tlast changed while stalled");
    end
    vout_stalled = vout_tvalid === 1'b1 && !vout_tready;
    vout_held = {vout_tlast, vout_tdata};
    wdrain_stalled = wdrain_tvalid === 1'b1 && !wdrain_tready;
    wdrain_held = {wdrain_tlast, wdrain_tdata};
  end

  // Configuration domain monitors
  int cfg_reset_edges = 0;
  int cfg_run_edges = 0;
  int cfg_last_reset_edges = 0;
  bit bresponse_stalled = 1'b0;
  bit rresponse_stalled = 1'b0;
  logic [33:0] rresponse_held = '0;
  logic [1:0] bresponse_held = '0;

  function automatic bit cfg_closed(input int from_edge);
    if (!cfg_rst_n)
      return cfg_reset_edges - 1 >= from_edge;
    return cfg_last_reset_edges >= RESET_EDGE && cfg_run_edges - 1 <= RESET_EDGE;
  endfunction

  // Judge the core reset by the core edge on which this cfg_clk edge falls. The write channels are
  // loaded low at the cfg_clk edge on core edge 3 or 4, and reopen from the one on core edge 3 or 4 of
  // the release, which this simulation can show one cfg_clk edge early.
  function automatic bit write_channels_held();
    if (!core_rst_n)
      return core_reset_edges - 1 >= RESET_EDGE + 2;
    return core_last_reset_edges >= RESET_EDGE && core_run_edges - 1 <= RESET_EDGE;
  endfunction

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_edges++;
      cfg_run_edges = 0;
    end else begin
      if (cfg_reset_edges > 0)
        cfg_last_reset_edges = cfg_reset_edges;
      cfg_reset_edges = 0;
      cfg_run_edges++;
    end

    // Check that nothing is accepted from the reset edge to the end of the release
    if (cfg_closed(RESET_EDGE)) begin
      if ((s_axil_awvalid && s_axil_awready !== 1'b0) || (s_axil_wvalid && s_axil_wready !== 1'b0) ||
          (s_axil_arvalid && s_axil_arready !== 1'b0)) begin
        report_error($sformatf("AXI4-Lite takes a transfer at edge %0d of the configuration reset%s",
                               cfg_rst_n ? cfg_run_edges - 1 : cfg_reset_edges - 1, cfg_rst_n ? " release" : ""));
      end else if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000) begin
        report_error("AXI4-Lite ready high during the configuration reset");
      end
    end
    if (cfg_closed(RESET_EDGE + 1) && {s_axil_bvalid, s_axil_rvalid} !== 2'b00)
      report_error("AXI4-Lite response valid after the configuration reset edge");
    if (write_channels_held() && {s_axil_awready, s_axil_wready} !== 2'b00)
      report_error("AXI4-Lite write channel open during the core reset");

    if (cfg_run_edges >= 4 && $isunknown({s_axil_awready, s_axil_wready, s_axil_arready,
                                          s_axil_bvalid, s_axil_rvalid}))
      report_error("unknown AXI4-Lite control output after reset");

    // Check response handshakes
    if (cfg_run_edges >= 2 && bresponse_stalled &&
        (s_axil_bvalid !== 1'b1 || s_axil_bresp !== bresponse_held))
      report_error("s_axil_bvalid or s_axil_bresp changed before s_axil_bready");
    if (cfg_run_edges >= 2 && rresponse_stalled &&
        (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== rresponse_held))
      report_error("s_axil_rvalid or s_axil_rdata changed before s_axil_rready");
    bresponse_stalled = s_axil_bvalid === 1'b1 && !s_axil_bready;
    bresponse_held = s_axil_bresp;
    rresponse_stalled = s_axil_rvalid === 1'b1 && !s_axil_rready;
    rresponse_held = {s_axil_rresp, s_axil_rdata};

    // Count responses against requests
    if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
      write_responses++;
      if (write_responses > writes_sent)
        report_error("write response without a write");
    end
    if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
      read_responses++;
      if (read_responses > reads_sent)
        report_error("read response without a read");
    end
  end

  // Watchdogs
  initial begin
    #(TIME_LIMIT_NS);
    finish_bench("watchdog: simulated time limit reached");
  end

  always @(posedge core_clk) begin
    if (vin_sent < vin_limit || wload_sent < wload_limit || vout_received < vout_limit ||
        wdrain_received < wdrain_limit) begin
      if (cycle - last_stream_cycle > STALL_LIMIT)
        finish_bench($sformatf("watchdog: no stream transfer for %0d cycles", STALL_LIMIT));
    end else begin
      last_stream_cycle = cycle;
    end
  end

  // Register widths
  function automatic logic [31:0] register_mask(input logic [11:0] address);
    if (address >= 12'h100 && address <= 12'h1FC && address[1:0] == 2'b00)
      return 32'h0000_0FFF;
    case (address)
      12'h040: return 32'h0000_000F;
      12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C, 12'h068, 12'h070:
        return 32'h0000_FFFF;
      12'h060, 12'h064: return 32'h00FF_FFFF;
      12'h06C: return 32'h0000_0FFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit is_shadow(input logic [11:0] address);
    return register_mask(address) != 0;
  endfunction

  function automatic logic [31:0] mirror_value(input logic [11:0] address);
    if (mirror.exists(address))
      return mirror[address];
    return 32'h0;
  endfunction

  // AXI4-Lite write
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input bit no_delay = 1'b0,
                            input logic [3:0] strobe = 4'hF);
    int aw_delay;
    int w_delay;
    int response_delay;
    int cycles;
    bit aw_done;
    bit w_done;
    bit aw_taken;
    bit w_taken;
    bit response_taken;
    logic [1:0] response;
    logic [31:0] byte_mask;
    real edge_time;
    aw_delay = 0;
    w_delay = 0;
    if (style_stalls && !no_delay) begin
      aw_delay = draw(axil_random, 3);
      w_delay = draw(axil_random, 3);
    end
    response_delay = style_stalls ? draw(axil_random, 4) : 0;

    // Drive after the edge, since a coroutine's update at the edge itself can reach the flops
    #(DRIVE_DELAY);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_awvalid = aw_delay == 0;
    s_axil_wvalid = w_delay == 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    cycles = 0;
    while (!(aw_done && w_done)) begin
      @(posedge cfg_clk);
      edge_time = $realtime;
      aw_taken = s_axil_awvalid && s_axil_awready === 1'b1;
      w_taken = s_axil_wvalid && s_axil_wready === 1'b1;
      cycles++;
      #(drive_delay(axil_phase_random, 2.0 * period_ns));
      if (aw_taken) begin
        aw_done = 1'b1;
        s_axil_awvalid = 1'b0;
      end else if (!aw_done && cycles >= aw_delay) begin
        s_axil_awvalid = 1'b1;
      end
      if (w_taken) begin
        w_done = 1'b1;
        s_axil_wvalid = 1'b0;
      end else if (!w_done && cycles >= w_delay) begin
        s_axil_wvalid = 1'b1;
      end
      if (cycles > AXIL_LIMIT)
        finish_bench($sformatf("watchdog: write to %h not accepted", address));
    end
    writes_sent++;
    write_accept_time = edge_time;

    // Take the response, with a one-cycle bready pulse when stalling
    cycles = 0;
    forever begin
      if (!style_stalls)
        s_axil_bready = 1'b1;
      else if (s_axil_bvalid === 1'b1 && !s_axil_bready && response_delay == 0)
        s_axil_bready = 1'b1;
      else if (s_axil_bvalid !== 1'b1 && !s_axil_bready && draw(axil_random, 4) == 0)
        s_axil_bready = 1'b1;
      else
        s_axil_bready = 1'b0;
      if (s_axil_bvalid === 1'b1 && response_delay > 0)
        response_delay--;
      @(posedge cfg_clk);
      response_taken = s_axil_bvalid === 1'b1 && s_axil_bready;
      response = s_axil_bresp;
      cycles++;
      #(drive_delay(axil_phase_random, 2.0 * period_ns));
      if (response_taken) begin
        if (response !== 2'b00)
          report_error($sformatf("write to %h: bresp %b", address, response));
        break;
      end
      if (cycles > AXIL_LIMIT)
        finish_bench($sformatf("watchdog: no write response for %h", address));
    end
    if (style_stalls)
      s_axil_bready = 1'b0;

    // Keep the written bytes in the mirror
    byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    if (is_shadow(address))
      mirror[address] = ((mirror_value(address) & ~byte_mask) | (data & byte_mask)) & register_mask(address);
  endtask

  // AXI4-Lite read
  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, input bit no_delay = 1'b0);
    int ar_delay;
    int response_delay;
    int cycles;
    bit ar_taken;
    bit response_taken;
    logic [1:0] response;
    real edge_time;
    ar_delay = style_stalls && !no_delay ? draw(axil_random, 3) : 0;
    response_delay = style_stalls ? draw(axil_random, 4) : 0;

    // Present the address
    #(DRIVE_DELAY);
    s_axil_araddr = address;
    s_axil_arvalid = ar_delay == 0;
    cycles = 0;
    forever begin
      @(posedge cfg_clk);
      edge_time = $realtime;
      ar_taken = s_axil_arvalid && s_axil_arready === 1'b1;
      cycles++;
      #(drive_delay(axil_phase_random, 2.0 * period_ns));
      if (ar_taken) begin
        s_axil_arvalid = 1'b0;
        break;
      end
      if (cycles >= ar_delay)
        s_axil_arvalid = 1'b1;
      if (cycles > AXIL_LIMIT)
        finish_bench($sformatf("watchdog: read of %h not accepted", address));
    end
    reads_sent++;
    read_accept_time = edge_time;

    // Take the data, with a one-cycle rready pulse when stalling
    cycles = 0;
    forever begin
      if (!style_stalls)
        s_axil_rready = 1'b1;
      else if (s_axil_rvalid === 1'b1 && !s_axil_rready && response_delay == 0)
        s_axil_rready = 1'b1;
      else if (s_axil_rvalid !== 1'b1 && !s_axil_rready && draw(axil_random, 4) == 0)
        s_axil_rready = 1'b1;
      else
        s_axil_rready = 1'b0;
      if (s_axil_rvalid === 1'b1 && response_delay > 0)
        response_delay--;
      @(posedge cfg_clk);
      response_taken = s_axil_rvalid === 1'b1 && s_axil_rready;
      response = s_axil_rresp;
      data = s_axil_rdata;
      cycles++;
      #(drive_delay(axil_phase_random, 2.0 * period_ns));
      if (response_taken) begin
        if (response !== 2'b00)
          report_error($sformatf("read of %h: rresp %b", address, response));
        break;
      end
      if (cycles > AXIL_LIMIT)
        finish_bench($sformatf("watchdog: no read data for %h", address));
    end
    if (style_stalls)
      s_axil_rready = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    axil_read(address, data);
    if ((data & mask) !== (expected & mask))
      report_error($sformatf("%s: read %h gave %h, expected %h under mask %h", what, address, data,
                             expected, mask));
  endtask

  // Script write, sometimes with a read of the same register arriving together
  task automatic script_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] old_value;
    logic [31:0] seen;
    old_value = mirror_value(address);
    if (style_stalls && is_shadow(address) && draw(script_random, 4) == 0) begin
      fork
        axil_write(address, data, 1'b1);
        axil_read(address, seen, 1'b1);
      join
      // The read counts as arriving with the write only if its address was taken no later
      if (read_accept_time <= write_accept_time) begin
        together_checks++;
        if (seen !== old_value)
          report_error($sformatf("read of %h together with a write gave %h, expected the old value %h",
                                 address, seen, old_value));
      end
    end else begin
      axil_write(address, data);
    end
  endtask

  // Commit
  task automatic commit();
    if (first_commit_cycle < 0)
      first_commit_cycle = cycle;
    axil_write(COMMAND, 32'h1);
    commits_written++;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    longint start;
    start = cycle;

    // Wait for the sources first, since the view cannot end before its last voxel
    while (vin_sent < vin_limit || wload_sent < wload_limit) begin
      @(posedge cfg_clk);
      if (cycle - start > WAIT_IDLE_LIMIT)
        finish_bench("watchdog: view streams did not finish");
    end
    forever begin
      axil_read(STATUS, status);
      if (status[1:0] == 2'b00)
        break;
      repeat (8) @(posedge cfg_clk);
      if (cycle - start > WAIT_IDLE_LIMIT)
        finish_bench($sformatf("watchdog: STATUS stays %h", status));
    end
    $display("idle at cycle %0d", cycle);
  endtask

  // Start the streams of one view
  task automatic start_view(input int number, input bit direction, input int load_beats, input int vin_count,
                            input int vout_count, input int drain_beats);
    int voxels;
    int first;
    logic [31:0] status;
    longint start;
    if (views_started >= MAX_VIEWS)
      finish_bench("too many views");
    while (restart_pending)
      @(posedge cfg_clk);

    // Start new streams only once the first commit after a core reset has been taken
    if (discard_period) begin
      start = cycle;
      forever begin
        axil_read(STATUS, status);
        if (status[0])
          break;
        if (cycle - start > 2000)
          finish_bench("watchdog: commit after the core reset did not start a view");
      end
      discard_period = 1'b0;
    end

    first = vin_limit - vin_base;
    voxels = 0;
    for (int i = first; i < first + vin_count && i < vin_beats.size(); i++)
      if (!vin_beats[i][65])
        voxels++;
    view_number[views_started] = number;
    view_direction[views_started] = direction;
    view_voxels[views_started] = voxels;
    view_last_cycle[views_started] = 0;
    view_vin_done[views_started] = 0;
    view_drain_first[views_started] = wdrain_limit - wdrain_base;
    view_miss[views_started] = next_view_miss;
    next_view_miss = 1'b0;
    view_end[VIN][views_started] = first + vin_count;
    view_end[WLOAD][views_started] = wload_limit - wload_base + load_beats;
    view_end[VOUT][views_started] = vout_limit - vout_base + vout_count;
    view_end[WDRAIN][views_started] = wdrain_limit - wdrain_base + drain_beats;
    views_started++;
    if (first + vin_count > vin_beats.size() || wload_limit - wload_base + load_beats > wload_beats.size() ||
        vout_limit - vout_base + vout_count > vout_beats.size() ||
        wdrain_limit - wdrain_base + drain_beats > wdrain_beats.size())
      finish_bench($sformatf("view %0d runs past the end of the case files", number));

    // Move the load's tlast where the script asks
    if (tlast_moved) begin
      if (load_beats == 0)
        report_error($sformatf("load_tlast_at before view %0d, which has no load", number));
      for (int i = 0; i < load_beats; i++)
        wload_last[wload_limit - wload_base + i] = 1'b0;
      foreach (tlast_beats[i])
        if (tlast_beats[i] >= 0 && tlast_beats[i] < load_beats)
          wload_last[wload_limit - wload_base + tlast_beats[i]] = 1'b1;
      $display("view %0d: load tlast moved to beats %p", number, tlast_beats);
      tlast_moved = 1'b0;
      tlast_beats.delete();
    end

    vin_limit += vin_count;
    wload_limit += load_beats;
    vout_limit += vout_count;
    wdrain_limit += drain_beats;
    $display("view %0d %s: %0d load, %0d vin (%0d voxels), %0d vout, %0d drain beats, cycle %0d", number,
             direction ? "backprojection" : "forward", load_beats, vin_count, voxels, vout_count, drain_beats,
             cycle);
  endtask

  // Wait for the expected output beats
  task automatic wait_outputs();
    longint start;
    start = cycle;
    while (vout_received < vout_limit || wdrain_received < wdrain_limit) begin
      @(posedge cfg_clk);
      if (cycle - start > WAIT_IDLE_LIMIT) begin
        report_error($sformatf("missing output beats: vout %0d of %0d, wdrain %0d of %0d",
                               vout_received - vout_base, vout_limit - vout_base,
                               wdrain_received - wdrain_base, wdrain_limit - wdrain_base));
        break;
      end
    end
    repeat (100) @(posedge cfg_clk);
  endtask

  // Stop the sources and forget the current case position
  task automatic restart_streams();
    vin_hold = 1'b1;
    wload_hold = 1'b1;
    while (vin_tvalid || wload_tvalid)
      @(posedge cfg_clk);
    vin_base = vin_sent;
    vin_limit = vin_sent;
    wload_base = wload_sent;
    wload_limit = wload_sent;
    vout_base = vout_received;
    vout_limit = vout_received;
    wdrain_base = wdrain_received;
    wdrain_limit = wdrain_received;
    views_started = 0;
    view_cursor = '{0, 0, 0, 0};
    vin_hold = 1'b0;
    wload_hold = 1'b0;
  endtask

  // Wait until a source has sent part of a view
  task automatic wait_for_beats(input int stream, input int file_index);
    while ((stream == VIN ? vin_sent - vin_base : wload_sent - wload_base) < file_index)
      @(posedge cfg_clk);
  endtask

  function automatic int reset_point(input int start, input int count);
    return start + count / 4 + draw(script_random, count / 2 + 1);
  endfunction

  // Core reset in the middle of a view
  task automatic core_reset_in_view(input int view);
    int vin_at_release;
    int wload_at_release;
    bit vin_holding;
    bit wload_holding;
    real release_time;
    real write_done_time;
    longint start;

    // Reach the middle of the load, or of the voxel pass
    if (case_load[view] > 0)
      wait_for_beats(WLOAD, reset_point(case_load_start[view], case_load[view]));
    else
      wait_for_beats(VIN, reset_point(case_vin_start[view], case_vin[view]));
    $display("core reset in view %0d, %0d commits written, cycle %0d", case_number[view], commits_written, cycle);
    @(posedge cfg_clk);
    #0.3;
    core_rst_n = 1'b0;
    repeat (2) @(posedge cfg_clk);

    // Close the sinks, since no beat of the abandoned view may follow
    vout_limit = vout_received;
    wdrain_limit = wdrain_received;
    repeat (2) @(posedge cfg_clk);

    // Read status in reset
    check_read(STATUS, 32'h4, 32'h8F, "STATUS in core reset");
    check_read(VIEW_COUNT, 32'h0, 32'hFFFF, "VIEW_COUNT in core reset");

    // Hold a write across the release
    fork
      begin
        axil_write(VIEW_CONTROL, mirror_value(VIEW_CONTROL));
        write_done_time = $realtime;
      end
      begin
        repeat (16) @(posedge cfg_clk);
        #0.3;
        vin_holding = vin_tvalid;
        wload_holding = wload_tvalid;
        vin_at_release = vin_sent;
        wload_at_release = wload_sent;
        core_rst_n = 1'b1;
        release_time = $realtime;
        $display("core reset released, cycle %0d", cycle);
      end
    join
    if (write_done_time < release_time)
      report_error("a write completed while the core was in reset");

    // Check that the held beats are taken and dropped
    start = cycle;
    while ((vin_holding && vin_sent == vin_at_release) || (wload_holding && wload_sent == wload_at_release)) begin
      @(posedge cfg_clk);
      if (cycle - start > 200) begin
        report_error("a beat held across the core reset was not accepted after the release");
        break;
      end
    end
    repeat (32) @(posedge cfg_clk);
    vin_hold = 1'b1;
    wload_hold = 1'b1;
    start = cycle;
    while (vin_tvalid || wload_tvalid) begin
      @(posedge cfg_clk);
      if (cycle - start > 200) begin
        finish_bench("sources cannot stop after the core reset");
      end
    end
    $display("discarded %0d vin and %0d wload beats after the release", vin_sent - vin_at_release,
             wload_sent - wload_at_release);
    check_read(STATUS, 32'h0, 32'h87, "STATUS after discarding");
    check_read(VIEW_COUNT, 32'h0, 32'hFFFF, "VIEW_COUNT after discarding");
    check_read(VIEW_CONTROL, mirror_value(VIEW_CONTROL), 32'hFFFF_FFFF, "write held in core reset");
    restart_streams();
    discard_period = 1'b1;
  endtask

  // Core reset, then a commit in the first cycle after its release
  task automatic core_reset_then_commit();
    @(posedge cfg_clk);
    #0.3;
    core_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    fork
      begin
        #0.3;
        core_rst_n = 1'b1;
      end
    join_none
    $display("commit in the first cycle after a core reset, %0d commits written before, cycle %0d",
             commits_written, cycle);
    commit();
  endtask

  // Idle core reset at the end of the case
  task automatic core_reset_idle();
    $display("idle core reset, %0d commits written, cycle %0d", commits_written, cycle);
    @(posedge cfg_clk);
    #0.3;
    core_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    fork
      begin
        #0.3;
        core_rst_n = 1'b1;
      end
    join_none
    check_read(STATUS, 32'h0, 32'h83, "STATUS in the first cycle after a core reset");
    repeat (32) @(posedge cfg_clk);
    check_read(STATUS, 32'h0, 32'hFF, "STATUS after a core reset");
    check_read(VIEW_COUNT, 32'h0, 32'hFFFF, "VIEW_COUNT after a core reset");
    check_read(COLUMN_TRUNCATIONS, 32'h0, 32'hFFFF, "COLUMN_TRUNCATIONS after a core reset");
    check_read(ROW_TRUNCATIONS, 32'h0, 32'hFFFF, "ROW_TRUNCATIONS after a core reset");
  endtask

  // Configuration reset in the middle of a view
  task automatic cfg_reset_in_view(input int view, input bit pending_commit);
    logic [11:0] address;
    wait_for_beats(VIN, reset_point(case_vin_start[view], case_vin[view]));

    // Hold the voxel pass open and leave a commit pending
    if (pending_commit) begin
      vin_hold = 1'b1;
      commit();
      repeat (4) @(posedge cfg_clk);
      check_read(STATUS, 32'h3, 32'h3, "STATUS with a commit pending");
    end

    $display("configuration reset in view %0d, %0d commits written, cycle %0d", case_number[view], commits_written,
             cycle);
    @(posedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b0;
    repeat (10) @(posedge cfg_clk);
    fork
      begin
        #0.3;
        cfg_rst_n = 1'b1;
      end
    join_none
    if (pending_commit)
      check_read(STATUS, 32'h1, 32'h3, "STATUS in the first cycle after a configuration reset");
    else
      axil_write(VIEW_CONTROL, mirror_value(VIEW_CONTROL));

    // Check that the shadow registers were cleared
    for (int i = 12'h040; i < 12'h200; i += 4) begin
      address = 12'(i);
      if (!is_shadow(address))
        continue;
      if (address == VIEW_CONTROL && !pending_commit)
        check_read(address, mirror_value(address), 32'hFFFF_FFFF, "shadow register after a configuration reset");
      else
        check_read(address, 32'h0, 32'hFFFF_FFFF, "shadow register after a configuration reset");
    end

    // Restore the shadow registers
    for (int i = 12'h040; i < 12'h200; i += 4) begin
      address = 12'(i);
      if (is_shadow(address) && mirror_value(address) != 0)
        axil_write(address, mirror_value(address));
    end
    vin_hold = 1'b0;
    $display("shadow registers checked and restored, cycle %0d", cycle);
  endtask

  // Configuration reset just before an AXI4-Lite request
  // The request is first sampled at edge first_edge of the reset. Whatever the slave takes at edges 0 to 2
  // gets no response once the reset has been taken, so the master abandons it like a master in reset.
  task automatic reset_before_address(input bit read, input int first_edge, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    string taken;

    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    @(posedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b0;
    address_taken = 1'b0;
    data_taken = read;
    taken = "";

    // Present the request and follow its handshakes up to edge 6
    for (int edge_number = 0; edge_number <= 6; edge_number++) begin
      if (edge_number == first_edge) begin
        s_axil_araddr = STATUS;
        s_axil_awaddr = SIN_BETA;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hF;
        s_axil_arvalid = read;
        s_axil_awvalid = !read;
        s_axil_wvalid = !read;
      end
      @(posedge cfg_clk);
      if (s_axil_arvalid && s_axil_arready === 1'b1) begin
        address_taken = 1'b1;
        reads_sent++;
        taken = {taken, $sformatf(" address at edge %0d", edge_number)};
      end
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        address_taken = 1'b1;
        taken = {taken, $sformatf(" address at edge %0d", edge_number)};
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        data_taken = 1'b1;
        taken = {taken, $sformatf(" data at edge %0d", edge_number)};
      end
      #(DRIVE_DELAY);
      if (!read && address_taken && data_taken && (s_axil_awvalid || s_axil_wvalid))
        writes_sent++;
      if (address_taken) begin
        s_axil_arvalid = 1'b0;
        s_axil_awvalid = 1'b0;
      end
      if (data_taken)
        s_axil_wvalid = 1'b0;
    end
    s_axil_arvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    $display("reset_before_address: %s first sampled at edge %0d, taken:%s", read ? "read" : "write", first_edge,
             taken == "" ? " nothing" : taken);

    // Release, and forget the abandoned request so that a late response is an error
    @(posedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b1;
    writes_sent = write_responses;
    reads_sent = read_responses;

    // Access in the first cycle after the release
    axil_write(COS_BETA, data);
    check_read(COS_BETA, data, 32'hFFFF, "write in the first cycle after a configuration reset");
    check_read(SIN_BETA, 32'h0, 32'hFFFF, "register written just before a configuration reset");
    check_read(STATUS, 32'h0, 32'hFF, "STATUS after a configuration reset");
  endtask

  task automatic run_address_trials();
    for (int trial = 0; trial < 8; trial++)
      reset_before_address(trial >= 4, trial % 4, 32'h0000_1357 + 32'h111 * trial);
    axil_write(COS_BETA, 32'h0);
    $display("address trials done, cycle %0d", cycle);
  endtask

  // Core reset just before a stream beat
  // The stream's source is held until its port is ready. A first edge of -1 lets the beats flow before the
  // pin falls, and otherwise the first beat is first sampled at that edge of the reset.
  localparam int BEAT_TRIALS = 8;
  localparam int BEAT_TRIAL_STREAM[BEAT_TRIALS] = '{WLOAD, WLOAD, WLOAD, WLOAD, VIN, VIN, VIN, VIN};
  localparam int BEAT_TRIAL_EDGE[BEAT_TRIALS] = '{-1, 1, 2, 3, -1, 1, 2, 3};
  int beat_trial = 0;

  function automatic void release_source(input int stream);
    if (stream == VIN)
      vin_hold = 1'b0;
    else
      wload_hold = 1'b0;
  endfunction

  task automatic reset_before_beat(input int stream, input int first_edge);
    longint start;
    string taken;
    string name;
    bit holding;
    int sent_at_release;

    // Wait until the port is ready with its source held
    name = stream == VIN ? "vin" : "wload";
    start = cycle;
    do begin
      @(posedge core_clk);
      #0.2;
      if (cycle - start > 20000)
        finish_bench($sformatf("watchdog: %s_tready did not rise for the reset trial", name));
    end while ((stream == VIN ? vin_tready : wload_tready) !== 1'b1);
    if (first_edge < 0) begin
      release_source(stream);
      repeat (12) @(posedge core_clk);
      #0.2;
    end

    // Let the pin fall between core edges, so that the next edge is edge 0
    #0.1;
    core_rst_n = 1'b0;
    if (first_edge == 1)
      release_source(stream);
    taken = "";
    for (int edge_number = 0; edge_number < 8; edge_number++) begin
      @(posedge core_clk);
      if (stream == VIN ? vin_tvalid && vin_tready === 1'b1 : wload_tvalid && wload_tready === 1'b1)
        taken = {taken, $sformatf(" %0d", edge_number)};
      #0.3;
      if (edge_number + 2 == first_edge)
        release_source(stream);
    end
    $display("reset_before_beat: %s beats %s, taken at edges%s, cycle %0d", name,
             first_edge < 0 ? "flowing" : $sformatf("first sampled at edge %0d", first_edge),
             taken == "" ? " none" : taken, cycle);

    // Close the sinks, since no beat of the abandoned view may follow
    vout_limit = vout_received;
    wdrain_limit = wdrain_received;
    check_read(STATUS, 32'h4, 32'h8F, "STATUS in core reset");

    // Release, then let the held beat be taken and discarded
    @(posedge cfg_clk);
    #0.3;
    holding = stream == VIN ? vin_tvalid : wload_tvalid;
    sent_at_release = stream == VIN ? vin_sent : wload_sent;
    core_rst_n = 1'b1;
    start = cycle;
    while (holding && (stream == VIN ? vin_sent : wload_sent) == sent_at_release) begin
      @(posedge core_clk);
      if (cycle - start > 200) begin
        report_error("a beat held across the core reset was not taken after the release");
        break;
      end
    end
    vin_hold = 1'b1;
    wload_hold = 1'b1;
    start = cycle;
    while (vin_tvalid || wload_tvalid) begin
      @(posedge core_clk);
      if (cycle - start > 200)
        finish_bench("sources cannot stop after the core reset");
    end
    check_read(STATUS, 32'h0, 32'h87, "STATUS after the reset trial");
    restart_streams();
    discard_period = 1'b1;
  endtask

  // Configuration reset as the running view ends with a commit pending
  // The offset places the pin fall in core edges from the last drain beat of the running view, as planned
  // from the drain beat 16 before it, since the last one is not yet known.
  localparam int COMMIT_TRIALS = 11;
  localparam int COMMIT_TRIAL_OFFSET[COMMIT_TRIALS] = '{-12, -7, -6, -5, -4, -3, -2, -1, 0, 2, 12};
  int commit_trial = 0;
  int commits_taken = 0;
  int commits_withdrawn = 0;
  int commits_past_cut = 0;

  // Sum of VIEW_COUNT and VIEW_BUSY, read until two reads of the count agree
  task automatic read_view_sum(output int sum, output logic [31:0] status);
    logic [31:0] count;
    logic [31:0] count_again;
    for (int attempt = 0; attempt < 8; attempt++) begin
      axil_read(VIEW_COUNT, count);
      axil_read(STATUS, status);
      axil_read(VIEW_COUNT, count_again);
      if (count[15:0] == count_again[15:0])
        break;
    end
    if (count[15:0] != count_again[15:0])
      report_error("VIEW_COUNT does not settle");
    sum = int'((count[15:0] + 16'(status[0])) & 16'hFFFF);
  endtask

  task automatic cfg_reset_commit(input int running, input int offset);
    int sum_before;
    int sum_after;
    int drain_end;
    int vin_start;
    int next_beats_before;
    int next_beats_after;
    bit taken;
    bit past_cut;
    longint first_cfg_edge;
    logic [31:0] status;
    logic [11:0] address;

    // Take the sum while the commit waits behind the running view
    read_view_sum(sum_before, status);
    if (status[1:0] != 2'b11)
      report_error($sformatf("STATUS %h: no commit pending behind the running view", status));
    drain_end = view_end[WDRAIN][running];
    vin_start = view_end[VIN][running];
    if (wdrain_received - wdrain_base >= drain_end - 16)
      finish_bench("the running view reached its last drain beats before the trial");
    while (wdrain_received - wdrain_base < drain_end - 16)
      @(posedge core_clk);
    repeat (16 + offset) @(posedge core_clk);

    // Fall between core edges and note the core edge of cfg_clk edge 0
    #0.3;
    next_beats_before = vin_sent - vin_base - vin_start;
    cfg_rst_n = 1'b0;
    @(posedge cfg_clk);
    first_cfg_edge = cycle;
    repeat (7) @(posedge cfg_clk);
    #0.3;
    cfg_rst_n = 1'b1;

    // Read the sum again from the first cycle after the release
    read_view_sum(sum_after, status);
    if (status[1])
      report_error("COMMIT_PENDING is set after the configuration reset");
    while (wdrain_received - wdrain_base < drain_end)
      @(posedge core_clk);
    next_beats_after = vin_sent - vin_base - vin_start;
    taken = sum_after == ((sum_before + 1) & 16'hFFFF);
    past_cut = last_drain_edge + 1 >= first_cfg_edge + COMMIT_CUT_EDGE;
    $display("cfg_reset_commit: cfg_clk edge 0 on core edge %0d from the last drain beat of view %0d, commit %s",
             first_cfg_edge - last_drain_edge, view_number[running], taken ? "taken" : "withdrawn");

    // Judge the outcome from the edge at which the core stops taking commits
    if (!taken && sum_after != sum_before)
      report_error($sformatf("view sum %0d before and %0d after the configuration reset", sum_before, sum_after));
    if (taken && past_cut)
      report_error("a commit was taken after the core took the configuration reset");
    if (!taken && next_beats_after > 1)
      report_error($sformatf("%0d beats of the next view taken although its commit was withdrawn", next_beats_after));
    if (!taken && next_beats_before > 1)
      report_error("the next view had started, yet its commit reads as withdrawn");
    commits_taken += taken;
    commits_withdrawn += !taken;
    commits_past_cut += past_cut;

    // Restore the shadow registers, and commit again if the commit was withdrawn
    check_read(VIEW_CONTROL, 32'h0, 32'hFFFF_FFFF, "VIEW_CONTROL after a configuration reset");
    for (int i = 12'h040; i < 12'h200; i += 4) begin
      address = 12'(i);
      if (is_shadow(address) && mirror_value(address) != 0)
        axil_write(address, mirror_value(address));
    end
    if (!taken)
      commit();
  endtask

  task automatic report_commit_trials();
    $display("cfg_reset_commit: %0d trials, %0d commits taken, %0d withdrawn, %0d with the pin early enough to withdraw",
             commit_trial, commits_taken, commits_withdrawn, commits_past_cut);
    if (commit_trial < COMMIT_TRIALS)
      report_error($sformatf("%0d of %0d commit trials run", commit_trial, COMMIT_TRIALS));
    if (commits_taken == 0 || commits_past_cut == 0)
      report_error("the trials did not reach both outcomes");
  endtask

  // Throughput of the workload
  task automatic report_throughput();
    longint previous;
    longint cycles[2];
    longint voxels[2];
    longint view_cycles;
    cycles = '{0, 0};
    voxels = '{0, 0};
    previous = first_commit_cycle;
    for (int v = 0; v < views_started; v++) begin
      view_cycles = view_last_cycle[v] - previous;
      $display("view %0d %s: %0d voxels in %0d cycles", view_number[v],
               view_direction[v] ? "backprojection" : "forward", view_voxels[v], view_cycles);
      cycles[view_direction[v]] += view_cycles;
      voxels[view_direction[v]] += view_voxels[v];
      previous = view_last_cycle[v];
    end
    if (cycles[0] == 0 || cycles[1] == 0)
      report_error("the workload needs views in both directions");
    else begin
      $display("FIGURE forward_voxels_per_cycle %0.3f", real'(voxels[0]) / real'(cycles[0]));
      $display("FIGURE backprojection_voxels_per_cycle %0.3f", real'(voxels[1]) / real'(cycles[1]));
    end
  endtask

  // Stream positions in beats of the case files
  function automatic int stream_position(input int stream);
    case (stream)
      VIN: return vin_sent - vin_base;
      WLOAD: return wload_sent - wload_base;
      VOUT: return vout_received - vout_base;
      default: return wdrain_received - wdrain_base;
    endcase
  endfunction

  function automatic string stream_name(input int stream);
    case (stream)
      VIN: return "vin";
      WLOAD: return "wload";
      VOUT: return "vout";
      default: return "wdrain";
    endcase
  endfunction

  function automatic int parse_stream(input string text);
    case (text)
      "vin": return VIN;
      "wload": return WLOAD;
      "vout": return VOUT;
      "wdrain": return WDRAIN;
      default: begin
        report_error($sformatf("unknown stream '%s' in script", text));
        return VIN;
      end
    endcase
  endfunction

  // Hold a source before a beat, or a sink once it has taken that many beats
  function automatic void hold_stream(input int stream, input int beat);
    case (stream)
      VIN: vin_stop = beat;
      WLOAD: wload_stop = beat;
      VOUT: begin
        vout_stop = beat;
        vout_toggle = 1'b0;
      end
      default: begin
        wdrain_stop = beat;
        wdrain_toggle = 1'b0;
      end
    endcase
  endfunction

  function automatic void resume_streams();
    vin_stop = NO_STOP;
    wload_stop = NO_STOP;
    vout_stop = NO_STOP;
    wdrain_stop = NO_STOP;
    vout_toggle = 1'b0;
    wdrain_toggle = 1'b0;
  endfunction

  // Wait until a stream has transferred a number of beats
  // The wait ends just after the edge of the transfer, so that a reset pin can fall in the same cycle.
  task automatic wait_beats(input int stream, input int count);
    longint start;
    start = cycle;
    while (stream_position(stream) < count) begin
      @(posedge core_clk);
      #0.05;
      trigger_time = $realtime;
      if (cycle - start > HOLD_LIMIT) begin
        report_error($sformatf("%s stays at beat %0d, waiting for beat %0d", stream_name(stream),
                               stream_position(stream), count));
        break;
      end
    end
  endtask

  // Let a reset pin fall between core edges, in the cycle of a transfer that wait_beats has just seen
  task automatic reset_pin_moment();
    if ($realtime == trigger_time)
      #0.25;
    else begin
      @(posedge core_clk);
      #0.3;
    end
  endtask

  task automatic wait_count(input logic [15:0] count);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      axil_read(VIEW_COUNT, data);
      if (data[15:0] == count)
        break;
      if (cycle - start > HOLD_LIMIT) begin
        report_error($sformatf("VIEW_COUNT stays %h, waiting for %h", data[15:0], count));
        break;
      end
    end
  endtask

  // Read STATUS by count, as the Erding-SFP interface tells software to in section Saturation status
  task automatic read_status_by_count(input logic [15:0] expected_count, input logic [31:0] expected,
                                      input logic [31:0] mask, input string what);
    logic [31:0] count;
    logic [31:0] count_again;
    logic [31:0] status;
    for (int attempt = 0; attempt < 8; attempt++) begin
      axil_read(VIEW_COUNT, count);
      axil_read(STATUS, status);
      axil_read(VIEW_COUNT, count_again);
      if (count[15:0] == count_again[15:0])
        break;
    end
    $display("STATUS %h read by count with VIEW_COUNT %h, cycle %0d", status, count[15:0], cycle);
    if (count[15:0] != count_again[15:0])
      report_error($sformatf("%s: VIEW_COUNT does not settle", what));
    else if (count[15:0] != expected_count)
      report_error($sformatf("%s: VIEW_COUNT %h, expected %h", what, count[15:0], expected_count));
    else if ((status & mask) !== (expected & mask))
      report_error($sformatf("%s: STATUS %h with VIEW_COUNT %h, expected %h under mask %h", what, status,
                             count[15:0], expected, mask));
  endtask

  // Core reset from a script, abandoning the running view
  task automatic script_core_reset();
    reset_pin_moment();
    abandoned_view = views_started - 1;
    vin_hold = 1'b1;
    wload_hold = 1'b1;
    core_rst_n = 1'b0;
    $display("core reset at vin beat %0d, vout beat %0d, wdrain beat %0d, cycle %0d", stream_position(VIN),
             stream_position(VOUT), stream_position(WDRAIN), cycle);
    repeat (2) @(posedge cfg_clk);

    // Close the sinks, since no beat of the abandoned view may follow
    vout_limit = vout_received;
    wdrain_limit = wdrain_received;
    repeat (2) @(posedge cfg_clk);
  endtask

  // Release the core, and move the streams past the abandoned view once the held beats are discarded
  task automatic script_core_reset_end();
    restart_pending = 1'b1;
    discard_period = 1'b1;
    fork
      begin
        #0.2;
        core_rst_n = 1'b1;
        $display("core reset released, cycle %0d", cycle);
        skip_abandoned_view();
      end
    join_none
  endtask

  task automatic skip_abandoned_view();
    longint start;
    start = cycle;
    while (vin_tvalid || wload_tvalid) begin
      @(posedge core_clk);
      if (cycle - start > 400) begin
        report_error("a beat held across the core reset was not taken after the release");
        break;
      end
    end
    if (abandoned_view >= 0) begin
      vin_base = vin_sent - view_end[VIN][abandoned_view];
      wload_base = wload_sent - view_end[WLOAD][abandoned_view];
      vout_base = vout_received - view_end[VOUT][abandoned_view];
      wdrain_base = wdrain_received - view_end[WDRAIN][abandoned_view];
    end
    vin_limit = vin_sent;
    wload_limit = wload_sent;
    resume_streams();
    vin_hold = 1'b0;
    wload_hold = 1'b0;
    restart_pending = 1'b0;
  endtask

  // Configuration reset from a script
  task automatic script_cfg_reset();
    reset_pin_moment();
    cfg_rst_n = 1'b0;
    $display("configuration reset at vin beat %0d, vout beat %0d, wdrain beat %0d, cycle %0d",
             stream_position(VIN), stream_position(VOUT), stream_position(WDRAIN), cycle);
    repeat (10) @(posedge cfg_clk);
  endtask

  // Release it so that the next command comes in the first cfg_clk cycle after the release
  task automatic script_cfg_reset_end();
    fork
      begin
        #0.2;
        cfg_rst_n = 1'b1;
        $display("configuration reset released, cycle %0d", cycle);
      end
    join_none
    mirror.delete();
  endtask

  // Run one saturation status case after both resets, as the cases expect
  task automatic run_status_case(input string name);
    restart_streams();
    resume_streams();
    style_stalls = 1'b0;
    test_core_reset = 1'b0;
    test_cfg_reset = 1'b0;
    test_reset_before_beat = 1'b0;
    test_cfg_reset_commit = 1'b0;
    saturated_checked = 1'b0;
    discard_period = 1'b0;

    // Reset both domains
    @(posedge cfg_clk);
    #0.3;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    #0.23;
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.41;
    core_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);
    mirror.delete();

    // Load the case
    case_name = {"saturation_status/", name};
    script_lines.delete();
    vin_beats.delete();
    wload_beats.delete();
    wload_last.delete();
    vout_beats.delete();
    wdrain_beats.delete();
    case_views = 0;
    load_case();
    scan_views();
    $display("status scenario %s, cycle %0d", name, cycle);

    run_script();
    wait_outputs();
    if (vin_sent != vin_limit || wload_sent != wload_limit)
      report_error($sformatf("sources not finished: vin %0d of %0d, wload %0d of %0d", vin_sent, vin_limit,
                             wload_sent, wload_limit));
    $display("status scenario %s done, cycle %0d, %0d errors so far", name, cycle, errors);
  endtask

  // Pick the views that get a reset
  int core_reset_view = -1;
  int cfg_reset_views[2] = '{-1, -1};

  task automatic choose_reset_views();
    int first_forward;
    int first_backprojection;
    first_forward = -1;
    first_backprojection = -1;
    for (int v = 0; v < case_views; v++) begin
      if (case_vin[v] < 8)
        continue;
      if (core_reset_view < 0 || case_load[v] > 0 || case_load[core_reset_view] == 0)
        core_reset_view = v;
      if (!case_direction[v] && first_forward < 0)
        first_forward = v;
      if (case_direction[v] && first_backprojection < 0)
        first_backprojection = v;
    end
    if (first_forward >= 0 && first_backprojection >= 0) begin
      cfg_reset_views[0] = first_forward < first_backprojection ? first_forward : first_backprojection;
      cfg_reset_views[1] = first_forward < first_backprojection ? first_backprojection : first_forward;
    end else begin
      cfg_reset_views[0] = first_forward >= 0 ? first_forward : first_backprojection;
      for (int v = cfg_reset_views[0] + 1; v < case_views; v++)
        if (case_vin[v] >= 8 && cfg_reset_views[1] < 0)
          cfg_reset_views[1] = v;
    end
    if (test_core_reset && core_reset_view < 0)
      finish_bench("the case has no view long enough for a core reset");
    if (test_cfg_reset && cfg_reset_views[0] < 0)
      finish_bench("the case has no view long enough for a configuration reset");
  endtask

  // Script interpreter
  task automatic run_script();
    word_list_t words;
    int line;
    int view;
    int stream;
    logic [11:0] address;
    logic [31:0] mask;
    line = 0;
    view = 0;
    while (line < script_lines.size()) begin
      words = split_words(script_lines[line]);
      line++;
      if (words.size() == 0 || words[0].getc(0) == "#")
        continue;
      case (words[0])
        "write": begin
          script_write(12'(word_hex(words[1])), word_hex(words[2]));
        end
        "write_strobe": begin
          axil_write(12'(word_hex(words[1])), word_hex(words[2]), 1'b0, 4'(word_hex(words[3])));
        end
        "load_tlast_at": begin
          tlast_moved = 1'b1;
          tlast_beats.delete();
          for (int i = 1; i < words.size(); i++)
            tlast_beats.push_back(words[i].atoi());
        end
        "read": begin
          address = 12'(word_hex(words[1]));
          mask = word_hex(words[3]);

          // Leave SATURATED out of a case written before release 1.1, in which bit 7 was an unused bit
          if (address == STATUS && !saturated_checked)
            mask[7] = 1'b0;
          check_read(address, word_hex(words[2]), mask, $sformatf("script line %0d", line));
        end
        "release": begin
          if (words[1] == "1.1") begin
            saturated_checked = 1'b1;
            $display("case written for release 1.1, STATUS compared with SATURATED");
          end else begin
            report_error($sformatf("unknown release '%s' on line %0d", words[1], line));
          end
        end
        "hold": begin
          stream = parse_stream(words[1]);
          hold_stream(stream, words.size() > 2 ? words[2].atoi() : stream_position(stream));
        end
        "resume": begin
          hold_stream(parse_stream(words[1]), NO_STOP);
        end
        "toggle": begin
          stream = parse_stream(words[1]);
          hold_stream(stream, NO_STOP);
          if (stream == VOUT)
            vout_toggle = 1'b1;
          else if (stream == WDRAIN)
            wdrain_toggle = 1'b1;
          else
            report_error($sformatf("toggle of the source %s on line %0d", words[1], line));
        end
        "wait_beats": begin
          wait_beats(parse_stream(words[1]), words[2].atoi());
        end
        "wait_cycles": begin
          repeat (words[1].atoi()) @(posedge core_clk);
        end
        "wait_count": begin
          wait_count(16'(word_hex(words[1])));
        end
        "read_status_by_count": begin
          read_status_by_count(16'(word_hex(words[1])), word_hex(words[2]), word_hex(words[3]),
                               $sformatf("script line %0d", line));
        end
        "core_reset": begin
          script_core_reset();
        end
        "core_reset_end": begin
          script_core_reset_end();
        end
        "cfg_reset": begin
          script_cfg_reset();
        end
        "cfg_reset_end": begin
          script_cfg_reset_end();
        end
        "commit": begin
          if (test_core_reset && rerun && !rerun_reset_done) begin
            rerun_reset_done = 1'b1;
            core_reset_then_commit();
          end else begin
            commit();
          end
        end
        "wait_idle": begin
          wait_idle();
        end
        "window_miss": begin
          next_view_miss = 1'b1;
        end
        "view": begin
          if (test_reset_before_beat && beat_trial < BEAT_TRIALS) begin
            vin_hold = 1'b1;
            wload_hold = 1'b1;
          end
          start_view(words[1].atoi(), parse_direction(words[2]), words[3].atoi(), words[4].atoi(),
                     words[5].atoi(), words[6].atoi());
          if (test_reset_before_beat && beat_trial < BEAT_TRIALS) begin
            reset_before_beat(BEAT_TRIAL_STREAM[beat_trial], BEAT_TRIAL_EDGE[beat_trial]);
            beat_trial++;
            $display("running the case again from its first view");
            line = 0;
            view = 0;
            continue;
          end
          if (test_cfg_reset_commit && view > 0 && commit_trial < COMMIT_TRIALS) begin
            cfg_reset_commit(views_started - 2, COMMIT_TRIAL_OFFSET[commit_trial]);
            commit_trial++;
          end
          if (test_core_reset && !rerun && view == core_reset_view) begin
            core_reset_in_view(view);
            $display("running the case again from its first view");
            rerun = 1'b1;
            line = 0;
            view = 0;
            continue;
          end
          if (test_cfg_reset && (view == cfg_reset_views[0] || view == cfg_reset_views[1]))
            cfg_reset_in_view(view, view == cfg_reset_views[0]);
          view++;
        end
        "end": begin
          break;
        end
        default: begin
          report_error($sformatf("unknown script command '%s' on line %0d", words[0], line));
        end
      endcase
    end
  endtask

  // Names separated by commas
  function automatic word_list_t split_list(input string text);
    word_list_t names;
    int first;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > first)
          names.push_back(text.substr(first, i - 1));
        first = i + 1;
      end
    return names;
  endfunction

  // Main sequence
  initial begin
    string status_list;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("case=%s", case_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("status=%s", status_list))
      status_names = split_list(status_list);
    case (test_name)
      "plain": ;
      "stalls": style_stalls = 1'b1;
      "core_reset": test_core_reset = 1'b1;
      "cfg_reset": test_cfg_reset = 1'b1;
      "workload": test_workload = 1'b1;
      "reset_before_beat": test_reset_before_beat = 1'b1;
      "reset_before_address": test_reset_before_address = 1'b1;
      "cfg_reset_commit": test_cfg_reset_commit = 1'b1;
      default: begin
        $display("unknown test %s", test_name);
        errors++;
      end
    endcase

    // Seed the generators
    vin_random = next_random(32'h9E37_79B9 ^ seed);
    wload_random = next_random(32'h85EB_CA6B ^ (seed << 3));
    vout_random = next_random(32'hC2B2_AE35 ^ (seed << 6));
    wdrain_random = next_random(32'h27D4_EB2F ^ (seed << 9));
    axil_random = next_random(32'h1656_67B1 ^ (seed << 12));
    script_random = next_random(32'hD3A2_646C ^ (seed << 15));
    vin_phase_random = next_random(32'hFD70_46C5 ^ (seed << 18));
    wload_phase_random = next_random(32'hB55A_4F09 ^ (seed << 21));
    vout_phase_random = next_random(32'h8B0F_5E2D ^ (seed << 24));
    wdrain_phase_random = next_random(32'h5BD1_E995 ^ (seed << 27));
    axil_phase_random = next_random(32'hCC9E_2D51 ^ (seed << 30) ^ (seed >> 2));
    $display("test %s, case %s, seed %0d, core_clk period %0.4f ns", test_name, case_name, seed, period_ns);

    load_case();
    scan_views();
    choose_reset_views();

    // Assert both resets after time zero, since the synchronizers act on the falling edge
    #0.2;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;

    // Release both resets between clock edges
    repeat (12) @(posedge core_clk);
    #0.23;
    cfg_rst_n = 1'b1;
    repeat (3) @(posedge core_clk);
    #0.41;
    core_rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);
    streams_open = 1'b1;
    $display("resets released, cycle %0d", cycle);

    if (test_reset_before_address)
      run_address_trials();
    run_script();
    wait_outputs();
    if (vin_sent != vin_limit || wload_sent != wload_limit)
      report_error($sformatf("sources not finished: vin %0d of %0d, wload %0d of %0d", vin_sent, vin_limit,
                             wload_sent, wload_limit));
    if (test_core_reset)
      core_reset_idle();
    if (test_workload)
      report_throughput();
    if (test_reset_before_beat && beat_trial < BEAT_TRIALS)
      report_error($sformatf("%0d of %0d beat trials run", beat_trial, BEAT_TRIALS));
    if (test_cfg_reset_commit)
      report_commit_trials();
    foreach (status_names[i])
      run_status_case(status_names[i]);
    finish_bench("");
  end

endmodule
