// Delay registers of the output unit under the enable of a delay gate mutant, checked where the unit reads them.
module survivor_delay_shadow (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic       shadow_load,      // the mutant's enable of the delay gate
  input  logic [31:0] memory_read_data,
  input  logic       read_active,
  input  logic [4:0] read_step,
  input  logic [2:0] token_valid,
  input  logic [2:0] token_gain,
  input  logic [3:0] token_word [3],
  input  logic       queue_push,
  input  logic [5:0] delay [16]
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

  // MUTANT DELAYS
  logic [5:0] shadow_delay [16];

  always_ff @(posedge clock) begin
    if (shadow_load) begin
      shadow_delay[token_word[2]] <= memory_read_data[5:0];
    end
  end

  // WORD STATE
  // A word is known once a delay tag has written it after the reset, and stale from a gain tag
  // until the next delay tag of that word.
  logic [15:0] known;
  logic [15:0] stale;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      known <= 16'd0;
    end else if (token_valid[2] & !token_gain[2]) begin
      known[token_word[2]] <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (token_valid[2]) begin
      stale[token_word[2]] <= token_gain[2];
    end
  end

  // LEMMAS
  // A bank read issues steps 0 to 31, the 16 delays and then the 16 gains, and each tag stage holds
  // the step issued before the stages below it.
  logic [4:0] stage_step [3];

  assign stage_step[0] = read_step - 5'd1;
  assign stage_step[1] = stage_step[0] - {4'd0, token_valid[0]};
  assign stage_step[2] = stage_step[1] - {4'd0, token_valid[1]};

  always_comb begin
    if (started) begin
      assert (read_active || read_step == 5'd0);
      for (int stage = 0; stage < 3; stage++) begin
        if (token_valid[stage]) begin
          assert ({token_gain[stage], token_word[stage]} == stage_step[stage]);
        end
      end
      for (int word = 0; word < 16; word++) begin
        if (known[word] && !stale[word]) begin
          assert (shadow_delay[word] == delay[word]);
        end else begin
          assert (!read_active || read_step <= 5'(word) || read_step > 5'(16 + word)
                  || (token_valid[0] && !token_gain[0] && token_word[0] == 4'(word))
                  || (token_valid[1] && !token_gain[1] && token_word[1] == 4'(word))
                  || (token_valid[2] && !token_gain[2] && token_word[2] == 4'(word)));
          for (int stage = 0; stage < 3; stage++) begin
            assert (!(token_valid[stage] && token_gain[stage] && token_word[stage] == 4'(word)));
          end
        end
      end
    end
  end

  // The only reader of the delays is the queue word of a gain tag.
  always_comb begin
    if (started && queue_push) begin
      assert (shadow_delay[token_word[2]] == delay[token_word[2]]);
    end
  end

endmodule
