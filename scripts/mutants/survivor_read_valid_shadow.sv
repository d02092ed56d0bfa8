// The sequencer's read_valid as a mutant without its reset loads it, checked where the lane reads it.
module survivor_read_valid_shadow #(
  parameter bit TEST_MODE = 1'b0
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        raw_reset_n,      // free, left open in the binding
  input  logic        scan_en,
  input  logic        update_begin,

  // SEQUENCER
  input  logic        read_valid,
  input  logic        read_update,
  input  logic        a_read,
  input  logic        schedule_valid,

  // COLUMN
  input  logic        read_odd,
  input  logic        word_load,
  input  logic        scale_load,
  input  logic        command_valid,
  input  logic [4:1]  tag_valid,
  input  logic [2:0]  tag_row_3,
  input  logic [8:0]  entry_valid,
  input  logic [6:0]  operand_valid,

  // MEMORIES (BIT 0 EVEN ROWS, BIT 1 ODD ROWS)
  input  logic [1:0]  request_read,
  input  logic [1:0]  read_return,
  input  logic [1:0]  request_write
);

  // RESET
  // The lane takes the core reset through a copy of the reset synchronizer, asserted at the start and free
  // after it. With test_mode low the reset is held over at least one clock edge.
  logic started = 1'b0;
  logic synchronized_reset_n;

  always_ff @(posedge clock) started <= 1'b1;

  chest_reset_sync u_reset_sync (
    .clock       (clock),
    .reset_n     (raw_reset_n),
    .test_mode   (TEST_MODE),
    .reset_n_out (synchronized_reset_n)
  );

  // The regressor's update_begin is a register on the same reset.
  always_comb begin
    assume (!scan_en);
    assume (reset_n == synchronized_reset_n);
    if (!started) begin
      assume (!raw_reset_n);
    end
    if (!reset_n) begin
      assume (!update_begin);
    end
  end

  // RESET WINDOW
  // The mutant keeps its value from the assertion of a reset up to the first clock edge inside it.
  logic edge_in_reset = 1'b0;
  logic window;

  always_ff @(posedge clock) edge_in_reset <= !reset_n;

  assign window = !reset_n && !edge_in_reset;

  // MUTANT READ STROBE
  logic shadow_valid;

  always_ff @(posedge clock) shadow_valid <= a_read ? 1'b1 : schedule_valid;

  // The reset registers take the value of the step before an edge.
  logic differs_before_edge = 1'b0;

  always_ff @(posedge clock) differs_before_edge <= shadow_valid != read_valid;

  // MUTANT MEMORY REQUESTS
  // Both start as the unit's own, which have no reset either.
  logic [1:0] memory_read;
  logic [1:0] shadow_read;
  logic [1:0] shadow_request;
  logic [1:0] shadow_return;

  assign memory_read = {read_valid & read_odd, read_valid & !read_odd};
  assign shadow_read = {shadow_valid & read_odd, shadow_valid & !read_odd};

  always_ff @(posedge clock) begin
    shadow_request <= shadow_read;
    shadow_return  <= shadow_request;
  end

  always_comb begin
    if (!started) begin
      assume (shadow_request == request_read);
      assume (shadow_return == read_return);
    end
  end

  // STALE BANKS
  // A bank is stale once one design loads it and the other does not, and fresh again when both load it from
  // the same inputs. The macro's read word is stale after a read of one design alone or from a stale address.
  logic       tag_stale = 1'b0;
  logic       entry_stale = 1'b0;
  logic       operand_stale = 1'b0;
  logic [1:0] address_stale = 2'b00;
  logic [1:0] word_stale = 2'b00;
  logic [1:0] capture_stale = 2'b00;
  logic       shadow_entry;
  logic       shadow_bank;
  logic       bank;

  assign shadow_entry = shadow_valid & read_update;
  assign shadow_bank  = word_load | shadow_entry | scale_load | command_valid;
  assign bank         = word_load | (read_valid & read_update) | scale_load | command_valid;

  always_ff @(posedge clock) begin
    if (shadow_valid | read_valid) begin
      tag_stale <= shadow_valid != read_valid;
    end
    if (shadow_entry | (read_valid & read_update)) begin
      entry_stale <= shadow_entry != (read_valid & read_update);
    end
    if (shadow_bank | bank) begin
      operand_stale <= shadow_bank != bank;
    end
    for (int memory = 0; memory < 2; memory++) begin
      if (shadow_read[memory] | memory_read[memory]) begin
        address_stale[memory] <= shadow_read[memory] != memory_read[memory];
      end
      if (shadow_request[memory] | request_read[memory]) begin
        word_stale[memory] <= (shadow_request[memory] != request_read[memory]) | address_stale[memory];
      end
      if (shadow_return[memory] | read_return[memory]) begin
        capture_stale[memory] <= (shadow_return[memory] != read_return[memory]) | word_stale[memory];
      end
    end
  end

  // READERS
  // The reset registers of the column read the strobe at every edge outside the window. The next tag and
  // entry stages and the product stage load only on the valids that come with their data, and raw takes
  // the selected memory's capture register only with the third tag.
  always_comb begin
    assert (!(reset_n && differs_before_edge));
    if (!window) begin
      assert (shadow_valid == read_valid);
    end
    if (tag_valid[1]) begin
      assert (!tag_stale);
    end
    if (entry_valid[0]) begin
      assert (!entry_stale);
    end
    if (|operand_valid) begin
      assert (!operand_stale);
    end
    if (tag_valid[3]) begin
      assert (!capture_stale[tag_row_3[0]]);
    end
    for (int memory = 0; memory < 2; memory++) begin
      if (shadow_request[memory] != request_read[memory]) begin
        assert (!request_write[memory]);
      end
    end
  end

endmodule
