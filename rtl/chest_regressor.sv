// Regressor unit of one channel, which streams each update's regressor and sample to both lanes.
module chest_regressor (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,

  // SLOTS
  input  logic [1:0]       launch,                    // the lane's update begins in the next cycle
  input  logic [7:0]       slot_reference_address,    // reference word of sample n
  input  logic [7:0]       slot_sample_address,       // sample word of sample n
  input  logic             slot_first_symbol,
  input  logic [6:0]       slot_offset,               // n within the symbol

  // LANE DELAYS
  input  logic [1:0]       seed_tap_valid,            // a lane's delay is written in this cycle
  input  logic [1:0][47:0] tap_delays,

  // MEMORIES
  output logic             reference_read_request,
  output logic [7:0]       reference_read_address,
  input  logic [31:0]      reference_read_data,
  output logic             sample_read_request,
  output logic [7:0]       sample_read_address,
  input  logic [63:0]      sample_read_data,

  // LANES
  output logic [1:0]       update_begin,
  output logic [1:0]       regressor_valid,
  output logic [1:0][2:0]  regressor_index,
  output logic [1:0][31:0] regressor_data,
  output logic [1:0]       sample_valid,
  output logic [1:0][31:0] sample_data
);

  // DELAYS
  // Each copy loads one cycle after its lane's seed write, in the cycle in which the new delay
  // is first seen here. The first read address is formed from the copy before any launch, so
  // neither the slot nor a launch may gate it.
  logic [1:0]       delay_written;
  logic [1:0][47:0] delays;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      delay_written <= 2'd0;
    end else begin
      delay_written <= seed_tap_valid;
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_delays
    logic delay_clock;

    chest_clock_gate u_delay_gate (
      .clock       (clock),
      .enable      (delay_written[lane]),
      .scan_en     (scan_en),
      .gated_clock (delay_clock)
    );

    always_ff @(posedge delay_clock) begin
      delays[lane] <= tap_delays[lane];
    end
  end

  // FIRST READ
  // The address of x[0] is kept ready for both lanes, so that a launch only selects it and
  // the read goes out with update_begin.
  logic [1:0][7:0] first_address;
  logic [1:0]      first_zero;

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 2; lane++) begin
      first_address[lane] <= slot_reference_address - {2'd0, delays[lane][5:0]};
      first_zero[lane]    <= slot_first_symbol & (slot_offset < {1'b0, delays[lane][5:0]});
    end
  end

  // READ SEQUENCE
  // The slot is latched, because the scheduler moves on to the next slot after lane 1's launch.
  logic       sequence_active;
  logic       sequence_lane;
  logic [2:0] sequence_index;
  logic [7:0] sequence_base;
  logic       sequence_first;
  logic [6:0] sequence_offset;
  logic [5:0] sequence_delay;
  logic [7:0] sequence_address;
  logic       sequence_zero;
  logic       launched;

  assign launched         = launch != 2'd0;
  assign sequence_delay   = delays[sequence_lane][6 * sequence_index +: 6];
  assign sequence_address = sequence_base - {2'd0, sequence_delay};
  assign sequence_zero    = sequence_first & (sequence_offset < {1'b0, sequence_delay});

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sequence_active <= 1'b0;
      sequence_lane   <= 1'b0;
      sequence_index  <= 3'd0;
    end else if (launched) begin
      sequence_active <= 1'b1;
      sequence_lane   <= launch[1];
      sequence_index  <= 3'd1;
    end else if (sequence_active) begin
      sequence_active <= sequence_index != 3'd7;
      sequence_index  <= sequence_index + 3'd1;
    end
  end

  logic slot_clock;

  chest_clock_gate u_slot_gate (
    .clock       (clock),
    .enable      (launched),
    .scan_en     (scan_en),
    .gated_clock (slot_clock)
  );

  always_ff @(posedge slot_clock) begin
    sequence_base   <= slot_reference_address;
    sequence_first  <= slot_first_symbol;
    sequence_offset <= slot_offset;
  end

  // REFERENCE REQUEST
  // Where n - D[j] < 0 the word reads as zero and the memory is left to the stream.
  logic       request_valid;
  logic       request_zero;
  logic       request_lane;
  logic [2:0] request_index;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_zero  <= 1'b0;
    end else begin
      request_valid <= launched | sequence_active;
      request_zero  <= launched ? first_zero[launch[1]] : sequence_active & sequence_zero;
    end
  end

  always_ff @(posedge clock) begin
    request_lane           <= launched ? launch[1] : sequence_lane;
    request_index          <= launched ? 3'd0 : sequence_index;
    reference_read_address <= launched ? first_address[launch[1]] : sequence_address;
  end

  assign reference_read_request = request_valid & !request_zero;

  // REFERENCE DATA
  logic [3:0]  token_valid;
  logic [3:0]  token_zero;
  logic [3:0]  token_lane;
  logic [2:0]  token_index [4];
  logic [31:0] reference_word;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      token_valid <= 4'd0;
    end else begin
      token_valid <= {token_valid[2:0], request_valid};
    end
  end

  logic token_clock;

  chest_clock_gate u_token_gate (
    .clock       (clock),
    .enable      (request_valid | (|token_valid[2:0])),
    .scan_en     (scan_en),
    .gated_clock (token_clock)
  );

  always_ff @(posedge token_clock) begin
    token_zero     <= {token_zero[2:0], request_zero};
    token_lane     <= {token_lane[2:0], request_lane};
    token_index[0] <= request_index;
    token_index[1] <= token_index[0];
    token_index[2] <= token_index[1];
    token_index[3] <= token_index[2];
  end

  logic reference_clock;

  chest_clock_gate u_reference_gate (
    .clock       (clock),
    .enable      (token_valid[2]),
    .scan_en     (scan_en),
    .gated_clock (reference_clock)
  );

  always_ff @(posedge reference_clock) begin
    reference_word <= reference_read_data;
  end

  // SAMPLE REQUEST AND DATA
  // One read serves both lanes. Lane 1 takes the upper antenna word later, which holds
  // because the next slot's read comes only after lane 1 has launched.
  logic [1:0][3:0] begin_delay;
  logic [63:0]     sample_word;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update_begin        <= 2'd0;
      sample_read_request <= 1'b0;
      begin_delay         <= '0;
    end else begin
      update_begin        <= launch;
      sample_read_request <= launch[0];
      begin_delay[0]      <= {begin_delay[0][2:0], update_begin[0]};
      begin_delay[1]      <= {begin_delay[1][2:0], update_begin[1]};
    end
  end

  always_ff @(posedge clock) begin
    sample_read_address <= slot_sample_address;
  end

  logic sample_clock;

  chest_clock_gate u_sample_gate (
    .clock       (clock),
    .enable      (begin_delay[0][2]),
    .scan_en     (scan_en),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_word <= sample_read_data;
  end

  // LANE OUTPUTS
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic regressor_load;
    logic regressor_clock;
    logic sample_load;
    logic sample_output_clock;

    assign regressor_load = token_valid[3] & (token_lane[3] == 1'(lane));
    assign sample_load    = begin_delay[lane][3];

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        regressor_valid[lane] <= 1'b0;
        sample_valid[lane]    <= 1'b0;
      end else begin
        regressor_valid[lane] <= regressor_load;
        sample_valid[lane]    <= sample_load;
      end
    end

    chest_clock_gate u_regressor_gate (
      .clock       (clock),
      .enable      (regressor_load),
      .scan_en     (scan_en),
      .gated_clock (regressor_clock)
    );

    logic [2:0]  index_value;
    logic [31:0] data_value;

    always_ff @(posedge regressor_clock) begin
      index_value <= token_index[3];
      data_value  <= token_zero[3] ? 32'd0 : reference_word;
    end

    assign regressor_index[lane] = index_value;
    assign regressor_data[lane]  = data_value;

    chest_clock_gate u_sample_output_gate (
      .clock       (clock),
      .enable      (sample_load),
      .scan_en     (scan_en),
      .gated_clock (sample_output_clock)
    );

    logic [31:0] sample_value;

    always_ff @(posedge sample_output_clock) begin
      sample_value <= sample_word[32 * lane +: 32];
    end

    assign sample_data[lane] = sample_value;
  end

endmodule
