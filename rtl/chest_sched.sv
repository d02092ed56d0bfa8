// Symbol scheduler of one channel, which pairs the packets and issues the update slots.
module chest_sched #(
  parameter int COLUMNS = 2
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,

  // SAMPLE EVENTS
  input  logic             sample_event,
  input  logic             sample_first,
  input  logic [7:0]       sample_address,

  // REFERENCE EVENTS
  input  logic             word_first,
  input  logic             word_cut_preamble,
  input  logic             word_sample,
  input  logic             word_sample_zero,
  input  logic             waiting_sample_zero,
  input  logic [7:0]       reference_address,
  output logic             sample_keep,
  output logic             protect_valid,
  output logic [7:0]       protect_address,

  // SEEDING
  output logic             seed_keep,
  output logic             seed_go,
  input  logic             seed_ranked,
  input  logic             seed_busy,

  // LANES
  input  logic [1:0]       lane_idle,
  input  logic [1:0]       update_done,
  input  logic [1:0][7:0]  update_cycles,
  input  logic [1:0]       update_saturated,
  output logic             snapshot_take,
  input  logic [1:0]       config_hold,
  output logic [1:0]       lane_held,

  // REGRESSOR
  output logic [1:0]       launch,
  output logic [7:0]       slot_reference_address,
  output logic [7:0]       slot_sample_address,
  output logic             slot_first_symbol,
  output logic [6:0]       slot_offset,

  // OUTPUT UNIT
  input  logic             bank_available,
  input  logic             copy_idle,
  input  logic             symbol_sent,

  // STATUS
  input  logic             stats_clear,
  output logic [31:0]      count,
  output logic [1:0][23:0] lane_status
);

  localparam logic [3:0] LAST_SLOT      = (COLUMNS == 1) ? 4'd6 : 4'd11;
  localparam logic [6:0] SLOT_STEP      = (COLUMNS == 1) ? 7'd11 : 7'd6;
  localparam logic [6:0] FIRST_OFFSET   = 7'd4;
  localparam logic [7:0] SYMBOL         = 8'd80;
  localparam logic [7:0] HISTORY        = 8'd63;
  localparam logic [7:0] PAIRING_LIMIT  = 8'd200;
  localparam logic [23:0] LATE_LIMIT    = 24'd200;
  localparam logic [23:0] COUNT_MAXIMUM = 24'hFFFFFF;
  localparam logic [23:0] MINUS_SYMBOL  = 24'hFFFFB0;    // -80

  // ---------------------------------------------------------------------------
  // CURRENT SAMPLE PACKET
  // ---------------------------------------------------------------------------

  logic [7:0] rx_count;          // samples of the current packet, 0 before the first, saturating
  logic [6:0] rx_phase;          // samples of the current packet modulo 80
  logic [7:0] rx_base;
  logic       rx_partial;

  // A first flag that cuts a symbol of the sample stream counts as a partial symbol.
  assign rx_partial = sample_event & sample_first & (rx_phase != 7'd0);

  logic rx_count_clock;

  chest_clock_gate u_rx_count_gate (
    .clock       (clock),
    .enable      (sample_event),
    .scan_en     (scan_en),
    .gated_clock (rx_count_clock)
  );

  always_ff @(posedge rx_count_clock or negedge reset_n) begin
    if (!reset_n) begin
      rx_count <= 8'd0;
      rx_phase <= 7'd0;
    end else if (sample_first) begin
      rx_count <= 8'd1;
      rx_phase <= 7'd1;
    end else begin
      rx_count <= rx_count + {7'd0, rx_count != 8'hFF};
      rx_phase <= (rx_phase == 7'd79) ? 7'd0 : rx_phase + 7'd1;
    end
  end

  logic rx_base_clock;

  chest_clock_gate u_rx_base_gate (
    .clock       (clock),
    .enable      (sample_event & sample_first),
    .scan_en     (scan_en),
    .gated_clock (rx_base_clock)
  );

  always_ff @(posedge rx_base_clock) begin
    rx_base <= sample_address;
  end

  // PAIRING
  // A sample accepted in the same cycle as reference sample 0 counts as received.
  logic [7:0] pair_count;
  logic [7:0] pair_base;
  logic       pair_ok;

  always_comb begin
    if (sample_event & sample_first) begin
      pair_count = 8'd1;
    end else if (sample_event) begin
      pair_count = rx_count + {7'd0, rx_count != 8'hFF};
    end else begin
      pair_count = rx_count;
    end
  end

  assign pair_base = (sample_event & sample_first) ? sample_address : rx_base;
  assign pair_ok   = (pair_count != 8'd0) & (pair_count <= PAIRING_LIMIT);

  // ---------------------------------------------------------------------------
  // PACKET CONTEXTS
  // ---------------------------------------------------------------------------

  // The head context is the packet whose symbols are processed. A second context takes the
  // next packet while the head finishes its last symbols.
  logic       head;
  logic [1:0] valid;
  logic [1:0] seeded;
  logic [1:0] late;
  logic [1:0] reference_ended;
  logic [1:0] rx_live;
  logic [1:0] first_symbol;
  logic [7:0] symbol_reference [2];   // reference word of sample 80k
  logic [7:0] symbol_sample [2];      // sample word of sample 80k
  logic [7:0] reference_ahead [2];    // reference samples from 80k on
  logic [23:0] rx_ahead [2];          // samples of the paired packet from 80k on
  logic [23:0] rx_written [2];        // samples written from 80k on, later packets included

  // ARRIVING REFERENCE PACKET
  logic       arrival_paired;
  logic       arrival_slot;
  logic [6:0] arrival_phase;

  // EVENTS
  logic       create;
  logic       new_slot;
  logic       reference_increment;
  logic       reference_partial;
  logic       retire_tail;
  logic       retire_head;
  logic       advance;
  logic [1:0] late_now;
  logic       late_drop;

  assign new_slot            = valid[head] ? !head : head;
  assign create              = word_sample_zero & pair_ok;
  assign reference_increment = word_sample & !word_sample_zero & arrival_paired;
  assign reference_partial   = word_first & (word_cut_preamble | (arrival_paired & (arrival_phase != 7'd0)));
  assign retire_tail         = word_first & arrival_paired & (arrival_slot != head)
                             & (reference_ahead[arrival_slot] < SYMBOL);
  assign sample_keep         = waiting_sample_zero ? pair_ok : arrival_paired;

  // A symbol whose reference is complete but whose sample packet ended short is late, and
  // so is the rest of the reference packet. It is found as soon as both facts are known.
  for (genvar slot = 0; slot < 2; slot++) begin : g_late
    logic short_80;
    logic short_160;
    logic short_240;

    assign short_80  = (reference_ahead[slot] >= 8'd80) & (rx_ahead[slot] < 24'd80);
    assign short_160 = (reference_ahead[slot] >= 8'd160) & (rx_ahead[slot] < 24'd160);
    assign short_240 = (reference_ahead[slot] >= 8'd240) & (rx_ahead[slot] < 24'd240);
    assign late_now[slot] = valid[slot] & !late[slot] & !rx_live[slot] & (short_80 | short_160 | short_240);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      arrival_paired <= 1'b0;
      arrival_slot   <= 1'b0;
      arrival_phase  <= 7'd0;
    end else begin
      if (word_first) begin
        arrival_paired <= 1'b0;
      end else if (word_sample_zero) begin
        arrival_paired <= pair_ok;
        arrival_slot   <= new_slot;
        arrival_phase  <= 7'd1;
      end else if (late_now[arrival_slot]) begin
        arrival_paired <= 1'b0;
      end else if (reference_increment) begin
        arrival_phase  <= (arrival_phase == 7'd79) ? 7'd0 : arrival_phase + 7'd1;
      end
    end
  end

  // CONTEXT FLAGS
  for (genvar slot = 0; slot < 2; slot++) begin : g_flags
    logic created;
    logic retired;

    assign created = create & (new_slot == 1'(slot));
    assign retired = (retire_head & (head == 1'(slot))) | (retire_tail & (arrival_slot == 1'(slot)));

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        valid[slot]           <= 1'b0;
        seeded[slot]          <= 1'b0;
        late[slot]            <= 1'b0;
        reference_ended[slot] <= 1'b0;
        rx_live[slot]         <= 1'b0;
        first_symbol[slot]    <= 1'b0;
      end else if (created) begin
        valid[slot]           <= 1'b1;
        seeded[slot]          <= 1'b0;
        late[slot]            <= 1'b0;
        reference_ended[slot] <= 1'b0;
        rx_live[slot]         <= 1'b1;
        first_symbol[slot]    <= 1'b1;
      end else begin
        if (retired) begin
          valid[slot] <= 1'b0;
        end
        if (seed_go & (head == 1'(slot))) begin
          seeded[slot] <= 1'b1;
        end
        if (late_now[slot]) begin
          late[slot] <= 1'b1;
        end
        if (word_first & arrival_paired & (arrival_slot == 1'(slot))) begin
          reference_ended[slot] <= 1'b1;
        end
        if (sample_event & sample_first) begin
          rx_live[slot] <= 1'b0;
        end
        if (advance & (head == 1'(slot))) begin
          first_symbol[slot] <= 1'b0;
        end
      end
    end
  end

  // CONTEXT COUNTERS
  for (genvar slot = 0; slot < 2; slot++) begin : g_counters
    logic        created;
    logic        advanced;
    logic        counted;
    logic        counters_load;
    logic        counters_clock;
    logic [7:0]  ahead_step;
    logic [23:0] rx_step;
    logic        rx_ahead_carry;
    logic        rx_written_carry;
    logic [7:0]  reference_value;
    logic [7:0]  sample_value;
    logic [7:0]  ahead_value;
    logic [23:0] rx_ahead_value;
    logic [23:0] rx_written_value;

    assign created       = create & (new_slot == 1'(slot));
    assign advanced      = advance & (head == 1'(slot));
    assign counted       = reference_increment & (arrival_slot == 1'(slot));
    assign counters_load = created | (valid[slot] & (advanced | counted | sample_event));

    // Each counter takes its step and the symbol's 80 in a single addition.
    assign ahead_step       = advanced ? MINUS_SYMBOL[7:0] : 8'd0;
    assign rx_step          = advanced ? MINUS_SYMBOL : 24'd0;
    assign rx_ahead_carry   = sample_event & !sample_first & rx_live[slot] & (rx_ahead_value != COUNT_MAXIMUM);
    assign rx_written_carry = sample_event & (rx_written_value != COUNT_MAXIMUM);

    chest_clock_gate u_gate (
      .clock       (clock),
      .enable      (counters_load),
      .scan_en     (scan_en),
      .gated_clock (counters_clock)
    );

    always_ff @(posedge counters_clock) begin
      if (created) begin
        reference_value  <= reference_address;
        sample_value     <= pair_base;
        ahead_value      <= 8'd1;
        rx_ahead_value   <= {16'd0, pair_count};
        rx_written_value <= {16'd0, pair_count};
      end else begin
        if (advanced) begin
          reference_value <= reference_value + SYMBOL;
          sample_value    <= sample_value + SYMBOL;
        end
        ahead_value      <= ahead_value + ahead_step + {7'd0, counted};
        rx_ahead_value   <= rx_ahead_value + rx_step + {23'd0, rx_ahead_carry};
        rx_written_value <= rx_written_value + rx_step + {23'd0, rx_written_carry};
      end
    end

    assign symbol_reference[slot] = reference_value;
    assign symbol_sample[slot]    = sample_value;
    assign reference_ahead[slot]  = ahead_value;
    assign rx_ahead[slot]         = rx_ahead_value;
    assign rx_written[slot]       = rx_written_value;
  end

  // SEEDING HOLD
  assign seed_keep = (valid[0] & !seeded[0]) | (valid[1] & !seeded[1]);

  // ---------------------------------------------------------------------------
  // SYMBOL PROCESSING
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    CHECK,
    SEEDING,
    SLOTS,
    DRAIN
  } state_type;

  state_type  state;
  logic       slot_lane;        // the lane whose launch comes next
  logic [3:0] slot_number;
  logic [6:0] offset;
  logic [3:0] spacing;
  logic [1:0] lane_busy;
  logic [1:0] lane_available;
  logic       lanes_available;
  logic       finished;
  logic       symbol_ready;
  logic       symbol_start;

  // A lane stays busy from its launch until its idle output has been seen low, since idle
  // is a registered output far away and can still read high in the cycles after a start.
  assign lane_available  = lane_idle & ~lane_busy;
  assign lanes_available = &lane_available;

  assign finished     = (reference_ended[head] & (reference_ahead[head] < SYMBOL))
                      | (!rx_live[head] & (rx_ahead[head] < 24'd80) & (reference_ahead[head] >= SYMBOL));
  assign symbol_ready = (reference_ahead[head] >= SYMBOL) & (rx_ahead[head] >= 24'd80);

  always_comb begin
    retire_head  = 1'b0;
    seed_go      = 1'b0;
    late_drop    = 1'b0;
    symbol_start = 1'b0;
    launch       = 2'd0;
    if ((state == CHECK) & valid[head]) begin
      if (finished) begin
        retire_head = 1'b1;
      end else if (!seeded[head]) begin
        seed_go = seed_ranked & !seed_busy & lanes_available;
      end else if (symbol_ready & bank_available) begin
        late_drop    = rx_written[head] > LATE_LIMIT;
        symbol_start = (rx_written[head] <= LATE_LIMIT) & lanes_available;
      end
    end
    if ((state == SLOTS) & (spacing == 4'd0) & lane_available[slot_lane]) begin
      launch[slot_lane] = 1'b1;
    end
  end

  logic take;

  // The copy of the last snapshot ends long before the next one, unless seeding held the
  // tap state memory for the whole symbol, and then the take waits for it.
  assign take    = (state == DRAIN) & lanes_available & copy_idle;

  // A processed symbol advances with the registered take, which keeps the lanes' idle off
  // the counters' path. bank_available is low in that cycle, so no decision reads the
  // counters before they advance.
  assign advance = snapshot_take | late_drop;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state         <= CHECK;
      head          <= 1'b0;
      slot_lane     <= 1'b0;
      slot_number   <= 4'd0;
      offset        <= FIRST_OFFSET;
      spacing       <= 4'd0;
      lane_busy     <= 2'd0;
      snapshot_take <= 1'b0;
    end else begin
      snapshot_take <= take;

      if (retire_head) begin
        head <= !head;
      end

      // The regressor prepares the first read of a slot two cycles ahead, so the first
      // launch of a symbol waits for the new symbol's addresses to reach it.
      if (launch != 2'd0) begin
        spacing <= 4'd8;
      end else if (symbol_start) begin
        spacing <= 4'd2;
      end else if (spacing != 4'd0) begin
        spacing <= spacing - 4'd1;
      end

      for (int lane = 0; lane < 2; lane++) begin
        if (launch[lane] | seed_go) begin
          lane_busy[lane] <= 1'b1;
        end else if (!lane_idle[lane]) begin
          lane_busy[lane] <= 1'b0;
        end
      end

      case (state)
        CHECK: begin
          if (seed_go) begin
            state <= SEEDING;
          end else if (symbol_start) begin
            state <= SLOTS;
          end
        end
        SEEDING: begin
          if (!seed_busy & lanes_available) begin
            state <= CHECK;
          end
        end
        SLOTS: begin
          if (launch[1]) begin
            slot_lane <= 1'b0;
            if (slot_number == LAST_SLOT) begin
              state       <= DRAIN;
              slot_number <= 4'd0;
              offset      <= FIRST_OFFSET;
            end else begin
              slot_number <= slot_number + 4'd1;
              offset      <= offset + SLOT_STEP;
            end
          end else if (launch[0]) begin
            slot_lane <= 1'b1;
          end
        end
        DRAIN: begin
          if (take) begin
            state <= CHECK;
          end
        end
        default: begin
          state <= CHECK;
        end
      endcase
    end
  end

  // SLOT PARAMETERS
  always_ff @(posedge clock) begin
    slot_reference_address <= symbol_reference[head] + {1'b0, offset};
    slot_sample_address    <= symbol_sample[head] + {1'b0, offset};
    slot_first_symbol      <= first_symbol[head];
    slot_offset            <= offset;
  end

  // PROTECTED REFERENCE WORDS
  // Updates of symbol k read back to sample 80k - 63, or to sample 0 in the first symbol.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      protect_valid <= 1'b0;
    end else begin
      protect_valid <= valid[head];
    end
  end

  always_ff @(posedge clock) begin
    protect_address <= first_symbol[head] ? symbol_reference[head] : symbol_reference[head] - HISTORY;
  end

  // LANE HOLD
  // Each lane takes its HOLD bit when the updates of a symbol start and keeps it
  // until the next symbol or seeding, which always runs unheld.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lane_held <= 2'b0;
    end else if (symbol_start) begin
      lane_held <= config_hold;
    end else if (seed_go) begin
      lane_held <= 2'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // COUNTS
  // ---------------------------------------------------------------------------

  logic [7:0] partial_count;
  logic [7:0] late_count;
  logic [7:0] unpaired_count;
  logic [7:0] sent_count;
  logic [1:0] partial_step;
  logic [1:0] late_step;
  logic       unpaired;

  assign partial_step = {1'b0, rx_partial} + {1'b0, reference_partial};
  assign late_step    = {1'b0, late_now[0]} + {1'b0, late_now[1]} + {1'b0, late_drop};
  assign unpaired     = word_sample_zero & !pair_ok;

  logic partial_clock;
  logic late_clock;
  logic unpaired_clock;
  logic sent_clock;

  chest_clock_gate u_partial_gate (
    .clock       (clock),
    .enable      (partial_step != 2'd0),
    .scan_en     (scan_en),
    .gated_clock (partial_clock)
  );

  chest_clock_gate u_late_gate (
    .clock       (clock),
    .enable      (late_step != 2'd0),
    .scan_en     (scan_en),
    .gated_clock (late_clock)
  );

  chest_clock_gate u_unpaired_gate (
    .clock       (clock),
    .enable      (unpaired),
    .scan_en     (scan_en),
    .gated_clock (unpaired_clock)
  );

  chest_clock_gate u_sent_gate (
    .clock       (clock),
    .enable      (symbol_sent),
    .scan_en     (scan_en),
    .gated_clock (sent_clock)
  );

  always_ff @(posedge partial_clock or negedge reset_n) begin
    if (!reset_n) begin
      partial_count <= 8'd0;
    end else begin
      partial_count <= partial_count + {6'd0, partial_step};
    end
  end

  always_ff @(posedge late_clock or negedge reset_n) begin
    if (!reset_n) begin
      late_count <= 8'd0;
    end else begin
      late_count <= late_count + {6'd0, late_step};
    end
  end

  always_ff @(posedge unpaired_clock or negedge reset_n) begin
    if (!reset_n) begin
      unpaired_count <= 8'd0;
    end else begin
      unpaired_count <= unpaired_count + 8'd1;
    end
  end

  always_ff @(posedge sent_clock or negedge reset_n) begin
    if (!reset_n) begin
      sent_count <= 8'd0;
    end else begin
      sent_count <= sent_count + 8'd1;
    end
  end

  assign count = {sent_count, unpaired_count, late_count, partial_count};

  // ---------------------------------------------------------------------------
  // LANE STATISTICS
  // ---------------------------------------------------------------------------

  // A clear restarts the statistics, and the symbol in progress is left out, so counting
  // resumes at the next symbol start.
  logic            counting;
  logic [1:0]      done;
  logic [1:0]      saturated;
  logic [1:0][7:0] cycles;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      counting     <= 1'b0;
      done         <= 2'd0;
      saturated    <= 2'd0;
    end else begin
      if (stats_clear) begin
        counting <= 1'b0;
      end else if (symbol_start) begin
        counting <= 1'b1;
      end
      done         <= update_done;
      saturated    <= update_saturated;
    end
  end

  always_ff @(posedge clock) begin
    cycles <= update_cycles;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_stats
    logic [3:0] updates;
    logic [7:0] fewest;
    logic [7:0] longest;
    logic [7:0] saturations;
    logic       fewest_load;
    logic       longest_load;
    logic       saturations_load;
    logic       fewest_clock;
    logic       longest_clock;
    logic       saturations_clock;

    // The registered take reads the count with a last update_done that may still be in
    // flight, since idle can rise in the cycle of update_done.
    logic [3:0] updates_total;

    assign updates_total = updates + {3'd0, done[lane]};

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        updates <= 4'd0;
      end else if (symbol_start) begin
        updates <= 4'd0;
      end else if (done[lane]) begin
        updates <= updates + 4'd1;
      end
    end

    // A held symbol is left out of the statistics.
    assign fewest_load      = stats_clear | (snapshot_take & counting & !lane_held[lane] & ({4'd0, updates_total} < fewest));
    assign longest_load     = stats_clear | (done[lane] & counting & !lane_held[lane] & (cycles[lane] > longest));
    assign saturations_load = done[lane] & saturated[lane] & !lane_held[lane];

    chest_clock_gate u_fewest_gate (
      .clock       (clock),
      .enable      (fewest_load),
      .scan_en     (scan_en),
      .gated_clock (fewest_clock)
    );

    chest_clock_gate u_longest_gate (
      .clock       (clock),
      .enable      (longest_load),
      .scan_en     (scan_en),
      .gated_clock (longest_clock)
    );

    chest_clock_gate u_saturations_gate (
      .clock       (clock),
      .enable      (saturations_load),
      .scan_en     (scan_en),
      .gated_clock (saturations_clock)
    );

    always_ff @(posedge fewest_clock or negedge reset_n) begin
      if (!reset_n) begin
        fewest <= 8'hFF;
      end else begin
        fewest <= stats_clear ? 8'hFF : {4'd0, updates_total};
      end
    end

    always_ff @(posedge longest_clock or negedge reset_n) begin
      if (!reset_n) begin
        longest <= 8'd0;
      end else begin
        longest <= stats_clear ? 8'd0 : cycles[lane];
      end
    end

    always_ff @(posedge saturations_clock or negedge reset_n) begin
      if (!reset_n) begin
        saturations <= 8'd0;
      end else begin
        saturations <= saturations + 8'd1;
      end
    end

    assign lane_status[lane] = {saturations, longest, fewest};
  end

endmodule
