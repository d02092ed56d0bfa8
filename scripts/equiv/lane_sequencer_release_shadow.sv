// Command, slot and read registers of the lane sequencer as release 1.1 loads them, checked where they are read.
module lane_sequencer_release_shadow #(
  parameter int COLUMNS = 2
) (
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 a_read,
  input  logic [7:0]           a_word,
  input  logic [7:0]           command_next,
  input  logic [3:0]           pi_next,
  input  logic [COLUMNS-1:0]   slot_moved,
  input  logic [3*COLUMNS-1:0] slot_row,
  input  logic [3*COLUMNS-1:0] slot_j,
  input  logic [3*COLUMNS-1:0] slot_pi,
  input  logic                 command_valid,
  input  logic [1:0]           command_kind,
  input  logic [2:0]           command_row,
  input  logic                 command_first,
  input  logic                 command_last,
  input  logic                 pi_load,
  input  logic [2:0]           pi_row,
  input  logic [COLUMNS-1:0]   schedule_valid,
  input  logic [COLUMNS-1:0]   schedule_moved,
  input  logic [3*COLUMNS-1:0] schedule_row,
  input  logic [3*COLUMNS-1:0] schedule_j,
  input  logic [3*COLUMNS-1:0] schedule_pi,
  input  logic [COLUMNS-1:0]   read_valid,
  input  logic [COLUMNS-1:0]   read_update,
  input  logic [COLUMNS-1:0]   read_moved,
  input  logic [3*COLUMNS-1:0] read_row,
  input  logic [3*COLUMNS-1:0] read_j
);

  // START
  // The proof starts in reset with the scan enable held low.
  logic started = 1'b0;

  always_ff @(posedge clock) started <= 1'b1;

  always_comb begin
    assume (!scan_en);
    if (!started) begin
      assume (!reset_n);
    end
  end

  // RELEASE 1.1 REGISTERS
  // In release 1.1 the commands, PI rows, entry slots and read words load in every cycle.
  logic [1:0]           old_command_kind;
  logic [2:0]           old_command_row;
  logic                 old_command_first;
  logic                 old_command_last;
  logic [2:0]           old_pi_row;
  logic [COLUMNS-1:0]   old_schedule_moved;
  logic [3*COLUMNS-1:0] old_schedule_row;
  logic [3*COLUMNS-1:0] old_schedule_j;
  logic [3*COLUMNS-1:0] old_schedule_pi;
  logic [COLUMNS-1:0]   old_read_update;
  logic [COLUMNS-1:0]   old_read_moved;
  logic [3*COLUMNS-1:0] old_read_row;
  logic [3*COLUMNS-1:0] old_read_j;

  always_ff @(posedge clock) begin
    old_command_kind   <= command_next[6:5];
    old_command_row    <= command_next[4:2];
    old_command_first  <= command_next[1];
    old_command_last   <= command_next[0];
    old_pi_row         <= pi_next[2:0];
    old_schedule_row   <= slot_row;
    old_schedule_j     <= slot_j;
    old_schedule_moved <= slot_moved;
    old_schedule_pi    <= slot_pi;
    old_read_update    <= a_read ? '0 : {COLUMNS{1'b1}};
    old_read_moved     <= a_read ? '0 : old_schedule_moved;
    old_read_row       <= a_read ? {COLUMNS{a_word[5:3]}} : old_schedule_row;
    old_read_j         <= a_read ? {COLUMNS{a_word[2:0]}} : old_schedule_j;
  end

  // READS
  // The columns read the command fields only with command_valid, and the lane takes x by command_row only
  // for a command. The PI buses read pi_row only with pi_load and schedule_pi only with schedule_valid. The
  // entry slots go only to the read words, and a column reads those only with its read_valid.
  always_comb begin
    if (started) begin
      if (command_valid) begin
        assert ({command_kind, command_row, command_first, command_last}
                == {old_command_kind, old_command_row, old_command_first, old_command_last});
      end
      if (pi_load) begin
        assert (pi_row == old_pi_row);
      end
      for (int c = 0; c < COLUMNS; c++) begin
        if (schedule_valid[c]) begin
          assert (schedule_moved[c] == old_schedule_moved[c]);
          assert (schedule_row[3*c +: 3] == old_schedule_row[3*c +: 3]);
          assert (schedule_j[3*c +: 3] == old_schedule_j[3*c +: 3]);
          assert (schedule_pi[3*c +: 3] == old_schedule_pi[3*c +: 3]);
        end
        if (read_valid[c]) begin
          assert (read_update[c] == old_read_update[c]);
          assert (read_moved[c] == old_read_moved[c]);
          assert (read_row[3*c +: 3] == old_read_row[3*c +: 3]);
          assert (read_j[3*c +: 3] == old_read_j[3*c +: 3]);
        end
      end
    end
  end

endmodule
