// Regressor with the delay registers of its two lanes, which load only on the lane's seed write.
module equiv_regressor (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [1:0]       launch,
  input  logic [7:0]       slot_reference_address,
  input  logic [7:0]       slot_sample_address,
  input  logic             slot_first_symbol,
  input  logic [6:0]       slot_offset,
  input  logic [1:0]       seed_tap_valid,
  input  logic [1:0][47:0] seed_delays,               // a lane's delays after its seed write
  output logic             reference_read_request,
  output logic [7:0]       reference_read_address,
  input  logic [31:0]      reference_read_data,
  output logic             sample_read_request,
  output logic [7:0]       sample_read_address,
  input  logic [63:0]      sample_read_data,
  output logic [1:0]       update_begin,
  output logic [1:0]       regressor_valid,
  output logic [1:0][2:0]  regressor_index,
  output logic [1:0][31:0] regressor_data,
  output logic [1:0]       sample_valid,
  output logic [1:0][31:0] sample_data
);

  // LANE DELAYS
  // A whole word per write covers the lane, which rewrites one delay per seed write.
  logic [1:0][47:0] tap_delays;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    always_ff @(posedge clock) begin
      if (seed_tap_valid[lane]) begin
        tap_delays[lane] <= seed_delays[lane];
      end
    end
  end

  // LAUNCHES
  // The scheduler launches a lane only after its seeding, so no launch comes before the lane's
  // first seed write after a reset has reached the regressor's copy.
  logic [1:0][2:0] seeded;
  logic [1:0]      seeded_launch;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      seeded <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        seeded[lane] <= {seeded[lane][1:0], seeded[lane][0] | seed_tap_valid[lane]};
      end
    end
  end

  assign seeded_launch = launch & {seeded[1][2], seeded[0][2]};

  // READ ADDRESSES
  // The sample and reference buffers take a read address only with its request.
  logic [7:0] reference_address;
  logic [7:0] sample_address;

  assign reference_read_address = reference_read_request ? reference_address : 8'd0;
  assign sample_read_address    = sample_read_request ? sample_address : 8'd0;

  chest_regressor u_regressor (
    .clock                  (clock),
    .reset_n                (reset_n),
    .scan_en                (scan_en),
    .launch                 (seeded_launch),
    .slot_reference_address (slot_reference_address),
    .slot_sample_address    (slot_sample_address),
    .slot_first_symbol      (slot_first_symbol),
    .slot_offset            (slot_offset),
    .seed_tap_valid         (seed_tap_valid),
    .tap_delays             (tap_delays),
    .reference_read_request (reference_read_request),
    .reference_read_address (reference_address),
    .reference_read_data    (reference_read_data),
    .sample_read_request    (sample_read_request),
    .sample_read_address    (sample_address),
    .sample_read_data       (sample_read_data),
    .update_begin           (update_begin),
    .regressor_valid        (regressor_valid),
    .regressor_index        (regressor_index),
    .regressor_data         (regressor_data),
    .sample_valid           (sample_valid),
    .sample_data            (sample_data)
  );

endmodule
