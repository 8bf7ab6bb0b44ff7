// Projection datapath
module projection_datapath #(
  parameter int FOOTPRINT_COLUMNS = 4
) (
  input  logic                              clock,
  input  logic                              reset,
  input  logic                              test_enable,
  input  logic                              direction,

  input  logic                              step_valid,
  input  logic [31:0]                       step_data,
  input  logic                              step_last,
  input  logic [6:0]                        step_column_first,
  input  logic [FOOTPRINT_COLUMNS*12-1:0]   step_column_weight,
  input  logic [7:0]                        step_row_first,
  input  logic [23:0]                       step_row_weight,

  input  logic                              clear_write,
  input  logic [6:0]                        clear_word,

  input  logic [2*FOOTPRINT_COLUMNS-1:0]    load_write,
  input  logic [2*FOOTPRINT_COLUMNS*7-1:0]  load_word,
  input  logic [2*FOOTPRINT_COLUMNS-1:0]    load_half,
  input  logic [2*FOOTPRINT_COLUMNS*32-1:0] load_data,

  input  logic [2*FOOTPRINT_COLUMNS-1:0]    drain_read,
  input  logic [2*FOOTPRINT_COLUMNS*7-1:0]  drain_word,
  input  logic [2*FOOTPRINT_COLUMNS-1:0]    drain_half,
  input  logic                              drain_clear,
  output logic [2*FOOTPRINT_COLUMNS-1:0]    drain_valid,
  output logic [2*FOOTPRINT_COLUMNS*32-1:0] drain_data,

  output logic                              sum_valid,
  output logic [31:0]                       sum_data,
  output logic                              sum_last,

  output logic                              busy,
  output logic                              saturation
);

  localparam int F = FOOTPRINT_COLUMNS;
  localparam int BANKS = 2 * F;

  logic [F-1:0]       group_valid;
  logic [F*7-1:0]     group_column_first;
  logic [F*F*12-1:0]  group_column_weight;
  logic [F*8-1:0]     group_row_first;
  logic [F*24-1:0]    group_row_weight;
  logic [F*16-1:0]    group_voxel;

  logic               running_valid;
  logic [31:0]        running_sum;
  logic               running_last;

  logic [BANKS*24-1:0] products;
  logic [BANKS-1:0]   lane_busy;
  logic [BANKS-1:0]   bank_busy;
  logic               broadcast_busy;
  logic               sum_busy;
  logic [BANKS-1:0]   bank_saturation;
  logic [F-1:0]       group_saturation;
  logic               sum_saturation;
  logic               east_saturation;

  // Broadcast the step
  weight_broadcast #(
    .FOOTPRINT_COLUMNS (F)
  ) broadcast (
    .clock               (clock),
    .reset               (reset),
    .test_enable         (test_enable),
    .direction           (direction),
    .step_valid          (step_valid),
    .step_data           (step_data),
    .step_last           (step_last),
    .step_column_first   (step_column_first),
    .step_column_weight  (step_column_weight),
    .step_row_first      (step_row_first),
    .step_row_weight     (step_row_weight),
    .group_valid         (group_valid),
    .group_column_first  (group_column_first),
    .group_column_weight (group_column_weight),
    .group_row_first     (group_row_first),
    .group_row_weight    (group_row_weight),
    .group_voxel         (group_voxel),
    .running_valid       (running_valid),
    .running_sum         (running_sum),
    .running_last        (running_last),
    .busy                (broadcast_busy)
  );

  // Build the bank slices
  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_slice
    localparam int GROUP = bank / 2;

    logic        cell_valid;
    logic [6:0]  cell_word;
    logic        cell_half;
    logic [23:0] product;
    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] read_data;
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    product_lane #(
      .FOOTPRINT_COLUMNS (F),
      .COLUMN_CLASS      (GROUP),
      .ROW_PARITY        (bank % 2)
    ) lane (
      .clock               (clock),
      .reset               (reset),
      .test_enable         (test_enable),
      .direction           (direction),
      .group_valid         (group_valid[GROUP]),
      .group_column_first  (group_column_first[7*GROUP +: 7]),
      .group_column_weight (group_column_weight[F*12*GROUP +: F*12]),
      .group_row_first     (group_row_first[8*GROUP +: 8]),
      .group_row_weight    (group_row_weight[24*GROUP +: 24]),
      .group_voxel         (group_voxel[16*GROUP +: 16]),
      .read_data           (read_data),
      .cell_valid          (cell_valid),
      .cell_word           (cell_word),
      .cell_half           (cell_half),
      .product             (product),
      .busy                (lane_busy[bank])
    );

    accumulation_bank accumulation (
      .clock                (clock),
      .reset                (reset),
      .test_enable          (test_enable),
      .direction            (direction),
      .cell_valid           (cell_valid),
      .cell_word            (cell_word),
      .cell_half            (cell_half),
      .product              (product),
      .clear_write          (clear_write),
      .clear_word           (clear_word),
      .load_write           (load_write[bank]),
      .load_word            (load_word[7*bank +: 7]),
      .load_half            (load_half[bank]),
      .load_data            (load_data[32*bank +: 32]),
      .drain_read           (drain_read[bank]),
      .drain_word           (drain_word[7*bank +: 7]),
      .drain_half           (drain_half[bank]),
      .drain_clear          (drain_clear),
      .drain_valid          (drain_valid[bank]),
      .drain_data           (drain_data[32*bank +: 32]),
      .memory_read_enable   (read_enable),
      .memory_read_address  (read_address),
      .memory_read_data     (read_data),
      .memory_write_enable  (write_enable),
      .memory_write_address (write_address),
      .memory_write_data    (write_data),
      .memory_write_mask    (write_mask),
      .busy                 (bank_busy[bank]),
      .saturation_flag      (bank_saturation[bank])
    );

    bank_memory memory (
      .clock         (clock),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );

    assign products[24*bank +: 24] = product;
  end

  // Sum the products for backprojection
  backprojection_sum #(
    .FOOTPRINT_COLUMNS (F)
  ) sum (
    .clock         (clock),
    .reset         (reset),
    .test_enable   (test_enable),
    .running_valid (running_valid),
    .running_sum   (running_sum),
    .running_last  (running_last),
    .products      (products),
    .sum_valid     (sum_valid),
    .sum_data      (sum_data),
    .sum_last      (sum_last),
    .busy          (sum_busy),
    .saturation_flag (sum_saturation)
  );

  // Combine the flags of each bank group
  for (genvar group = 0; group < F; group++) begin : saturation_group
    assign group_saturation[group] = bank_saturation[2*group] | bank_saturation[2*group+1];
  end

  // Register the east half's flags and the sum's flag near the centre
  // The west half reaches the sequencer within the cycle, so each flag path spans at most half the strip.
  always_ff @(posedge clock) begin
    if (reset)
      east_saturation <= 1'b0;
    else
      east_saturation <= (|group_saturation[F-1:F/2]) | sum_saturation;
  end

  assign saturation = (|group_saturation[F/2-1:0]) | east_saturation;

  // Register the busy flag
  // The step itself is included, so busy rises in the cycle after the step and never leaves a gap.
  always_ff @(posedge clock) begin
    if (reset)
      busy <= 1'b0;
    else
      busy <= step_valid | broadcast_busy | sum_busy | (|lane_busy) | (|bank_busy);
  end

endmodule
