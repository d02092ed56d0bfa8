// Seeding unit of one channel, which picks the eight strongest taps of each antenna and loads the lanes.
module chest_seed (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // PREAMBLE WORDS
  input  logic        preamble_valid,
  input  logic        preamble_first,
  input  logic [6:0]  preamble_index,
  input  logic [31:0] preamble_data,
  output logic [2:0]  preamble_count,

  // SCHEDULER
  input  logic        keep,                // the held preamble still has to be loaded
  input  logic        go,                  // load the lanes from the held preamble
  output logic        ranked,
  output logic        busy,

  // CONFIGURATION IN FORCE
  input  logic [15:0] config_lambda,
  input  logic [14:0] config_diag_mantissa,
  input  logic [7:0]  config_diag_exponent,

  // LANES
  output logic        seed_start,
  output logic [15:0] seed_lambda,
  output logic [14:0] seed_diag_mantissa,
  output logic [7:0]  seed_diag_exponent,
  output logic [1:0]  seed_tap_valid,      // by antenna
  output logic [2:0]  seed_tap_index,
  output logic [5:0]  seed_tap_delay,
  output logic [31:0] seed_tap_gain,

  // TAP STATE MEMORY, ALWAYS GRANTED
  output logic        memory_request,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic [31:0] memory_write_data,
  input  logic [31:0] memory_read_data
);

  // INPUT QUEUE
  // Preamble words arrive over a long path and wait here while a paired preamble is still held.
  logic [39:0] queue_data [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic        queue_pop;
  logic        head_first;
  logic [6:0]  head_index;
  logic [31:0] head_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      preamble_count <= 3'd0;
      queue_head     <= 2'd0;
      queue_tail     <= 2'd0;
    end else begin
      preamble_count <= preamble_count + {2'd0, preamble_valid} - {2'd0, queue_pop};
      queue_head     <= queue_head + {1'b0, queue_pop};
      queue_tail     <= queue_tail + {1'b0, preamble_valid};
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_clock;
    logic [39:0] entry_data;

    chest_clock_gate u_gate (
      .clock       (clock),
      .enable      (preamble_valid & (queue_tail == 2'(entry))),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= {preamble_first, preamble_index, preamble_data};
    end

    assign queue_data[entry] = entry_data;
  end

  assign head_first = queue_data[queue_head][39];
  assign head_index = queue_data[queue_head][38:32];
  assign head_data  = queue_data[queue_head][31:0];

  // STORING
  // A new packet may start once the ranking of the last one has drained, and not while
  // that one is held for a paired packet.
  logic complete;
  logic loading;
  logic pipeline_empty;
  logic start_allowed;

  assign start_allowed = pipeline_empty & !(complete & keep);
  assign queue_pop     = (preamble_count != 3'd0) & !loading & (!head_first | start_allowed);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      complete <= 1'b0;
    end else if (go | (queue_pop & head_first)) begin
      complete <= 1'b0;
    end else if (queue_pop & (head_index == 7'd127)) begin
      complete <= 1'b1;
    end
  end

  // POWER
  // Each square is split into 8x8 products, so that no multiplier spans a whole cycle.
  logic        stage1_valid;
  logic        stage1_start;
  logic        stage1_last;
  logic        stage1_antenna;
  logic [5:0]  stage1_delay;
  logic [31:0] stage1_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= queue_pop;
    end
  end

  logic stage1_clock;

  chest_clock_gate u_stage1_gate (
    .clock       (clock),
    .enable      (queue_pop),
    .scan_en     (scan_en),
    .gated_clock (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_start   <= head_index[5:0] == 6'd0;
    stage1_last    <= head_index[5:0] == 6'd63;
    stage1_antenna <= head_index[6];
    stage1_delay   <= head_index[5:0];
    stage1_data    <= head_data;
  end

  logic signed [7:0]  real_high;
  logic        [7:0]  real_low;
  logic signed [7:0]  imag_high;
  logic        [7:0]  imag_low;

  assign real_high = stage1_data[15:8];
  assign real_low  = stage1_data[7:0];
  assign imag_high = stage1_data[31:24];
  assign imag_low  = stage1_data[23:16];

  logic               stage2_valid;
  logic               stage2_start;
  logic               stage2_last;
  logic               stage2_antenna;
  logic [5:0]         stage2_delay;
  logic signed [15:0] real_high_square;
  logic signed [16:0] real_cross;
  logic        [15:0] real_low_square;
  logic signed [15:0] imag_high_square;
  logic signed [16:0] imag_cross;
  logic        [15:0] imag_low_square;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  logic stage2_clock;

  chest_clock_gate u_stage2_gate (
    .clock       (clock),
    .enable      (stage1_valid),
    .scan_en     (scan_en),
    .gated_clock (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_start     <= stage1_start;
    stage2_last      <= stage1_last;
    stage2_antenna   <= stage1_antenna;
    stage2_delay     <= stage1_delay;
    real_high_square <= real_high * real_high;
    real_cross       <= real_high * signed'({1'b0, real_low});
    real_low_square  <= real_low * real_low;
    imag_high_square <= imag_high * imag_high;
    imag_cross       <= imag_high * signed'({1'b0, imag_low});
    imag_low_square  <= imag_low * imag_low;
  end

  logic signed [33:0] power_sum;

  assign power_sum = ((34'(real_high_square) + 34'(imag_high_square)) <<< 16)
                   + ((34'(real_cross) + 34'(imag_cross)) <<< 9)
                   + 34'(signed'({1'b0, real_low_square}))
                   + 34'(signed'({1'b0, imag_low_square}));

  logic        stage3_valid;
  logic        stage3_start;
  logic        stage3_last;
  logic        stage3_antenna;
  logic [5:0]  stage3_delay;
  logic [31:0] stage3_power;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  logic stage3_clock;

  chest_clock_gate u_stage3_gate (
    .clock       (clock),
    .enable      (stage2_valid),
    .scan_en     (scan_en),
    .gated_clock (stage3_clock)
  );

  always_ff @(posedge stage3_clock) begin
    stage3_start   <= stage2_start;
    stage3_last    <= stage2_last;
    stage3_antenna <= stage2_antenna;
    stage3_delay   <= stage2_delay;
    stage3_power   <= power_sum[31:0];
  end

  // RANKING
  // The list is sorted by decreasing power. Delays arrive in increasing order, so a tap
  // that only equals an entry stays below it.
  logic [7:0]  list_valid;
  logic [31:0] list_power [8];
  logic [5:0]  list_delay [8];
  logic [7:0]  greater;
  logic [7:0]  list_valid_next;
  logic [31:0] list_power_next [8];
  logic [5:0]  list_delay_next [8];

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      greater[entry] = !list_valid[entry] | (stage3_power > list_power[entry]);
    end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      if (stage3_start) begin
        list_valid_next[entry] = entry == 0;
        list_power_next[entry] = stage3_power;
        list_delay_next[entry] = stage3_delay;
      end else if (greater[entry] & ((entry == 0) || !greater[entry == 0 ? 0 : entry - 1])) begin
        list_valid_next[entry] = 1'b1;
        list_power_next[entry] = stage3_power;
        list_delay_next[entry] = stage3_delay;
      end else if (greater[entry]) begin
        list_valid_next[entry] = list_valid[entry == 0 ? 0 : entry - 1];
        list_power_next[entry] = list_power[entry == 0 ? 0 : entry - 1];
        list_delay_next[entry] = list_delay[entry == 0 ? 0 : entry - 1];
      end else begin
        list_valid_next[entry] = list_valid[entry];
        list_power_next[entry] = list_power[entry];
        list_delay_next[entry] = list_delay[entry];
      end
    end
  end

  logic list_clock;

  chest_clock_gate u_list_gate (
    .clock       (clock),
    .enable      (stage3_valid),
    .scan_en     (scan_en),
    .gated_clock (list_clock)
  );

  always_ff @(posedge list_clock or negedge reset_n) begin
    if (!reset_n) begin
      list_valid <= 8'd0;
    end else begin
      list_valid <= list_valid_next;
    end
  end

  always_ff @(posedge list_clock) begin
    for (int entry = 0; entry < 8; entry++) begin
      list_power[entry] <= list_power_next[entry];
      list_delay[entry] <= list_delay_next[entry];
    end
  end

  // SELECTION MASKS
  logic        finish_pending;
  logic        finish_antenna;
  logic [63:0] selection;
  logic [63:0] mask [2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      finish_pending <= 1'b0;
      finish_antenna <= 1'b0;
    end else begin
      finish_pending <= stage3_valid & stage3_last;
      finish_antenna <= stage3_antenna;
    end
  end

  always_comb begin
    selection = 64'd0;
    for (int entry = 0; entry < 8; entry++) begin
      if (list_valid[entry]) begin
        selection[list_delay[entry]] = 1'b1;
      end
    end
  end

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_mask
    logic        mask_clock;
    logic [63:0] mask_data;

    chest_clock_gate u_gate (
      .clock       (clock),
      .enable      (finish_pending & (finish_antenna == 1'(antenna))),
      .scan_en     (scan_en),
      .gated_clock (mask_clock)
    );

    always_ff @(posedge mask_clock) begin
      mask_data <= selection;
    end

    assign mask[antenna] = mask_data;
  end

  assign pipeline_empty = !(stage1_valid | stage2_valid | stage3_valid | finish_pending);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ranked <= 1'b0;
    end else if (go | (queue_pop & head_first)) begin
      ranked <= 1'b0;
    end else if (finish_pending & finish_antenna) begin
      ranked <= 1'b1;
    end
  end

  // LOADING
  // Taps go to each lane in increasing delay, so the mask is read from its lowest set bit.
  logic        issuing;
  logic [3:0]  load_count;
  logic [63:0] working;
  logic [5:0]  lowest;
  logic [2:0]  token_valid;
  logic [2:0]  token_antenna;
  logic [2:0]  token_index [3];
  logic [5:0]  token_delay [3];
  logic        token_last;

  assign token_last = token_antenna[2] & (token_index[2] == 3'd7);

  always_comb begin
    lowest = 6'd0;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      if (working[bit_index]) begin
        lowest = 6'(bit_index);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      loading    <= 1'b0;
      issuing    <= 1'b0;
      load_count <= 4'd0;
      seed_start <= 1'b0;
    end else begin
      seed_start <= go;
      if (go) begin
        loading    <= 1'b1;
        issuing    <= 1'b1;
        load_count <= 4'd0;
      end else if (issuing) begin
        issuing    <= load_count != 4'd15;
        load_count <= load_count + 4'd1;
      end else if (token_valid[2] & token_last) begin
        loading    <= 1'b0;
      end
    end
  end

  logic working_clock;

  chest_clock_gate u_working_gate (
    .clock       (clock),
    .enable      (go | issuing),
    .scan_en     (scan_en),
    .gated_clock (working_clock)
  );

  always_ff @(posedge working_clock) begin
    if (go) begin
      working <= mask[0];
    end else if (load_count == 4'd7) begin
      working <= mask[1];
    end else begin
      working <= working & (working - 64'd1);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      token_valid <= 3'd0;
    end else begin
      token_valid <= {token_valid[1:0], issuing};
    end
  end

  logic token_clock;

  chest_clock_gate u_token_gate (
    .clock       (clock),
    .enable      (issuing | token_valid[0] | token_valid[1]),
    .scan_en     (scan_en),
    .gated_clock (token_clock)
  );

  always_ff @(posedge token_clock) begin
    token_antenna  <= {token_antenna[1:0], load_count[3]};
    token_index[0] <= load_count[2:0];
    token_index[1] <= token_index[0];
    token_index[2] <= token_index[1];
    token_delay[0] <= lowest;
    token_delay[1] <= token_delay[0];
    token_delay[2] <= token_delay[1];
  end

  assign busy = loading;

  // LANE OUTPUTS
  logic config_clock;

  chest_clock_gate u_config_gate (
    .clock       (clock),
    .enable      (go),
    .scan_en     (scan_en),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock) begin
    seed_lambda        <= config_lambda;
    seed_diag_mantissa <= config_diag_mantissa;
    seed_diag_exponent <= config_diag_exponent;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      seed_tap_valid <= 2'd0;
    end else begin
      seed_tap_valid <= {token_valid[2] & token_antenna[2], token_valid[2] & !token_antenna[2]};
    end
  end

  logic tap_clock;

  chest_clock_gate u_tap_gate (
    .clock       (clock),
    .enable      (token_valid[2]),
    .scan_en     (scan_en),
    .gated_clock (tap_clock)
  );

  always_ff @(posedge tap_clock) begin
    seed_tap_index <= token_index[2];
    seed_tap_delay <= token_delay[2];
    seed_tap_gain  <= memory_read_data;
  end

  // MEMORY PORT
  assign memory_request    = queue_pop | issuing;
  assign memory_write      = !issuing;
  assign memory_address    = issuing ? {1'b0, load_count[3], lowest} : {1'b0, head_index};
  assign memory_write_data = head_data;

endmodule
