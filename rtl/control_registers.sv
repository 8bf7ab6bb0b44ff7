// Control registers
module control_registers (
  input  logic         clock,
  input  logic         reset,
  input  logic         early_reset,
  input  logic         test_enable,
  input  logic         core_reset,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         commit_toggle,
  input  logic         commit_seen,

  output logic [3:0]   view_control,
  output logic [15:0]  cos_beta,
  output logic [15:0]  sin_beta,
  output logic [15:0]  source_distance,
  output logic [15:0]  detector_distance,
  output logic [15:0]  origin_x,
  output logic [15:0]  origin_y,
  output logic [15:0]  z_origin,
  output logic [23:0]  u_offset,
  output logic [23:0]  v_offset,
  output logic [15:0]  axial_scale,
  output logic [11:0]  amplitude_base,
  output logic [15:0]  amplitude_slope,
  output logic [767:0] row_amplitude,

  input  logic         view_busy,
  input  logic         window_clear,
  input  logic         column_truncated,
  input  logic         row_truncated,
  input  logic         stream_error,
  input  logic [15:0]  column_truncations,
  input  logic [15:0]  row_truncations,
  input  logic [15:0]  view_count,
  input  logic         saturated
);

  localparam int REGISTER_COUNT = 13;
  // Field widths, VIEW_CONTROL in the low byte
  localparam logic [8*REGISTER_COUNT-1:0] REGISTER_WIDTH = {8'd16, 8'd12, 8'd16, 8'd24, 8'd24, 8'd16, 8'd16, 8'd16, 8'd16, 8'd16, 8'd16, 8'd16, 8'd4};

  localparam logic [9:0] COMMAND_INDEX = 10'h000;
  localparam logic [9:0] STATUS_INDEX = 10'h001;
  localparam logic [9:0] COLUMN_TRUNCATIONS_INDEX = 10'h002;
  localparam logic [9:0] ROW_TRUNCATIONS_INDEX = 10'h003;
  localparam logic [9:0] VIEW_COUNT_INDEX = 10'h004;
  localparam logic [9:0] VIEW_CONTROL_INDEX = 10'h010;

  logic        awaddr_gated_clock;
  logic        wdata_gated_clock;
  logic        araddr_gated_clock;
  logic        rdata_gated_clock;

  logic [9:0]  s_axil_awaddr_pin;
  logic        s_axil_awvalid_pin;
  logic [31:0] s_axil_wdata_pin;
  logic [3:0]  s_axil_wstrb_pin;
  logic        s_axil_wvalid_pin;
  logic [9:0]  s_axil_araddr_pin;
  logic        s_axil_arvalid_pin;

  logic        commit_pending;
  logic        write_allowed;
  logic        write_go;
  logic        read_go;
  logic        write_row;
  logic        read_row;
  logic [31:0] view_register [REGISTER_COUNT];
  logic [11:0] row_entry [64];
  logic [23:0] status_word;
  logic [23:0] read_value;
  logic [23:0] read_data;

  // Merge strobed bytes
  function automatic logic [31:0] merge_bytes(input logic [31:0] current, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++) begin
      merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : current[8*b +: 8];
    end
    return merged;
  endfunction

  // Hold writes
  assign commit_pending = commit_toggle ^ commit_seen;
  assign write_allowed = !core_reset && !commit_pending;

  // Let a waiting read go first, so that it returns the value from before the write.
  assign read_go = s_axil_arvalid_pin && (!s_axil_rvalid || s_axil_rready);
  assign write_go = s_axil_awvalid_pin && s_axil_wvalid_pin && write_allowed && !s_axil_bvalid && (!s_axil_arvalid_pin || read_go);

  // Capture write address
  clock_gate awaddr_gate (
    .clock       (clock),
    .enable      (s_axil_awready || reset),
    .test_enable (test_enable),
    .gated_clock (awaddr_gated_clock)
  );

  always_ff @(posedge awaddr_gated_clock) begin
    s_axil_awaddr_pin <= s_axil_awaddr[11:2];
  end

  // Capture write data
  clock_gate wdata_gate (
    .clock       (clock),
    .enable      (s_axil_wready || reset),
    .test_enable (test_enable),
    .gated_clock (wdata_gated_clock)
  );

  always_ff @(posedge wdata_gated_clock) begin
    s_axil_wdata_pin <= s_axil_wdata;
    s_axil_wstrb_pin <= s_axil_wstrb;
  end

  // Capture read address
  clock_gate araddr_gate (
    .clock       (clock),
    .enable      (s_axil_arready || reset),
    .test_enable (test_enable),
    .gated_clock (araddr_gated_clock)
  );

  always_ff @(posedge araddr_gated_clock) begin
    s_axil_araddr_pin <= s_axil_araddr[11:2];
  end

  // Run the channel handshakes
  // A ready is raised for one cycle at a time, so the held valid pin register decides the next ready.
  // Every ready drops one edge ahead of the reset, so that no address or data is taken at the reset edge.
  always_ff @(posedge clock) begin
    if (reset) begin
      s_axil_awvalid_pin <= 1'b0;
      s_axil_wvalid_pin <= 1'b0;
      s_axil_arvalid_pin <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      if (s_axil_awready) begin
        s_axil_awvalid_pin <= s_axil_awvalid;
      end else if (write_go) begin
        s_axil_awvalid_pin <= 1'b0;
      end

      if (s_axil_wready) begin
        s_axil_wvalid_pin <= s_axil_wvalid;
      end else if (write_go) begin
        s_axil_wvalid_pin <= 1'b0;
      end

      if (s_axil_arready) begin
        s_axil_arvalid_pin <= s_axil_arvalid;
      end else if (read_go) begin
        s_axil_arvalid_pin <= 1'b0;
      end

      s_axil_awready <= !s_axil_awready && !s_axil_awvalid_pin && write_allowed && !early_reset;
      s_axil_wready <= !s_axil_wready && !s_axil_wvalid_pin && write_allowed && !early_reset;
      s_axil_arready <= !s_axil_arready && !s_axil_arvalid_pin && !early_reset;

      if (write_go) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end

      if (read_go) begin
        s_axil_rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Flip the commit toggle
  always_ff @(posedge clock) begin
    if (reset) begin
      commit_toggle <= 1'b0;
    end else if (write_go && s_axil_awaddr_pin == COMMAND_INDEX && s_axil_wstrb_pin[0] && s_axil_wdata_pin[0]) begin
      commit_toggle <= !commit_toggle;
    end
  end

  // Store shadow view registers
  for (genvar n = 0; n < REGISTER_COUNT; n++) begin : view_field
    localparam int W = int'(REGISTER_WIDTH[8*n +: 8]);

    logic         gated_clock;
    logic [W-1:0] value;
    logic [31:0]  merged;

    assign merged = merge_bytes(32'(value), s_axil_wdata_pin, s_axil_wstrb_pin);

    clock_gate gate (
      .clock       (clock),
      .enable      ((write_go && s_axil_awaddr_pin == VIEW_CONTROL_INDEX + 10'(n)) || reset),
      .test_enable (test_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= merged[W-1:0];
      end
    end

    assign view_register[n] = 32'(value);
  end

  assign view_control = view_register[0][3:0];
  assign cos_beta = view_register[1][15:0];
  assign sin_beta = view_register[2][15:0];
  assign source_distance = view_register[3][15:0];
  assign detector_distance = view_register[4][15:0];
  assign origin_x = view_register[5][15:0];
  assign origin_y = view_register[6][15:0];
  assign z_origin = view_register[7][15:0];
  assign u_offset = view_register[8][23:0];
  assign v_offset = view_register[9][23:0];
  assign axial_scale = view_register[10][15:0];
  assign amplitude_base = view_register[11][11:0];
  assign amplitude_slope = view_register[12][15:0];

  // Store shadow row table
  assign write_row = s_axil_awaddr_pin[9:6] == 4'h1;

  for (genvar r = 0; r < 64; r++) begin : row_field
    logic        gated_clock;
    logic [11:0] value;
    logic [31:0] merged;

    assign merged = merge_bytes(32'(value), s_axil_wdata_pin, s_axil_wstrb_pin);

    clock_gate gate (
      .clock       (clock),
      .enable      ((write_go && write_row && s_axil_awaddr_pin[5:0] == 6'(r)) || reset),
      .test_enable (test_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= merged[11:0];
      end
    end

    assign row_entry[r] = value;
    assign row_amplitude[12*r +: 12] = value;
  end

  // Select the read value
  assign status_word = {16'd0, saturated, stream_error, row_truncated, column_truncated, window_clear, core_reset, commit_pending, view_busy};
  assign read_row = s_axil_araddr_pin[9:6] == 4'h1;

  always_comb begin
    read_value = 24'd0;
    if (read_row) begin
      read_value = 24'(row_entry[s_axil_araddr_pin[5:0]]);
    end else if (s_axil_araddr_pin >= VIEW_CONTROL_INDEX && s_axil_araddr_pin < VIEW_CONTROL_INDEX + 10'(REGISTER_COUNT)) begin
      read_value = view_register[4'(s_axil_araddr_pin - VIEW_CONTROL_INDEX)][23:0];
    end else begin
      case (s_axil_araddr_pin)
        STATUS_INDEX: read_value = status_word;
        COLUMN_TRUNCATIONS_INDEX: read_value = 24'(column_truncations);
        ROW_TRUNCATIONS_INDEX: read_value = 24'(row_truncations);
        VIEW_COUNT_INDEX: read_value = 24'(view_count);
        default: read_value = 24'd0;
      endcase
    end
  end

  // Load read data
  clock_gate rdata_gate (
    .clock       (clock),
    .enable      (read_go || reset),
    .test_enable (test_enable),
    .gated_clock (rdata_gated_clock)
  );

  always_ff @(posedge rdata_gated_clock) begin
    if (reset) begin
      read_data <= 24'd0;
    end else begin
      read_data <= read_value;
    end
  end

  // Tie the top byte low, since no register has bits above 23
  assign s_axil_rdata = {8'd0, read_data};

endmodule
