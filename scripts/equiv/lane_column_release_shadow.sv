// Tag and row registers of a lane column as release 1.1 loads them, checked where the column reads them.
module lane_column_release_shadow #(
  parameter int COLUMNS = 2,
  parameter int COLUMN  = 0
) (
  input  logic            clock,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            read_valid,
  input  logic            read_update,
  input  logic            read_moved,
  input  logic [2:0]      read_row,
  input  logic [2:0]      read_j,
  input  logic            read_odd,
  input  logic            command_valid,
  input  logic            command_first,
  input  logic [2:0]      command_row,
  input  logic [4:1]      tag_valid,
  input  logic [4:1]      tag_update,
  input  logic [4:1]      tag_moved,
  input  logic [4:1][2:0] tag_row,
  input  logic [4:1][2:0] tag_j,
  input  logic [8:0]      entry_valid,
  input  logic [7:0][2:0] entry_row,
  input  logic [7:0][2:0] entry_j,
  input  logic [7:0]      entry_moved,
  input  logic [7:0]      entry_diagonal,
  input  logic            operand_word,
  input  logic            operand_z,
  input  logic            operand_error,
  input  logic            operand_gain,
  input  logic            operand_tap,
  input  logic            operand_first,
  input  logic            operand_row_start,
  input  logic [2:0]      operand_row,
  input  logic            multiplied_word,
  input  logic            multiplied_z,
  input  logic            multiplied_error,
  input  logic            multiplied_gain,
  input  logic            multiplied_tap,
  input  logic            multiplied_first,
  input  logic            multiplied_row_start,
  input  logic [2:0]      multiplied_row,
  input  logic [4:1]      word_valid,
  input  logic [2:0]      word_row [5:7],
  input  logic [2:0]      word_j [5:7],
  input  logic [3:2]      tap_valid,
  input  logic [3:2][2:0] tap_row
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

  // SEQUENCER OUTPUTS IN RELEASE 1.1
  // The 1.1 sequencer agrees with this one on the read words while read_valid is high and on the command
  // fields while command_valid is high, as the sequencer's checker shows. Otherwise its words are free, since
  // the proof script drives the undriven free words with any value.
  logic       free_update;
  logic       free_moved;
  logic [2:0] free_row;
  logic [2:0] free_j;
  logic       free_first;
  logic [2:0] free_command_row;
  logic       old_read_update;
  logic       old_read_moved;
  logic [2:0] old_read_row;
  logic [2:0] old_read_j;
  logic       old_command_first;
  logic [2:0] old_command_row;

  assign old_read_update   = read_valid ? read_update : free_update;
  assign old_read_moved    = read_valid ? read_moved : free_moved;
  assign old_read_row      = read_valid ? read_row : free_row;
  assign old_read_j        = read_valid ? read_j : free_j;
  assign old_command_first = command_valid ? command_first : free_first;
  assign old_command_row   = command_valid ? command_row : free_command_row;

  // RELEASE 1.1 REGISTERS
  // In release 1.1 the read tags, entry tags, bank tags, PI row tags and tap rows shift in every cycle.
  logic [4:1]      old_tag_update;
  logic [4:1]      old_tag_moved;
  logic [4:1][2:0] old_tag_row;
  logic [4:1][2:0] old_tag_j;
  logic [7:0][2:0] old_entry_row;
  logic [7:0][2:0] old_entry_j;
  logic [7:0]      old_entry_moved;
  logic [7:0]      old_entry_diagonal;
  logic            old_operand_first;
  logic            old_operand_row_start;
  logic [2:0]      old_operand_row;
  logic            old_multiplied_first;
  logic            old_multiplied_row_start;
  logic [2:0]      old_multiplied_row;
  logic [7:5][2:0] old_word_row;
  logic [7:5][2:0] old_word_j;
  logic [3:2][2:0] old_tap_row;

  always_ff @(posedge clock) begin
    old_tag_update           <= {old_tag_update[3:1], old_read_update};
    old_tag_moved            <= {old_tag_moved[3:1], old_read_moved};
    old_tag_row              <= {old_tag_row[3:1], old_read_row};
    old_tag_j                <= {old_tag_j[3:1], old_read_j};
    old_entry_row            <= {old_entry_row[6:0], old_read_row};
    old_entry_j              <= {old_entry_j[6:0], old_read_j};
    old_entry_moved          <= {old_entry_moved[6:0], old_read_moved};
    old_entry_diagonal       <= {old_entry_diagonal[6:0], (3'(COLUMN + COLUMNS * old_read_row) == old_read_j)};
    old_operand_first        <= old_command_first;
    old_operand_row_start    <= (old_tag_j[4] == 3'd0);
    old_operand_row          <= old_command_row;
    old_multiplied_first     <= old_operand_first;
    old_multiplied_row_start <= old_operand_row_start;
    old_multiplied_row       <= old_operand_row;
    old_word_row             <= {old_word_row[6:5], old_tag_row[4]};
    old_word_j               <= {old_word_j[6:5], old_tag_j[4]};
    old_tap_row              <= {old_tap_row[2], old_multiplied_row};
  end

  // MEMORY READS
  logic [3:1] even_read = '0;
  logic [3:1] odd_read = '0;

  always_ff @(posedge clock) begin
    even_read <= {even_read[2:1], read_valid & ~read_odd};
    odd_read  <= {odd_read[2:1], read_valid & read_odd};
  end

  // READS
  // Each tag stage is read only with its valid. The raw word takes a memory's read data with the third read
  // tag, which must come in the third cycle after that memory's read, where the wrapper's checker holds the
  // read data to that of 1.1. Of the bank tags, the first flag is read with x^H pi and H x, the row start
  // with a phase A word, and the row with KF and tap updates. The lane reads row_index only with row_done,
  // the third PI row tag's valid with the last j. The tap update reads the tap rows with their valids.
  always_comb begin
    if (started) begin
      for (int stage = 1; stage <= 4; stage++) begin
        if (tag_valid[stage]) begin
          assert (tag_update[stage] == old_tag_update[stage]);
          assert (tag_moved[stage] == old_tag_moved[stage]);
          assert (tag_row[stage] == old_tag_row[stage]);
          assert (tag_j[stage] == old_tag_j[stage]);
        end
      end
      if (tag_valid[3]) begin
        assert (((COLUMNS == 1) && tag_row[3][0]) ? odd_read[3] : even_read[3]);
      end
      for (int stage = 0; stage < 8; stage++) begin
        if (entry_valid[stage]) begin
          assert (entry_row[stage] == old_entry_row[stage]);
          assert (entry_j[stage] == old_entry_j[stage]);
          assert (entry_moved[stage] == old_entry_moved[stage]);
          assert (entry_diagonal[stage] == old_entry_diagonal[stage]);
        end
      end
      if (operand_z | operand_error) begin
        assert (operand_first == old_operand_first);
      end
      if (operand_word) begin
        assert (operand_row_start == old_operand_row_start);
      end
      if (operand_gain | operand_tap) begin
        assert (operand_row == old_operand_row);
      end
      if (multiplied_z | multiplied_error) begin
        assert (multiplied_first == old_multiplied_first);
      end
      if (multiplied_word) begin
        assert (multiplied_row_start == old_multiplied_row_start);
      end
      if (multiplied_gain | multiplied_tap) begin
        assert (multiplied_row == old_multiplied_row);
      end
      for (int stage = 5; stage <= 7; stage++) begin
        if (word_valid[stage - 4]) begin
          assert (word_row[stage] == old_word_row[stage]);
          assert (word_j[stage] == old_word_j[stage]);
        end
      end
      for (int stage = 2; stage <= 3; stage++) begin
        if (tap_valid[stage]) begin
          assert (tap_row[stage] == old_tap_row[stage]);
        end
      end
    end
  end

endmodule
