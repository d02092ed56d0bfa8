// Unit testbench of one RLS lane against vectors from the bit-exact model.
module chest_lane_tb #(
  parameter int COLUMNS = 2
);

  localparam int RECORD_WORDS  = 128;
  localparam int MAXIMUM_WORDS = 1 << 20;
  // Two columns must finish in 104 cycles, one column in time for seven updates and the 9-cycle lane
  // offset in a symbol of 1,280 cycles.
  localparam int CYCLE_LIMIT   = (COLUMNS == 2) ? 104 : 181;

  // DUT
  logic         clock;
  logic         reset_n = 1'b0;
  logic         seed_start = 1'b0;
  logic [15:0]  seed_lambda = '0;
  logic [14:0]  seed_diag_mantissa = '0;
  logic [7:0]   seed_diag_exponent = '0;
  logic         seed_tap_valid = 1'b0;
  logic [2:0]   seed_tap_index = '0;
  logic [5:0]   seed_tap_delay = '0;
  logic [31:0]  seed_tap_gain = '0;
  logic         idle;
  logic [47:0]  tap_delays;
  logic         update_begin = 1'b0;
  logic         held = 1'b0;
  logic         regressor_valid = 1'b0;
  logic [2:0]   regressor_index = '0;
  logic [31:0]  regressor_data = '0;
  logic         sample_valid = 1'b0;
  logic [31:0]  sample_data = '0;
  logic         update_done;
  logic [7:0]   update_cycles;
  logic         update_saturated;
  logic         snapshot_take = 1'b0;
  logic [303:0] snapshot;

  chest_lane #(
    .COLUMNS (COLUMNS)
  ) dut (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
    .seed_start         (seed_start),
    .seed_lambda        (seed_lambda),
    .seed_diag_mantissa (seed_diag_mantissa),
    .seed_diag_exponent (seed_diag_exponent),
    .seed_tap_valid     (seed_tap_valid),
    .seed_tap_index     (seed_tap_index),
    .seed_tap_delay     (seed_tap_delay),
    .seed_tap_gain      (seed_tap_gain),
    .idle               (idle),
    .tap_delays         (tap_delays),
    .update_begin       (update_begin),
    .held               (held),
    .regressor_valid    (regressor_valid),
    .regressor_index    (regressor_index),
    .regressor_data     (regressor_data),
    .sample_valid       (sample_valid),
    .sample_data        (sample_data),
    .update_done        (update_done),
    .update_cycles      (update_cycles),
    .update_saturated   (update_saturated),
    .snapshot_take      (snapshot_take),
    .snapshot           (snapshot)
  );

  initial clock = 1'b0;

  always #5 clock = ~clock;

  // INTERNAL VIEWS
  // Covariance words are read from the memory models, the rest from the lane's own registers. Both
  // configurations keep row i in memory i mod 2 at word 8 (i div 2) + j. Writes are seen at the memory
  // wrappers' inputs.
  logic [31:0] covariance [8][8];
  logic signed [24:0] gain_re [8];
  logic signed [24:0] gain_im [8];
  logic [47:0] tap [8];
  logic        memory_write [2];
  logic [7:0]  memory_address [2];

  for (genvar i = 0; i < 8; i++) begin : g_view
    assign gain_re[i] = dut.g_column[i % COLUMNS].u_column.kf_re[i / COLUMNS];
    assign gain_im[i] = dut.g_column[i % COLUMNS].u_column.kf_im[i / COLUMNS];
    assign tap[i]     = {dut.g_column[i % COLUMNS].u_column.h_im[i / COLUMNS], dut.g_column[i % COLUMNS].u_column.h_re[i / COLUMNS]};
  end

  if (COLUMNS == 2) begin : g_two
    for (genvar i = 0; i < 8; i++) begin : g_row
      for (genvar j = 0; j < 8; j++) begin : g_word
        assign covariance[i][j] = dut.g_column[i % 2].u_column.u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8 * (i / 2) + j];
      end
    end

    for (genvar m = 0; m < 2; m++) begin : g_writes
      assign memory_write[m]   = dut.g_column[m].u_column.u_memory.write;
      assign memory_address[m] = dut.g_column[m].u_column.u_memory.write_address;
    end
  end else begin : g_one
    for (genvar i = 0; i < 8; i += 2) begin : g_row
      for (genvar j = 0; j < 8; j++) begin : g_word
        assign covariance[i][j]     = dut.g_column[0].u_column.u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8 * (i / 2) + j];
        assign covariance[i + 1][j] = dut.g_column[0].u_column.g_odd.u_memory.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8 * (i / 2) + j];
      end
    end

    assign memory_write[0]   = dut.g_column[0].u_column.u_memory.write;
    assign memory_address[0] = dut.g_column[0].u_column.u_memory.write_address;
    assign memory_write[1]   = dut.g_column[0].u_column.g_odd.u_memory.write;
    assign memory_address[1] = dut.g_column[0].u_column.g_odd.u_memory.write_address;
  end

  // WRITE COUNTS
  // Every seeding and every update must write each of the 32 words of both memories exactly once.
  int unsigned written [2][32];
  int unsigned write_total [2];
  int          last_write;

  task automatic clear_writes();
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < 32; a++) begin
        written[m][a] = 0;
      end
      write_total[m] = 0;
    end
    last_write = -1;
  endtask

  task automatic note_writes(input int cycle);
    for (int m = 0; m < 2; m++) begin
      if (memory_write[m]) begin
        if (memory_address[m] >= 8'd32) begin
          $display("MISMATCH record %0d: write to word %0d of memory %0d", base / RECORD_WORDS, memory_address[m], m);
          errors++;
        end else begin
          written[m][memory_address[m][4:0]]++;
        end
        write_total[m]++;
        last_write = cycle;
      end
    end
  endtask

  task automatic check_writes(input string name);
    for (int m = 0; m < 2; m++) begin
      if (write_total[m] != 32) begin
        errors++;
        if (errors <= 20) begin
          $display("MISMATCH record %0d %s: memory %0d took %0d writes", base / RECORD_WORDS, name, m, write_total[m]);
        end
      end
      for (int a = 0; a < 32; a++) begin
        if (written[m][a] != 1) begin
          errors++;
          if (errors <= 20) begin
            $display("MISMATCH record %0d %s: word %0d of memory %0d written %0d times", base / RECORD_WORDS, name, a, m, written[m][a]);
          end
        end
      end
    end
  endtask

  // VECTORS
  logic [31:0] vectors [MAXIMUM_WORDS];
  string       path;
  int          base;
  int          passed;
  int          failed;
  int          errors;
  int          worst_cycles;
  int          saturated_updates;
  int          held_updates;

  function automatic logic [31:0] field(input int index);
    return vectors[base + index];
  endfunction

  task automatic check(input string name, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH record %0d %s: got %h, expected %h", base / RECORD_WORDS, name, got, expected);
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clock);
  endtask

  task automatic wait_idle(input int gap);
    int guard;
    guard = 0;
    while (!idle) begin
      @(negedge clock);
      guard++;
      if (guard > 1000) begin
        $fatal(1, "lane never returned to idle");
      end
    end
    wait_cycles(gap);
  endtask

  // SEEDING
  task automatic run_seed();
    wait_idle(field(21));
    clear_writes();
    seed_start         = 1'b1;
    seed_lambda        = 16'(field(1));
    seed_diag_mantissa = 15'(field(2));
    seed_diag_exponent = 8'(field(3));
    @(negedge clock);
    seed_start = 1'b0;
    note_writes(1);
    if (idle) begin
      $display("MISMATCH record %0d: idle did not fall after seed_start", base / RECORD_WORDS);
      errors++;
    end
    @(negedge clock);
    note_writes(2);
    for (int j = 0; j < 8; j++) begin
      seed_tap_valid = 1'b1;
      seed_tap_index = 3'(j);
      seed_tap_delay = 6'(field(5 + j));
      seed_tap_gain  = field(13 + j);
      @(negedge clock);
      note_writes(3 + j);
    end
    seed_tap_valid = 1'b0;
    while (!idle) begin
      @(negedge clock);
      note_writes(0);
    end
    note_writes(0);
    check_writes("seeding");
    check("LINV", 64'(dut.linv), 64'(field(4)));
    for (int j = 0; j < 8; j++) begin
      check($sformatf("delay %0d", j), 64'(tap_delays[6*j +: 6]), 64'(field(5 + j)));
    end
  endtask

  // UPDATE
  // A held update runs with its usual timing, but the taps, covariance words, exponent and largest mantissa
  // must keep their values. Its working registers and write pattern are free.
  task automatic run_update();
    int cycle;
    int done_cycle;
    logic saturation;

    wait_idle(field(1));
    held = field(115) != 0;
    clear_writes();
    done_cycle = -1;
    saturation = 1'b0;
    for (cycle = 0; cycle < 400; cycle++) begin
      note_writes(cycle);
      if (cycle > 0 && update_done) begin
        if (done_cycle >= 0) begin
          $display("MISMATCH record %0d: second update_done", base / RECORD_WORDS);
          errors++;
        end
        done_cycle = cycle;
        saturation = update_saturated;
        check("update_cycles", 64'(update_cycles), 64'(cycle + 1));
      end
      if (cycle > 0 && idle && done_cycle < 0) begin
        $display("MISMATCH record %0d: idle before update_done", base / RECORD_WORDS);
        errors++;
      end
      if (done_cycle >= 0 && cycle == done_cycle + 3) begin
        break;
      end
      update_begin    = (cycle == 0);
      sample_valid    = (cycle == 5);
      sample_data     = (cycle == 5) ? field(10) : 32'hx;
      regressor_valid = (cycle >= 5) && (cycle <= 12);
      regressor_index = 3'(cycle - 5);
      regressor_data  = ((cycle >= 5) && (cycle <= 12)) ? field(2 + cycle - 5) : 32'hx;
      @(negedge clock);
    end
    update_begin    = 1'b0;
    regressor_valid = 1'b0;
    sample_valid    = 1'b0;
    held            = 1'b0;

    if (done_cycle < 0) begin
      $display("MISMATCH record %0d: no update_done", base / RECORD_WORDS);
      errors++;
      return;
    end
    if (done_cycle + 1 > worst_cycles) begin
      worst_cycles = done_cycle + 1;
    end
    if (done_cycle + 1 > CYCLE_LIMIT) begin
      $display("MISMATCH record %0d: update took %0d cycles", base / RECORD_WORDS, done_cycle + 1);
      errors++;
    end
    if (field(115) != 0) begin
      held_updates++;
    end else begin
      saturated_updates += int'(field(11) != 0);
      check_writes("update");
      check("last write", 64'(last_write), 64'(done_cycle));
      check("saturated", 64'(saturation), 64'(field(11)));
      check("ERR re", {46'd0, dut.error_re}, 64'(field(12) & 32'h3FFFF));
      check("ERR im", {46'd0, dut.error_im}, 64'(field(13) & 32'h3FFFF));
      check("RM", 64'(dut.rm), 64'(field(14)));
      check("DE", {55'd0, dut.de}, 64'(field(15) & 32'h1FF));
      for (int j = 0; j < 8; j++) begin
        check($sformatf("KF %0d", j), {14'd0, gain_im[j], gain_re[j]}, {14'd0, vectors[base + 35 + 2*j][24:0], vectors[base + 34 + 2*j][24:0]});
      end
    end
    check("EXPN", {56'd0, dut.exponent}, 64'(field(16) & 32'hFF));
    check("MAXM", 64'(dut.maxm), 64'(field(17)));
    for (int j = 0; j < 8; j++) begin
      check($sformatf("H %0d", j), {16'd0, tap[j]}, {16'd0, vectors[base + 19 + 2*j][23:0], vectors[base + 18 + 2*j][23:0]});
    end
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        check($sformatf("M %0d %0d", i, j), 64'(covariance[i][j]), 64'(field(50 + 8*i + j)));
      end
    end
  endtask

  // SNAPSHOT
  task automatic run_snapshot();
    wait_idle(field(1));
    snapshot_take = 1'b1;
    @(negedge clock);
    snapshot_take = 1'b0;
    for (int j = 0; j < 8; j++) begin
      check($sformatf("snapshot %0d", j), 64'(snapshot[38*j +: 38]), 64'({vectors[base + 10 + j][5:0], field(2 + j)}));
    end
  endtask

  // RUN
  initial begin
    int kind;
    int record_errors;
    passed = 0;
    failed = 0;
    errors = 0;
    worst_cycles = 0;
    saturated_updates = 0;
    held_updates = 0;
    for (int index = 0; index < MAXIMUM_WORDS; index++) begin
      vectors[index] = 32'd0;
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE given");
    end
    $readmemh(path, vectors);
    wait_cycles(4);
    reset_n = 1'b1;
    wait_cycles(2);

    base = 0;
    kind = int'(field(0));
    while (kind != 0) begin
      record_errors = errors;
      case (kind)
        1: run_seed();
        2: run_update();
        3: run_snapshot();
        default: $fatal(1, "unknown record kind %0d", kind);
      endcase
      if (errors == record_errors) begin
        passed++;
      end else begin
        failed++;
      end
      base += RECORD_WORDS;
      if (base >= MAXIMUM_WORDS) begin
        $fatal(1, "vector file has no end record");
      end
      kind = int'(field(0));
    end

    if (passed == 0) begin
      $fatal(1, "no records in %s", path);
    end
    $display("%s: COLUMNS %0d, longest update %0d cycles, %0d saturated updates, %0d held updates", path, COLUMNS, worst_cycles, saturated_updates, held_updates);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane vectors failed");
    end
    $finish;
  end

endmodule
