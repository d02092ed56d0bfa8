// Delay copies and tags of the regressor as release 1.1 loads them, checked where the unit reads them.
module regressor_release_shadow (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [1:0]       launch,
  input  logic [7:0]       slot_reference_address,
  input  logic             slot_first_symbol,
  input  logic [6:0]       slot_offset,
  input  logic [1:0]       seed_tap_valid,
  input  logic [1:0][47:0] tap_delays,
  input  logic             sequence_active,
  input  logic             sequence_lane,
  input  logic [2:0]       sequence_index,
  input  logic [7:0]       sequence_base,
  input  logic             sequence_first,
  input  logic [6:0]       sequence_offset,
  input  logic             request_valid,
  input  logic             request_zero,
  input  logic             request_lane,
  input  logic [2:0]       request_index,
  input  logic [7:0]       reference_read_address,
  input  logic [3:0]       token_valid,
  input  logic [3:0]       token_zero,
  input  logic [3:0]       token_lane,
  input  logic [2:0]       token_index [4]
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

  // LANES AND SCHEDULER
  // A lane's delays change only in the cycle after its seed write, and the scheduler launches a lane
  // only after its seeding, so never before its first seed write after a reset has reached the copy.
  logic [1:0][47:0] last_delays;
  logic [1:0]       last_written;
  logic [1:0][2:0]  seeded;

  always_ff @(posedge clock) begin
    last_delays  <= tap_delays;
    last_written <= seed_tap_valid;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      seeded <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        seeded[lane] <= {seeded[lane][1:0], seeded[lane][0] | seed_tap_valid[lane]};
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (started && !last_written[lane]) begin
        assume (tap_delays[lane] == last_delays[lane]);
      end
      if (launch[lane]) begin
        assume (seeded[lane][2]);
      end
    end
  end

  // RELEASE 1.1 REGISTERS
  // In release 1.1 the delay copies and the tags load in every cycle, and the first read, the request's
  // zero flag and the read address follow the copies.
  logic             launched;
  logic [1:0][47:0] old_delays;
  logic [1:0][7:0]  old_first_address;
  logic [1:0]       old_first_zero;
  logic [5:0]       old_sequence_delay;
  logic             old_request_zero;
  logic [7:0]       old_reference_read_address;
  logic [3:0]       old_token_zero;
  logic [3:0]       old_token_lane;
  logic [2:0]       old_token_index [4];

  assign launched           = launch != 2'd0;
  assign old_sequence_delay = old_delays[sequence_lane][6 * sequence_index +: 6];

  always_ff @(posedge clock) begin
    old_delays <= tap_delays;
    for (int lane = 0; lane < 2; lane++) begin
      old_first_address[lane] <= slot_reference_address - {2'd0, old_delays[lane][5:0]};
      old_first_zero[lane]    <= slot_first_symbol & (slot_offset < {1'b0, old_delays[lane][5:0]});
    end
    old_reference_read_address <= launched ? old_first_address[launch[1]] : sequence_base - {2'd0, old_sequence_delay};
    old_token_zero     <= {old_token_zero[2:0], old_request_zero};
    old_token_lane     <= {old_token_lane[2:0], request_lane};
    old_token_index[0] <= request_index;
    old_token_index[1] <= old_token_index[0];
    old_token_index[2] <= old_token_index[1];
    old_token_index[3] <= old_token_index[2];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      old_request_zero <= 1'b0;
    end else begin
      old_request_zero <= launched ? old_first_zero[launch[1]]
                                   : sequence_active & sequence_first & (sequence_offset < {1'b0, old_sequence_delay});
    end
  end

  // READS
  // The read address and the zero flag are read only with request_valid (the buffers take the address only
  // with the read request), and each tag stage only with its valid.
  always_comb begin
    if (started) begin
      if (request_valid) begin
        assert (reference_read_address == old_reference_read_address);
        assert (request_zero == old_request_zero);
      end
      for (int stage = 0; stage < 4; stage++) begin
        if (token_valid[stage]) begin
          assert (token_zero[stage] == old_token_zero[stage]);
          assert (token_lane[stage] == old_token_lane[stage]);
          assert (token_index[stage] == old_token_index[stage]);
        end
      end
    end
  end

endmodule
