// Chirk-CHEST channel tracker: two channels of two antennas, each stream tracked by an RLS lane.
module chirk_chest #(
  parameter int COLUMNS = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,

  // SAMPLE STREAMS
  input  logic        rx0_valid,
  input  logic        rx0_first,
  input  logic [63:0] rx0_data,
  output logic        rx0_ready,
  input  logic        rx1_valid,
  input  logic        rx1_first,
  input  logic [63:0] rx1_data,
  output logic        rx1_ready,

  // REFERENCE STREAMS
  input  logic        ref0_valid,
  input  logic        ref0_first,
  input  logic [31:0] ref0_data,
  output logic        ref0_ready,
  input  logic        ref1_valid,
  input  logic        ref1_first,
  input  logic [31:0] ref1_data,
  output logic        ref1_ready,

  // TAP STREAMS
  output logic        tap0_valid,
  output logic [39:0] tap0_data,
  input  logic        tap0_ready,
  output logic        tap1_valid,
  output logic [39:0] tap1_data,
  input  logic        tap1_ready,

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // The chains are stitched in the layout.
  assign scan_out = 16'd0;

  // CORE RESET
  logic core_reset_n;

  chest_reset_sync u_core_reset (
    .clock       (core_clk),
    .reset_n     (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  // REGISTER FILE
  logic [15:0]       config_lambda;
  logic [14:0]       config_diag_mantissa;
  logic [7:0]        config_diag_exponent;
  logic [3:0]        config_hold;
  logic              config_ready;
  logic              stats_clear;
  logic [1:0][31:0]  count;
  logic [1:0][47:0]  lane_status;

  chest_regs u_regs (
    .fab_clk              (fab_clk),
    .fab_rst_n            (fab_rst_n),
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .core_rst_n_raw       (core_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .irq                  (irq),
    .config_lambda        (config_lambda),
    .config_diag_mantissa (config_diag_mantissa),
    .config_diag_exponent (config_diag_exponent),
    .config_hold          (config_hold),
    .config_ready         (config_ready),
    .stats_clear          (stats_clear),
    .count0               (count[0]),
    .count1               (count[1]),
    .lane_status          (lane_status)
  );

  // STREAMS BY CHANNEL
  logic [1:0]        rx_valid;
  logic [1:0]        rx_first;
  logic [1:0][63:0]  rx_data;
  logic [1:0]        rx_ready;
  logic [1:0]        ref_valid;
  logic [1:0]        ref_first;
  logic [1:0][31:0]  ref_data;
  logic [1:0]        ref_ready;
  logic [1:0]        tap_valid;
  logic [1:0][39:0]  tap_data;
  logic [1:0]        tap_ready;

  assign rx_valid   = {rx1_valid, rx0_valid};
  assign rx_first   = {rx1_first, rx0_first};
  assign rx_data    = {rx1_data, rx0_data};
  assign rx0_ready  = rx_ready[0];
  assign rx1_ready  = rx_ready[1];
  assign ref_valid  = {ref1_valid, ref0_valid};
  assign ref_first  = {ref1_first, ref0_first};
  assign ref_data   = {ref1_data, ref0_data};
  assign ref0_ready = ref_ready[0];
  assign ref1_ready = ref_ready[1];
  assign tap0_valid = tap_valid[0];
  assign tap0_data  = tap_data[0];
  assign tap1_valid = tap_valid[1];
  assign tap1_data  = tap_data[1];
  assign tap_ready  = {tap1_ready, tap0_ready};

  // LANE SIGNALS, LANE 2c + a
  logic [3:0]        seed_start;
  logic [3:0][15:0]  seed_lambda;
  logic [3:0][14:0]  seed_diag_mantissa;
  logic [3:0][7:0]   seed_diag_exponent;
  logic [3:0]        seed_tap_valid;
  logic [3:0][2:0]   seed_tap_index;
  logic [3:0][5:0]   seed_tap_delay;
  logic [3:0][31:0]  seed_tap_gain;
  logic [3:0]        lane_idle;
  logic [3:0][47:0]  tap_delays;
  logic [3:0]        update_begin;
  logic [3:0]        regressor_valid;
  logic [3:0][2:0]   regressor_index;
  logic [3:0][31:0]  regressor_data;
  logic [3:0]        sample_valid;
  logic [3:0][31:0]  sample_data;
  logic [3:0]        update_done;
  logic [3:0][7:0]   update_cycles;
  logic [3:0]        update_saturated;
  logic [3:0]        snapshot_take;
  logic [3:0]        lane_held;
  logic [3:0][303:0] snapshot;

  // ---------------------------------------------------------------------------
  // FRONT END, ONE CHANNEL EACH
  // ---------------------------------------------------------------------------

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel

    // SAMPLE BUFFER AND MEMORY
    logic        sample_event;
    logic        sample_first;
    logic [7:0]  sample_address;
    logic        sample_read_request;
    logic [7:0]  sample_read_address;
    logic [63:0] sample_read_data;
    logic        sample_select;
    logic        sample_write;
    logic [7:0]  sample_memory_address;
    logic [63:0] sample_write_data;

    chest_rx_buffer u_rx_buffer (
      .clock             (core_clk),
      .reset_n           (core_reset_n),
      .scan_en           (scan_en),
      .config_ready      (config_ready),
      .rx_valid          (rx_valid[channel]),
      .rx_first          (rx_first[channel]),
      .rx_data           (rx_data[channel]),
      .rx_ready          (rx_ready[channel]),
      .sample_event      (sample_event),
      .sample_first      (sample_first),
      .sample_address    (sample_address),
      .read_request      (sample_read_request),
      .read_address      (sample_read_address),
      .memory_select     (sample_select),
      .memory_write      (sample_write),
      .memory_address    (sample_memory_address),
      .memory_write_data (sample_write_data)
    );

    chest_sram_1p_256x64 u_sample_memory (
      .clock      (core_clk),
      .scan_en    (scan_en),
      .select     (sample_select),
      .write      (sample_write),
      .address    (sample_memory_address),
      .write_data (sample_write_data),
      .read_data  (sample_read_data)
    );

    // REFERENCE BUFFER AND MEMORY
    logic        word_first;
    logic        word_cut_preamble;
    logic        word_sample;
    logic        word_sample_zero;
    logic        waiting_sample_zero;
    logic [7:0]  reference_address;
    logic        sample_keep;
    logic        preamble_valid;
    logic        preamble_first;
    logic [6:0]  preamble_index;
    logic [31:0] preamble_data;
    logic [2:0]  preamble_count;
    logic        protect_valid;
    logic [7:0]  protect_address;
    logic        reference_read_request;
    logic [7:0]  reference_read_address;
    logic [31:0] reference_read_data;
    logic        reference_select;
    logic        reference_write;
    logic [7:0]  reference_memory_address;
    logic [31:0] reference_write_data;

    chest_ref_buffer u_ref_buffer (
      .clock               (core_clk),
      .reset_n             (core_reset_n),
      .scan_en             (scan_en),
      .config_ready        (config_ready),
      .ref_valid           (ref_valid[channel]),
      .ref_first           (ref_first[channel]),
      .ref_data            (ref_data[channel]),
      .ref_ready           (ref_ready[channel]),
      .word_first          (word_first),
      .word_cut_preamble   (word_cut_preamble),
      .word_sample         (word_sample),
      .word_sample_zero    (word_sample_zero),
      .waiting_sample_zero (waiting_sample_zero),
      .sample_address      (reference_address),
      .sample_keep         (sample_keep),
      .preamble_valid      (preamble_valid),
      .preamble_first      (preamble_first),
      .preamble_index      (preamble_index),
      .preamble_data       (preamble_data),
      .preamble_count      (preamble_count),
      .protect_valid       (protect_valid),
      .protect_address     (protect_address),
      .read_request        (reference_read_request),
      .read_address        (reference_read_address),
      .memory_select       (reference_select),
      .memory_write        (reference_write),
      .memory_address      (reference_memory_address),
      .memory_write_data   (reference_write_data)
    );

    chest_sram_1p_256x32 u_reference_memory (
      .clock      (core_clk),
      .scan_en    (scan_en),
      .select     (reference_select),
      .write      (reference_write),
      .address    (reference_memory_address),
      .write_data (reference_write_data),
      .read_data  (reference_read_data)
    );

    // SEEDING UNIT
    logic        seed_keep;
    logic        seed_go;
    logic        seed_ranked;
    logic        seed_busy;
    logic        channel_seed_start;
    logic [15:0] channel_seed_lambda;
    logic [14:0] channel_seed_diag_mantissa;
    logic [7:0]  channel_seed_diag_exponent;
    logic [1:0]  channel_seed_tap_valid;
    logic [2:0]  channel_seed_tap_index;
    logic [5:0]  channel_seed_tap_delay;
    logic [31:0] channel_seed_tap_gain;
    logic        seed_request;
    logic        seed_write;
    logic [7:0]  seed_address;
    logic [31:0] seed_write_data;
    logic [31:0] tap_memory_read_data;

    chest_seed u_seed (
      .clock                (core_clk),
      .reset_n              (core_reset_n),
      .scan_en              (scan_en),
      .preamble_valid       (preamble_valid),
      .preamble_first       (preamble_first),
      .preamble_index       (preamble_index),
      .preamble_data        (preamble_data),
      .preamble_count       (preamble_count),
      .keep                 (seed_keep),
      .go                   (seed_go),
      .ranked               (seed_ranked),
      .busy                 (seed_busy),
      .config_lambda        (config_lambda),
      .config_diag_mantissa (config_diag_mantissa),
      .config_diag_exponent (config_diag_exponent),
      .seed_start           (channel_seed_start),
      .seed_lambda          (channel_seed_lambda),
      .seed_diag_mantissa   (channel_seed_diag_mantissa),
      .seed_diag_exponent   (channel_seed_diag_exponent),
      .seed_tap_valid       (channel_seed_tap_valid),
      .seed_tap_index       (channel_seed_tap_index),
      .seed_tap_delay       (channel_seed_tap_delay),
      .seed_tap_gain        (channel_seed_tap_gain),
      .memory_request       (seed_request),
      .memory_write         (seed_write),
      .memory_address       (seed_address),
      .memory_write_data    (seed_write_data),
      .memory_read_data     (tap_memory_read_data)
    );

    // SCHEDULER
    logic [1:0]       launch;
    logic [7:0]       slot_reference_address;
    logic [7:0]       slot_sample_address;
    logic             slot_first_symbol;
    logic [6:0]       slot_offset;
    logic             bank_available;
    logic             copy_idle;
    logic             symbol_sent;
    logic             channel_snapshot_take;
    logic [1:0][23:0] channel_lane_status;

    chest_sched #(
      .COLUMNS (COLUMNS)
    ) u_sched (
      .clock                  (core_clk),
      .reset_n                (core_reset_n),
      .scan_en                (scan_en),
      .sample_event           (sample_event),
      .sample_first           (sample_first),
      .sample_address         (sample_address),
      .word_first             (word_first),
      .word_cut_preamble      (word_cut_preamble),
      .word_sample            (word_sample),
      .word_sample_zero       (word_sample_zero),
      .waiting_sample_zero    (waiting_sample_zero),
      .reference_address      (reference_address),
      .sample_keep            (sample_keep),
      .protect_valid          (protect_valid),
      .protect_address        (protect_address),
      .seed_keep              (seed_keep),
      .seed_go                (seed_go),
      .seed_ranked            (seed_ranked),
      .seed_busy              (seed_busy),
      .lane_idle              (lane_idle[2 * channel +: 2]),
      .update_done            (update_done[2 * channel +: 2]),
      .update_cycles          (update_cycles[2 * channel +: 2]),
      .update_saturated       (update_saturated[2 * channel +: 2]),
      .snapshot_take          (channel_snapshot_take),
      .config_hold            (config_hold[2 * channel +: 2]),
      .lane_held              (lane_held[2 * channel +: 2]),
      .launch                 (launch),
      .slot_reference_address (slot_reference_address),
      .slot_sample_address    (slot_sample_address),
      .slot_first_symbol      (slot_first_symbol),
      .slot_offset            (slot_offset),
      .bank_available         (bank_available),
      .copy_idle              (copy_idle),
      .symbol_sent            (symbol_sent),
      .stats_clear            (stats_clear),
      .count                  (count[channel]),
      .lane_status            (channel_lane_status)
    );

    assign lane_status[channel] = channel_lane_status;

    // REGRESSOR UNIT
    chest_regressor u_regressor (
      .clock                  (core_clk),
      .reset_n                (core_reset_n),
      .scan_en                (scan_en),
      .launch                 (launch),
      .slot_reference_address (slot_reference_address),
      .slot_sample_address    (slot_sample_address),
      .slot_first_symbol      (slot_first_symbol),
      .slot_offset            (slot_offset),
      .seed_tap_valid         (channel_seed_tap_valid),
      .tap_delays             (tap_delays[2 * channel +: 2]),
      .reference_read_request (reference_read_request),
      .reference_read_address (reference_read_address),
      .reference_read_data    (reference_read_data),
      .sample_read_request    (sample_read_request),
      .sample_read_address    (sample_read_address),
      .sample_read_data       (sample_read_data),
      .update_begin           (update_begin[2 * channel +: 2]),
      .regressor_valid        (regressor_valid[2 * channel +: 2]),
      .regressor_index        (regressor_index[2 * channel +: 2]),
      .regressor_data         (regressor_data[2 * channel +: 2]),
      .sample_valid           (sample_valid[2 * channel +: 2]),
      .sample_data            (sample_data[2 * channel +: 2])
    );

    // OUTPUT UNIT AND TAP STATE MEMORY
    logic        tap_select;
    logic        tap_write;
    logic [7:0]  tap_memory_address;
    logic [31:0] tap_write_data;

    chest_output u_output (
      .clock             (core_clk),
      .reset_n           (core_reset_n),
      .scan_en           (scan_en),
      .snapshot_take     (channel_snapshot_take),
      .snapshot          (snapshot[2 * channel +: 2]),
      .bank_available    (bank_available),
      .copy_idle         (copy_idle),
      .symbol_sent       (symbol_sent),
      .seed_request      (seed_request),
      .seed_write        (seed_write),
      .seed_address      (seed_address),
      .seed_write_data   (seed_write_data),
      .memory_select     (tap_select),
      .memory_write      (tap_write),
      .memory_address    (tap_memory_address),
      .memory_write_data (tap_write_data),
      .memory_read_data  (tap_memory_read_data),
      .tap_valid         (tap_valid[channel]),
      .tap_data          (tap_data[channel]),
      .tap_ready         (tap_ready[channel])
    );

    chest_sram_1p_256x32 u_tap_memory (
      .clock      (core_clk),
      .scan_en    (scan_en),
      .select     (tap_select),
      .write      (tap_write),
      .address    (tap_memory_address),
      .write_data (tap_write_data),
      .read_data  (tap_memory_read_data)
    );

    // SEEDING TO BOTH LANES
    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
      assign seed_start[2 * channel + antenna]         = channel_seed_start;
      assign seed_lambda[2 * channel + antenna]        = channel_seed_lambda;
      assign seed_diag_mantissa[2 * channel + antenna] = channel_seed_diag_mantissa;
      assign seed_diag_exponent[2 * channel + antenna] = channel_seed_diag_exponent;
      assign seed_tap_valid[2 * channel + antenna]     = channel_seed_tap_valid[antenna];
      assign seed_tap_index[2 * channel + antenna]     = channel_seed_tap_index;
      assign seed_tap_delay[2 * channel + antenna]     = channel_seed_tap_delay;
      assign seed_tap_gain[2 * channel + antenna]      = channel_seed_tap_gain;
      assign snapshot_take[2 * channel + antenna]      = channel_snapshot_take;
    end
  end

  // ---------------------------------------------------------------------------
  // RLS LANES
  // ---------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    chest_lane #(
      .COLUMNS (COLUMNS)
    ) u_lane (
      .clock              (core_clk),
      .reset_n            (core_reset_n),
      .scan_en            (scan_en),
      .seed_start         (seed_start[lane]),
      .seed_lambda        (seed_lambda[lane]),
      .seed_diag_mantissa (seed_diag_mantissa[lane]),
      .seed_diag_exponent (seed_diag_exponent[lane]),
      .seed_tap_valid     (seed_tap_valid[lane]),
      .seed_tap_index     (seed_tap_index[lane]),
      .seed_tap_delay     (seed_tap_delay[lane]),
      .seed_tap_gain      (seed_tap_gain[lane]),
      .idle               (lane_idle[lane]),
      .tap_delays         (tap_delays[lane]),
      .update_begin       (update_begin[lane]),
      .held               (lane_held[lane]),
      .regressor_valid    (regressor_valid[lane]),
      .regressor_index    (regressor_index[lane]),
      .regressor_data     (regressor_data[lane]),
      .sample_valid       (sample_valid[lane]),
      .sample_data        (sample_data[lane]),
      .update_done        (update_done[lane]),
      .update_cycles      (update_cycles[lane]),
      .update_saturated   (update_saturated[lane]),
      .snapshot_take      (snapshot_take[lane]),
      .snapshot           (snapshot[lane])
    );
  end

endmodule
