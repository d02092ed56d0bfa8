// Stage and tag registers of the seeding unit as release 1.1 loads them, checked where the unit reads them.
module seed_release_shadow (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              stage1_start,
  input  logic              stage1_last,
  input  logic              stage1_antenna,
  input  logic [5:0]        stage1_delay,
  input  logic signed [7:0] real_high,
  input  logic        [7:0] real_low,
  input  logic signed [7:0] imag_high,
  input  logic        [7:0] imag_low,
  input  logic              stage2_valid,
  input  logic              stage2_start,
  input  logic              stage2_last,
  input  logic              stage2_antenna,
  input  logic [5:0]        stage2_delay,
  input  logic              stage3_valid,
  input  logic              stage3_start,
  input  logic              stage3_last,
  input  logic              stage3_antenna,
  input  logic [5:0]        stage3_delay,
  input  logic [31:0]       stage3_power,
  input  logic              finish_pending,
  input  logic              finish_antenna,
  input  logic [3:0]        load_count,
  input  logic [5:0]        lowest,
  input  logic [2:0]        token_valid,
  input  logic [2:0]        token_antenna,
  input  logic [2:0]        token_index [3],
  input  logic [5:0]        token_delay [3]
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
  // In release 1.1 the two power stages and the tags load in every cycle, and finish_antenna follows them.
  logic               old2_start;
  logic               old2_last;
  logic               old2_antenna;
  logic [5:0]         old2_delay;
  logic signed [15:0] old_real_high_square;
  logic signed [16:0] old_real_cross;
  logic        [15:0] old_real_low_square;
  logic signed [15:0] old_imag_high_square;
  logic signed [16:0] old_imag_cross;
  logic        [15:0] old_imag_low_square;
  logic signed [33:0] old_power_sum;
  logic               old3_start;
  logic               old3_last;
  logic               old3_antenna;
  logic [5:0]         old3_delay;
  logic [31:0]        old3_power;
  logic               old_finish_antenna;
  logic [2:0]         old_token_antenna;
  logic [2:0]         old_token_index [3];
  logic [5:0]         old_token_delay [3];

  assign old_power_sum = ((34'(old_real_high_square) + 34'(old_imag_high_square)) <<< 16)
                       + ((34'(old_real_cross) + 34'(old_imag_cross)) <<< 9)
                       + 34'(signed'({1'b0, old_real_low_square}))
                       + 34'(signed'({1'b0, old_imag_low_square}));

  always_ff @(posedge clock) begin
    old2_start           <= stage1_start;
    old2_last            <= stage1_last;
    old2_antenna         <= stage1_antenna;
    old2_delay           <= stage1_delay;
    old_real_high_square <= real_high * real_high;
    old_real_cross       <= real_high * signed'({1'b0, real_low});
    old_real_low_square  <= real_low * real_low;
    old_imag_high_square <= imag_high * imag_high;
    old_imag_cross       <= imag_high * signed'({1'b0, imag_low});
    old_imag_low_square  <= imag_low * imag_low;
    old3_start           <= old2_start;
    old3_last            <= old2_last;
    old3_antenna         <= old2_antenna;
    old3_delay           <= old2_delay;
    old3_power           <= old_power_sum[31:0];
    old_token_antenna    <= {old_token_antenna[1:0], load_count[3]};
    old_token_index[0]   <= load_count[2:0];
    old_token_index[1]   <= old_token_index[0];
    old_token_index[2]   <= old_token_index[1];
    old_token_delay[0]   <= lowest;
    old_token_delay[1]   <= old_token_delay[0];
    old_token_delay[2]   <= old_token_delay[1];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      old_finish_antenna <= 1'b0;
    end else begin
      old_finish_antenna <= old3_antenna;
    end
  end

  // READS
  // The ranking list and finish_pending read stage 3 only with its valid, the masks and ranked read
  // finish_antenna only with finish_pending, and the lane outputs read the third tag with its valid.
  always_comb begin
    if (started) begin
      if (stage2_valid) begin
        assert ({stage2_start, stage2_last, stage2_antenna, stage2_delay} == {old2_start, old2_last, old2_antenna, old2_delay});
      end
      if (stage3_valid) begin
        assert ({stage3_start, stage3_last, stage3_antenna, stage3_delay, stage3_power}
                == {old3_start, old3_last, old3_antenna, old3_delay, old3_power});
      end
      if (finish_pending) begin
        assert (finish_antenna == old_finish_antenna);
      end
      for (int stage = 0; stage < 3; stage++) begin
        if (token_valid[stage]) begin
          assert (token_antenna[stage] == old_token_antenna[stage]);
          assert (token_index[stage] == old_token_index[stage]);
          assert (token_delay[stage] == old_token_delay[stage]);
        end
      end
    end
  end

endmodule
