// The column's multiplied_tap as a mutant without its reset loads it, checked where the lane reads it.
module survivor_multiplied_tap_shadow #(
  parameter bit TEST_MODE = 1'b0
) (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       raw_reset_n,      // free, left open in the binding
  input  logic       scan_en,

  // COLUMN
  input  logic       operand_tap,
  input  logic       multiplied_tap,
  input  logic       multiplied_word,
  input  logic       multiplied_error,
  input  logic       multiplied_z,
  input  logic       multiplied_gain,
  input  logic       multiplied_product,
  input  logic       multiplied_scale,
  input  logic [8:0] entry_valid,
  input  logic [3:2] tap_valid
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

  always_comb begin
    assume (!scan_en);
    assume (reset_n == synchronized_reset_n);
    if (!started) begin
      assume (!raw_reset_n);
    end
  end

  // RESET WINDOW
  // The mutant keeps its value from the assertion of a reset up to the first clock edge inside it.
  logic edge_in_reset = 1'b0;
  logic window;

  always_ff @(posedge clock) edge_in_reset <= !reset_n;

  assign window = !reset_n && !edge_in_reset;

  // MUTANT TAG
  logic shadow_tap;

  always_ff @(posedge clock) shadow_tap <= operand_tap;

  // The reset registers take the value of the step before an edge.
  logic differs_before_edge = 1'b0;

  always_ff @(posedge clock) differs_before_edge <= shadow_tap != multiplied_tap;

  // STALE TOTALS
  // The totals and their tap row load on the gate of the product, tap and scale tags. They are stale once
  // one design loads them and the other does not, or both load them under different tags.
  logic total_stale = 1'b0;
  logic shadow_total;
  logic total;

  assign shadow_total = multiplied_product | shadow_tap | multiplied_scale;
  assign total        = multiplied_product | multiplied_tap | multiplied_scale;

  always_ff @(posedge clock) begin
    if (shadow_total | total) begin
      total_stale <= (shadow_total != total) | (shadow_tap != multiplied_tap);
    end
  end

  // READERS
  // The reset registers and the accumulator, z, gain and total gates read the tag at every edge outside
  // the window, and inside it only the total gate is open. The shift stage reads the totals with
  // entry_valid[2] or tap_valid[2], and the result word and the saturation mark with entry_valid[7].
  always_comb begin
    assert (!(reset_n && differs_before_edge));
    if (!window) begin
      assert (shadow_tap == multiplied_tap);
    end else begin
      assert (!(multiplied_word | multiplied_error | multiplied_z | multiplied_gain));
    end
    if (entry_valid[2] | tap_valid[2] | entry_valid[7]) begin
      assert (!total_stale);
    end
  end

endmodule
