// Tap delays of a lane, which change only in the cycle after its seed write, as the regressor's checker assumes.
module lane_delay_check (
  input  logic        clock,
  input  logic        seed_tap_valid,
  input  logic [47:0] tap_delays
);

  logic started = 1'b0;

  always_ff @(posedge clock) started <= 1'b1;

  logic [47:0] last_delays;
  logic        last_written;

  always_ff @(posedge clock) begin
    last_delays  <= tap_delays;
    last_written <= seed_tap_valid;
  end

  always_comb begin
    if (started && !last_written) begin
      assert (tap_delays == last_delays);
    end
  end

endmodule
