// Voxel input
module voxel_input (
  input  logic        clock,
  input  logic        reset,
  input  logic        early_reset,
  input  logic        test_enable,

  input  logic [63:0] vin_tdata,
  input  logic        vin_tvalid,
  output logic        vin_tready,
  input  logic        vin_tlast,
  input  logic        vin_tuser,

  input  logic        view_start,
  input  logic        discard,

  output logic        header_valid,
  input  logic        header_ready,
  output logic [8:0]  header_x,
  output logic [8:0]  header_y,
  output logic [8:0]  header_z,
  output logic [9:0]  header_count,

  output logic        voxel_valid,
  input  logic        voxel_ready,
  output logic [31:0] voxel_data,
  output logic        voxel_first,
  output logic        voxel_last,

  output logic        stream_error
);

  localparam int SKID_DEPTH = 4;
  localparam int VOXEL_DEPTH = 64;
  localparam int HEADER_DEPTH = 8;

  // Keep used beat fields
  localparam int BEAT_WIDTH = 53;
  localparam int VOXEL_WIDTH = 34;
  localparam int HEADER_WIDTH = 37;

  logic                       pin_gated_clock;
  logic [50:0]                vin_tdata_pin;
  logic                       vin_tvalid_pin;
  logic                       vin_tlast_pin;
  logic                       vin_tuser_pin;
  logic                       pin_open;
  logic                       pin_closing;
  logic [9:0]                 pin_remaining;
  logic                       skid_room;

  logic                       skid_pop;
  logic [BEAT_WIDTH-1:0]      skid_head;
  logic [$clog2(SKID_DEPTH):0] skid_count;
  logic [$clog2(SKID_DEPTH):0] skid_count_next;
  logic                       head_valid;
  logic                       head_last;
  logic                       head_user;
  logic [9:0]                 head_count;
  logic [8:0]                 head_z;
  logic [31:0]                head_data;

  logic                       accept_open;
  logic                       header_held;
  logic [9:0]                 remaining;
  logic                       held_gated_clock;
  logic [HEADER_WIDTH-1:0]    held_header;

  logic                       header_take;
  logic                       header_drop;
  logic                       voxel_take;
  logic                       voxel_drop;
  logic                       voxel_room;
  logic                       header_room;

  logic                       voxel_push;
  logic                       voxel_pop;
  logic [VOXEL_WIDTH-1:0]     voxel_head;
  logic [$clog2(VOXEL_DEPTH):0] voxel_count;
  logic                       voxel_output_gated_clock;

  logic                       header_push;
  logic                       header_pop;
  logic [HEADER_WIDTH-1:0]    header_head;
  logic [$clog2(HEADER_DEPTH):0] header_fifo_count;
  logic                       header_output_gated_clock;

  // Capture input beats
  clock_gate pin_gate (
    .clock       (clock),
    .enable      (vin_tready || reset),
    .test_enable (test_enable),
    .gated_clock (pin_gated_clock)
  );

  always_ff @(posedge pin_gated_clock) begin
    vin_tdata_pin <= {vin_tdata[57:48], vin_tdata[40:32], vin_tdata[31:0]};
    vin_tlast_pin <= vin_tlast;
    vin_tuser_pin <= vin_tuser;
  end

  // Drop discarded beats
  always_ff @(posedge clock) begin
    if (reset) begin
      vin_tvalid_pin <= 1'b0;
    end else begin
      vin_tvalid_pin <= vin_tvalid && vin_tready && !discard;
    end
  end

  // Count the announced voxel beats as the beats reach the pin register, by the column rules of the split below, so
  // that the pin side knows whether a voxel beat that carries vin_tlast ends the pass. The count starts again from zero
  // after that beat, so that a beat taken behind it is counted as the next view's first beat.
  always_ff @(posedge clock) begin
    if (reset) begin
      pin_remaining <= '0;
    end else if (vin_tvalid_pin) begin
      if (vin_tuser_pin) begin
        if (vin_tdata_pin[50:41] != 10'd0 && !vin_tlast_pin) begin
          pin_remaining <= vin_tdata_pin[50:41];
        end
      end else if (pin_remaining != 10'd0) begin
        pin_remaining <= vin_tlast_pin ? 10'd0 : pin_remaining - 1'b1;
      end
    end
  end

  assign pin_closing = vin_tvalid_pin && vin_tlast_pin && !vin_tuser_pin && pin_remaining != 10'd0;

  // Close the pin side as soon as the announced voxel beat that carries vin_tlast is in, so that at most one beat of
  // the next view is taken early.
  always_ff @(posedge clock) begin
    if (reset) begin
      pin_open <= 1'b0;
    end else if (view_start) begin
      pin_open <= 1'b1;
    end else if (pin_closing) begin
      pin_open <= 1'b0;
    end
  end

  // Raise ready only while the skid buffer can take the beat in the pin register and one more.
  assign skid_count_next = skid_count + ($clog2(SKID_DEPTH) + 1)'(vin_tvalid_pin) - ($clog2(SKID_DEPTH) + 1)'(skid_pop);
  assign skid_room = 32'(skid_count_next) + 32'(vin_tready) < SKID_DEPTH;

  // Drop ready one edge ahead of the reset, so that no beat is taken at the reset edge.
  always_ff @(posedge clock) begin
    if (reset || early_reset) begin
      vin_tready <= 1'b0;
    end else begin
      vin_tready <= discard || ((view_start || (pin_open && !pin_closing)) && skid_room);
    end
  end

  register_fifo #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (SKID_DEPTH)
  ) skid (
    .clock       (clock),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (vin_tvalid_pin),
    .push_data   ({vin_tlast_pin, vin_tuser_pin, vin_tdata_pin}),
    .pop         (skid_pop),
    .pop_data    (skid_head),
    .count       (skid_count)
  );

  // Split headers from voxels
  assign head_valid = skid_count != 0;
  assign head_last = skid_head[52];
  assign head_user = skid_head[51];
  assign head_count = skid_head[50:41];
  assign head_z = skid_head[40:32];
  assign head_data = skid_head[31:0];

  assign voxel_room = 32'(voxel_count) != VOXEL_DEPTH;
  assign header_room = 32'(header_fifo_count) != HEADER_DEPTH;

  assign header_drop = head_valid && accept_open && head_user && (head_count == 10'd0 || head_last);
  assign header_take = head_valid && accept_open && head_user && !header_drop;
  assign voxel_drop = head_valid && accept_open && !head_user && remaining == 10'd0;
  assign voxel_take = head_valid && accept_open && !head_user && remaining != 10'd0 && voxel_room && (!header_held || header_room);

  assign skid_pop = header_drop || header_take || voxel_drop || voxel_take;
  assign voxel_push = voxel_take;
  assign header_push = voxel_take && header_held;

  // Track the column
  always_ff @(posedge clock) begin
    if (reset || view_start) begin
      accept_open <= !reset;
      header_held <= 1'b0;
      remaining <= '0;
    end else begin
      if (header_take) begin
        header_held <= 1'b1;
        remaining <= head_count;
      end else if (voxel_take) begin
        header_held <= 1'b0;
        remaining <= remaining - 1'b1;
      end

      if (voxel_take && head_last) begin
        accept_open <= 1'b0;
      end
    end
  end

  // Hold header until first voxel
  clock_gate held_gate (
    .clock       (clock),
    .enable      (header_take || reset),
    .test_enable (test_enable),
    .gated_clock (held_gated_clock)
  );

  always_ff @(posedge held_gated_clock) begin
    held_header <= {head_count, head_z, head_data[24:16], head_data[8:0]};
  end

  // Flag stream errors
  always_ff @(posedge clock) begin
    if (reset) begin
      stream_error <= 1'b0;
    end else begin
      stream_error <= header_drop || voxel_drop || (header_take && remaining != 10'd0);
    end
  end

  // Queue voxels
  register_fifo #(
    .WIDTH (VOXEL_WIDTH),
    .DEPTH (VOXEL_DEPTH)
  ) voxel_fifo (
    .clock       (clock),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (voxel_push),
    .push_data   ({head_last, header_held, head_data}),
    .pop         (voxel_pop),
    .pop_data    (voxel_head),
    .count       (voxel_count)
  );

  // Register voxel output
  assign voxel_pop = voxel_count != 0 && (!voxel_valid || voxel_ready);

  always_ff @(posedge clock) begin
    if (reset) begin
      voxel_valid <= 1'b0;
    end else if (!voxel_valid || voxel_ready) begin
      voxel_valid <= voxel_count != 0;
    end
  end

  clock_gate voxel_output_gate (
    .clock       (clock),
    .enable      (voxel_pop || reset),
    .test_enable (test_enable),
    .gated_clock (voxel_output_gated_clock)
  );

  always_ff @(posedge voxel_output_gated_clock) begin
    {voxel_last, voxel_first, voxel_data} <= voxel_head;
  end

  // Queue headers
  register_fifo #(
    .WIDTH (HEADER_WIDTH),
    .DEPTH (HEADER_DEPTH)
  ) header_fifo (
    .clock       (clock),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (header_push),
    .push_data   (held_header),
    .pop         (header_pop),
    .pop_data    (header_head),
    .count       (header_fifo_count)
  );

  // Register header output
  assign header_pop = header_fifo_count != 0 && (!header_valid || header_ready);

  always_ff @(posedge clock) begin
    if (reset) begin
      header_valid <= 1'b0;
    end else if (!header_valid || header_ready) begin
      header_valid <= header_fifo_count != 0;
    end
  end

  clock_gate header_output_gate (
    .clock       (clock),
    .enable      (header_pop || reset),
    .test_enable (test_enable),
    .gated_clock (header_output_gated_clock)
  );

  always_ff @(posedge header_output_gated_clock) begin
    {header_count, header_z, header_y, header_x} <= header_head;
  end

endmodule
