// Accumulation bank
module accumulation_bank (
  input  logic        clock,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        direction,

  input  logic        cell_valid,
  input  logic [6:0]  cell_word,
  input  logic        cell_half,
  input  logic [23:0] product,

  input  logic        clear_write,
  input  logic [6:0]  clear_word,
  input  logic        load_write,
  input  logic [6:0]  load_word,
  input  logic        load_half,
  input  logic [31:0] load_data,
  input  logic        drain_read,
  input  logic [6:0]  drain_word,
  input  logic        drain_half,
  input  logic        drain_clear,
  output logic        drain_valid,
  output logic [31:0] drain_data,

  output logic        memory_read_enable,
  output logic [6:0]  memory_read_address,
  input  logic [63:0] memory_read_data,
  output logic        memory_write_enable,
  output logic [6:0]  memory_write_address,
  output logic [63:0] memory_write_data,
  output logic [63:0] memory_write_mask,

  output logic        busy,
  output logic        saturation_flag
);

  logic        read_update;
  logic        read_drain;
  logic        read_clear;
  logic [6:0]  read_address;
  logic        read_half;
  logic        read_clock;

  logic        word_update;
  logic        word_drain;
  logic        word_clear;
  logic [63:0] read_word;
  logic [6:0]  word_address;
  logic        word_half;
  logic        word_clock;

  logic [63:0] forwarded_word;
  logic        previous_match;

  logic        accumulator_update;
  logic        accumulator_clear;
  logic [63:0] accumulator;
  logic        forward_previous;
  logic [6:0]  accumulator_address;
  logic        accumulator_half;
  logic        accumulator_clock;
  logic        address_clock;
  logic        drain_clock;

  logic [63:0] source_word;
  logic [31:0] source;
  logic [32:0] sum;
  logic        overflow;
  logic [31:0] limit;
  logic [31:0] saturated;
  logic [63:0] updated_word;

  logic        write_update;
  logic        write_enable;
  logic        write_request;
  logic        partial_write;
  logic        partial_half;
  logic [63:0] write_data;
  logic [6:0]  write_address;
  logic        write_mask_low;
  logic        write_mask_high;
  logic        write_clock;

  logic        older_valid;
  logic [63:0] older_word;
  logic [6:0]  older_address;
  logic        older_clock;
  logic        oldest_valid;
  logic [63:0] oldest_word;
  logic [6:0]  oldest_address;
  logic        oldest_clock;

  // Select the macro read port
  assign memory_read_enable = cell_valid | drain_read;
  assign memory_read_address = drain_read ? drain_word : cell_word;

  // Register the read request
  always_ff @(posedge clock) begin
    if (reset) begin
      read_update <= 1'b0;
      read_drain <= 1'b0;
      read_clear <= 1'b0;
    end else begin
      read_update <= cell_valid & ~direction;
      read_drain <= drain_read;
      read_clear <= drain_read & drain_clear;
    end
  end

  clock_gate read_gate (
    .clock       (clock),
    .enable      ((cell_valid & ~direction) | drain_read | reset),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_address <= memory_read_address;
    read_half <= drain_read ? drain_half : cell_half;
  end

  // Register the read word at the macro pins
  always_ff @(posedge clock) begin
    if (reset) begin
      word_update <= 1'b0;
      word_drain <= 1'b0;
      word_clear <= 1'b0;
    end else begin
      word_update <= read_update;
      word_drain <= read_drain;
      word_clear <= read_clear;
    end
  end

  clock_gate word_gate (
    .clock       (clock),
    .enable      (read_update | read_drain | reset),
    .test_enable (test_enable),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    read_word <= memory_read_data;
    word_address <= read_address;
    word_half <= read_half;
  end

  // Forward the newest older write of the same word. The write of the fourth voxel back enters the
  // macro at the read edge and makes the read word unknown, so it must come from this chain.
  always_comb begin
    if (write_update && write_address == word_address)
      forwarded_word = write_data;
    else if (older_valid && older_address == word_address)
      forwarded_word = older_word;
    else if (oldest_valid && oldest_address == word_address)
      forwarded_word = oldest_word;
    else
      forwarded_word = read_word;
  end

  // Match the voxel one ahead
  assign previous_match = accumulator_update && accumulator_address == word_address;

  // Register the accumulator
  always_ff @(posedge clock) begin
    if (reset) begin
      accumulator_update <= 1'b0;
      accumulator_clear <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      accumulator_update <= word_update;
      accumulator_clear <= word_clear;
      drain_valid <= word_drain;
    end
  end

  clock_gate accumulator_gate (
    .clock       (clock),
    .enable      (word_update | reset),
    .test_enable (test_enable),
    .gated_clock (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    accumulator <= forwarded_word;
    forward_previous <= previous_match;
  end

  clock_gate address_gate (
    .clock       (clock),
    .enable      (word_update | word_clear | reset),
    .test_enable (test_enable),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock) begin
    accumulator_address <= word_address;
    accumulator_half <= word_half;
  end

  // Select the drained half
  clock_gate drain_gate (
    .clock       (clock),
    .enable      (word_drain | reset),
    .test_enable (test_enable),
    .gated_clock (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    drain_data <= word_half ? read_word[63:32] : read_word[31:0];
  end

  // Take the previous result when it wrote the same word
  assign source_word = forward_previous ? write_data : accumulator;
  assign source = accumulator_half ? source_word[63:32] : source_word[31:0];

  // Add and saturate
  assign sum = {source[31], source} + {{9{product[23]}}, product};

  assign overflow = sum[32] != sum[31];
  assign limit = sum[32] ? 32'h8000_0000 : 32'h7fff_ffff;
  assign saturated = overflow ? limit : sum[31:0];

  // Keep the other half of the word
  assign updated_word = accumulator_half ? {saturated, source_word[31:0]} : {source_word[63:32], saturated};

  // Register the write
  assign write_request = accumulator_update | accumulator_clear | load_write | clear_write;
  assign partial_write = accumulator_clear | load_write;
  assign partial_half = accumulator_clear ? accumulator_half : load_half;

  always_ff @(posedge clock) begin
    if (reset) begin
      write_enable <= 1'b0;
      write_update <= 1'b0;
    end else begin
      write_enable <= write_request;
      write_update <= accumulator_update;
    end
  end

  clock_gate write_gate (
    .clock       (clock),
    .enable      (write_request | reset),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (accumulator_update)
      write_data <= updated_word;
    else if (load_write)
      write_data <= {load_data, load_data};
    else
      write_data <= '0;

    if (accumulator_update || accumulator_clear)
      write_address <= accumulator_address;
    else if (load_write)
      write_address <= load_word;
    else
      write_address <= clear_word;

    write_mask_low <= ~partial_write | ~partial_half;
    write_mask_high <= ~partial_write | partial_half;
  end

  // Flag a clipped update
  always_ff @(posedge clock) begin
    if (reset)
      saturation_flag <= 1'b0;
    else
      saturation_flag <= accumulator_update & overflow;
  end

  // Drive the macro write port
  assign memory_write_enable = write_enable;
  assign memory_write_address = write_address;
  assign memory_write_data = write_data;
  assign memory_write_mask = {{32{write_mask_high}}, {32{write_mask_low}}};

  // Keep the two writes before the write stage
  always_ff @(posedge clock) begin
    if (reset) begin
      older_valid <= 1'b0;
      oldest_valid <= 1'b0;
    end else begin
      older_valid <= write_update;
      oldest_valid <= older_valid;
    end
  end

  clock_gate older_gate (
    .clock       (clock),
    .enable      (write_update | reset),
    .test_enable (test_enable),
    .gated_clock (older_clock)
  );

  always_ff @(posedge older_clock) begin
    older_word <= write_data;
    older_address <= write_address;
  end

  clock_gate oldest_gate (
    .clock       (clock),
    .enable      (older_valid | reset),
    .test_enable (test_enable),
    .gated_clock (oldest_clock)
  );

  always_ff @(posedge oldest_clock) begin
    oldest_word <= older_word;
    oldest_address <= older_address;
  end

  // Report work in flight
  assign busy = read_update | read_drain | word_update | word_drain | accumulator_update | accumulator_clear
              | drain_valid | write_enable;

endmodule
