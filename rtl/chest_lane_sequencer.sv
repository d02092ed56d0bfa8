// Step counter and fixed schedule of an RLS lane's seeding and update.
module chest_lane_sequencer #(
  parameter int COLUMNS = 2
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 update_begin,
  input  logic                 seed_start,

  output logic                 idle,
  output logic                 seeding,
  output logic                 updating,
  output logic [7:0]           step,
  output logic                 update_done,

  // MEMORY READS
  output logic [COLUMNS-1:0]   read_valid,
  output logic [COLUMNS-1:0]   read_update,
  output logic [COLUMNS-1:0]   read_moved,
  output logic [3*COLUMNS-1:0] read_row,
  output logic [3*COLUMNS-1:0] read_j,
  output logic [COLUMNS-1:0]   schedule_valid,
  output logic [3*COLUMNS-1:0] schedule_pi,

  // BANK COMMANDS
  output logic                 command_valid,
  output logic [1:0]           command_kind,
  output logic [2:0]           command_row,
  output logic                 command_first,
  output logic                 command_last,
  output logic                 pi_load,
  output logic [2:0]           pi_row,

  // LANE CONTROLS
  output logic                 clear,
  output logic                 normalize_start,
  output logic                 recip_start,
  output logic                 error_final,
  output logic                 ring_rotate,
  output logic                 seed_write,
  output logic [5:0]           seed_address
);

  localparam int WORDS       = 64 / COLUMNS;
  localparam int RING_LAST   = WORDS + 4;                     // last x taken by phase A
  localparam int RECIP_START = (COLUMNS == 2) ? 42 : 75;      // x^H pi complete in the columns
  localparam int ERROR_FINAL = (COLUMNS == 2) ? 45 : 83;      // H x complete in the columns
  localparam int E_SCHEDULE  = (COLUMNS == 2) ? 54 : 91;      // first entry slot, two cycles before its products
  localparam int E_SLOTS     = (COLUMNS == 2) ? 18 : 38;
  localparam int LAST        = (COLUMNS == 2) ? 98 : 175;     // last covariance write
  localparam int SEED_LAST   = WORDS + 1;
  localparam logic E_PARITY  = 1'(E_SCHEDULE % 2);

  localparam logic [1:0] KIND_Z     = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_GAIN  = 2'd2;
  localparam logic [1:0] KIND_TAP   = 2'd3;

  // STEP COUNTER
  logic       start_update;
  logic       start_seed;
  logic       update_next;
  logic       seed_next;
  logic [7:0] next_step;

  assign start_seed   = idle & seed_start;
  assign start_update = idle & update_begin & ~seed_start;
  assign update_next  = start_update | (updating & (step != 8'(LAST)));
  assign seed_next    = start_seed | (seeding & (step != 8'(SEED_LAST)));

  always_comb begin
    if (start_seed | start_update) begin
      next_step = 8'd1;
    end else if (updating | seeding) begin
      next_step = step + 8'd1;
    end else begin
      next_step = 8'd0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      step     <= 8'd0;
      updating <= 1'b0;
      seeding  <= 1'b0;
    end else begin
      step     <= (update_next | seed_next) ? next_step : 8'd0;
      updating <= update_next;
      seeding  <= seed_next;
    end
  end

  assign idle = ~(updating | seeding);

  // COMMAND TABLES
  // Each command is {valid, kind, local row, first, last}, issued in the cycle before its operands enter the bank.
  function automatic logic [7:0] command_two(input logic [7:0] at);
    case (at)
      8'd37:   return {1'b1, KIND_Z, 3'd0, 1'b1, 1'b0};
      8'd38:   return {1'b1, KIND_ERROR, 3'd0, 1'b1, 1'b0};
      8'd39:   return {1'b1, KIND_Z, 3'd2, 1'b0, 1'b1};
      8'd40:   return {1'b1, KIND_ERROR, 3'd1, 1'b0, 1'b0};
      8'd41:   return {1'b1, KIND_ERROR, 3'd2, 1'b0, 1'b0};
      8'd42:   return {1'b1, KIND_ERROR, 3'd3, 1'b0, 1'b0};
      8'd51:   return {1'b1, KIND_GAIN, 3'd0, 1'b0, 1'b0};
      8'd52:   return {1'b1, KIND_GAIN, 3'd1, 1'b0, 1'b0};
      8'd53:   return {1'b1, KIND_GAIN, 3'd2, 1'b0, 1'b0};
      8'd54:   return {1'b1, KIND_GAIN, 3'd3, 1'b0, 1'b0};
      8'd56:   return {1'b1, KIND_TAP, 3'd0, 1'b0, 1'b0};
      8'd58:   return {1'b1, KIND_TAP, 3'd1, 1'b0, 1'b0};
      8'd91:   return {1'b1, KIND_TAP, 3'd2, 1'b0, 1'b0};
      8'd93:   return {1'b1, KIND_TAP, 3'd3, 1'b0, 1'b0};
      default: return 8'd0;
    endcase
  endfunction

  // With one column, the tap updates take the cycles before the first entry, the two empty entry slots and
  // the cycles after the last entry.
  function automatic logic [7:0] command_one(input logic [7:0] at);
    case (at)
      8'd69:   return {1'b1, KIND_Z, 3'd0, 1'b1, 1'b0};
      8'd70:   return {1'b1, KIND_Z, 3'd2, 1'b0, 1'b0};
      8'd71:   return {1'b1, KIND_Z, 3'd6, 1'b0, 1'b1};
      8'd72:   return {1'b1, KIND_Z, 3'd4, 1'b0, 1'b0};
      8'd73:   return {1'b1, KIND_ERROR, 3'd0, 1'b1, 1'b0};
      8'd74:   return {1'b1, KIND_ERROR, 3'd1, 1'b0, 1'b0};
      8'd75:   return {1'b1, KIND_ERROR, 3'd2, 1'b0, 1'b0};
      8'd76:   return {1'b1, KIND_ERROR, 3'd3, 1'b0, 1'b0};
      8'd77:   return {1'b1, KIND_ERROR, 3'd4, 1'b0, 1'b0};
      8'd78:   return {1'b1, KIND_ERROR, 3'd5, 1'b0, 1'b0};
      8'd79:   return {1'b1, KIND_ERROR, 3'd6, 1'b0, 1'b0};
      8'd80:   return {1'b1, KIND_ERROR, 3'd7, 1'b0, 1'b0};
      8'd84:   return {1'b1, KIND_GAIN, 3'd0, 1'b0, 1'b0};
      8'd85:   return {1'b1, KIND_GAIN, 3'd1, 1'b0, 1'b0};
      8'd86:   return {1'b1, KIND_GAIN, 3'd2, 1'b0, 1'b0};
      8'd87:   return {1'b1, KIND_GAIN, 3'd3, 1'b0, 1'b0};
      8'd88:   return {1'b1, KIND_GAIN, 3'd4, 1'b0, 1'b0};
      8'd89:   return {1'b1, KIND_GAIN, 3'd5, 1'b0, 1'b0};
      8'd90:   return {1'b1, KIND_GAIN, 3'd6, 1'b0, 1'b0};
      8'd91:   return {1'b1, KIND_GAIN, 3'd7, 1'b0, 1'b0};
      8'd93:   return {1'b1, KIND_TAP, 3'd0, 1'b0, 1'b0};
      8'd95:   return {1'b1, KIND_TAP, 3'd1, 1'b0, 1'b0};
      8'd124:  return {1'b1, KIND_TAP, 3'd2, 1'b0, 1'b0};
      8'd129:  return {1'b1, KIND_TAP, 3'd3, 1'b0, 1'b0};
      8'd156:  return {1'b1, KIND_TAP, 3'd4, 1'b0, 1'b0};
      8'd161:  return {1'b1, KIND_TAP, 3'd5, 1'b0, 1'b0};
      8'd168:  return {1'b1, KIND_TAP, 3'd6, 1'b0, 1'b0};
      8'd170:  return {1'b1, KIND_TAP, 3'd7, 1'b0, 1'b0};
      default: return 8'd0;
    endcase
  endfunction

  // PI loads for x^H pi and KF, {valid, local row}, one cycle ahead of the command that takes them.
  function automatic logic [3:0] pi_two(input logic [7:0] at);
    case (at)
      8'd36:   return {1'b1, 3'd0};
      8'd38:   return {1'b1, 3'd2};
      8'd50:   return {1'b1, 3'd0};
      8'd51:   return {1'b1, 3'd1};
      8'd52:   return {1'b1, 3'd2};
      8'd53:   return {1'b1, 3'd3};
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic [3:0] pi_one(input logic [7:0] at);
    case (at)
      8'd68:   return {1'b1, 3'd0};
      8'd69:   return {1'b1, 3'd2};
      8'd70:   return {1'b1, 3'd6};
      8'd71:   return {1'b1, 3'd4};
      8'd83:   return {1'b1, 3'd0};
      8'd84:   return {1'b1, 3'd1};
      8'd85:   return {1'b1, 3'd2};
      8'd86:   return {1'b1, 3'd3};
      8'd87:   return {1'b1, 3'd4};
      8'd88:   return {1'b1, 3'd5};
      8'd89:   return {1'b1, 3'd6};
      8'd90:   return {1'b1, 3'd7};
      default: return 4'd0;
    endcase
  endfunction

  // Entry slots for column 0, then column 1, as {local row, j, moved}. Column 1 takes over (4, 5) and (4, 7),
  // reading their conjugates in rows 5 and 7, so both columns compute 18 entries. In each slot the two
  // conjugate writes go to different memories, and the diagonals come last because they write only once.
  function automatic logic [13:0] table_entry(input logic [4:0] index);
    case (index)
      5'd0:    return {3'd0, 3'd2, 1'b0, 3'd0, 3'd3, 1'b0};
      5'd1:    return {3'd0, 3'd4, 1'b0, 3'd0, 3'd5, 1'b0};
      5'd2:    return {3'd0, 3'd6, 1'b0, 3'd0, 3'd7, 1'b0};
      5'd3:    return {3'd1, 3'd4, 1'b0, 3'd1, 3'd5, 1'b0};
      5'd4:    return {3'd1, 3'd6, 1'b0, 3'd1, 3'd7, 1'b0};
      5'd5:    return {3'd2, 3'd6, 1'b0, 3'd2, 3'd7, 1'b0};
      5'd6:    return {3'd0, 3'd1, 1'b0, 3'd0, 3'd2, 1'b0};
      5'd7:    return {3'd0, 3'd3, 1'b0, 3'd0, 3'd4, 1'b0};
      5'd8:    return {3'd0, 3'd5, 1'b0, 3'd0, 3'd6, 1'b0};
      5'd9:    return {3'd0, 3'd7, 1'b0, 3'd1, 3'd4, 1'b0};
      5'd10:   return {3'd1, 3'd3, 1'b0, 3'd1, 3'd6, 1'b0};
      5'd11:   return {3'd1, 3'd5, 1'b0, 3'd2, 3'd6, 1'b0};
      5'd12:   return {3'd1, 3'd7, 1'b0, 3'd2, 3'd4, 1'b1};
      5'd13:   return {3'd3, 3'd7, 1'b0, 3'd3, 3'd4, 1'b1};
      5'd14:   return {3'd0, 3'd0, 1'b0, 3'd0, 3'd1, 1'b0};
      5'd15:   return {3'd1, 3'd2, 1'b0, 3'd1, 3'd3, 1'b0};
      5'd16:   return {3'd2, 3'd4, 1'b0, 3'd2, 3'd5, 1'b0};
      default: return {3'd3, 3'd6, 1'b0, 3'd3, 3'd7, 1'b0};
    endcase
  endfunction

  logic [7:0] command_next;
  logic [3:0] pi_next;

  assign command_next = (COLUMNS == 2) ? command_two(next_step) : command_one(next_step);
  assign pi_next      = (COLUMNS == 2) ? pi_two(next_step) : pi_one(next_step);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      pi_load       <= 1'b0;
    end else begin
      command_valid <= update_next & command_next[7];
      pi_load       <= update_next & pi_next[3];
    end
  end

  // Commands, PI loads and entry slots come only while an update runs, after its first step.
  logic schedule_clock;

  chest_clock_gate u_gate_schedule (
    .clock       (clock),
    .enable      (updating),
    .scan_en     (scan_en),
    .gated_clock (schedule_clock)
  );

  always_ff @(posedge schedule_clock) begin
    command_kind  <= command_next[6:5];
    command_row   <= command_next[4:2];
    command_first <= command_next[1];
    command_last  <= command_next[0];
    pi_row        <= pi_next[2:0];
  end

  // PHASE E SLOTS
  logic [7:0]           slot;
  logic                 slot_window;
  logic [COLUMNS-1:0]   slot_valid;
  logic [COLUMNS-1:0]   slot_moved;
  logic [3*COLUMNS-1:0] slot_row;
  logic [3*COLUMNS-1:0] slot_j;
  logic [3*COLUMNS-1:0] slot_pi;

  assign slot        = (next_step - 8'(E_SCHEDULE)) >> 1;
  assign slot_window = update_next & (next_step >= 8'(E_SCHEDULE)) & (next_step < 8'(E_SCHEDULE + 2 * E_SLOTS)) & (next_step[0] == E_PARITY);

  if (COLUMNS == 2) begin : g_table
    logic [13:0] entry;

    assign entry      = table_entry(slot[4:0]);
    assign slot_valid = {2{slot_window}};
    assign slot_row   = {entry[6:4], entry[13:11]};
    assign slot_j     = {entry[3:1], entry[10:8]};
    assign slot_moved = {entry[0], entry[7]};
    // PI[j] of the entry, which for a moved word is its row
    assign slot_pi    = {entry[0] ? 3'(1 + 2 * entry[6:4]) : entry[3:1], entry[10:8]};
  end else begin : g_walk
    // One column walks the upper triangle by rows. Slots 16 and 32 stay empty to make room for tap updates.
    logic [2:0] walk_row;
    logic [2:0] walk_j;
    logic       walk_gap;

    assign walk_gap = (slot == 8'd16) | (slot == 8'd32);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        walk_row <= 3'd0;
        walk_j   <= 3'd0;
      end else if (start_update) begin
        walk_row <= 3'd0;
        walk_j   <= 3'd0;
      end else if (slot_window & ~walk_gap) begin
        if (walk_j == 3'd7) begin
          walk_row <= walk_row + 3'd1;
          walk_j   <= walk_row + 3'd1;
        end else begin
          walk_j <= walk_j + 3'd1;
        end
      end
    end

    assign slot_valid = slot_window & ~walk_gap;
    assign slot_row   = walk_row;
    assign slot_j     = walk_j;
    assign slot_moved = 1'b0;
    assign slot_pi    = walk_j;
  end

  // READ REQUESTS
  logic                 a_read;
  logic [7:0]           a_word;
  logic [3*COLUMNS-1:0] schedule_row;
  logic [3*COLUMNS-1:0] schedule_j;
  logic [COLUMNS-1:0]   schedule_moved;

  assign a_read = update_next & (next_step >= 8'd1) & (next_step <= 8'(WORDS));
  assign a_word = next_step - 8'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      schedule_valid <= '0;
      read_valid     <= '0;
    end else begin
      schedule_valid <= slot_valid;
      read_valid     <= a_read ? {COLUMNS{1'b1}} : schedule_valid;
    end
  end

  always_ff @(posedge schedule_clock) begin
    schedule_row   <= slot_row;
    schedule_j     <= slot_j;
    schedule_moved <= slot_moved;
    schedule_pi    <= slot_pi;
  end

  // The first phase A read is made in the cycle in which the update begins.
  logic read_clock;

  chest_clock_gate u_gate_read (
    .clock       (clock),
    .enable      (updating | update_begin),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_update <= a_read ? '0 : {COLUMNS{1'b1}};
    read_moved  <= a_read ? '0 : schedule_moved;
    read_row    <= a_read ? {COLUMNS{a_word[5:3]}} : schedule_row;
    read_j      <= a_read ? {COLUMNS{a_word[2:0]}} : schedule_j;
  end

  // LANE CONTROLS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      update_done     <= 1'b0;
      clear           <= 1'b0;
      normalize_start <= 1'b0;
      recip_start     <= 1'b0;
      error_final     <= 1'b0;
      ring_rotate     <= 1'b0;
      seed_write      <= 1'b0;
    end else begin
      update_done     <= update_next & (next_step == 8'(LAST));
      clear           <= (update_next | seed_next) & (next_step == 8'd1);
      normalize_start <= update_next & (next_step == 8'd1);
      recip_start     <= (update_next & (next_step == 8'(RECIP_START))) | (seed_next & (next_step == 8'd1));
      error_final     <= update_next & (next_step == 8'(ERROR_FINAL));
      ring_rotate     <= update_next & (next_step >= 8'd5) & (next_step <= 8'(RING_LAST));
      seed_write      <= seed_next & (next_step >= 8'd1) & (next_step <= 8'(WORDS));
    end
  end

  always_ff @(posedge clock) begin
    seed_address <= 6'(next_step - 8'd1);
  end

endmodule
