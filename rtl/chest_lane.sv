// RLS lane of one stream: its columns, reciprocal, error, snapshot and update sequencer.
module chest_lane #(
  parameter int COLUMNS = 2
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,

  // SEEDING
  input  logic         seed_start,
  input  logic [15:0]  seed_lambda,
  input  logic [14:0]  seed_diag_mantissa,
  input  logic [7:0]   seed_diag_exponent,
  input  logic         seed_tap_valid,
  input  logic [2:0]   seed_tap_index,
  input  logic [5:0]   seed_tap_delay,
  input  logic [31:0]  seed_tap_gain,
  output logic         idle,
  output logic [47:0]  tap_delays,

  // UPDATE
  input  logic         update_begin,
  input  logic         held,
  input  logic         regressor_valid,
  input  logic [2:0]   regressor_index,
  input  logic [31:0]  regressor_data,
  input  logic         sample_valid,
  input  logic [31:0]  sample_data,
  output logic         update_done,
  output logic [7:0]   update_cycles,
  output logic         update_saturated,

  // SNAPSHOT
  input  logic         snapshot_take,
  output logic [303:0] snapshot
);

  localparam int ROWS = 8 / COLUMNS;

  // SEQUENCER
  logic                 seeding;
  logic                 updating;
  logic [7:0]           step;
  logic [COLUMNS-1:0]   read_valid;
  logic [COLUMNS-1:0]   read_update;
  logic [COLUMNS-1:0]   read_moved;
  logic [3*COLUMNS-1:0] read_row;
  logic [3*COLUMNS-1:0] read_j;
  logic [COLUMNS-1:0]   schedule_valid;
  logic [3*COLUMNS-1:0] schedule_pi;
  logic                 command_valid;
  logic [1:0]           command_kind;
  logic [2:0]           command_row;
  logic                 command_first;
  logic                 command_last;
  logic                 pi_load;
  logic [2:0]           pi_row;
  logic                 clear;
  logic                 normalize_start;
  logic                 recip_start;
  logic                 error_final;
  logic                 ring_rotate;
  logic                 seed_write;
  logic [5:0]           seed_address;

  chest_lane_sequencer #(
    .COLUMNS (COLUMNS)
  ) u_sequencer (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .update_begin    (update_begin),
    .seed_start      (seed_start),
    .idle            (idle),
    .seeding         (seeding),
    .updating        (updating),
    .step            (step),
    .update_done     (update_done),
    .read_valid      (read_valid),
    .read_update     (read_update),
    .read_moved      (read_moved),
    .read_row        (read_row),
    .read_j          (read_j),
    .schedule_valid  (schedule_valid),
    .schedule_pi     (schedule_pi),
    .command_valid   (command_valid),
    .command_kind    (command_kind),
    .command_row     (command_row),
    .command_first   (command_first),
    .command_last    (command_last),
    .pi_load         (pi_load),
    .pi_row          (pi_row),
    .clear           (clear),
    .normalize_start (normalize_start),
    .recip_start     (recip_start),
    .error_final     (error_final),
    .ring_rotate     (ring_rotate),
    .seed_write      (seed_write),
    .seed_address    (seed_address)
  );

  assign update_cycles = step + 8'd1;

  // PACKET CONFIGURATION
  logic        configuration_clock;
  logic [15:0] lambda;
  logic [14:0] diag_mantissa;

  chest_clock_gate u_gate_configuration (
    .clock       (clock),
    .enable      (seed_start & idle),
    .scan_en     (scan_en),
    .gated_clock (configuration_clock)
  );

  always_ff @(posedge configuration_clock) begin
    lambda        <= seed_lambda;
    diag_mantissa <= seed_diag_mantissa;
  end

  // COLUMN RESULTS
  logic [COLUMNS-1:0] row_done;
  logic [2:0]         row_index [COLUMNS];
  logic [41:0]        row_pi [COLUMNS];
  logic signed [39:0] column_z_first [COLUMNS];
  logic signed [39:0] column_z_second [COLUMNS];
  logic signed [43:0] column_sum_re [COLUMNS];
  logic signed [43:0] column_sum_im [COLUMNS];
  logic [50*ROWS-1:0] column_gains [COLUMNS];
  logic [48*ROWS-1:0] column_taps [COLUMNS];
  logic [14:0]        column_maxm [COLUMNS];
  logic [COLUMNS-1:0] column_saturated;
  logic [COLUMNS-1:0] conjugate_valid;
  logic [COLUMNS-1:0] conjugate_target;
  logic [7:0]         conjugate_address [COLUMNS];
  logic [31:0]        conjugate_data [COLUMNS];

  // NORMALIZATION
  // s is set in the first two steps of an update from the largest mantissa that the last one wrote, first
  // its length, then the shift and EXPN. A held update keeps EXPN.
  logic [14:0]       maxm;
  logic [3:0]        maxm_bits;
  logic              bits_clock;
  logic              normalize_second;
  logic [3:0]        maxm_length;
  logic signed [9:0] s_wanted;
  logic signed [9:0] s_floor;
  logic signed [9:0] s_ceiling;
  logic signed [9:0] s_next;
  logic              exponent_clock;
  logic signed [7:0] exponent;
  logic              normalize_right;
  logic [3:0]        normalize_left;

  always_comb begin
    maxm = column_maxm[0];
    for (int c = 1; c < COLUMNS; c++) begin
      if (column_maxm[c] > maxm) begin
        maxm = column_maxm[c];
      end
    end
    maxm_bits = 4'd0;
    for (int position = 0; position < 15; position++) begin
      if (maxm[position]) begin
        maxm_bits = 4'(position + 1);
      end
    end
  end

  chest_clock_gate u_gate_bits (
    .clock       (clock),
    .enable      (normalize_start),
    .scan_en     (scan_en),
    .gated_clock (bits_clock)
  );

  always_ff @(posedge bits_clock) begin
    maxm_length <= maxm_bits;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      normalize_second <= 1'b0;
    end else begin
      normalize_second <= normalize_start & !held;
    end
  end

  assign s_wanted  = (maxm_length == 4'd0) ? 10'sd0 : 10'sd14 - signed'({6'd0, maxm_length});
  assign s_floor   = 10'(exponent) - 10'sd127;
  assign s_ceiling = 10'(exponent) + 10'sd128;

  always_comb begin
    s_next = s_wanted;
    if (s_next < s_floor) begin
      s_next = s_floor;
    end
    if (s_next > s_ceiling) begin
      s_next = s_ceiling;
    end
  end

  chest_clock_gate u_gate_exponent (
    .clock       (clock),
    .enable      ((seed_start & idle) | normalize_second),
    .scan_en     (scan_en),
    .gated_clock (exponent_clock)
  );

  always_ff @(posedge exponent_clock) begin
    if (normalize_second) begin
      exponent <= 8'(10'(exponent) - s_next);
    end else begin
      exponent <= seed_diag_exponent;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      normalize_right <= 1'b0;
      normalize_left  <= 4'd0;
    end else if (normalize_second) begin
      normalize_right <= s_next[9];
      normalize_left  <= s_next[9] ? 4'd0 : s_next[3:0];
    end
  end

  // REGRESSOR RING
  // x[j] enters at the head and the ring turns while phase A reads, so the head always holds the word that
  // the columns multiply next. It stops when the last word is read, with x[i] at position 7 - i.
  logic [31:0] ring_next;
  logic        ring_clock;
  logic [31:0] ring [8];

  assign ring_next = regressor_valid ? regressor_data : ring[7];

  chest_clock_gate u_gate_ring (
    .clock       (clock),
    .enable      (ring_rotate),
    .scan_en     (scan_en),
    .gated_clock (ring_clock)
  );

  always_ff @(posedge ring_clock) begin
    ring[0] <= ring_next;
    for (int position = 1; position < 8; position++) begin
      ring[position] <= ring[position-1];
    end
  end

  // PI FILE
  logic [41:0] pi [8];

  for (genvar i = 0; i < 8; i++) begin : g_pi
    logic        pi_here;
    logic        pi_clock;
    logic [41:0] pi_value;

    assign pi_here = row_done[i % COLUMNS] & (row_index[i % COLUMNS] == 3'(i / COLUMNS));

    chest_clock_gate u_gate_pi (
      .clock       (clock),
      .enable      (pi_here),
      .scan_en     (scan_en),
      .gated_clock (pi_clock)
    );

    always_ff @(posedge pi_clock) begin
      pi_value <= row_pi[i % COLUMNS];
    end

    assign pi[i] = pi_value;
  end

  // RECIPROCAL
  logic [39:0]       z_sum;
  logic [39:0]       z_held;
  logic              recip_done;
  logic [23:0]       rm;
  logic signed [8:0] de;

  // |Z| < 2^39, since |PI| <= 1,048,544 and |X| <= 32,768 in each of 16 products, so bit 39 is the sign.
  always_comb begin
    z_sum = 40'd0;
    for (int c = 0; c < COLUMNS; c++) begin
      z_sum = z_sum + column_z_first[c] + column_z_second[c];
    end
  end

  assign z_held = (seeding | z_sum[39]) ? 40'd0 : z_sum;

  chest_recip u_recip (
    .clock    (clock),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .start    (recip_start),
    .z        (z_held),
    .lambda   (lambda),
    .exponent (exponent),
    .done     (recip_done),
    .rm       (rm),
    .de       (de)
  );

  // 1 / LAMBDA
  logic        linv_clock;
  logic [16:0] linv;

  chest_clock_gate u_gate_linv (
    .clock       (clock),
    .enable      (recip_done & seeding),
    .scan_en     (scan_en),
    .gated_clock (linv_clock)
  );

  always_ff @(posedge linv_clock) begin
    linv <= lambda[15] ? 17'(rm >> 7) : 17'(rm >> 6);
  end

  // GAIN EXPONENT SHIFTS
  logic signed [10:0] ke;
  logic signed [10:0] product_right;
  logic signed [10:0] tap_right;
  logic               shifts_clock;
  logic               product_big;
  logic [6:0]         product_shift;
  logic               tap_big;
  logic [6:0]         tap_shift;

  assign ke            = 11'(exponent) - 11'sd27 - 11'(de);
  assign product_right = 11'sd31 - (ke + 11'sd7);
  assign tap_right     = 11'sd31 - (ke + 11'sd5);

  chest_clock_gate u_gate_shifts (
    .clock       (clock),
    .enable      (recip_done & updating),
    .scan_en     (scan_en),
    .gated_clock (shifts_clock)
  );

  always_ff @(posedge shifts_clock) begin
    product_big   <= (product_right < 11'sd0);
    product_shift <= (product_right < 11'sd0) ? 7'd0 : ((product_right > 11'sd127) ? 7'd127 : product_right[6:0]);
    tap_big       <= (tap_right < 11'sd0);
    tap_shift     <= (tap_right < 11'sd0) ? 7'd0 : ((tap_right > 11'sd127) ? 7'd127 : tap_right[6:0]);
  end

  // A PRIORI ERROR
  // The columns hand over their sums of H x, and ERR = sat(rshr(Y 2^20 - A, 20), 18) is formed here.
  logic               sample_clock;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic signed [44:0] error_sum [2];
  logic signed [24:0] error_shifted [2];
  logic               error_saturates [2];
  logic signed [17:0] error_next [2];
  logic               error_clock;
  logic signed [17:0] error_re;
  logic signed [17:0] error_im;
  logic               error_saturated;

  chest_clock_gate u_gate_sample (
    .clock       (clock),
    .enable      (sample_valid),
    .scan_en     (scan_en),
    .gated_clock (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    y_re <= sample_data[15:0];
    y_im <= sample_data[31:16];
  end

  always_comb begin
    error_sum[0] = (45'(y_re) <<< 20) + 45'sd524288;
    error_sum[1] = (45'(y_im) <<< 20) + 45'sd524288;
    for (int c = 0; c < COLUMNS; c++) begin
      error_sum[0] = error_sum[0] - 45'(column_sum_re[c]);
      error_sum[1] = error_sum[1] - 45'(column_sum_im[c]);
    end
    for (int part = 0; part < 2; part++) begin
      error_shifted[part]   = error_sum[part][44:20];
      error_saturates[part] = (error_shifted[part] > 25'sd131071) || (error_shifted[part] < -25'sd131072);
      if (error_shifted[part] > 25'sd131071) begin
        error_next[part] = 18'sd131071;
      end else if (error_shifted[part] < -25'sd131072) begin
        error_next[part] = -18'sd131072;
      end else begin
        error_next[part] = error_shifted[part][17:0];
      end
    end
  end

  chest_clock_gate u_gate_error (
    .clock       (clock),
    .enable      (error_final),
    .scan_en     (scan_en),
    .gated_clock (error_clock)
  );

  always_ff @(posedge error_clock) begin
    error_re <= error_next[0];
    error_im <= error_next[1];
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      error_saturated <= 1'b0;
    end else if (clear) begin
      error_saturated <= 1'b0;
    end else if (error_final & (error_saturates[0] | error_saturates[1])) begin
      error_saturated <= 1'b1;
    end
  end

  // PI AND X BUSES
  // One register stage carries PI from the file to each column. The ring is still after phase A, so x[i]
  // is taken from position 7 - i.
  logic [41:0] pi_first [COLUMNS];
  logic [41:0] pi_second [COLUMNS];
  logic [31:0] x_first [COLUMNS];
  logic [31:0] x_second [COLUMNS];

  for (genvar c = 0; c < COLUMNS; c++) begin : g_buses
    logic        first_clock;
    logic        second_clock;
    logic [41:0] first_value;
    logic [41:0] second_value;

    chest_clock_gate u_gate_first (
      .clock       (clock),
      .enable      (pi_load | schedule_valid[c]),
      .scan_en     (scan_en),
      .gated_clock (first_clock)
    );

    chest_clock_gate u_gate_second (
      .clock       (clock),
      .enable      (pi_load),
      .scan_en     (scan_en),
      .gated_clock (second_clock)
    );

    always_ff @(posedge first_clock) begin
      if (pi_load) begin
        first_value <= pi[3'(c + COLUMNS * 32'(pi_row))];
      end else begin
        first_value <= pi[schedule_pi[3*c +: 3]];
      end
    end

    always_ff @(posedge second_clock) begin
      second_value <= pi[3'(c + COLUMNS * (32'(pi_row) + 1))];
    end

    assign pi_first[c]  = first_value;
    assign pi_second[c] = second_value;
    assign x_first[c]   = ring[3'(7 - c - COLUMNS * 32'(command_row))];
    assign x_second[c]  = ring[3'(7 - c - COLUMNS * (32'(command_row) + 1))];
  end

  // TAP SEEDING
  logic       delay_clock;
  logic [5:0] delay [8];

  chest_clock_gate u_gate_delay (
    .clock       (clock),
    .enable      (seed_tap_valid),
    .scan_en     (scan_en),
    .gated_clock (delay_clock)
  );

  always_ff @(posedge delay_clock) begin
    delay[seed_tap_index] <= seed_tap_delay;
  end

  for (genvar j = 0; j < 8; j++) begin : g_delays
    assign tap_delays[6*j +: 6] = delay[j];
  end

  // COLUMNS
  for (genvar c = 0; c < COLUMNS; c++) begin : g_column
    logic        cross_valid;
    logic [7:0]  cross_address;
    logic [31:0] cross_data;
    logic [49:0] kf_moved;

    if (COLUMNS == 2) begin : g_cross
      assign cross_valid   = conjugate_valid[1-c] & (conjugate_target[1-c] == 1'(c));
      assign cross_address = conjugate_address[1-c];
      assign cross_data    = conjugate_data[1-c];
      // Column 1 takes over two entries of row 4, whose KF column 0 holds as its local row 2.
      assign kf_moved      = column_gains[1-c][50*2 +: 50];
    end else begin : g_alone
      assign cross_valid   = 1'b0;
      assign cross_address = 8'd0;
      assign cross_data    = 32'd0;
      assign kf_moved      = 50'd0;
    end

    chest_column #(
      .COLUMNS (COLUMNS),
      .COLUMN  (c)
    ) u_column (
      .clock             (clock),
      .reset_n           (reset_n),
      .scan_en           (scan_en),
      .read_valid        (read_valid[c]),
      .read_update       (read_update[c]),
      .read_row          (read_row[3*c +: 3]),
      .read_j            (read_j[3*c +: 3]),
      .read_moved        (read_moved[c]),
      .normalize_right   (normalize_right),
      .normalize_left    (normalize_left),
      .command_valid     (command_valid),
      .command_kind      (command_kind),
      .command_row       (command_row),
      .command_first     (command_first),
      .command_last      (command_last),
      .x_stream          (ring_next),
      .x_first           (x_first[c]),
      .x_second          (x_second[c]),
      .pi_first          (pi_first[c]),
      .pi_second         (pi_second[c]),
      .rm                (rm),
      .linv              (linv),
      .error             ({error_im, error_re}),
      .kf_moved          (kf_moved),
      .product_big       (product_big),
      .product_shift     (product_shift),
      .tap_big           (tap_big),
      .tap_shift         (tap_shift),
      .clear             (clear),
      .held              (held),
      .seed_write        (seed_write),
      .seed_address      (seed_address),
      .seed_mantissa     (diag_mantissa),
      .seed_tap_valid    (seed_tap_valid & (32'(seed_tap_index) % COLUMNS == c)),
      .seed_tap_row      (3'(32'(seed_tap_index) / COLUMNS)),
      .seed_tap_gain     (seed_tap_gain),
      .cross_valid       (cross_valid),
      .cross_address     (cross_address),
      .cross_data        (cross_data),
      .conjugate_valid   (conjugate_valid[c]),
      .conjugate_target  (conjugate_target[c]),
      .conjugate_address (conjugate_address[c]),
      .conjugate_data    (conjugate_data[c]),
      .row_done          (row_done[c]),
      .row_index         (row_index[c]),
      .row_pi            (row_pi[c]),
      .z_first           (column_z_first[c]),
      .z_second          (column_z_second[c]),
      .sum_re            (column_sum_re[c]),
      .sum_im            (column_sum_im[c]),
      .gains             (column_gains[c]),
      .taps              (column_taps[c]),
      .maxm              (column_maxm[c]),
      .saturated         (column_saturated[c])
    );
  end

  assign update_saturated = error_saturated | (|column_saturated);

  // SNAPSHOT
  logic [303:0] snapshot_next;
  logic         snapshot_clock;

  function automatic logic [15:0] output_gain(input logic [23:0] h);
    logic signed [16:0] rounded;
    rounded = 17'((25'(signed'(h)) + 25'sd128) >>> 8);
    if (rounded > 17'sd32767) begin
      return 16'h7FFF;
    end else if (rounded < -17'sd32768) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  for (genvar j = 0; j < 8; j++) begin : g_snapshot
    logic [47:0] h;

    assign h = column_taps[j % COLUMNS][48*(j / COLUMNS) +: 48];
    assign snapshot_next[38*j +: 38] = {delay[j], output_gain(h[47:24]), output_gain(h[23:0])};
  end

  chest_clock_gate u_gate_snapshot (
    .clock       (clock),
    .enable      (snapshot_take),
    .scan_en     (scan_en),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot <= snapshot_next;
  end

endmodule
