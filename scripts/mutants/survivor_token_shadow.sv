// Tag registers of the output unit under the enable of a token gate mutant, checked against its own tags.
module survivor_token_shadow (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       scan_en,
  input  logic       shadow_open,      // the mutant's enable of the token gate
  input  logic       read_gain,
  input  logic [3:0] read_word,
  input  logic [2:0] token_valid,
  input  logic [2:0] token_gain,
  input  logic [3:0] token_word [3]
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

  // MUTANT TAGS
  logic [2:0] shadow_gain;
  logic [3:0] shadow_word [3];

  always_ff @(posedge clock) begin
    if (shadow_open) begin
      shadow_gain    <= {shadow_gain[1:0], read_gain};
      shadow_word[0] <= read_word;
      shadow_word[1] <= shadow_word[0];
      shadow_word[2] <= shadow_word[1];
    end
  end

  // Every reader of a tag stage qualifies it with the stage's valid.
  always_comb begin
    for (int stage = 0; stage < 3; stage++) begin
      if (started && token_valid[stage]) begin
        assert (shadow_gain[stage] == token_gain[stage]);
        assert (shadow_word[stage] == token_word[stage]);
      end
    end
  end

endmodule
