// Backprojection sum
module backprojection_sum #(
  parameter int FOOTPRINT_COLUMNS = 4
) (
  input  logic                              clock,
  input  logic                              reset,
  input  logic                              test_enable,

  input  logic                              running_valid,
  input  logic [31:0]                       running_sum,
  input  logic                              running_last,
  input  logic [2*FOOTPRINT_COLUMNS*24-1:0] products,

  output logic                              sum_valid,
  output logic [31:0]                       sum_data,
  output logic                              sum_last,
  output logic                              busy,
  output logic                              saturation_flag
);

  localparam int F = FOOTPRINT_COLUMNS;
  localparam int PAIRS = (F + 1) / 2;

  // Stage 5 of the delay lines up with the product registers, and stages 6 to 8 with the adders below.
  localparam int DELAY = 8;
  localparam int PRODUCT_STAGE = 5;

  logic [DELAY:0] stage_valid;
  logic [32:0]    delayed_running [0:DELAY];

  logic signed [24:0] group_sum [0:F-1];
  logic signed [25:0] pair_sum [0:PAIRS-1];
  logic signed [27:0] total;
  logic signed [27:0] total_next;
  logic signed [32:0] result;
  logic               overflow;
  logic [31:0]        limit;
  logic [31:0]        saturated;
  logic               group_clock;
  logic               pair_clock;
  logic               total_clock;
  logic               sum_clock;

  // Delay the running sum
  assign stage_valid[0] = running_valid;
  assign delayed_running[0] = {running_last, running_sum};

  for (genvar stage = 1; stage <= DELAY; stage++) begin : delay_stage
    logic        delay_clock;
    logic        valid;
    logic [32:0] held;

    always_ff @(posedge clock) begin
      if (reset)
        valid <= 1'b0;
      else
        valid <= stage_valid[stage-1];
    end

    clock_gate delay_gate (
      .clock       (clock),
      .enable      (stage_valid[stage-1] | reset),
      .test_enable (test_enable),
      .gated_clock (delay_clock)
    );

    always_ff @(posedge delay_clock) begin
      held <= delayed_running[stage-1];
    end

    assign stage_valid[stage] = valid;
    assign delayed_running[stage] = held;
  end

  // Add the two banks of each group
  clock_gate group_gate (
    .clock       (clock),
    .enable      (stage_valid[PRODUCT_STAGE] | reset),
    .test_enable (test_enable),
    .gated_clock (group_clock)
  );

  for (genvar group = 0; group < F; group++) begin : group_adder
    logic signed [23:0] even_product;
    logic signed [23:0] odd_product;

    assign even_product = products[48*group +: 24];
    assign odd_product = products[48*group+24 +: 24];

    always_ff @(posedge group_clock) begin
      group_sum[group] <= 25'(even_product) + 25'(odd_product);
    end
  end

  // Add pairs of groups
  clock_gate pair_gate (
    .clock       (clock),
    .enable      (stage_valid[PRODUCT_STAGE+1] | reset),
    .test_enable (test_enable),
    .gated_clock (pair_clock)
  );

  for (genvar pair = 0; pair < PAIRS; pair++) begin : pair_adder
    if (2 * pair + 1 < F) begin : two_groups
      always_ff @(posedge pair_clock) begin
        pair_sum[pair] <= 26'(group_sum[2*pair]) + 26'(group_sum[2*pair+1]);
      end
    end else begin : one_group
      always_ff @(posedge pair_clock) begin
        pair_sum[pair] <= 26'(group_sum[2*pair]);
      end
    end
  end

  // Add the pair sums
  always_comb begin
    total_next = '0;
    for (int pair = 0; pair < PAIRS; pair++)
      total_next = total_next + 28'(pair_sum[pair]);
  end

  clock_gate total_gate (
    .clock       (clock),
    .enable      (stage_valid[PRODUCT_STAGE+2] | reset),
    .test_enable (test_enable),
    .gated_clock (total_clock)
  );

  always_ff @(posedge total_clock) begin
    total <= total_next;
  end

  // Add the running sum and saturate
  assign result = 33'(signed'(delayed_running[DELAY][31:0])) + 33'(total);

  assign overflow = result[32] != result[31];
  assign limit = result[32] ? 32'h8000_0000 : 32'h7fff_ffff;
  assign saturated = overflow ? limit : result[31:0];

  always_ff @(posedge clock) begin
    if (reset)
      sum_valid <= 1'b0;
    else
      sum_valid <= stage_valid[DELAY];
  end

  clock_gate sum_gate (
    .clock       (clock),
    .enable      (stage_valid[DELAY] | reset),
    .test_enable (test_enable),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_data <= saturated;
    sum_last <= delayed_running[DELAY][32];
  end

  // Flag a clipped running sum
  always_ff @(posedge clock) begin
    if (reset)
      saturation_flag <= 1'b0;
    else
      saturation_flag <= stage_valid[DELAY] & overflow;
  end

  assign busy = (|stage_valid) | sum_valid;

endmodule
