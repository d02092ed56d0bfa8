`timescale 1ns / 1ps
// Unit testbench of the regressor unit across seedings that change the lanes' delays.
module chest_regressor_tb;

  localparam int LATENCY_LIMIT = 24;    // cycles from a launch to its last word

  // CLOCK AND RESET
  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #3.125 clock = !clock;

  always_ff @(posedge clock) begin
    cycle <= cycle + 1;
  end

  // LANE DELAY REGISTERS
  // Each lane keeps its delays in registers written by the seeding unit, as the lane does.
  logic [1:0]       seed_tap_valid = 2'd0;
  logic [2:0]       seed_tap_index = 3'd0;
  logic [5:0]       seed_tap_delay = 6'd0;
  logic [1:0][47:0] tap_delays = '0;

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (seed_tap_valid[lane]) begin
        tap_delays[lane][6 * seed_tap_index +: 6] <= seed_tap_delay;
      end
    end
  end

  // SLOTS
  logic [1:0] launch = 2'd0;
  logic [7:0] slot_reference_address = 8'd0;
  logic [7:0] slot_sample_address = 8'd0;
  logic       slot_first_symbol = 1'b0;
  logic [6:0] slot_offset = 7'd0;

  // DEVICE UNDER TEST
  logic             reference_read_request;
  logic [7:0]       reference_read_address;
  logic [31:0]      reference_read_data;
  logic             sample_read_request;
  logic [7:0]       sample_read_address;
  logic [63:0]      sample_read_data;
  logic [1:0]       update_begin;
  logic [1:0]       regressor_valid;
  logic [1:0][2:0]  regressor_index;
  logic [1:0][31:0] regressor_data;
  logic [1:0]       sample_valid;
  logic [1:0][31:0] sample_data;

  // Ports are connected by name, so that a seed write input of the regressor finds
  // seed_tap_valid here without an edit of the bench.
  chest_regressor u_regressor (.*);

  // MEMORIES
  // A read request in cycle t gives its word from the capture register in cycle t + 3.
  // Every other cycle carries a random word, so that data taken at the wrong time shows.
  logic [31:0] reference_memory [256];
  logic [63:0] sample_memory [256];
  logic [1:0]       reference_pipe_valid = 2'd0;
  logic [1:0][7:0]  reference_pipe_address;
  logic [1:0]       sample_pipe_valid = 2'd0;
  logic [1:0][7:0]  sample_pipe_address;

  always_ff @(posedge clock) begin
    reference_pipe_valid   <= {reference_pipe_valid[0], reference_read_request};
    reference_pipe_address <= {reference_pipe_address[0], reference_read_address};
    sample_pipe_valid      <= {sample_pipe_valid[0], sample_read_request};
    sample_pipe_address    <= {sample_pipe_address[0], sample_read_address};
    reference_read_data    <= reference_pipe_valid[1] ? reference_memory[reference_pipe_address[1]] : $urandom;
    sample_read_data       <= sample_pipe_valid[1] ? sample_memory[sample_pipe_address[1]] : {$urandom, $urandom};
  end

  // EXPECTED WORDS OF EACH LANE
  // A lane has at most one launch in flight, since its next launch comes after its update.
  logic [31:0] expect_word [2][8];
  logic [7:0]  expect_address [2][8];
  logic        expect_zero [2][8];
  logic [31:0] expect_sample [2];
  logic [7:0]  expect_sample_address;
  logic [7:0]  words_seen [2];
  logic [7:0]  words_read [2];
  logic        sample_seen [2];
  logic        begin_seen [2];
  logic        pending [2] = '{1'b0, 1'b0};
  int          launch_cycle [2];
  logic        launch_bad [2];
  logic        last_lane;
  logic        sample_read_seen;

  int passed = 0;
  int failed = 0;
  int reported = 0;
  int zero_words = 0;
  int boundary_words = 0;

  function automatic void complain(input string text);
    if (reported < 30) begin
      $display("cycle %0d: %s", cycle, text);
    end
    reported++;
  endfunction

  function automatic void close_launch(input int lane);
    if (!begin_seen[lane]) begin
      complain($sformatf("lane %0d launch at %0d gave no update_begin", lane, launch_cycle[lane]));
      launch_bad[lane] = 1'b1;
    end
    if (words_seen[lane] != 8'hFF) begin
      complain($sformatf("lane %0d launch at %0d gave regressor words %b", lane, launch_cycle[lane], words_seen[lane]));
      launch_bad[lane] = 1'b1;
    end
    if (!sample_seen[lane]) begin
      complain($sformatf("lane %0d launch at %0d gave no sample", lane, launch_cycle[lane]));
      launch_bad[lane] = 1'b1;
    end
    for (int index = 0; index < 8; index++) begin
      if (!expect_zero[lane][index] && !words_read[lane][index]) begin
        complain($sformatf("lane %0d launch at %0d never read x[%0d] at %0d", lane, launch_cycle[lane], index,
                           expect_address[lane][index]));
        launch_bad[lane] = 1'b1;
      end
    end
    if (launch_bad[lane]) begin
      failed++;
    end else begin
      passed++;
    end
    pending[lane] = 1'b0;
  endfunction

  // MONITOR
  // Every value below is the one held in the cycle that ends at this edge. Reads and words
  // are checked before a launch of the same cycle opens a new expectation.
  always @(posedge clock) begin
    if (reset_n) begin

      // REFERENCE READS
      if (reference_read_request) begin
        automatic bit matched = 1'b0;
        if (!pending[last_lane] || cycle <= launch_cycle[last_lane]) begin
          complain($sformatf("reference read of %0d without a launch", reference_read_address));
          failed++;
        end else begin
          for (int index = 0; index < 8; index++) begin
            if (!matched && !words_read[last_lane][index] && expect_address[last_lane][index] == reference_read_address) begin
              words_read[last_lane][index] = 1'b1;
              matched = 1'b1;
            end
          end
          if (!matched) begin
            complain($sformatf("lane %0d read address %0d is no delay of its launch", last_lane, reference_read_address));
            launch_bad[last_lane] = 1'b1;
          end
        end
      end

      // SAMPLE READS
      if (sample_read_request) begin
        if (!pending[0] || last_lane != 1'b0 || sample_read_seen) begin
          complain($sformatf("sample read of %0d outside a launch of lane 0", sample_read_address));
          failed++;
        end else begin
          sample_read_seen = 1'b1;
          if (sample_read_address != expect_sample_address) begin
            complain($sformatf("sample read of %0d, expected %0d", sample_read_address, expect_sample_address));
            launch_bad[0] = 1'b1;
          end
        end
      end

      // LANE OUTPUTS
      for (int lane = 0; lane < 2; lane++) begin
        if (update_begin[lane]) begin
          if (!pending[lane] || begin_seen[lane]) begin
            complain($sformatf("lane %0d update_begin without a launch", lane));
            failed++;
          end else begin
            begin_seen[lane] = 1'b1;
          end
        end
        if (regressor_valid[lane]) begin
          automatic int index = int'(regressor_index[lane]);
          if (!pending[lane] || words_seen[lane][index]) begin
            complain($sformatf("lane %0d regressor word %0d without a launch", lane, index));
            failed++;
          end else begin
            words_seen[lane][index] = 1'b1;
            if (regressor_data[lane] !== expect_word[lane][index]) begin
              complain($sformatf("lane %0d launch at %0d x[%0d] = %h, expected %h (address %0d, zero %0d)", lane,
                                 launch_cycle[lane], index, regressor_data[lane], expect_word[lane][index],
                                 expect_address[lane][index], expect_zero[lane][index]));
              launch_bad[lane] = 1'b1;
            end
          end
        end
        if (sample_valid[lane]) begin
          if (!pending[lane] || sample_seen[lane]) begin
            complain($sformatf("lane %0d sample without a launch", lane));
            failed++;
          end else begin
            sample_seen[lane] = 1'b1;
            if (sample_data[lane] !== expect_sample[lane]) begin
              complain($sformatf("lane %0d launch at %0d sample %h, expected %h", lane, launch_cycle[lane],
                                 sample_data[lane], expect_sample[lane]));
              launch_bad[lane] = 1'b1;
            end
          end
        end
        if (pending[lane] && begin_seen[lane] && sample_seen[lane] && words_seen[lane] == 8'hFF) begin
          close_launch(lane);
        end else if (pending[lane] && cycle - launch_cycle[lane] > LATENCY_LIMIT) begin
          close_launch(lane);
        end
      end

      // LAUNCHES
      // The expected words use the delays that the lane holds in the launch cycle.
      for (int lane = 0; lane < 2; lane++) begin
        if (launch[lane]) begin
          if (pending[lane]) begin
            close_launch(lane);
          end
          pending[lane]      = 1'b1;
          launch_bad[lane]   = 1'b0;
          launch_cycle[lane] = cycle;
          words_seen[lane]   = 8'd0;
          words_read[lane]   = 8'd0;
          sample_seen[lane]  = 1'b0;
          begin_seen[lane]   = 1'b0;
          last_lane          = 1'(lane);
          for (int index = 0; index < 8; index++) begin
            automatic logic [5:0] delay = tap_delays[lane][6 * index +: 6];
            expect_zero[lane][index]    = slot_first_symbol && ({1'b0, slot_offset} < {2'b0, delay});
            expect_address[lane][index] = slot_reference_address - {2'b0, delay};
            expect_word[lane][index]    = expect_zero[lane][index] ? 32'd0 : reference_memory[expect_address[lane][index]];
            if (expect_zero[lane][index]) begin
              zero_words++;
            end
            if (slot_first_symbol && {1'b0, slot_offset} == {2'b0, delay}) begin
              boundary_words++;
            end
          end
          expect_sample[lane] = sample_memory[slot_sample_address][32 * lane +: 32];
          if (lane == 0) begin
            expect_sample_address = slot_sample_address;
            sample_read_seen      = 1'b0;
          end
        end
      end
    end
  end

  // STIMULUS
  logic [5:0] delays_now [2][8];
  logic [7:0] reference_base;
  logic [7:0] sample_base;
  int         least_lead;

  // Stimulus changes 1 ns after the edge, which keeps it clear of the gated clocks.
  task automatic step(input int cycles);
    repeat (cycles) @(posedge clock);
    #1;
  endtask

  // Eight distinct delays in increasing order, as the seeding unit loads them.
  task automatic pick_delays(input int kind, output logic [5:0] delays [8]);
    logic [63:0] mask;
    int          count;
    int          index;
    case (kind)
      0: mask = 64'h0000_0000_0000_00FF;                       // smallest
      1: mask = 64'hFF00_0000_0000_0000;                       // largest
      2: mask = 64'h8040_2010_0804_0201;                       // 0 to 63 in steps of 9
      3: mask = 64'h8000_0000_0041_0838;                       // 3, 4, 5, 11, 16, 22, 63 and 10
      default: begin
        mask  = 64'd0;
        count = 0;
        while (count < 8) begin
          index = $urandom_range(0, 63);
          if (!mask[index]) begin
            mask[index] = 1'b1;
            count++;
          end
        end
      end
    endcase
    if (kind == 3) begin
      mask[10] = 1'b1;
    end
    count = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (mask[bit_index] && count < 8) begin
        delays[count] = 6'(bit_index);
        count++;
      end
    end
  endtask

  // One lane's seeding, a write a cycle. The seeding unit writes x[0]'s delay first, and the
  // reversed order writes it last, so that the lead then applies to the first read address.
  task automatic seed_lane(input int lane, input logic [5:0] delays [8], input bit reversed);
    for (int count = 0; count < 8; count++) begin
      automatic int index = reversed ? 7 - count : count;
      seed_tap_valid = 2'b01 << lane;
      seed_tap_index = 3'(index);
      seed_tap_delay = delays[index];
      step(1);
    end
    seed_tap_valid = 2'd0;
    for (int index = 0; index < 8; index++) begin
      delays_now[lane][index] = delays[index];
    end
  endtask

  task automatic fill_memories();
    for (int address = 0; address < 256; address++) begin
      reference_memory[address] = $urandom;
      sample_memory[address]    = {$urandom, $urandom};
    end
  endtask

  // One launch pair as the scheduler issues it: lane 1 launches nine cycles after lane 0,
  // and the slot moves two cycles after lane 1's launch.
  task automatic set_slot(input int symbol, input int offset);
    slot_reference_address = reference_base + 8'(80 * symbol + offset);
    slot_sample_address    = sample_base + 8'(80 * symbol + offset);
    slot_first_symbol      = symbol == 0;
    slot_offset            = 7'(offset);
  endtask

  task automatic launch_pair();
    launch = 2'b01;
    step(1);
    launch = 2'b00;
    step(8);
    launch = 2'b10;
    step(1);
    launch = 2'b00;
    step(2);
  endtask

  // The slot stands one or two cycles before lane 0's launch.
  task automatic slot_pair(input int symbol, input int offset, input int ahead);
    set_slot(symbol, offset);
    step(ahead);
    launch_pair();
  endtask

  // A packet of two symbols, the first of which reads zero before sample 0.
  task automatic packet(input int slots, input int spacing);
    for (int symbol = 0; symbol < 2; symbol++) begin
      for (int slot = 0; slot < slots; slot++) begin
        if (symbol != 0 || slot != 0) begin
          step($urandom_range(4, 40));
          slot_pair(symbol, 4 + spacing * slot, $urandom_range(1, 2));
        end
      end
    end
    step(20);
  endtask

  // SEEDING BETWEEN PACKETS
  // The lane named by target writes its last delay lead cycles before its first launch,
  // counted from the cycle in which the lane's register shows the new delay. The other lane
  // is seeded earlier, with new delays or with its old ones again.
  task automatic seeding_then_packet(input int target, input int lead, input bit reversed, input int target_kind,
                                     input int other_kind, input bit other_changes);
    logic [5:0] target_delays [8];
    logic [5:0] other_delays [8];
    int         slots;
    int         spacing;
    int         first_ahead;

    pick_delays(target_kind, target_delays);
    if (other_changes) begin
      pick_delays(other_kind, other_delays);
    end else begin
      other_delays = delays_now[1 - target];
    end
    fill_memories();
    reference_base = 8'($urandom);
    sample_base    = 8'($urandom);
    slots   = ($urandom_range(0, 1) != 0) ? 12 : 7;
    spacing = (slots == 12) ? 6 : 11;

    step($urandom_range(2, 30));
    seed_lane(1 - target, other_delays, 1'($urandom_range(0, 1)));
    step($urandom_range(0, 20));

    // With a short lead the first slot already stands while the target lane is written.
    first_ahead = $urandom_range(1, 2);
    if (target == 0) begin
      seed_lane(0, target_delays, reversed);
      if (lead > first_ahead) begin
        step(lead - first_ahead);
        slot_pair(0, 4, first_ahead);
      end else begin
        set_slot(0, 4);
        step(lead);
        launch_pair();
      end
    end else begin
      // Lane 1 launches nine cycles after lane 0, so lane 0's launch can fall inside lane 1's writes.
      set_slot(0, 4);
      step(1);
      fork
        seed_lane(1, target_delays, reversed);
        begin
          step(lead - 1);
          launch_pair();
        end
      join
    end
    packet(slots, spacing);
  endtask

  initial begin
    least_lead = 2;
    void'($value$plusargs("least_lead=%d", least_lead));

    step(4);
    reset_n = 1'b1;
    step(2);

    // FIRST PACKET AFTER RESET
    seeding_then_packet(0, 40, 1'b0, 4, 4, 1'b1);

    // DIRECTED CASES
    // Leads of least_lead, a few cycles and many cycles, on each lane, with the smallest,
    // largest, spread and boundary delays.
    for (int target = 0; target < 2; target++) begin
      int leads [6];
      leads = '{least_lead, least_lead + 1, 4, 7, 12, 300};
      for (int lead_index = 0; lead_index < 6; lead_index++) begin
        for (int order = 0; order < 2; order++) begin
          for (int kind = 0; kind < 4; kind++) begin
            seeding_then_packet(target, leads[lead_index], 1'(order), kind, 4, 1'b0);
            seeding_then_packet(target, leads[lead_index], 1'(order), 4, kind, 1'b1);
          end
        end
      end
    end

    // RANDOM CASES
    for (int trial = 0; trial < 60; trial++) begin
      seeding_then_packet($urandom_range(0, 1), $urandom_range(least_lead, least_lead + 10), 1'($urandom_range(0, 1)),
                          $urandom_range(0, 5), $urandom_range(0, 5), 1'($urandom_range(0, 1)));
    end

    step(LATENCY_LIMIT + 4);
    for (int lane = 0; lane < 2; lane++) begin
      if (pending[lane]) begin
        close_launch(lane);
      end
    end

    // Coverage of the cases, so that a bench that stopped early does not pass.
    if (zero_words == 0 || boundary_words == 0) begin
      $display("no zero-filled or boundary words were checked");
      failed++;
    end
    $display("chest_regressor_tb: %0d zero-filled words, %0d words at offset = delay, least lead %0d",
             zero_words, boundary_words, least_lead);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "chest_regressor_tb failed");
    end
    $finish;
  end

endmodule
