// View sequencer
module view_sequencer (
  input  logic         clock,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         cfg_reset,

  input  logic         commit_toggle,
  output logic         commit_seen,

  input  logic [3:0]   shadow_view_control,
  input  logic [15:0]  shadow_cos_beta,
  input  logic [15:0]  shadow_sin_beta,
  input  logic [15:0]  shadow_source_distance,
  input  logic [15:0]  shadow_detector_distance,
  input  logic [15:0]  shadow_origin_x,
  input  logic [15:0]  shadow_origin_y,
  input  logic [15:0]  shadow_z_origin,
  input  logic [23:0]  shadow_u_offset,
  input  logic [23:0]  shadow_v_offset,
  input  logic [15:0]  shadow_axial_scale,
  input  logic [11:0]  shadow_amplitude_base,
  input  logic [15:0]  shadow_amplitude_slope,
  input  logic [767:0] shadow_row_amplitude,

  output logic         direction,
  output logic         drain_clear,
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

  output logic         view_start,
  output logic         discard,
  output logic         clear_write,
  output logic [6:0]   clear_word,
  output logic         load_active,
  input  logic         load_done,
  output logic         pass_enable,
  output logic         drain_active,
  input  logic         drain_done,

  input  logic         step_valid,
  input  logic         step_last,
  input  logic         datapath_busy,
  input  logic         sum_valid,
  input  logic         sum_last,

  input  logic         column_truncated,
  input  logic         row_truncated,
  input  logic         input_error,
  input  logic         load_error,
  input  logic         datapath_saturation,

  output logic         view_busy,
  output logic         window_clear,
  output logic         column_truncated_seen,
  output logic         row_truncated_seen,
  output logic         stream_error_seen,
  output logic [15:0]  column_truncations,
  output logic [15:0]  row_truncations,
  output logic [15:0]  view_count,
  output logic         saturated
);

  // Wait ten idle cycles before each phase, two more than needed, since the phase outputs are registered.
  localparam int GAP_CYCLES = 10;
  // Ignore the datapath busy for four cycles after the last voxel, until that voxel has reached the datapath.
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [2:0] {
    IDLE,
    GAP,
    CLEAR,
    LOAD,
    PASS,
    DRAIN
  } phase_type;

  phase_type   phase;
  logic        commit_take;
  logic        clear_pending;
  logic        load_pending;
  logic        pass_pending;
  logic        drain_pending;
  logic [7:0]  phase_count;
  logic        last_left;
  logic        last_summed;
  logic [2:0]  settle_count;
  logic        pass_done;
  logic        phase_done;
  logic        any_pending;
  logic        view_end;
  logic        view_count_gated_clock;
  logic        status_gated_clock;
  logic        control_gated_clock;
  logic        table_gated_clock;
  logic        saturation_running;

  // Take a commit
  assign commit_take = !reset && !cfg_reset && commit_toggle != commit_seen && phase == IDLE;

  // Follow the commit toggle
  // While either domain is in reset the copy tracks the toggle, so a reset on one side never makes or repeats a commit.
  always_ff @(posedge clock) begin
    if (reset || cfg_reset || commit_take) begin
      commit_seen <= commit_toggle;
    end
  end

  // Copy shadow registers
  clock_gate control_gate (
    .clock       (clock),
    .enable      (commit_take || reset),
    .test_enable (test_enable),
    .gated_clock (control_gated_clock)
  );

  always_ff @(posedge control_gated_clock) begin
    if (reset) begin
      direction <= 1'b0;
      drain_clear <= 1'b0;
      cos_beta <= '0;
      sin_beta <= '0;
      source_distance <= '0;
      detector_distance <= '0;
      origin_x <= '0;
      origin_y <= '0;
      z_origin <= '0;
      u_offset <= '0;
      v_offset <= '0;
      axial_scale <= '0;
      amplitude_base <= '0;
      amplitude_slope <= '0;
    end else begin
      direction <= shadow_view_control[0];
      drain_clear <= shadow_view_control[3];
      cos_beta <= shadow_cos_beta;
      sin_beta <= shadow_sin_beta;
      source_distance <= shadow_source_distance;
      detector_distance <= shadow_detector_distance;
      origin_x <= shadow_origin_x;
      origin_y <= shadow_origin_y;
      z_origin <= shadow_z_origin;
      u_offset <= shadow_u_offset;
      v_offset <= shadow_v_offset;
      axial_scale <= shadow_axial_scale;
      amplitude_base <= shadow_amplitude_base;
      amplitude_slope <= shadow_amplitude_slope;
    end
  end

  // Copy row table
  clock_gate table_gate (
    .clock       (clock),
    .enable      (commit_take || reset),
    .test_enable (test_enable),
    .gated_clock (table_gated_clock)
  );

  always_ff @(posedge table_gated_clock) begin
    if (reset) begin
      row_amplitude <= '0;
    end else begin
      row_amplitude <= shadow_row_amplitude;
    end
  end

  // Detect pass end
  assign pass_done = last_left && settle_count == SETTLE_CYCLES[2:0] && !datapath_busy && (!direction || last_summed);

  always_ff @(posedge clock) begin
    if (reset || phase != PASS) begin
      last_left <= 1'b0;
      last_summed <= 1'b0;
      settle_count <= '0;
    end else begin
      if (step_valid && step_last) begin
        last_left <= 1'b1;
      end
      if (sum_valid && sum_last) begin
        last_summed <= 1'b1;
      end
      if (last_left && settle_count != SETTLE_CYCLES[2:0]) begin
        settle_count <= settle_count + 1'b1;
      end
    end
  end

  // Step through the phases
  always_comb begin
    case (phase)
      CLEAR: phase_done = phase_count == 8'd127;
      LOAD: phase_done = load_done;
      PASS: phase_done = pass_done;
      DRAIN: phase_done = drain_done;
      default: phase_done = 1'b0;
    endcase
  end

  assign any_pending = clear_pending || load_pending || pass_pending || drain_pending;
  assign view_end = phase_done && !any_pending;

  always_ff @(posedge clock) begin
    if (reset) begin
      phase <= IDLE;
      phase_count <= '0;
      clear_pending <= 1'b0;
      load_pending <= 1'b0;
      pass_pending <= 1'b0;
      drain_pending <= 1'b0;
      discard <= 1'b1;
      view_start <= 1'b0;
      window_clear <= 1'b0;
      view_busy <= 1'b0;
    end else begin
      view_start <= commit_take;
      phase_count <= phase_count + 1'b1;

      case (phase)
        IDLE: begin
          if (commit_take) begin
            phase <= GAP;
            phase_count <= '0;
            discard <= 1'b0;
            view_busy <= 1'b1;
            clear_pending <= !shadow_view_control[0] && !shadow_view_control[1] && !window_clear;
            load_pending <= shadow_view_control[1];
            pass_pending <= 1'b1;
            drain_pending <= shadow_view_control[2];
          end
        end

        GAP: begin
          if (phase_count == 8'(GAP_CYCLES - 1)) begin
            phase_count <= '0;
            if (clear_pending) begin
              phase <= CLEAR;
              clear_pending <= 1'b0;
            end else if (load_pending) begin
              phase <= LOAD;
              load_pending <= 1'b0;
              window_clear <= 1'b0;
            end else if (pass_pending) begin
              phase <= PASS;
              pass_pending <= 1'b0;
              if (!direction) begin
                window_clear <= 1'b0;
              end
            end else begin
              phase <= DRAIN;
              drain_pending <= 1'b0;
            end
          end
        end

        default: begin
          if (phase_done) begin
            phase_count <= '0;
            if (phase == CLEAR || (phase == DRAIN && drain_clear)) begin
              window_clear <= 1'b1;
            end
            if (any_pending) begin
              phase <= GAP;
            end else begin
              phase <= IDLE;
              view_busy <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // Register phase outputs
  always_ff @(posedge clock) begin
    if (reset) begin
      clear_write <= 1'b0;
      clear_word <= '0;
      load_active <= 1'b0;
      pass_enable <= 1'b0;
      drain_active <= 1'b0;
    end else begin
      clear_write <= phase == CLEAR;
      clear_word <= phase_count[6:0];
      load_active <= phase == LOAD && !load_done;
      pass_enable <= phase == PASS && !pass_done;
      drain_active <= phase == DRAIN && !drain_done;
    end
  end

  // Count views
  clock_gate view_count_gate (
    .clock       (clock),
    .enable      (view_end || reset),
    .test_enable (test_enable),
    .gated_clock (view_count_gated_clock)
  );

  always_ff @(posedge view_count_gated_clock) begin
    if (reset) begin
      view_count <= '0;
      saturated <= 1'b0;
    end else begin
      view_count <= view_count + 1'b1;
      saturated <= saturation_running;
    end
  end

  // Collect clips of the view in progress
  // The pass end waits for the registered datapath busy, which outlasts the flag pipeline, so the
  // running flag holds every clip of the pass by the edge that counts the view.
  always_ff @(posedge clock) begin
    if (reset || commit_take) begin
      saturation_running <= 1'b0;
    end else if (datapath_saturation) begin
      saturation_running <= 1'b1;
    end
  end

  // Keep status and counts
  clock_gate status_gate (
    .clock       (clock),
    .enable      (column_truncated || row_truncated || input_error || load_error || commit_take || reset),
    .test_enable (test_enable),
    .gated_clock (status_gated_clock)
  );

  always_ff @(posedge status_gated_clock) begin
    if (reset || commit_take) begin
      column_truncated_seen <= 1'b0;
      row_truncated_seen <= 1'b0;
      stream_error_seen <= 1'b0;
      column_truncations <= '0;
      row_truncations <= '0;
    end else begin
      if (column_truncated) begin
        column_truncated_seen <= 1'b1;
        if (column_truncations != 16'hFFFF) begin
          column_truncations <= column_truncations + 1'b1;
        end
      end
      if (row_truncated) begin
        row_truncated_seen <= 1'b1;
        if (row_truncations != 16'hFFFF) begin
          row_truncations <= row_truncations + 1'b1;
        end
      end
      if (input_error || load_error) begin
        stream_error_seen <= 1'b1;
      end
    end
  end

endmodule
