// Erding-SFP projector slice
module erding_sfp #(
  parameter int FOOTPRINT_COLUMNS = 4
) (
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  input  logic [63:0]  vin_tdata,
  input  logic         vin_tvalid,
  output logic         vin_tready,
  input  logic         vin_tlast,
  input  logic         vin_tuser,

  output logic [63:0]  vout_tdata,
  output logic         vout_tvalid,
  input  logic         vout_tready,
  output logic         vout_tlast,

  input  logic [127:0] wload_tdata,
  input  logic         wload_tvalid,
  output logic         wload_tready,
  input  logic         wload_tlast,

  output logic [127:0] wdrain_tdata,
  output logic         wdrain_tvalid,
  input  logic         wdrain_tready,
  output logic         wdrain_tlast,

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

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int F = FOOTPRINT_COLUMNS;
  localparam int BANKS = 2 * F;

  logic                core_early_reset;
  logic                core_reset;
  logic                cfg_early_reset;
  logic                cfg_reset;

  logic                commit_toggle;
  logic                commit_seen;

  logic [3:0]          shadow_view_control;
  logic [15:0]         shadow_cos_beta;
  logic [15:0]         shadow_sin_beta;
  logic [15:0]         shadow_source_distance;
  logic [15:0]         shadow_detector_distance;
  logic [15:0]         shadow_origin_x;
  logic [15:0]         shadow_origin_y;
  logic [15:0]         shadow_z_origin;
  logic [23:0]         shadow_u_offset;
  logic [23:0]         shadow_v_offset;
  logic [15:0]         shadow_axial_scale;
  logic [11:0]         shadow_amplitude_base;
  logic [15:0]         shadow_amplitude_slope;
  logic [767:0]        shadow_row_amplitude;

  logic                direction;
  logic                drain_clear;
  logic [15:0]         cos_beta;
  logic [15:0]         sin_beta;
  logic [15:0]         source_distance;
  logic [15:0]         detector_distance;
  logic [15:0]         origin_x;
  logic [15:0]         origin_y;
  logic [15:0]         z_origin;
  logic [23:0]         u_offset;
  logic [23:0]         v_offset;
  logic [15:0]         axial_scale;
  logic [11:0]         amplitude_base;
  logic [15:0]         amplitude_slope;
  logic [767:0]        row_amplitude;

  logic                view_start;
  logic                discard;
  logic                clear_write;
  logic [6:0]          clear_word;
  logic                load_active;
  logic                load_done;
  logic                load_error;
  logic                pass_enable;
  logic                drain_active;
  logic                drain_done;

  logic                view_busy;
  logic                window_clear;
  logic                column_truncated_seen;
  logic                row_truncated_seen;
  logic                stream_error_seen;
  logic [15:0]         column_truncations;
  logic [15:0]         row_truncations;
  logic [15:0]         view_count;

  logic                header_valid;
  logic                header_ready;
  logic [8:0]          header_x;
  logic [8:0]          header_y;
  logic [8:0]          header_z;
  logic [9:0]          header_count;
  logic                voxel_valid;
  logic                voxel_ready;
  logic [31:0]         voxel_data;
  logic                voxel_first;
  logic                voxel_last;
  logic                input_error;

  logic                credit_available;
  logic                column_truncated;
  logic                row_truncated;

  logic                step_valid;
  logic [31:0]         step_data;
  logic                step_last;
  logic [6:0]          step_column_first;
  logic [F*12-1:0]     step_column_weight;
  logic [7:0]          step_row_first;
  logic [23:0]         step_row_weight;

  logic [BANKS-1:0]    load_write;
  logic [BANKS*7-1:0]  load_word;
  logic [BANKS-1:0]    load_half;
  logic [BANKS*32-1:0] load_data;
  logic [BANKS-1:0]    drain_read;
  logic [BANKS*7-1:0]  drain_word;
  logic [BANKS-1:0]    drain_half;
  logic [BANKS-1:0]    drain_valid;
  logic [BANKS*32-1:0] drain_data;

  logic                sum_valid;
  logic [31:0]         sum_data;
  logic                sum_last;
  logic                datapath_busy;
  logic                datapath_saturation;
  logic                saturated;

  // Synchronize resets
  reset_synchronizer core_reset_synchronizer (
    .clock       (core_clk),
    .reset_n     (core_rst_n),
    .early_reset (core_early_reset),
    .reset       (core_reset)
  );

  reset_synchronizer cfg_reset_synchronizer (
    .clock       (cfg_clk),
    .reset_n     (cfg_rst_n),
    .early_reset (cfg_early_reset),
    .reset       (cfg_reset)
  );

  // Serve configuration registers
  control_registers registers (
    .clock              (cfg_clk),
    .reset              (cfg_reset),
    .early_reset        (cfg_early_reset),
    .test_enable        (scan_en),
    .core_reset         (core_reset),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .commit_toggle      (commit_toggle),
    .commit_seen        (commit_seen),
    .view_control       (shadow_view_control),
    .cos_beta           (shadow_cos_beta),
    .sin_beta           (shadow_sin_beta),
    .source_distance    (shadow_source_distance),
    .detector_distance  (shadow_detector_distance),
    .origin_x           (shadow_origin_x),
    .origin_y           (shadow_origin_y),
    .z_origin           (shadow_z_origin),
    .u_offset           (shadow_u_offset),
    .v_offset           (shadow_v_offset),
    .axial_scale        (shadow_axial_scale),
    .amplitude_base     (shadow_amplitude_base),
    .amplitude_slope    (shadow_amplitude_slope),
    .row_amplitude      (shadow_row_amplitude),
    .view_busy          (view_busy),
    .window_clear       (window_clear),
    .column_truncated   (column_truncated_seen),
    .row_truncated      (row_truncated_seen),
    .stream_error       (stream_error_seen),
    .column_truncations (column_truncations),
    .row_truncations    (row_truncations),
    .view_count         (view_count),
    .saturated          (saturated)
  );

  // Sequence views
  view_sequencer sequencer (
    .clock                    (core_clk),
    .reset                    (core_reset),
    .test_enable              (scan_en),
    .cfg_reset                (cfg_reset),
    .commit_toggle            (commit_toggle),
    .commit_seen              (commit_seen),
    .shadow_view_control      (shadow_view_control),
    .shadow_cos_beta          (shadow_cos_beta),
    .shadow_sin_beta          (shadow_sin_beta),
    .shadow_source_distance   (shadow_source_distance),
    .shadow_detector_distance (shadow_detector_distance),
    .shadow_origin_x          (shadow_origin_x),
    .shadow_origin_y          (shadow_origin_y),
    .shadow_z_origin          (shadow_z_origin),
    .shadow_u_offset          (shadow_u_offset),
    .shadow_v_offset          (shadow_v_offset),
    .shadow_axial_scale       (shadow_axial_scale),
    .shadow_amplitude_base    (shadow_amplitude_base),
    .shadow_amplitude_slope   (shadow_amplitude_slope),
    .shadow_row_amplitude     (shadow_row_amplitude),
    .direction                (direction),
    .drain_clear              (drain_clear),
    .cos_beta                 (cos_beta),
    .sin_beta                 (sin_beta),
    .source_distance          (source_distance),
    .detector_distance        (detector_distance),
    .origin_x                 (origin_x),
    .origin_y                 (origin_y),
    .z_origin                 (z_origin),
    .u_offset                 (u_offset),
    .v_offset                 (v_offset),
    .axial_scale              (axial_scale),
    .amplitude_base           (amplitude_base),
    .amplitude_slope          (amplitude_slope),
    .row_amplitude            (row_amplitude),
    .view_start               (view_start),
    .discard                  (discard),
    .clear_write              (clear_write),
    .clear_word               (clear_word),
    .load_active              (load_active),
    .load_done                (load_done),
    .pass_enable              (pass_enable),
    .drain_active             (drain_active),
    .drain_done               (drain_done),
    .step_valid               (step_valid),
    .step_last                (step_last),
    .datapath_busy            (datapath_busy),
    .sum_valid                (sum_valid),
    .sum_last                 (sum_last),
    .column_truncated         (column_truncated),
    .row_truncated            (row_truncated),
    .input_error              (input_error),
    .load_error               (load_error),
    .datapath_saturation      (datapath_saturation),
    .view_busy                (view_busy),
    .window_clear             (window_clear),
    .column_truncated_seen    (column_truncated_seen),
    .row_truncated_seen       (row_truncated_seen),
    .stream_error_seen        (stream_error_seen),
    .column_truncations       (column_truncations),
    .row_truncations          (row_truncations),
    .view_count               (view_count),
    .saturated                (saturated)
  );

  // Split voxel input
  voxel_input input_port (
    .clock        (core_clk),
    .reset        (core_reset),
    .early_reset  (core_early_reset),
    .test_enable  (scan_en),
    .vin_tdata    (vin_tdata),
    .vin_tvalid   (vin_tvalid),
    .vin_tready   (vin_tready),
    .vin_tlast    (vin_tlast),
    .vin_tuser    (vin_tuser),
    .view_start   (view_start),
    .discard      (discard),
    .header_valid (header_valid),
    .header_ready (header_ready),
    .header_x     (header_x),
    .header_y     (header_y),
    .header_z     (header_z),
    .header_count (header_count),
    .voxel_valid  (voxel_valid),
    .voxel_ready  (voxel_ready),
    .voxel_data   (voxel_data),
    .voxel_first  (voxel_first),
    .voxel_last   (voxel_last),
    .stream_error (input_error)
  );

  // Compute footprint weights
  column_path #(
    .FOOTPRINT_COLUMNS (F)
  ) columns (
    .clock              (core_clk),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .header_valid       (header_valid),
    .header_ready       (header_ready),
    .header_x           (header_x),
    .header_y           (header_y),
    .header_z           (header_z),
    .header_count       (header_count),
    .voxel_valid        (voxel_valid),
    .voxel_ready        (voxel_ready),
    .voxel_data         (voxel_data),
    .voxel_first        (voxel_first),
    .voxel_last         (voxel_last),
    .direction          (direction),
    .cos_beta           (cos_beta),
    .sin_beta           (sin_beta),
    .source_distance    (source_distance),
    .detector_distance  (detector_distance),
    .origin_x           (origin_x),
    .origin_y           (origin_y),
    .z_origin           (z_origin),
    .u_offset           (u_offset),
    .v_offset           (v_offset),
    .axial_scale        (axial_scale),
    .amplitude_base     (amplitude_base),
    .amplitude_slope    (amplitude_slope),
    .row_amplitude      (row_amplitude),
    .pass_enable        (pass_enable),
    .credit_available   (credit_available),
    .step_valid         (step_valid),
    .step_data          (step_data),
    .step_last          (step_last),
    .step_column_first  (step_column_first),
    .step_column_weight (step_column_weight),
    .step_row_first     (step_row_first),
    .step_row_weight    (step_row_weight),
    .column_truncated   (column_truncated),
    .row_truncated      (row_truncated),
    .busy               ()
  );

  // Project into banks
  projection_datapath #(
    .FOOTPRINT_COLUMNS (F)
  ) datapath (
    .clock              (core_clk),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .direction          (direction),
    .step_valid         (step_valid),
    .step_data          (step_data),
    .step_last          (step_last),
    .step_column_first  (step_column_first),
    .step_column_weight (step_column_weight),
    .step_row_first     (step_row_first),
    .step_row_weight    (step_row_weight),
    .clear_write        (clear_write),
    .clear_word         (clear_word),
    .load_write         (load_write),
    .load_word          (load_word),
    .load_half          (load_half),
    .load_data          (load_data),
    .drain_read         (drain_read),
    .drain_word         (drain_word),
    .drain_half         (drain_half),
    .drain_clear        (drain_clear),
    .drain_valid        (drain_valid),
    .drain_data         (drain_data),
    .sum_valid          (sum_valid),
    .sum_data           (sum_data),
    .sum_last           (sum_last),
    .busy               (datapath_busy),
    .saturation         (datapath_saturation)
  );

  // Return running sums
  voxel_output output_port (
    .clock            (core_clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .direction        (direction),
    .step_valid       (step_valid),
    .sum_valid        (sum_valid),
    .sum_data         (sum_data),
    .sum_last         (sum_last),
    .credit_available (credit_available),
    .vout_tdata       (vout_tdata),
    .vout_tvalid      (vout_tvalid),
    .vout_tready      (vout_tready),
    .vout_tlast       (vout_tlast)
  );

  // Load and drain window
  window_port #(
    .FOOTPRINT_COLUMNS (F)
  ) window (
    .clock         (core_clk),
    .reset         (core_reset),
    .early_reset   (core_early_reset),
    .test_enable   (scan_en),
    .wload_tdata   (wload_tdata),
    .wload_tvalid  (wload_tvalid),
    .wload_tready  (wload_tready),
    .wload_tlast   (wload_tlast),
    .wdrain_tdata  (wdrain_tdata),
    .wdrain_tvalid (wdrain_tvalid),
    .wdrain_tready (wdrain_tready),
    .wdrain_tlast  (wdrain_tlast),
    .discard       (discard),
    .load_active   (load_active),
    .load_done     (load_done),
    .load_error    (load_error),
    .drain_active  (drain_active),
    .drain_done    (drain_done),
    .load_write    (load_write),
    .load_word     (load_word),
    .load_half     (load_half),
    .load_data     (load_data),
    .drain_read    (drain_read),
    .drain_word    (drain_word),
    .drain_half    (drain_half),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data)
  );

  // Tie scan outputs until insertion
  assign scan_out = 9'd0;

endmodule
