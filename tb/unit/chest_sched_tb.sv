`timescale 1ns / 1ps
// Unit testbench of the scheduler's lane hold capture, alone and behind the register file's crossing.
module chest_sched_tb;

  localparam int UPDATE_CYCLES  = 40;     // lane busy time of one update
  localparam int SEED_CYCLES    = 36;     // lane busy time of one seeding
  localparam int START_LIMIT    = 40;     // cycles from the start to the first launch
  localparam int CONFIG_LIMIT   = 120;    // core cycles from the fabric reset's end to the reset configuration
  localparam real RESET_LENGTH  = 100.0;  // specified minimum of fab_rst_n

  localparam logic [11:0] ADDRESS_HOLD = 12'h030;

  // CLOCKS AND RESETS
  // Both clocks start together and repeat their phase every 50 ns, so a trial that starts on
  // a multiple of 50 ns runs exactly as its probe did.
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic core_reset_n;
  int   cycle = 0;

  always #3.125 core_clk = !core_clk;
  always #5.0 fab_clk = !fab_clk;

  always_ff @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  chest_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_n     (core_rst_n),
    .test_mode   (1'b0),
    .reset_n_out (core_reset_n)
  );

  // REGISTER FILE
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'h0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = 32'h0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [15:0] config_lambda;
  logic [14:0] config_diag_mantissa;
  logic [7:0]  config_diag_exponent;
  logic [3:0]  config_hold;
  logic        config_ready;
  logic        stats_clear;
  logic [31:0] count;
  logic [1:0][23:0] lane_status;

  chest_regs u_regs (
    .fab_clk              (fab_clk),
    .fab_rst_n            (fab_rst_n),
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .core_rst_n_raw       (core_rst_n),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (3'b010),
    .hwdata               (hwdata),
    .hready               (1'b1),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .irq                  (irq),
    .config_lambda        (config_lambda),
    .config_diag_mantissa (config_diag_mantissa),
    .config_diag_exponent (config_diag_exponent),
    .config_hold          (config_hold),
    .config_ready         (config_ready),
    .stats_clear          (stats_clear),
    .count0               (count),
    .count1               (32'd0),
    .lane_status          ({{2{24'h0000FF}}, lane_status})
  );

  // HOLD INPUT
  // The first part drives the scheduler's HOLD input itself, the second takes channel 0's
  // bits of the register file's copy.
  logic       hold_from_regs = 1'b0;
  logic [1:0] hold_driven = 2'b00;
  logic [1:0] sched_hold;

  assign sched_hold = hold_from_regs ? config_hold[1:0] : hold_driven;

  // STREAM EVENTS
  logic       sample_event = 1'b0;
  logic       sample_first = 1'b0;
  logic [7:0] sample_address = 8'd0;
  logic       word_first = 1'b0;
  logic       word_sample = 1'b0;
  logic       word_sample_zero = 1'b0;
  logic       waiting_sample_zero = 1'b0;
  logic [7:0] reference_address = 8'd0;
  logic       sample_keep;
  logic       protect_valid;
  logic [7:0] protect_address;

  // NEIGHBOURS
  logic       seed_keep;
  logic       seed_go;
  logic       seed_ranked = 1'b0;
  logic       seed_busy;
  logic [1:0] lane_idle;
  logic [1:0] update_done;
  logic       snapshot_take;
  logic [1:0] lane_held;
  logic [1:0] launch;
  logic [7:0] slot_reference_address;
  logic [7:0] slot_sample_address;
  logic       slot_first_symbol;
  logic [6:0] slot_offset;
  logic       bank_available = 1'b0;

  chest_sched #(
    .COLUMNS (2)
  ) u_sched (
    .clock                  (core_clk),
    .reset_n                (core_reset_n),
    .scan_en                (1'b0),
    .sample_event           (sample_event),
    .sample_first           (sample_first),
    .sample_address         (sample_address),
    .word_first             (word_first),
    .word_cut_preamble      (1'b0),
    .word_sample            (word_sample),
    .word_sample_zero       (word_sample_zero),
    .waiting_sample_zero    (waiting_sample_zero),
    .reference_address      (reference_address),
    .sample_keep            (sample_keep),
    .protect_valid          (protect_valid),
    .protect_address        (protect_address),
    .seed_keep              (seed_keep),
    .seed_go                (seed_go),
    .seed_ranked            (seed_ranked),
    .seed_busy              (seed_busy),
    .lane_idle              (lane_idle),
    .update_done            (update_done),
    .update_cycles          ({8'd90, 8'd90}),
    .update_saturated       (2'b00),
    .snapshot_take          (snapshot_take),
    .config_hold            (sched_hold),
    .lane_held              (lane_held),
    .launch                 (launch),
    .slot_reference_address (slot_reference_address),
    .slot_sample_address    (slot_sample_address),
    .slot_first_symbol      (slot_first_symbol),
    .slot_offset            (slot_offset),
    .bank_available         (bank_available),
    .copy_idle              (1'b1),
    .symbol_sent            (1'b0),
    .stats_clear            (stats_clear),
    .count                  (count),
    .lane_status            (lane_status)
  );

  // LANES
  // A lane leaves idle two cycles after its launch or seeding, through the regressor's or the
  // seeding unit's register and its own, and signals update_done in its last busy cycle.
  int         lane_wait [2] = '{0, 0};
  int         lane_left [2] = '{0, 0};
  logic [1:0] lane_updating = 2'b00;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign lane_idle[lane]   = lane_left[lane] == 0;
    assign update_done[lane] = lane_updating[lane] && lane_left[lane] == 1;

    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        lane_wait[lane]     <= 0;
        lane_left[lane]     <= 0;
        lane_updating[lane] <= 1'b0;
      end else if (launch[lane] || seed_go) begin
        lane_wait[lane]     <= 2;
        lane_updating[lane] <= launch[lane];
      end else if (lane_wait[lane] == 1) begin
        lane_wait[lane] <= 0;
        lane_left[lane] <= lane_updating[lane] ? UPDATE_CYCLES : SEED_CYCLES;
      end else if (lane_wait[lane] != 0) begin
        lane_wait[lane] <= lane_wait[lane] - 1;
      end else if (lane_left[lane] != 0) begin
        lane_left[lane] <= lane_left[lane] - 1;
      end
    end
  end

  // SEEDING UNIT
  int seed_left = 0;

  always_ff @(posedge core_clk) begin
    if (seed_go) begin
      seed_left <= 20;
    end else if (seed_left != 0) begin
      seed_left <= seed_left - 1;
    end
  end

  assign seed_busy = seed_left != 0;

  // CHECKS
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string text);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("%0t ns, cycle %0d: %s", $realtime, cycle, text);
    end
  endfunction

  // Launches of the present symbol, with the lane_held value that each of them saw.
  int         launches = 0;
  int         first_launch = 0;
  logic [1:0] held_at_launch;
  logic       held_mixed = 1'b0;

  always @(posedge core_clk) begin
    if (launch != 2'd0) begin
      if (launches == 0) begin
        first_launch   = cycle;
        held_at_launch = lane_held;
      end else if (lane_held != held_at_launch) begin
        held_mixed = 1'b1;
      end
      launches++;
    end
  end

  // STIMULUS
  // Core-side stimulus changes 1 ns after a core_clk edge and bus stimulus 1 ns after a
  // fab_clk edge, clear of the gated clocks.
  logic [7:0] sample_pointer = 8'd0;
  logic [7:0] reference_pointer = 8'd0;

  task automatic core_step(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #1;
  endtask

  task automatic fab_step(input int cycles);
    repeat (cycles) @(posedge fab_clk);
    #1;
  endtask

  task automatic align();
    automatic real phase = $realtime - 50.0 * $floor($realtime / 50.0);
    #(50.0 - phase);
  endtask

  task automatic samples(input int number, input bit first);
    for (int index = 0; index < number; index++) begin
      sample_event   = 1'b1;
      sample_first   = first && index == 0;
      sample_address = sample_pointer;
      sample_pointer = sample_pointer + 8'd1;
      core_step(1);
    end
    sample_event = 1'b0;
    sample_first = 1'b0;
  endtask

  task automatic references(input int number, input bit first);
    for (int index = 0; index < number; index++) begin
      word_sample         = 1'b1;
      word_sample_zero    = first && index == 0;
      waiting_sample_zero = first && index == 0;
      reference_address   = reference_pointer;
      reference_pointer   = reference_pointer + 8'd1;
      core_step(1);
    end
    word_sample         = 1'b0;
    word_sample_zero    = 1'b0;
    waiting_sample_zero = 1'b0;
  endtask

  // A paired packet whose preamble has been ranked and seeded and whose first symbol is
  // complete, waiting for a snapshot bank. The words of a second symbol follow.
  task automatic packet_waiting();
    launches = 0;
    word_first = 1'b1;
    core_step(1);
    word_first = 1'b0;
    core_step(4);
    samples(10, 1'b1);
    references(1, 1'b1);
    seed_ranked = 1'b1;
    wait (seed_go);
    core_step(1);
    seed_ranked = 1'b0;
    samples(150, 1'b0);
    references(159, 1'b0);
    core_step(SEED_CYCLES + 40);
    check(launches == 0, "a symbol started without a snapshot bank");
  endtask

  task automatic reset_both();
    core_rst_n     = 1'b0;
    fab_rst_n      = 1'b0;
    hold_driven    = 2'b00;
    bank_available = 1'b0;
    seed_ranked    = 1'b0;
    sample_pointer    = 8'($urandom);
    reference_pointer = 8'($urandom);
    #(RESET_LENGTH);
    fab_step(1);
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait (config_ready);
    core_step(4);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    fab_step(1);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    fab_step(1);
  endtask

  // Opens the bank in cycle start and waits for the symbol's 24 launches.
  task automatic symbol_from(input int start, input string name, input logic [1:0] previous,
                             input logic [1:0] expected);
    launches   = 0;
    held_mixed = 1'b0;
    while (cycle < start) begin
      core_step(1);
    end
    check(cycle == start, $sformatf("%s: start cycle %0d already passed", name, start));
    check(lane_held == previous, $sformatf("%s: lane_held %b before the start, expected %b", name, lane_held, previous));
    bank_available = 1'b1;
    core_step(1);
    check(lane_held == expected, $sformatf("%s: lane_held %b after the start cycle, expected %b", name, lane_held,
                                           expected));
    while (launches < 24 && cycle < start + 24 * 2 * (UPDATE_CYCLES + 12)) begin
      core_step(1);
    end
    check(launches == 24, $sformatf("%s: %0d launches", name, launches));
    check(first_launch > start && first_launch <= start + START_LIMIT,
          $sformatf("%s: first launch in cycle %0d after the start in %0d", name, first_launch, start));
    check(held_at_launch == expected && !held_mixed,
          $sformatf("%s: launches saw lane_held %b (mixed %0d), expected %b", name, held_at_launch,
                    held_mixed, expected));
    bank_available = 1'b0;
  endtask

  // The next symbol starts once the lanes are idle again, with a bank open from its first cycle.
  task automatic next_symbol(input string name, input logic [1:0] expected);
    automatic int limit = cycle + 48 * (UPDATE_CYCLES + 12);
    launches       = 0;
    held_mixed     = 1'b0;
    bank_available = 1'b1;
    while (launches < 24 && cycle < limit) begin
      core_step(1);
    end
    check(launches == 24, $sformatf("%s: next symbol had %0d launches", name, launches));
    check(held_at_launch == expected && !held_mixed,
          $sformatf("%s: next symbol saw lane_held %b (mixed %0d), expected %b", name, held_at_launch,
                    held_mixed, expected));
    bank_available = 1'b0;
  endtask

  // H3: CAPTURE AROUND A SYMBOL'S START
  // The symbol starts in the cycle in which its bank opens, since its words are complete and
  // its lanes idle. The copy changes at the edge that ends cycle start + shift, and the
  // symbol takes the new value only when that edge comes before its start cycle ends.
  task automatic capture_case(input int shift, input logic [1:0] old_value, input logic [1:0] new_value);
    automatic int    start;
    automatic string name = $sformatf("capture at start %0d, %b to %b", shift, old_value, new_value);
    reset_both();
    hold_driven = old_value;
    packet_waiting();
    start = cycle + 10;
    fork
      symbol_from(start, name, 2'b00, (shift < 0) ? new_value : old_value);
      begin
        while (cycle < start + shift + 1) begin
          core_step(1);
        end
        hold_driven = new_value;
      end
    join
    next_symbol(name, new_value);
  endtask

  // H4: FABRIC RESET DURING A HOLD TRANSFER
  // The reset comes in fabric cycle delay after the write's data phase, on one of the five
  // phases of the core clock. A probe run without a symbol finds when the reset configuration
  // reaches the core, and the trial starts the symbol at the given cycle of the window.
  int arrival;             // cycles from the reset to the reset configuration, found by the probe
  int written_seen;

  task automatic transfer_run(input int delay, input int phase, input int start_kind, output int start);
    automatic logic [1:0] seen_values = 2'b00;
    automatic int         reset_cycle;
    automatic bit         arrived = 1'b0;
    start = -1;
    hold_from_regs = 1'b1;
    reset_both();
    bus_write(ADDRESS_HOLD, 32'h1);
    while (config_hold[1:0] != 2'b01) begin
      core_step(1);
    end
    packet_waiting();
    align();
    fab_step(phase);
    bus_write(ADDRESS_HOLD, 32'h2);
    fab_step(delay);
    fab_rst_n   = 1'b0;
    reset_cycle = cycle;
    if (start_kind == 0) begin
      start = reset_cycle + 8;
    end else if (start_kind == 1) begin
      start = reset_cycle + arrival - 2;
    end else if (start_kind == 2) begin
      start = reset_cycle + arrival - 1;
    end
    fork
      begin
        #(RESET_LENGTH);
        fab_step(1);
        fab_rst_n = 1'b1;
      end
      begin
        while (!arrived && cycle < reset_cycle + CONFIG_LIMIT + 16) begin
          @(posedge core_clk);
          if (config_hold[1:0] == 2'b00) begin
            arrived = 1'b1;
            if (start_kind < 0) begin
              arrival = cycle - reset_cycle;
            end
          end else begin
            seen_values[config_hold[1:0] == 2'b10] = 1'b1;
            check(config_hold[1:0] == 2'b01 || config_hold[1:0] == 2'b10,
                  $sformatf("reset %0d/%0d: core copy %b", delay, phase, config_hold[1:0]));
          end
        end
      end
      begin
        if (start >= 0) begin
          automatic logic [1:0] copy;
          while (cycle < start) begin
            core_step(1);
          end
          copy = config_hold[1:0];
          symbol_from(start, $sformatf("reset %0d/%0d, start %0d", delay, phase, start_kind), 2'b00, copy);
          check(copy == 2'b01 || copy == 2'b10,
                $sformatf("reset %0d/%0d: symbol started with copy %b, outside the window", delay, phase, copy));
        end
      end
    join
    check(arrived, $sformatf("reset %0d/%0d: no reset configuration", delay, phase));
    if (start_kind < 0) begin
      written_seen += seen_values[1];
    end else begin
      next_symbol($sformatf("reset %0d/%0d", delay, phase), 2'b00);
    end
    hold_from_regs = 1'b0;
  endtask

  initial begin
    automatic int start;
    automatic int probes = 0;

    // H3
    for (int shift = -1; shift <= 1; shift++) begin
      capture_case(shift, 2'b01, 2'b10);
      capture_case(shift, 2'b00, 2'b11);
      capture_case(shift, 2'b11, 2'b00);
    end
    capture_case(20, 2'b10, 2'b01);
    capture_case(-8, 2'b10, 2'b01);

    // H4
    written_seen = 0;
    for (int delay = 0; delay < 10; delay++) begin
      for (int phase = 0; phase < 5; phase++) begin
        transfer_run(delay, phase, -1, start);
        probes++;
        for (int kind = 0; kind < 3; kind++) begin
          transfer_run(delay, phase, kind, start);
        end
      end
    end
    $display("chest_sched_tb: %0d of %0d fabric resets left the written HOLD in the core", written_seen, probes);
    check(written_seen > 0 && written_seen < probes, "the resets did not cover both outcomes of a transfer");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $fatal(1, "chest_sched_tb failed");
    end
    $finish;
  end

endmodule
