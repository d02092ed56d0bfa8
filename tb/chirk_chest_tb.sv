module chirk_chest_tb;

  // SIZES AND TIMES
  localparam int  RX_WORDS  = 8192;
  localparam int  REF_WORDS = 8192;
  localparam int  TAP_WORDS = 2048;
  localparam int  PACKETS   = 16;
  localparam int  STEPS     = 64;       // transfers in one bus sequence
  localparam int  PREAMBLE  = 128;
  localparam int  SYMBOL    = 80;
  localparam int  SPACING   = 16;       // core cycles between received samples
  localparam real RESET_NS  = 100.0;    // shortest reset of either domain
  localparam real DRIVE_NS  = 1.0;      // inputs change this long after a rising edge

  // THROUGHPUT OF THE SPECIFIED SIZE
  localparam int COLUMNS = 1;                        // as the specification sets the top
  localparam int UPDATES = COLUMNS == 2 ? 12 : 7;    // updates of a lane in every symbol
  localparam int LONGEST = COLUMNS == 2 ? 104 : 181; // cycles of one update at most

  // REGISTERS
  localparam logic [11:0] ID_ADDRESS         = 12'h000;
  localparam logic [11:0] LAMBDA_ADDRESS     = 12'h004;
  localparam logic [11:0] DIAG_ADDRESS       = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS     = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h010;
  localparam logic [11:0] CLEAR_ADDRESS      = 12'h014;
  localparam logic [11:0] COUNT_ADDRESS      = 12'h018;   // channel c at + 4c
  localparam logic [11:0] LANE_ADDRESS       = 12'h020;   // lane l at + 4l
  localparam logic [11:0] HOLD_ADDRESS       = 12'h030;
  localparam logic [11:0] REVISION_ADDRESS   = 12'h034;
  localparam logic [31:0] ID_VALUE           = 32'h4348_5354;
  localparam logic [31:0] LAMBDA_RESET       = 32'h0000_7D71;
  localparam logic [31:0] DIAG_RESET         = 32'h0000_4000;
  localparam logic [31:0] LANE_RESET         = 32'h0000_00FF;
  localparam logic [31:0] CORE_READY         = 32'h0001_0000;
  localparam logic [31:0] REVISION_VALUE     = 32'h0000_0200;   // base layers 0x02, metal 0x00
  localparam logic [10:0] EVENTS             = 11'h7FE;   // STATUS bits set by the core

  // CLOCKS
  real    core_period = 6.25;
  real    fab_period  = 10.0;
  logic   core_clk    = 1'b0;
  logic   fab_clk     = 1'b0;
  longint core_cycle  = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // PORTS
  logic        core_rst_n = 1'b1;
  logic        fab_rst_n  = 1'b1;
  logic [1:0]  rx_valid   = 2'b00;
  logic [1:0]  rx_first   = 2'b00;
  logic [63:0] rx_data [2];
  wire  [1:0]  rx_ready;
  logic [1:0]  ref_valid  = 2'b00;
  logic [1:0]  ref_first  = 2'b00;
  logic [31:0] ref_data [2];
  wire  [1:0]  ref_ready;
  wire  [1:0]  tap_valid;
  wire  [39:0] tap_data [2];
  logic [1:0]  tap_ready  = 2'b00;
  logic        hsel       = 1'b0;
  logic [11:0] haddr      = '0;
  logic [1:0]  htrans     = 2'b00;
  logic        hwrite     = 1'b0;
  logic [2:0]  hsize      = 3'd2;
  logic [31:0] hwdata     = '0;
  logic        other_wait = 1'b0;     // another slave stretches its data phase
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  wire  [15:0] scan_out;

  assign hready = hreadyout & ~other_wait;

  chirk_chest dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .rx0_valid  (rx_valid[0]),
    .rx0_first  (rx_first[0]),
    .rx0_data   (rx_data[0]),
    .rx0_ready  (rx_ready[0]),
    .rx1_valid  (rx_valid[1]),
    .rx1_first  (rx_first[1]),
    .rx1_data   (rx_data[1]),
    .rx1_ready  (rx_ready[1]),
    .ref0_valid (ref_valid[0]),
    .ref0_first (ref_first[0]),
    .ref0_data  (ref_data[0]),
    .ref0_ready (ref_ready[0]),
    .ref1_valid (ref_valid[1]),
    .ref1_first (ref_first[1]),
    .ref1_data  (ref_data[1]),
    .ref1_ready (ref_ready[1]),
    .tap0_valid (tap_valid[0]),
    .tap0_data  (tap_data[0]),
    .tap0_ready (tap_ready[0]),
    .tap1_valid (tap_valid[1]),
    .tap1_data  (tap_data[1]),
    .tap1_ready (tap_ready[1]),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // PROTOCOL CHECKERS
  logic checks_on = 1'b0;
  logic irq_quiet = 1'b0;

  chest_tb_ahb_checker u_ahb_checker (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .enable    (checks_on),
    .irq_quiet (irq_quiet),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq)
  );

  chest_tb_stream_checker #(.WIDTH(40), .NAME("tap0")) u_tap0_checker (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .enable  (checks_on),
    .valid   (tap_valid[0]),
    .ready   (tap_ready[0]),
    .data    (tap_data[0])
  );

  chest_tb_stream_checker #(.WIDTH(40), .NAME("tap1")) u_tap1_checker (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .enable  (checks_on),
    .valid   (tap_valid[1]),
    .ready   (tap_ready[1]),
    .data    (tap_data[1])
  );

  // FAILURE
  function automatic void fail(input string message);
    $display("BENCH FAIL %s (core cycle %0d, %0t)", message, core_cycle, $time);
    $error("%s", message);
    $finish;
  endfunction

  task automatic core_step();
    @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic fab_step();
    @(posedge fab_clk);
    #(DRIVE_NS);
  endtask

  // WATCHDOG
  longint watchdog_cycles = 600000;
  longint last_progress   = 0;

  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: the run passed %0d core cycles", watchdog_cycles));
    end
    if (core_cycle - last_progress > 40000) begin
      fail("watchdog: no word or bus transfer moved for 40000 core cycles");
    end
  end

  // CASE DATA
  string       case_name;
  logic [31:0] meta [12];
  logic [64:0] rx_word  [2][RX_WORDS];
  logic [32:0] ref_word [2][REF_WORDS];
  logic [39:0] tap_word [2][TAP_WORDS];
  logic [63:0] config_line [PACKETS];
  logic [31:0] count_line [3];
  int          rx_total [2];
  int          ref_total [2];
  int          tap_total [2];
  int          packet_total [2];
  int          config_total;
  int          case_lag;
  int          case_gap;
  int          packet_rx [2][PACKETS];       // first word, or -1 without samples
  int          packet_rx_end [2][PACKETS];
  int          packet_ref [2][PACKETS];      // first word, or -1 without a reference
  int          packet_ref_end [2][PACKETS];
  int          packet_tap [2][PACKETS];
  int          packet_taps [2][PACKETS];
  int          ref_packet [2][REF_WORDS];
  int          ref_offset [2][REF_WORDS];
  int          ref_source [2][REF_WORDS];    // received sample that must move first, or -1
  int          tap_packet [2][TAP_WORDS];

  logic [64:0] rx_file  [RX_WORDS];
  logic [32:0] ref_file [REF_WORDS];
  logic [39:0] tap_file [TAP_WORDS];
  logic [63:0] packet_file [PACKETS];

  // HOLD ACTIONS AND ALTERNATIVE TAPS
  localparam int HOLD_ACTIONS      = 64;
  localparam int HOLD_WRITE        = 0;
  localparam int HOLD_MERGED       = 1;     // LAMBDA, HOLD, DIAG and CLEAR, the configuration line of the next packet
  localparam int HOLD_STATISTICS   = 2;     // the value gives the lanes with a counted symbol
  localparam int HOLD_FABRIC_RESET = 3;
  localparam int HOLD_CORE_RESET   = 4;     // the tap streams go on at the packet in line
  localparam int CASE_START        = 200;   // case cycle of the first received sample of packet 0

  logic [63:0] hold_file [HOLD_ACTIONS];
  longint      hold_time [HOLD_ACTIONS];
  int          hold_action [HOLD_ACTIONS];
  int          hold_line [HOLD_ACTIONS];
  logic [3:0]  hold_value [HOLD_ACTIONS];
  int          hold_total = 0;
  logic        alt_loaded = 1'b0;
  logic [39:0] alt_word [2][TAP_WORDS];      // expected words under the case's other holds

  string cases_folder = "tests/cases";

  function automatic string case_path(input string file);
    return $sformatf("%s/%s/%s", cases_folder, case_name, file);
  endfunction

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s cannot be read", path));
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    int lines;
    int next_rx;
    int next_ref;
    int running;
    case_name = name;

    // META
    foreach (meta[i]) meta[i] = '1;
    require_file(case_path("meta.hex"));
    $readmemh(case_path("meta.hex"), meta);
    foreach (meta[i]) begin
      if (meta[i] === '1) fail($sformatf("%s: fewer than 12 lines", case_path("meta.hex")));
    end
    for (int c = 0; c < 2; c++) begin
      rx_total[c]     = meta[c];
      ref_total[c]    = meta[2 + c];
      tap_total[c]    = meta[4 + c];
      packet_total[c] = meta[6 + c];
      if (rx_total[c] >= RX_WORDS || ref_total[c] >= REF_WORDS || tap_total[c] >= TAP_WORDS || packet_total[c] >= PACKETS) begin
        fail($sformatf("case %s is larger than the testbench holds", name));
      end
    end
    case_lag     = meta[8];
    config_total = meta[9];
    case_gap     = meta[10];
    if (config_total < 1 || config_total >= PACKETS) fail($sformatf("case %s: %0d configuration lines", name, config_total));

    // STREAMS AND EXPECTED TAPS
    for (int c = 0; c < 2; c++) begin
      foreach (rx_file[i]) rx_file[i] = '1;
      foreach (ref_file[i]) ref_file[i] = '1;
      foreach (tap_file[i]) tap_file[i] = '1;
      foreach (packet_file[i]) packet_file[i] = '1;
      require_file(case_path($sformatf("rx%0d.hex", c)));
      require_file(case_path($sformatf("ref%0d.hex", c)));
      require_file(case_path($sformatf("tap%0d.hex", c)));
      require_file(case_path($sformatf("packets%0d.hex", c)));
      $readmemh(case_path($sformatf("rx%0d.hex", c)), rx_file);
      $readmemh(case_path($sformatf("ref%0d.hex", c)), ref_file);
      $readmemh(case_path($sformatf("tap%0d.hex", c)), tap_file);
      $readmemh(case_path($sformatf("packets%0d.hex", c)), packet_file);
      if ((rx_total[c] > 0 && rx_file[rx_total[c] - 1] === '1) || rx_file[rx_total[c]] !== '1) fail($sformatf("rx%0d.hex does not hold %0d words", c, rx_total[c]));
      if ((ref_total[c] > 0 && ref_file[ref_total[c] - 1] === '1) || ref_file[ref_total[c]] !== '1) fail($sformatf("ref%0d.hex does not hold %0d words", c, ref_total[c]));
      if ((tap_total[c] > 0 && tap_file[tap_total[c] - 1] === '1) || tap_file[tap_total[c]] !== '1) fail($sformatf("tap%0d.hex does not hold %0d words", c, tap_total[c]));
      if ((packet_total[c] > 0 && packet_file[packet_total[c] - 1] === '1) || packet_file[packet_total[c]] !== '1) fail($sformatf("packets%0d.hex does not hold %0d lines", c, packet_total[c]));
      for (int i = 0; i < RX_WORDS; i++) rx_word[c][i] = rx_file[i];
      for (int i = 0; i < REF_WORDS; i++) ref_word[c][i] = ref_file[i];
      for (int i = 0; i < TAP_WORDS; i++) tap_word[c][i] = tap_file[i];

      // PACKET TABLE
      running = 0;
      for (int p = 0; p < packet_total[c]; p++) begin
        packet_rx[c][p]   = packet_file[p][63:48] == 16'hFFFF ? -1 : int'(packet_file[p][63:48]);
        packet_ref[c][p]  = packet_file[p][47:32] == 16'hFFFF ? -1 : int'(packet_file[p][47:32]);
        packet_tap[c][p]  = int'(packet_file[p][31:16]);
        packet_taps[c][p] = int'(packet_file[p][15:0]);
        if (packet_tap[c][p] != running) fail($sformatf("packets%0d.hex: packet %0d taps start at %0d, not %0d", c, p, packet_tap[c][p], running));
        running += packet_taps[c][p];
      end
      if (running != tap_total[c]) fail($sformatf("packets%0d.hex: %0d tap words, meta.hex says %0d", c, running, tap_total[c]));
      next_rx  = rx_total[c];
      next_ref = ref_total[c];
      for (int p = packet_total[c] - 1; p >= 0; p--) begin
        packet_rx_end[c][p]  = next_rx;
        packet_ref_end[c][p] = next_ref;
        if (packet_rx[c][p] >= 0) next_rx = packet_rx[c][p];
        if (packet_ref[c][p] >= 0) next_ref = packet_ref[c][p];
      end

      // WORD TABLES
      for (int k = 0; k < REF_WORDS; k++) begin
        ref_packet[c][k] = -1;
        ref_offset[c][k] = k;
        ref_source[c][k] = -1;
      end
      for (int p = 0; p < packet_total[c]; p++) begin
        if (packet_ref[c][p] >= 0) begin
          for (int k = packet_ref[c][p]; k < packet_ref_end[c][p]; k++) begin
            ref_packet[c][k] = p;
            ref_offset[c][k] = k - packet_ref[c][p];
            if (packet_rx[c][p] >= 0 && ref_offset[c][k] >= PREAMBLE && packet_rx[c][p] + ref_offset[c][k] - PREAMBLE < packet_rx_end[c][p]) begin
              ref_source[c][k] = packet_rx[c][p] + ref_offset[c][k] - PREAMBLE;
            end
          end
        end
      end
      for (int k = 0; k < TAP_WORDS; k++) tap_packet[c][k] = -1;
      for (int p = 0; p < packet_total[c]; p++) begin
        for (int k = packet_tap[c][p]; k < packet_tap[c][p] + packet_taps[c][p]; k++) tap_packet[c][k] = p;
      end
    end

    // CONFIGURATION AND COUNTS
    foreach (packet_file[i]) packet_file[i] = '1;
    foreach (count_line[i]) count_line[i] = '1;
    require_file(case_path("config.hex"));
    require_file(case_path("counts.hex"));
    $readmemh(case_path("config.hex"), packet_file);
    $readmemh(case_path("counts.hex"), count_line);
    if (packet_file[config_total - 1] === '1 || packet_file[config_total] !== '1) fail($sformatf("config.hex does not hold %0d lines", config_total));
    foreach (count_line[i]) begin
      if (count_line[i] === '1) fail("counts.hex holds fewer than 3 lines");
    end
    for (int p = 0; p < PACKETS; p++) config_line[p] = packet_file[p];
    lines = packet_total[0] > packet_total[1] ? packet_total[0] : packet_total[1];
    if (config_total < lines) fail($sformatf("config.hex has %0d lines for %0d packets", config_total, lines));

    // HOLD ACTIONS AND ALTERNATIVE TAPS
    hold_total = 0;
    if (meta[11][2]) begin
      foreach (hold_file[i]) hold_file[i] = '1;
      require_file(case_path("hold.hex"));
      $readmemh(case_path("hold.hex"), hold_file);
      while (hold_total < HOLD_ACTIONS && hold_file[hold_total] !== '1) begin
        hold_time[hold_total]   = longint'(hold_file[hold_total][63:32]);
        hold_action[hold_total] = int'(hold_file[hold_total][31:28]);
        hold_line[hold_total]   = int'(hold_file[hold_total][23:16]);
        hold_value[hold_total]  = hold_file[hold_total][3:0];
        if (hold_action[hold_total] > HOLD_CORE_RESET) fail($sformatf("hold.hex: line %0d has action %0d", hold_total, hold_action[hold_total]));
        hold_total++;
      end
      if (hold_total == 0 || hold_total == HOLD_ACTIONS) fail($sformatf("hold.hex holds %0d actions", hold_total));
    end
    alt_loaded = meta[11][3];
    for (int c = 0; c < 2 && alt_loaded; c++) begin
      foreach (tap_file[i]) tap_file[i] = '1;
      require_file(case_path($sformatf("alt%0d.hex", c)));
      $readmemh(case_path($sformatf("alt%0d.hex", c)), tap_file);
      if ((tap_total[c] > 0 && tap_file[tap_total[c] - 1] === '1) || tap_file[tap_total[c]] !== '1) fail($sformatf("alt%0d.hex does not hold %0d words", c, tap_total[c]));
      for (int i = 0; i < TAP_WORDS; i++) alt_word[c][i] = tap_file[i];
    end
    $display("case %s: %0d and %0d packets, %0d and %0d tap words, lag %0d", name, packet_total[0], packet_total[1], tap_total[0], tap_total[1], case_lag);
  endtask

  // TRAFFIC STATE
  longint rx_plan  [2][RX_WORDS];
  longint ref_plan [2][REF_WORDS];
  longint rx_moved [2][RX_WORDS];
  longint ref_moved [2][REF_WORDS];
  longint plan_start = 0;               // core cycle of case cycle CASE_START
  longint rx_slip  [2];
  int     rx_sent  [2];
  int     rx_last  [2];
  int     ref_sent [2];
  int     ref_last [2];
  int     rx_hold  [2] = '{-1, -1};     // the driver stops ahead of this word
  int     ref_hold [2] = '{-1, -1};
  logic   rx_eager [2] = '{1'b0, 1'b0};  // offer the next word now, whatever its time
  logic   ref_eager[2] = '{1'b0, 1'b0};
  logic   ref_gaps       = 1'b0;
  int     ref_burst      = 0;           // reference samples held back and sent in groups of this size
  logic   config_wait    = 1'b0;
  logic   config_done [PACKETS];
  logic   config_own  [PACKETS];        // the run writes this line itself
  int     config_request = -1;
  logic   configs_finished = 1'b0;
  logic   clamp_written = 1'b0;         // a LAMBDA write was clamped since the last fabric reset
  logic [31:0] lambda_expected = LAMBDA_RESET;
  logic [31:0] diag_expected   = DIAG_RESET;

  // TAP STATE
  int     tap_next [2] = '{0, 0};
  int     tap_end  [2] = '{0, 0};
  logic   tap_seen [2][PACKETS];
  int     tap_mode = 0;                 // 0: always ready, 1: random stalls
  logic   tap_stall [2] = '{1'b0, 1'b0}; // hold tapN_ready low
  longint tap_moved [2][TAP_WORDS];
  logic   tap_valid_before [2] = '{1'b0, 1'b0};
  int     burst_cycle [2] = '{0, 0};
  logic   burst_pattern [2] = '{1'b0, 1'b0};
  int     ready_low_left [2] = '{0, 0};

  function automatic logic [31:0] lambda_clamp(input logic [31:0] value);
    if (value[15:0] < 16'h4000) return 32'h0000_4000;
    if (value[15:0] > 16'h8000) return 32'h0000_8000;
    return {16'h0000, value[15:0]};
  endfunction

  function automatic logic lambda_out_of_range(input logic [31:0] value);
    return value[15:0] < 16'h4000 || value[15:0] > 16'h8000;
  endfunction

  // STREAM DRIVERS
  task automatic rx_idle(input int c);
    rx_valid[c] = 1'b0;
    rx_first[c] = 1'($urandom);
    rx_data[c]  = {$urandom, $urandom};
  endtask

  task automatic ref_idle(input int c);
    ref_valid[c] = 1'b0;
    ref_first[c] = 1'($urandom);
    ref_data[c]  = $urandom;
  endtask

  task automatic drive_rx(input int c);
    int index;
    core_step();
    while (rx_sent[c] < rx_last[c]) begin
      index = rx_sent[c];
      while (rx_hold[c] == index || (!rx_eager[c] && core_cycle < rx_plan[c][index] + rx_slip[c])) begin
        rx_idle(c);
        core_step();
      end
      rx_valid[c] = 1'b1;
      rx_first[c] = rx_word[c][index][64];
      rx_data[c]  = rx_word[c][index][63:0];
      while (!rx_ready[c]) core_step();
      rx_moved[c][index] = core_cycle;
      if (core_cycle - rx_plan[c][index] > rx_slip[c]) rx_slip[c] = core_cycle - rx_plan[c][index];
      rx_eager[c]   = 1'b0;
      rx_sent[c]    = index + 1;
      last_progress = core_cycle;
      core_step();
    end
    rx_idle(c);
  endtask

  function automatic logic ref_may_go(input int c, input int index);
    int packet;
    int source;
    packet = ref_packet[c][index];
    source = ref_source[c][index];
    if (ref_hold[c] == index) return 1'b0;
    if (config_wait && packet > 0 && packet < config_total && ref_offset[c][index] == 0 && !config_done[packet]) return 1'b0;
    if (ref_eager[c]) return 1'b1;
    if (core_cycle < ref_plan[c][index] + rx_slip[c]) return 1'b0;
    if (source >= 0 && rx_moved[c][source] < 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic drive_ref(input int c);
    int index;
    int gap_cycles;
    core_step();
    while (ref_sent[c] < ref_last[c]) begin
      index = ref_sent[c];
      while (!ref_may_go(c, index)) begin
        ref_idle(c);
        core_step();
      end
      gap_cycles = 0;
      if (ref_gaps && !ref_eager[c] && $urandom_range(0, 7) == 0) gap_cycles = $urandom_range(1, 4);
      repeat (gap_cycles) begin
        ref_idle(c);
        core_step();
      end
      ref_valid[c] = 1'b1;
      ref_first[c] = ref_word[c][index][32];
      ref_data[c]  = ref_word[c][index][31:0];
      while (!ref_ready[c]) core_step();
      ref_moved[c][index] = core_cycle;
      ref_eager[c]  = 1'b0;
      ref_sent[c]   = index + 1;
      last_progress = core_cycle;
      core_step();
    end
    ref_idle(c);
  endtask

  // The schedule of the case files: packet p starts at T(p), its samples 16 cycles apart, the
  // preamble ends just ahead of reference sample 0, and sample m follows received sample m by the lag.
  task automatic plan_traffic(input int packets, input longint start);
    longint packet_time;
    int length;
    int used;
    int sample;
    plan_start = start;
    for (int c = 0; c < 2; c++) begin
      used = packets < packet_total[c] ? packets : packet_total[c];
      packet_time = start;
      for (int p = 0; p < used; p++) begin
        if (packet_rx[c][p] >= 0) begin
          length = packet_rx_end[c][p] - packet_rx[c][p];
          for (int i = packet_rx[c][p]; i < packet_rx_end[c][p]; i++) rx_plan[c][i] = packet_time + SPACING * (i - packet_rx[c][p]);
        end else begin
          length = packet_ref_end[c][p] - packet_ref[c][p] - PREAMBLE;
        end
        if (packet_ref[c][p] >= 0) begin
          for (int k = packet_ref[c][p]; k < packet_ref_end[c][p]; k++) begin
            sample = ref_offset[c][k] - PREAMBLE;
            if (ref_burst > 0) begin
              sample = ref_burst * (sample / ref_burst) + ref_burst - 1;
              if (sample > packet_ref_end[c][p] - packet_ref[c][p] - PREAMBLE - 1) sample = packet_ref_end[c][p] - packet_ref[c][p] - PREAMBLE - 1;
            end
            if (ref_offset[c][k] < PREAMBLE) ref_plan[c][k] = packet_time + case_lag - PREAMBLE + ref_offset[c][k];
            else ref_plan[c][k] = packet_time + SPACING * sample + case_lag;
          end
        end
        if (length < 1) length = 1;
        packet_time = packet_time + SPACING * (length - 1) + 1 + case_gap;
      end
      rx_sent[c]  = 0;
      ref_sent[c] = 0;
      rx_last[c]  = rx_total[c];
      ref_last[c] = ref_total[c];
      tap_next[c] = 0;
      tap_end[c]  = tap_total[c];
      for (int p = used; p < packet_total[c]; p++) begin
        if (packet_rx[c][p] >= 0 && packet_rx[c][p] < rx_last[c]) rx_last[c] = packet_rx[c][p];
        if (packet_ref[c][p] >= 0 && packet_ref[c][p] < ref_last[c]) ref_last[c] = packet_ref[c][p];
        if (packet_tap[c][p] < tap_end[c]) tap_end[c] = packet_tap[c][p];
      end
      for (int i = 0; i < RX_WORDS; i++) rx_moved[c][i] = -1;
      for (int p = 0; p < PACKETS; p++) tap_seen[c][p] = 1'b0;
      rx_slip[c]   = 0;
      rx_hold[c]   = -1;
      ref_hold[c]  = -1;
      rx_eager[c]  = 1'b0;
      ref_eager[c] = 1'b0;
    end
    for (int p = 0; p < PACKETS; p++) begin
      config_done[p] = 1'b0;
      config_own[p]  = 1'b0;
    end
    config_request   = -1;
    configs_finished = 1'b0;
  endtask

  // CONFIGURATION LINES
  task automatic write_config(input int p);
    logic [31:0] lambda_read;
    logic [31:0] diag_read;
    ahb_acquire();
    step_add(1'b1, LAMBDA_ADDRESS, config_line[p][63:32]);
    step_add(1'b1, DIAG_ADDRESS, config_line[p][31:0]);
    step_add(1'b0, DIAG_ADDRESS, 32'h0);
    step_add(1'b0, LAMBDA_ADDRESS, 32'h0);
    ahb_run();
    diag_read   = step_data[2];
    lambda_read = step_data[3];
    ahb_release();
    note_config(config_line[p][63:32], config_line[p][31:0]);
    if (lambda_read !== lambda_expected || diag_read !== diag_expected) begin
      fail($sformatf("configuration line %0d reads back LAMBDA %h DIAG %h, expected %h %h", p, lambda_read, diag_read, lambda_expected, diag_expected));
    end
  endtask

  function automatic void note_config(input logic [31:0] lambda_value, input logic [31:0] diag_value);
    lambda_expected = lambda_clamp(lambda_value);
    diag_expected   = diag_value;
    if (lambda_out_of_range(lambda_value)) clamp_written = 1'b1;
  endfunction

  task automatic wait_first_taps(input int c, input int p);
    if (p >= packet_total[c] || packet_taps[c][p] == 0) return;
    while (!tap_seen[c][p]) core_step();
  endtask

  // Line p + 1 goes after the first tap word of packet p on both channels. A line that the run
  // replaces by its own action is handed over through config_request.
  task automatic write_configs(input int packets);
    for (int p = 1; p < packets && p < config_total; p++) begin
      wait_first_taps(0, p - 1);
      wait_first_taps(1, p - 1);
      if (config_own[p]) begin
        config_request = p;
        while (!config_done[p]) core_step();
      end else begin
        write_config(p);
        config_done[p] = 1'b1;
      end
    end
    configs_finished = 1'b1;
  endtask

  // TAP STREAMS
  function automatic logic next_tap_ready(input int c);
    if (tap_mode == 0) return 1'b1;
    if (tap_valid[c] && !tap_valid_before[c]) begin
      burst_cycle[c]   = 0;
      burst_pattern[c] = 1'($urandom);
    end else begin
      burst_cycle[c]++;
    end
    tap_valid_before[c] = tap_valid[c];
    // 1, 1, 0, 1 on the first words of a burst, the pattern that a registered ready turns into w0, w0, w2
    if (burst_pattern[c] && burst_cycle[c] < 4) return 1'(4'b1011 >> burst_cycle[c]);
    if (ready_low_left[c] > 0) begin
      ready_low_left[c]--;
      return 1'b0;
    end
    if ($urandom_range(0, 199) == 0) begin
      ready_low_left[c] = $urandom_range(20, 400);
      return 1'b0;
    end
    return $urandom_range(0, 99) < 60;
  endfunction

  // A case with alternative taps is compared lane by lane: the lanes set in lanes_held take tap<c>.hex and the
  // others alt<c>.hex, or each lane may match either file as a whole, which either_tap and either_alt record.
  localparam int CHOICE_TAPS   = 0;
  localparam int CHOICE_LANES  = 1;
  localparam int CHOICE_EITHER = 2;

  int         tap_choice = CHOICE_TAPS;
  logic [3:0] lanes_held = 4'h0;
  logic       either_tap [2][2];
  logic       either_alt [2][2];

  function automatic void take_tap(input int c, input logic [39:0] word);
    int packet;
    int antenna;
    logic [39:0] expected;
    last_progress = core_cycle;
    if (tap_next[c] >= tap_end[c]) begin
      fail($sformatf("tap%0d: unexpected word %h after the %0d expected", c, word, tap_end[c]));
    end
    packet   = tap_packet[c][tap_next[c]];
    antenna  = ((tap_next[c] - packet_tap[c][packet]) % 16) / 8;
    expected = tap_word[c][tap_next[c]];
    if (tap_choice != CHOICE_TAPS && !alt_loaded) fail($sformatf("case %s has no alternative taps", case_name));
    if (tap_choice == CHOICE_LANES && !lanes_held[2 * c + antenna]) expected = alt_word[c][tap_next[c]];
    if (tap_choice == CHOICE_EITHER) begin
      either_tap[c][antenna] &= word === tap_word[c][tap_next[c]];
      either_alt[c][antenna] &= word === alt_word[c][tap_next[c]];
      if (word === alt_word[c][tap_next[c]]) expected = word;
    end
    if (word !== expected) begin
      fail($sformatf("tap%0d: word %0d (packet %0d, symbol %0d, word %0d) is %h, expected %h", c, tap_next[c], packet,
                     (tap_next[c] - packet_tap[c][packet]) / 16, (tap_next[c] - packet_tap[c][packet]) % 16, word, expected));
    end
    if (tap_next[c] == packet_tap[c][packet]) tap_seen[c][packet] = 1'b1;
    tap_moved[c][tap_next[c]] = core_cycle;
    tap_next[c]++;
  endfunction

  always begin
    core_step();
    for (int c = 0; c < 2; c++) begin
      tap_ready[c] = tap_stall[c] ? 1'b0 : next_tap_ready(c);
      if (checks_on && tap_valid[c] && tap_ready[c]) take_tap(c, tap_data[c]);
    end
  end

  // INPUT WAITS
  logic rx_watch  = 1'b0;    // rxN_ready must stay high
  logic ref_watch = 1'b0;    // refN_ready may be low for at most 4 cycles in a row
  int   ref_low [2] = '{0, 0};

  always begin
    core_step();
    for (int c = 0; c < 2; c++) begin
      if (rx_watch && !rx_ready[c]) fail($sformatf("rx%0d_ready is low while the core is configured", c));
      if (ref_watch && !ref_ready[c]) begin
        ref_low[c]++;
        if (ref_low[c] > 4) fail($sformatf("ref%0d_ready is low for %0d cycles in a row", c, ref_low[c]));
      end else begin
        ref_low[c] = 0;
      end
    end
  end

  // Cycles that the offered reference word has waited for refN_ready
  int ref_waiting [2] = '{0, 0};

  always @(negedge core_clk) begin
    for (int c = 0; c < 2; c++) ref_waiting[c] = ref_valid[c] && !ref_ready[c] ? ref_waiting[c] + 1 : 0;
  end

  always @(negedge core_clk) begin
    if (checks_on && !core_rst_n && (rx_ready != 2'b00 || ref_ready != 2'b00)) begin
      fail($sformatf("rx_ready %b ref_ready %b during the core reset", rx_ready, ref_ready));
    end
  end

  // BUS MASTER
  logic        step_write      [STEPS];
  logic        step_foreign    [STEPS];   // a transfer to another slave, hsel low
  logic        step_sequential [STEPS];
  logic [11:0] step_address    [STEPS];
  logic [31:0] step_data       [STEPS];   // write data, and read data after the sequence
  logic [2:0]  step_size       [STEPS];
  int          step_gap        [STEPS];   // IDLE cycles ahead of the address phase
  int          step_waits      [STEPS];   // wait states of another slave's data phase
  int          step_count = 0;
  logic        ahb_busy   = 1'b0;

  function automatic void step_add(input logic write, input logic [11:0] address, input logic [31:0] data, input int gap = 0);
    if (step_count >= STEPS) fail("bus sequence too long");
    step_write[step_count]      = write;
    step_foreign[step_count]    = 1'b0;
    step_sequential[step_count] = 1'b0;
    step_address[step_count]    = address;
    step_data[step_count]       = data;
    step_size[step_count]       = 3'd2;
    step_gap[step_count]        = gap;
    step_waits[step_count]      = 0;
    step_count++;
  endfunction

  task automatic ahb_acquire();
    fab_step();
    while (ahb_busy) fab_step();
    ahb_busy   = 1'b1;
    step_count = 0;
  endtask

  task automatic ahb_release();
    ahb_busy = 1'b0;
  endtask

  task automatic bus_idle();
    hsel   = 1'($urandom);
    htrans = 2'b00;
    haddr  = 12'($urandom);
    hwrite = 1'($urandom);
    hsize  = 3'($urandom_range(0, 2));
  endtask

  // Runs steps 0 to step_count - 1 back to back from the current fab_clk cycle, which must have
  // just begun (DRIVE_NS after its edge).
  task automatic ahb_run();
    int issued;
    int offered;
    int data_phase;
    int gap_left;
    int waits_left;
    logic taken;
    issued     = 0;
    offered    = -1;
    data_phase = -1;
    waits_left = 0;
    taken      = 1'b1;
    gap_left   = step_count > 0 ? step_gap[0] : 0;
    while (issued < step_count || offered >= 0 || data_phase >= 0) begin

      // ADDRESS PHASE
      if (taken) begin
        if (issued < step_count && gap_left == 0) begin
          offered = issued;
          issued++;
          gap_left = issued < step_count ? step_gap[issued] : 0;
          hsel     = !step_foreign[offered];
          htrans   = step_sequential[offered] ? 2'b11 : 2'b10;
          haddr    = step_address[offered];
          hwrite   = step_write[offered];
          hsize    = step_size[offered];
        end else begin
          offered = -1;
          if (gap_left > 0) gap_left--;
          bus_idle();
        end
      end

      // DATA PHASE
      other_wait = 1'b0;
      hwdata     = $urandom;
      if (data_phase >= 0) begin
        if (step_foreign[data_phase]) begin
          other_wait = waits_left > 0;
          hwdata     = step_write[data_phase] ? step_data[data_phase] : $urandom;
        end else if (step_write[data_phase]) begin
          hwdata = step_data[data_phase];
        end else begin
          step_data[data_phase] = hrdata;
        end
      end

      fab_step();
      taken = !other_wait;
      if (taken) begin
        data_phase = offered;
        offered    = -1;
        waits_left = data_phase >= 0 && step_foreign[data_phase] ? step_waits[data_phase] : 0;
      end else begin
        waits_left--;
      end
      last_progress = core_cycle;
    end
    other_wait = 1'b0;
    bus_idle();
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_acquire();
    step_add(1'b1, address, data);
    ahb_run();
    ahb_release();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_acquire();
    step_add(1'b0, address, 32'h0);
    ahb_run();
    data = step_data[0];
    ahb_release();
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    end
  endtask

  // A four-state simulator shows a metal bit left open or driven from both tie cells as unknown.
  function automatic void check_revision(input logic [31:0] value, input string when);
    if ($isunknown(value)) fail($sformatf("REVISION reads %h %s, with unknown bits", value, when));
    if (value !== REVISION_VALUE) fail($sformatf("REVISION reads %h %s, expected %h", value, when, REVISION_VALUE));
  endfunction

  task automatic wait_core_ready();
    logic [31:0] value;
    int polls;
    polls = 0;
    value = 32'h0;
    while ((value & CORE_READY) == 0) begin
      ahb_read(STATUS_ADDRESS, value);
      polls++;
      if (polls > 400) fail("STATUS.CORE_READY did not rise");
    end
  endtask

  // RESETS
  task automatic assert_fab_reset();
    fab_rst_n = 1'b0;
    hsel      = 1'b0;
    htrans    = 2'b00;
  endtask

  // Releases fab_rst_n just after the first fab_clk edge that leaves it low for RESET_NS, so
  // that the caller drives the first cycle after the reset.
  task automatic release_fab_reset(input realtime fell);
    if (fell + RESET_NS - DRIVE_NS > $realtime) #(fell + RESET_NS - DRIVE_NS - $realtime);
    fab_step();
    fab_rst_n       = 1'b1;
    lambda_expected = LAMBDA_RESET;
    diag_expected   = DIAG_RESET;
    clamp_written   = 1'b0;
  endtask

  // A flop behind a closed clock gate takes its asynchronous reset in simulation only from an
  // edge of the reset. Both resets therefore fall just after time 0, and core_rst_n is pulsed a
  // second time, because the core's synchronized reset may start low and have no edge in the first.
  task automatic power_on();
    realtime fell;
    #(0.5);
    core_rst_n = 1'b0;
    assert_fab_reset();
    fell = $realtime;
    for (int c = 0; c < 2; c++) begin
      rx_idle(c);
      ref_idle(c);
    end
    repeat (2) @(posedge core_clk);
    checks_on = 1'b1;
    release_fab_reset(fell);
    #($urandom_range(0, 30000) / 1000.0);
    core_rst_n = 1'b1;
    repeat (4) core_step();
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    wait_core_ready();
    core_step();
    if (rx_ready != 2'b11 || ref_ready != 2'b11) fail($sformatf("CORE_READY is set but rx_ready %b ref_ready %b", rx_ready, ref_ready));
  endtask

  // After a core reset every ready stays low until the core is configured, then all rise in one
  // cycle with a word waiting on each stream where the run offers one.
  task automatic check_ready_return(input logic offered);
    int cycles;
    cycles = 0;
    core_step();
    while (rx_ready == 2'b00 && ref_ready == 2'b00) begin
      if (tap_valid != 2'b00) fail("tap_valid is high before the core is configured");
      cycles++;
      if (cycles > 4000) fail("the core did not become ready after its reset");
      core_step();
    end
    if (rx_ready != 2'b11 || ref_ready != 2'b11) fail($sformatf("readies returned apart: rx_ready %b ref_ready %b", rx_ready, ref_ready));
    if (tap_valid != 2'b00) fail("tap_valid rose with the readies after the reset");
    if (cycles < 4) fail($sformatf("the readies rose %0d cycles after the reset, too early to hold the configuration", cycles));
    if (offered && (rx_valid != 2'b11 || ref_valid != 2'b11)) fail("the run offered no word on some stream in the first ready cycle");
  endtask

  // Pulses core_rst_n for the shortest length in mid-traffic and reads the status that the
  // register file shows meanwhile.
  logic [31:0] reset_status;
  logic [31:0] reset_count;
  logic [31:0] reset_lane;
  logic        reset_read_done;

  task automatic core_reset_pulse(input logic offered, input int resync0, input int resync1);
    realtime fell;
    rx_watch  = 1'b0;
    ref_watch = 1'b0;
    #($urandom_range(0, 6000) / 1000.0);
    core_rst_n      = 1'b0;
    fell            = $realtime;
    reset_read_done = 1'b0;
    rx_eager[0]     = offered;
    rx_eager[1]     = offered;
    ref_eager[0]    = offered;
    ref_eager[1]    = offered;
    if (resync0 >= 0) tap_next[0] = packet_tap[0][resync0];
    if (resync1 >= 0) tap_next[1] = packet_tap[1][resync1];
    fork
      begin
        #(45.0);
        ahb_acquire();
        step_add(1'b0, REVISION_ADDRESS, 32'h0);
        step_add(1'b0, STATUS_ADDRESS, 32'h0);
        step_add(1'b0, COUNT_ADDRESS, 32'h0);
        step_add(1'b0, LANE_ADDRESS, 32'h0);
        ahb_run();
        // the last address phase ended one fab_clk period before the last data phase
        if ($realtime - DRIVE_NS - fab_period > fell + RESET_NS) fail("the status read did not fall inside the core reset");
        check_revision(step_data[0], "during the core reset");
        reset_status = step_data[1];
        reset_count  = step_data[2];
        reset_lane   = step_data[3];
        ahb_release();
        reset_read_done = 1'b1;
      end
    join_none
    #(RESET_NS);
    core_rst_n = 1'b1;
    check_ready_return(offered);
    while (!reset_read_done) core_step();
    if ((reset_status & CORE_READY) != 0) fail("STATUS.CORE_READY is set during the core reset");
    if (reset_count != 0 || reset_lane != LANE_RESET) fail($sformatf("during the core reset COUNT0 reads %h and LANE0 %h, not their reset values", reset_count, reset_lane));
  endtask

  // REGISTER CHECKS
  task automatic settle_status();
    repeat (60) fab_step();
  endtask

  task automatic check_counts(input logic [31:0] count0, input logic [31:0] count1, input logic [10:0] status, input logic [10:0] irq_enable,
                              input logic [10:0] status_mask = 11'h7FF);
    logic [31:0] value [7];
    logic [31:0] lane;
    logic        sent;
    settle_status();
    ahb_acquire();
    step_add(1'b0, COUNT_ADDRESS, 32'h0);
    step_add(1'b0, COUNT_ADDRESS + 12'h4, 32'h0);
    step_add(1'b0, STATUS_ADDRESS, 32'h0);
    for (int l = 0; l < 4; l++) step_add(1'b0, LANE_ADDRESS + 12'(4 * l), 32'h0);
    ahb_run();
    for (int i = 0; i < 7; i++) value[i] = step_data[i];
    ahb_release();
    if (value[0] !== count0) fail($sformatf("COUNT0 reads %h, expected %h", value[0], count0));
    if (value[1] !== count1) fail($sformatf("COUNT1 reads %h, expected %h", value[1], count1));
    if ((value[2][10:0] & status_mask) !== (status & status_mask)) fail($sformatf("STATUS[10:0] reads %h, expected %h (mask %h)", value[2][10:0], status, status_mask));
    if ((value[2] & CORE_READY) == 0) fail("STATUS.CORE_READY is low");
    if (irq !== |(value[2][10:0] & irq_enable)) fail($sformatf("irq is %b with STATUS %h and IRQ_ENABLE %h", irq, value[2], irq_enable));
    for (int l = 0; l < 4; l++) begin
      lane = value[3 + l];
      sent = (l < 2 ? count0[31:24] : count1[31:24]) != 0;
      if ((sent && lane[7:0] != UPDATES) || (!sent && lane[15:0] != 16'h00FF)) begin
        fail($sformatf("LANE0 to LANE3 read %h %h %h %h: lane %0d has %0d as its fewest updates in a symbol, expected %0d", value[3], value[4], value[5], value[6], l, lane[7:0], sent ? UPDATES : 255));
      end
      // Port A of a covariance memory reads 32 words in phase A and 32 in phase E, so no update is
      // shorter than 64 cycles.
      if (sent && (lane[15:8] < 64 || lane[15:8] > LONGEST)) begin
        fail($sformatf("LANE%0d: the longest update took %0d cycles, outside 64 to %0d", l, lane[15:8], LONGEST));
      end
      if ((lane[23:16] != 0) && !status[7 + l]) fail($sformatf("LANE%0d counts %0d saturations without STATUS bit %0d", l, lane[23:16], 7 + l));
    end
  endtask

  // CASE RUNS
  logic [10:0] irq_enable_value = 11'h000;

  task automatic set_irq_enable(input logic [10:0] value);
    irq_enable_value = value;
    ahb_write(IRQ_ENABLE_ADDRESS, {21'h0, value});
  endtask

  task automatic start_traffic(input int packets);
    plan_traffic(packets, core_cycle + 200);
    write_config(0);
    config_done[0] = 1'b1;
    config_wait    = 1'b1;
    fork
      drive_rx(0);
      drive_rx(1);
      drive_ref(0);
      drive_ref(1);
      write_configs(packets);
    join_none
  endtask

  task automatic finish_traffic();
    while (rx_sent[0] < rx_last[0] || rx_sent[1] < rx_last[1] || ref_sent[0] < ref_last[0] || ref_sent[1] < ref_last[1] ||
           tap_next[0] < tap_end[0] || tap_next[1] < tap_end[1] || !configs_finished) begin
      core_step();
    end
    repeat (1500) core_step();
    config_wait = 1'b0;
  endtask

  function automatic logic [31:0] symbols_sent(input int c, input int first_packet, input int packets);
    int words;
    words = 0;
    for (int p = first_packet; p < packets && p < packet_total[c]; p++) words += packet_taps[c][p];
    return 32'((words / 16) % 256) << 24;
  endfunction

  // A case that counts no event can be cut at a packet boundary or restarted by a reset.
  task automatic require_no_events();
    if (count_line[0][23:0] != 0 || count_line[1][23:0] != 0 || (count_line[2] & 32'h7FE) != 0) begin
      fail($sformatf("case %s counts events, so this run cannot derive its counts", case_name));
    end
  endtask

  task automatic run_case(input string name);
    load_case(name);
    set_irq_enable(11'h7FF);
    start_traffic(PACKETS);
    finish_traffic();
    check_counts(count_line[0], count_line[1], count_line[2][10:0], 11'h7FF);
    if (count_line[2][0] !== clamp_written) fail("counts.hex and the configuration lines disagree on LAMBDA_CLAMPED");
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [31:0] lane [4];
    int fewest;
    int longest;
    longint started;
    power_on();
    load_case("workload");
    require_no_events();
    set_irq_enable(EVENTS);
    irq_quiet = 1'b1;
    rx_watch  = 1'b1;
    ref_watch = 1'b1;
    started   = core_cycle;
    start_traffic(PACKETS);
    finish_traffic();
    rx_watch  = 1'b0;
    ref_watch = 1'b0;

    // THROUGHPUT
    settle_status();
    ahb_acquire();
    for (int l = 0; l < 4; l++) step_add(1'b0, LANE_ADDRESS + 12'(4 * l), 32'h0);
    ahb_run();
    for (int l = 0; l < 4; l++) lane[l] = step_data[l];
    ahb_release();
    fewest  = 255;
    longest = 0;
    for (int l = 0; l < 4; l++) begin
      if (lane[l][7:0] < fewest) fewest = lane[l][7:0];
      if (lane[l][15:8] > longest) longest = lane[l][15:8];
    end
    $display("FIGURE lane_updates_per_symbol %0d", fewest);
    $display("FIGURE update_cycles %0d", longest);
    $display("workload: %0d core cycles of traffic", core_cycle - started);
    if (longest > LONGEST) fail($sformatf("an update took %0d cycles, more than %0d", longest, LONGEST));
    check_counts(count_line[0], count_line[1], count_line[2][10:0], EVENTS);

    // STATISTICS CLEAR
    ahb_write(CLEAR_ADDRESS, 32'h1);
    settle_status();
    for (int l = 0; l < 4; l++) expect_read(LANE_ADDRESS + 12'(4 * l), 32'h0000_FFFF, LANE_RESET, "lane statistics after CLEAR");
    expect_read(CLEAR_ADDRESS, 32'hFFFF_FFFF, 32'h0, "CLEAR");
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    power_on();
    load_case("workload");
    require_no_events();
    set_irq_enable(EVENTS);
    irq_quiet = 1'b1;
    tap_mode  = 1;
    ref_gaps  = 1'b1;
    ref_burst = 40;
    rx_watch  = 1'b1;
    start_traffic(PACKETS);
    finish_traffic();
    rx_watch = 1'b0;
    check_counts(count_line[0], count_line[1], count_line[2][10:0], EVENTS);
  endtask

  // BUS
  logic [31:0] model_lambda;
  logic [31:0] model_diag;
  logic [10:0] model_irq_enable;
  logic        model_clamped;
  logic [3:0]  model_hold;

  function automatic logic [31:0] model_mask(input logic [11:0] address);
    case (address[11:2])
      10'd1:   return 32'h0000_FFFF;
      10'd2:   return 32'h00FF_7FFF;
      10'd3:   return 32'h0001_07FF;
      10'd4:   return 32'h0000_07FF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] model_read(input logic [11:0] address);
    case (address[11:2])
      10'd0:   return ID_VALUE;
      10'd1:   return model_lambda;
      10'd2:   return model_diag;
      10'd3:   return CORE_READY | {31'h0, model_clamped};
      10'd4:   return {21'h0, model_irq_enable};
      10'd5:   return 32'h0;
      10'd6:   return 32'h0;
      10'd7:   return 32'h0;
      10'd8:   return LANE_RESET;
      10'd9:   return LANE_RESET;
      10'd10:  return LANE_RESET;
      10'd11:  return LANE_RESET;
      10'd12:  return {28'h0, model_hold};
      10'd13:  return REVISION_VALUE;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void model_write(input logic [11:0] address, input logic [31:0] data);
    case (address[11:2])
      10'd1: begin
        model_lambda = lambda_clamp(data);
        if (lambda_out_of_range(data)) model_clamped = 1'b1;
      end
      10'd2: model_diag = data & 32'h00FF_7FFF;
      10'd3: if (data[0]) model_clamped = 1'b0;
      10'd4: model_irq_enable = data[10:0];
      10'd12: model_hold = data[3:0];
      default: ;
    endcase
  endfunction

  // Runs the steps and checks every read against the register model, in bus order.
  task automatic ahb_run_checked(input string what);
    logic [31:0] expected;
    logic [31:0] mask;
    ahb_run();
    for (int i = 0; i < step_count; i++) begin
      if (step_foreign[i]) continue;
      if (step_write[i]) begin
        model_write(step_address[i], step_data[i]);
      end else begin
        if ($isunknown(step_data[i])) fail($sformatf("%s: transfer %0d reads %h from %h, with unknown bits", what, i, step_data[i], step_address[i]));
        expected = model_read(step_address[i]);
        mask     = model_mask(step_address[i]);
        if ((step_data[i] & mask) !== (expected & mask)) begin
          fail($sformatf("%s: transfer %0d reads %h from %h, expected %h (mask %h)", what, i, step_data[i], step_address[i], expected, mask));
        end
      end
    end
  endtask

  function automatic logic [11:0] random_address();
    int pick;
    pick = $urandom_range(0, 16);
    if (pick < 14) return 12'(4 * pick);
    if (pick == 14) return 12'h7FC;
    if (pick == 15) return 12'h800;
    return 12'({$urandom_range(14, 1023), 2'b00});
  endfunction

  // A LAMBDA write may set LAMBDA_CLAMPED one cycle late, so STATUS is not touched in the two
  // transfers that follow it.
  task automatic random_sequence(input int count);
    int since_lambda;
    int burst_left;
    logic [11:0] address;
    ahb_acquire();
    since_lambda = 9;
    burst_left   = 0;
    for (int i = 0; i < count; i++) begin
      if (burst_left > 0) begin
        address = step_address[step_count - 1] + 12'h4;
        step_add(1'b0, address, 32'h0);
        step_sequential[step_count - 1] = 1'b1;
        burst_left--;
      end else begin
        address = random_address();
        while (address[11:2] == 10'd3 && since_lambda < 2) address = random_address();
        step_add(1'($urandom), address, $urandom, $urandom_range(0, 3) == 0 ? $urandom_range(1, 2) : 0);
        case ($urandom_range(0, 9))
          0: begin
            step_size[step_count - 1] = 3'd0;
            step_address[step_count - 1][1:0] = 2'($urandom);
          end
          1: begin
            step_size[step_count - 1] = 3'd1;
            step_address[step_count - 1][1:0] = {1'($urandom), 1'b0};
          end
          2: begin
            step_foreign[step_count - 1] = 1'b1;
            step_waits[step_count - 1]   = $urandom_range(0, 3);
          end
          3: if (!step_write[step_count - 1] && address[11:2] < 10'd8 && since_lambda >= 1) burst_left = 3;
          default: ;
        endcase
      end
      since_lambda = step_address[step_count - 1][11:2] == 10'd1 && step_write[step_count - 1] && !step_foreign[step_count - 1] ? 0 : since_lambda + 1;
    end
    ahb_run_checked("random transfers");
    ahb_release();
  endtask

  // Reference packets with no sample packet count UNPAIRED, one about every 130 core cycles.
  int unpaired_sent [2] = '{0, 0};

  task automatic drive_unpaired(input int c, input int packets);
    core_step();
    for (int n = 0; n < packets; n++) begin
      for (int w = 0; w < PREAMBLE + 2; w++) begin
        ref_valid[c] = 1'b1;
        ref_first[c] = w == 0;
        ref_data[c]  = $urandom;
        while (!ref_ready[c]) core_step();
        last_progress = core_cycle;
        core_step();
      end
      unpaired_sent[c]++;
      repeat ($urandom_range(0, 30)) begin
        ref_idle(c);
        core_step();
      end
    end
    ref_idle(c);
  endtask

  // W1C of STATUS while UNPAIRED events arrive. A count that changes between the two reads right
  // after the clear changed at or after the clear's edge, so its sticky bit must read 1 later. A
  // bit that reads 1 needs a count that changed since the read before the clear.
  task automatic status_race();
    logic [7:0] earlier;
    logic [7:0] first_after;
    logic [7:0] second_after;
    logic [7:0] final_count;
    logic       sticky;
    int         c;
    int         iterations;
    int         caught;
    unpaired_sent = '{0, 0};
    fork
      drive_unpaired(0, 60);
      drive_unpaired(1, 60);
    join_none
    iterations = 0;
    caught     = 0;
    while (unpaired_sent[0] < 60 || unpaired_sent[1] < 60) begin
      c = iterations % 2;
      ahb_acquire();
      step_add(1'b0, COUNT_ADDRESS + 12'(4 * c), 32'h0);
      step_add(1'b1, STATUS_ADDRESS, 32'h0000_07FF);
      step_add(1'b0, COUNT_ADDRESS + 12'(4 * c), 32'h0);
      step_add(1'b0, COUNT_ADDRESS + 12'(4 * c), 32'h0);
      step_add(1'b0, STATUS_ADDRESS, 32'h0, 2);
      step_add(1'b0, COUNT_ADDRESS + 12'(4 * c), 32'h0);
      ahb_run();
      earlier      = step_data[0][23:16];
      first_after  = step_data[2][23:16];
      second_after = step_data[3][23:16];
      sticky       = step_data[4][5 + c];
      final_count  = step_data[5][23:16];
      ahb_release();
      if (step_data[0][15:0] != 0 || step_data[5][15:0] != 0) fail($sformatf("COUNT%0d counts PARTIAL or LATE for reference packets alone", c));
      if (first_after != second_after) begin
        caught++;
        if (!sticky) fail($sformatf("UNPAIRED of channel %0d counted %0d to %0d at the W1C of STATUS, and its bit was lost", c, first_after, second_after));
      end
      if (sticky && final_count == earlier) fail($sformatf("STATUS bit %0d was set with no UNPAIRED event on channel %0d", 5 + c, c));
      repeat ($urandom_range(0, 3)) fab_step();
      iterations++;
    end
    settle_status();
    $display("status race: %0d clears, %0d events at a clear", iterations, caught);
    expect_read(COUNT_ADDRESS, 32'hFFFF_FFFF, 32'h003C_0000, "COUNT0 after 60 unpaired packets");
    expect_read(COUNT_ADDRESS + 12'h4, 32'hFFFF_FFFF, 32'h003C_0000, "COUNT1 after 60 unpaired packets");
  endtask

  localparam logic [31:0] clamp_probe [8] = '{32'h0, 32'h3FFF, 32'h4000, 32'h4001, 32'h7D71, 32'h8000, 32'h8001, 32'hFFFF};

  task automatic test_ahb();
    logic [31:0] value;
    power_on();
    model_lambda     = LAMBDA_RESET;
    model_diag       = DIAG_RESET;
    model_irq_enable = 11'h0;
    model_clamped    = 1'b0;
    model_hold       = 4'h0;

    // RESET VALUES, BACK TO BACK
    ahb_acquire();
    for (int i = 0; i < 15; i++) step_add(1'b0, i < 14 ? 12'(4 * i) : 12'hFFC, 32'h0);
    ahb_run();
    for (int i = 0; i < 15; i++) begin
      if (step_data[i] !== model_read(step_address[i])) fail($sformatf("register %h reads %h after reset, expected %h", step_address[i], step_data[i], model_read(step_address[i])));
    end
    check_revision(step_data[13], "after reset");
    ahb_release();

    // READ DIRECTLY AFTER WRITE
    ahb_acquire();
    step_add(1'b1, LAMBDA_ADDRESS, 32'h0000_6000);
    step_add(1'b0, LAMBDA_ADDRESS, 32'h0);
    step_add(1'b1, DIAG_ADDRESS, 32'h0005_1234);
    step_add(1'b0, DIAG_ADDRESS, 32'h0);
    step_add(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_05A5);
    step_add(1'b0, IRQ_ENABLE_ADDRESS, 32'h0);
    step_add(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_0000);
    step_add(1'b0, IRQ_ENABLE_ADDRESS, 32'h0);
    step_add(1'b1, ID_ADDRESS, 32'hFFFF_FFFF);
    step_add(1'b0, ID_ADDRESS, 32'h0);
    step_add(1'b1, 12'h040, 32'hFFFF_FFFF);
    step_add(1'b0, 12'h040, 32'h0);
    step_add(1'b1, COUNT_ADDRESS, 32'hFFFF_FFFF);
    step_add(1'b0, COUNT_ADDRESS, 32'h0);
    step_add(1'b1, CLEAR_ADDRESS, 32'h0000_0001);
    step_add(1'b0, CLEAR_ADDRESS, 32'h0);
    step_add(1'b1, HOLD_ADDRESS, 32'hFFFF_FFF5);
    step_add(1'b0, HOLD_ADDRESS, 32'h0);
    step_add(1'b1, HOLD_ADDRESS, 32'h5A5A_5A5A);
    step_add(1'b0, HOLD_ADDRESS, 32'h0);
    step_add(1'b1, HOLD_ADDRESS, 32'h0000_0000);
    step_add(1'b0, HOLD_ADDRESS, 32'h0);
    ahb_run_checked("read after write");
    ahb_release();

    // REVISION IGNORES WRITES
    // Every writable register first takes a value that neither write to REVISION would leave in it, so a
    // write that lands on another register shows in the reads of all registers after it.
    ahb_acquire();
    step_add(1'b1, LAMBDA_ADDRESS, 32'h0000_6A5B);
    step_add(1'b1, DIAG_ADDRESS, 32'h00C3_2D4E);
    step_add(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_0312);
    step_add(1'b1, HOLD_ADDRESS, 32'h0000_0006);
    step_add(1'b1, REVISION_ADDRESS, 32'hFFFF_FFFF);
    step_add(1'b0, REVISION_ADDRESS, 32'h0);
    step_add(1'b1, REVISION_ADDRESS, 32'hA5C3_5A3C);
    step_add(1'b0, HOLD_ADDRESS, 32'h0);
    step_add(1'b0, REVISION_ADDRESS, 32'h0);
    step_add(1'b1, REVISION_ADDRESS + 12'h2, 32'h5A3C_A5C3);
    step_size[step_count - 1] = 3'd1;
    step_add(1'b0, REVISION_ADDRESS + 12'h1, 32'h0);
    step_size[step_count - 1] = 3'd0;
    for (int i = 0; i < 14; i++) step_add(1'b0, 12'(4 * i), 32'h0);
    ahb_run_checked("writes of REVISION");
    for (int i = 0; i < step_count; i++) begin
      if (!step_write[i] && step_address[i][11:2] == REVISION_ADDRESS[11:2]) check_revision(step_data[i], $sformatf("in transfer %0d after its writes", i));
    end
    ahb_release();
    ahb_acquire();
    step_add(1'b1, IRQ_ENABLE_ADDRESS, 32'h0);
    step_add(1'b1, HOLD_ADDRESS, 32'h0);
    ahb_run_checked("registers back after the REVISION writes");
    ahb_release();

    // SUB-WORD TRANSFERS ARE WORD ACCESSES
    ahb_acquire();
    step_add(1'b1, LAMBDA_ADDRESS + 12'h2, 32'h0000_5555);
    step_size[0] = 3'd0;
    step_add(1'b0, LAMBDA_ADDRESS + 12'h1, 32'h0);
    step_size[1] = 3'd0;
    step_add(1'b1, DIAG_ADDRESS + 12'h2, 32'h0003_0777);
    step_size[2] = 3'd1;
    step_add(1'b0, DIAG_ADDRESS, 32'h0);
    ahb_run_checked("byte and halfword transfers");
    ahb_release();

    // EVERY FIELD BIT
    for (int k = 0; k < 15; k++) begin
      ahb_acquire();
      step_add(1'b1, LAMBDA_ADDRESS, k < 14 ? 32'h4000 | (32'h1 << k) : 32'h7FFF);
      step_add(1'b0, LAMBDA_ADDRESS, 32'h0);
      step_add(1'b1, DIAG_ADDRESS, (32'h1 << k) | (k < 8 ? 32'h1 << (16 + k) : 32'h0));
      step_add(1'b0, DIAG_ADDRESS, 32'h0);
      step_add(1'b1, IRQ_ENABLE_ADDRESS, k < 11 ? 32'h1 << k : 32'h7FF);
      step_add(1'b0, IRQ_ENABLE_ADDRESS, 32'h0);
      step_add(1'b0, LAMBDA_ADDRESS, 32'h0);
      ahb_run_checked($sformatf("field bit %0d", k));
      ahb_release();
    end
    ahb_acquire();
    step_add(1'b1, IRQ_ENABLE_ADDRESS, 32'h0);
    ahb_run_checked("interrupts off");
    ahb_release();

    // LAMBDA CLAMP
    for (int i = 0; i < 8; i++) begin
      ahb_acquire();
      step_add(1'b1, STATUS_ADDRESS, 32'h0000_0001);
      step_add(1'b1, LAMBDA_ADDRESS, clamp_probe[i]);
      step_add(1'b0, LAMBDA_ADDRESS, 32'h0);
      step_add(1'b0, STATUS_ADDRESS, 32'h0, 2);
      ahb_run_checked($sformatf("LAMBDA write of %h", clamp_probe[i]));
      ahb_release();
    end

    // IDLE WITH HSEL HIGH AND A STRETCHED DATA PHASE OF ANOTHER SLAVE
    ahb_acquire();
    step_add(1'b1, STATUS_ADDRESS, 32'h0000_07FF);
    step_add(1'b1, LAMBDA_ADDRESS, 32'h0000_0000);
    step_foreign[1] = 1'b1;
    step_waits[1]   = 3;
    step_add(1'b1, LAMBDA_ADDRESS, 32'h0000_7000);
    step_add(1'b0, STATUS_ADDRESS, 32'h0, 2);
    step_add(1'b1, DIAG_ADDRESS, 32'h0000_0000);
    step_foreign[4] = 1'b1;
    step_waits[4]   = 2;
    step_add(1'b0, DIAG_ADDRESS, 32'h0);
    step_add(1'b0, LAMBDA_ADDRESS, 32'h0, 3);
    ahb_run_checked("wait states of another slave");
    ahb_release();

    // MIXED TRANSFERS
    repeat (12) random_sequence(24);

    // W1C AGAINST EVENTS
    ahb_write(STATUS_ADDRESS, 32'h0000_07FF);
    model_clamped = 1'b0;
    set_irq_enable(11'h060);
    status_race();

    // INTERRUPT
    ahb_read(STATUS_ADDRESS, value);
    repeat (3) fab_step();
    if (irq !== |value[6:5]) fail($sformatf("irq is %b with STATUS %h and IRQ_ENABLE 060", irq, value));
    ahb_write(STATUS_ADDRESS, 32'h0000_07FF);
    repeat (3) fab_step();
    if (irq !== 1'b0) fail("irq stays high after STATUS was cleared");
    set_irq_enable(11'h001);
    ahb_write(LAMBDA_ADDRESS, 32'h0000_0000);
    repeat (3) fab_step();
    if (irq !== 1'b1) fail("irq is low with LAMBDA_CLAMPED set and enabled");
    set_irq_enable(11'h000);
    repeat (3) fab_step();
    if (irq !== 1'b0) fail("irq is high with every enable off");
    expect_read(STATUS_ADDRESS, 32'h0000_07FF, 32'h0000_0001, "STATUS after the clamp");
  endtask

  // CORE RESET
  // The lambda case programs a different configuration for every packet, so a packet after a core
  // reset matches only if the core received the configuration again.
  task automatic test_reset_core();
    int first_reset;
    int second_reset;
    logic [31:0] value;
    power_on();
    load_case("lambda");
    first_reset = -1;
    for (int p = 0; p + 3 < packet_total[0] && p + 3 < packet_total[1] && first_reset < 0; p++) begin
      if (packet_taps[0][p] >= 48 && packet_taps[1][p] >= 48) first_reset = p;
    end
    if (first_reset < 0) fail("case lambda has no packet long enough for a reset inside it and three after it");
    second_reset = first_reset + 2;
    if (count_line[0][23:0] != 0 || count_line[1][23:0] != 0) fail("case lambda counts stream events, so this run cannot derive its counts");
    set_irq_enable(11'h03E);
    irq_quiet = 1'b1;
    rx_watch  = 1'b1;
    ref_watch = 1'b1;
    start_traffic(PACKETS);
    rx_hold[0]  = packet_rx[0][second_reset];
    ref_hold[0] = packet_ref[0][second_reset];
    ref_hold[1] = packet_ref[1][second_reset];

    // IN MID-PACKET, AFTER THE NEXT LINE IS WRITTEN
    while (!tap_seen[0][first_reset] || !tap_seen[1][first_reset] || !config_done[first_reset + 1]) core_step();
    repeat ($urandom_range(0, 200)) core_step();
    for (int c = 0; c < 2; c++) begin
      if (rx_sent[c] >= packet_rx_end[c][first_reset] || ref_sent[c] >= packet_ref_end[c][first_reset]) begin
        fail($sformatf("channel %0d left packet %0d before its reset", c, first_reset));
      end
    end
    $display("core reset inside packet %0d at core cycle %0d", first_reset, core_cycle);
    core_reset_pulse(1'b1, first_reset + 1, first_reset + 1);
    rx_watch  = 1'b1;
    ref_watch = 1'b1;
    expect_read(LAMBDA_ADDRESS, 32'hFFFF_FFFF, lambda_expected, "LAMBDA after the core reset");
    expect_read(DIAG_ADDRESS, 32'hFFFF_FFFF, diag_expected, "DIAG after the core reset");

    // BETWEEN THE FIRST FLAGS OF A PACKET
    // Channel 0 has both first words waiting when the core becomes ready. Channel 1 has sent the
    // first samples of the packet before the reset, so its reference packet finds no sample packet.
    while (rx_sent[0] < rx_hold[0] || ref_sent[0] < ref_hold[0] || ref_sent[1] < ref_hold[1] || rx_sent[1] <= packet_rx[1][second_reset] ||
           tap_next[0] < packet_tap[0][second_reset] || tap_next[1] < packet_tap[1][second_reset] || !config_done[second_reset]) begin
      core_step();
    end
    $display("core reset ahead of packet %0d at core cycle %0d", second_reset, core_cycle);
    tap_seen[1][second_reset] = 1'b1;
    fork
      begin
        #(20.0);
        rx_hold[0]  = -1;
        ref_hold[0] = -1;
        ref_hold[1] = -1;
      end
    join_none
    core_reset_pulse(1'b1, second_reset, second_reset + 1);
    if (rx_first != 2'b01 || ref_first != 2'b11) fail($sformatf("rx_first %b ref_first %b in the first ready cycle, the run meant 01 and 11", rx_first, ref_first));
    rx_watch  = 1'b1;
    ref_watch = 1'b1;
    expect_read(LAMBDA_ADDRESS, 32'hFFFF_FFFF, lambda_expected, "LAMBDA after the core reset");
    expect_read(DIAG_ADDRESS, 32'hFFFF_FFFF, diag_expected, "DIAG after the core reset");

    // The saturation bits of lanes 2 and 3 are not compared, since the case does not say which
    // packet of channel 1 saturates.
    finish_traffic();
    rx_watch  = 1'b0;
    ref_watch = 1'b0;
    check_counts(symbols_sent(0, second_reset, PACKETS), symbols_sent(1, second_reset + 1, PACKETS) | 32'h0001_0000,
                 count_line[2][10:0] | 11'h040, 11'h03E, 11'h1FF);
    ahb_read(STATUS_ADDRESS, value);
    if ((value & CORE_READY) == 0) fail("STATUS.CORE_READY is low at the end");
  endtask

  // FABRIC RESET
  logic [31:0] first_cycle [8];

  task automatic fab_reset_with(input logic [31:0] lambda_value, input logic [31:0] diag_value, input logic write_config_line);
    realtime fell;
    ahb_acquire();
    #($urandom_range(0, 9000) / 1000.0);
    assert_fab_reset();
    fell = $realtime;
    release_fab_reset(fell);

    // FIRST CYCLE AFTER THE RESET
    step_count = 0;
    if (write_config_line) begin
      step_add(1'b1, LAMBDA_ADDRESS, lambda_value);
      step_add(1'b1, DIAG_ADDRESS, diag_value);
      step_add(1'b0, LAMBDA_ADDRESS, 32'h0);
      step_add(1'b0, DIAG_ADDRESS, 32'h0);
    end else begin
      step_add(1'b0, ID_ADDRESS, 32'h0);
      step_add(1'b1, IRQ_ENABLE_ADDRESS, {21'h0, EVENTS});
      step_add(1'b0, LAMBDA_ADDRESS, 32'h0);
      step_add(1'b0, DIAG_ADDRESS, 32'h0);
    end
    step_add(1'b0, IRQ_ENABLE_ADDRESS, 32'h0);
    step_add(1'b0, ID_ADDRESS, 32'h0);
    step_add(1'b0, STATUS_ADDRESS, 32'h0);
    step_add(1'b0, REVISION_ADDRESS, 32'h0);
    ahb_run();
    for (int i = 0; i < 8; i++) first_cycle[i] = step_data[i];
    ahb_release();
    check_revision(first_cycle[7], "after the fabric reset");
    if (write_config_line) begin
      note_config(lambda_value, diag_value);
      if (first_cycle[2] !== lambda_expected || first_cycle[3] !== diag_expected) begin
        fail($sformatf("writes in the first cycles after the fabric reset read back LAMBDA %h DIAG %h", first_cycle[2], first_cycle[3]));
      end
      if (first_cycle[4] !== 32'h0) fail("IRQ_ENABLE is not 0 after the fabric reset");
      set_irq_enable(EVENTS);
    end else begin
      irq_enable_value = EVENTS;
      if (first_cycle[0] !== ID_VALUE) fail($sformatf("ID read in the first cycle after the fabric reset gives %h", first_cycle[0]));
      if (first_cycle[2] !== LAMBDA_RESET || first_cycle[3] !== DIAG_RESET) fail("LAMBDA or DIAG is not at its reset value after the fabric reset");
      if (first_cycle[4] !== {21'h0, EVENTS}) fail($sformatf("IRQ_ENABLE written in the second cycle after the fabric reset reads %h", first_cycle[4]));
    end
    if (first_cycle[5] !== ID_VALUE) fail("ID misread after the fabric reset");
    if (first_cycle[6][10:0] !== {10'h0, clamp_written}) fail($sformatf("STATUS reads %h after the fabric reset", first_cycle[6]));
  endtask

  // The core holds a clamped LAMBDA of 0.5 from a write during the packet, and the fabric reset
  // must replace it by the reset values before the next packet is seeded.
  task automatic fab_reset_over_write();
    logic [31:0] value;
    irq_quiet = 1'b0;
    set_irq_enable(11'h001);
    ahb_write(LAMBDA_ADDRESS, 32'h0000_0000);
    ahb_write(DIAG_ADDRESS, 32'h0003_1111);
    repeat (20) fab_step();
    ahb_read(STATUS_ADDRESS, value);
    fab_step();
    if (!irq || !value[0]) fail("a clamped LAMBDA write did not raise irq");
    fab_reset_with(32'h0, 32'h0, 1'b0);
    fab_step();
    if (irq) fail("irq is high after the fabric reset");
    irq_quiet = 1'b1;
  endtask

  task automatic test_reset_fab();
    int packet;
    power_on();

    // RESET VALUES TAKE EFFECT
    load_case("lengths");
    require_no_events();
    for (int p = 0; p < config_total; p++) begin
      if (config_line[p] != {LAMBDA_RESET, DIAG_RESET}) fail("case lengths does not use the reset configuration throughout");
    end
    if (packet_total[0] < 3 || packet_total[1] < 3) fail("case lengths has fewer than three packets");
    set_irq_enable(EVENTS);
    irq_quiet = 1'b1;
    rx_watch  = 1'b1;
    ref_watch = 1'b1;
    start_traffic(PACKETS);
    config_own[1] = 1'b1;
    config_own[2] = 1'b1;
    while (config_request != 1) core_step();
    $display("fabric reset inside packet 0 at core cycle %0d", core_cycle);
    fab_reset_over_write();
    config_done[1] = 1'b1;
    while (config_request != 2) core_step();
    $display("fabric reset inside packet 1 at core cycle %0d", core_cycle);
    fab_reset_with(32'h0, 32'h0, 1'b0);
    config_done[2] = 1'b1;
    finish_traffic();
    check_counts(count_line[0], count_line[1], 11'h000, EVENTS);

    // A WRITE IN THE FIRST CYCLE CARRIES THE NEXT PACKET
    rx_watch  = 1'b0;
    ref_watch = 1'b0;
    core_reset_pulse(1'b0, -1, -1);
    load_case("zeros");
    require_no_events();
    packet = -1;
    for (int p = 1; p < config_total && packet < 0; p++) begin
      if (config_line[p][63:32] != LAMBDA_RESET && config_line[p - 1] == {LAMBDA_RESET, DIAG_RESET}) packet = p;
    end
    if (packet < 0) fail("case zeros has no packet with its own LAMBDA after one with the reset values");
    set_irq_enable(EVENTS);
    rx_watch  = 1'b1;
    ref_watch = 1'b1;
    start_traffic(PACKETS);
    config_own[packet] = 1'b1;
    while (config_request != packet) core_step();
    $display("fabric reset ahead of packet %0d at core cycle %0d", packet, core_cycle);
    fab_reset_with(config_line[packet][63:32], config_line[packet][31:0], 1'b1);
    config_done[packet] = 1'b1;
    finish_traffic();
    rx_watch  = 1'b0;
    ref_watch = 1'b0;
    check_counts(count_line[0], count_line[1], {10'h0, clamp_written}, EVENTS);
  endtask

  // RESETS ACROSS THE CLOCKS
  int reset_packet;         // packet sent after a reset with the reset configuration
  int programmed_packet;    // packet sent after a reset with its own configuration

  // Stream words with random first flags, received samples no faster than the sample rate, so
  // that no symbol completes and no tap word is due.
  task automatic random_traffic(input int cycles);
    logic [1:0] rx_moving;
    logic [1:0] ref_moving;
    rx_moving  = 2'b00;
    ref_moving = 2'b00;
    tap_end    = tap_next;
    core_step();
    for (int n = 0; n < cycles || (rx_valid & ~rx_moving) != 0 || (ref_valid & ~ref_moving) != 0; n++) begin
      for (int c = 0; c < 2; c++) begin
        if (!rx_valid[c] || rx_moving[c]) begin
          if (n < cycles && n % SPACING == 0 && $urandom_range(0, 3) != 0) begin
            rx_valid[c] = 1'b1;
            rx_first[c] = $urandom_range(0, 3) == 0;
            rx_data[c]  = {$urandom, $urandom};
          end else begin
            rx_idle(c);
          end
        end
        if (!ref_valid[c] || ref_moving[c]) begin
          if (n < cycles && $urandom_range(0, 1) == 0) begin
            ref_valid[c] = 1'b1;
            ref_first[c] = $urandom_range(0, 15) == 0;
            ref_data[c]  = $urandom;
          end else begin
            ref_idle(c);
          end
        end
        rx_moving[c]  = rx_valid[c] && rx_ready[c];
        ref_moving[c] = ref_valid[c] && ref_ready[c];
      end
      last_progress = core_cycle;
      core_step();
    end
    for (int c = 0; c < 2; c++) begin
      rx_idle(c);
      ref_idle(c);
    end
  endtask

  // The first symbols of a case packet on both channels from core cycle start, the reference 136 cycles
  // behind, which the specification allows and the model does not depend on.
  localparam int SEND_LAG = 136;

  task automatic send_symbols(input int packet, input int symbols, input longint start);
    for (int c = 0; c < 2; c++) begin
      rx_sent[c]  = packet_rx[c][packet];
      rx_last[c]  = packet_rx[c][packet] + SYMBOL * symbols;
      ref_sent[c] = packet_ref[c][packet];
      ref_last[c] = packet_ref[c][packet] + PREAMBLE + SYMBOL * symbols;
      tap_next[c] = packet_tap[c][packet];
      tap_end[c]  = packet_tap[c][packet] + 16 * symbols;
      rx_slip[c]  = 0;
      for (int i = rx_sent[c]; i < rx_last[c]; i++) begin
        rx_plan[c][i]  = start + SPACING * (i - rx_sent[c]);
        rx_moved[c][i] = -1;
      end
      for (int k = ref_sent[c]; k < ref_last[c]; k++) begin
        if (ref_offset[c][k] < PREAMBLE) ref_plan[c][k] = start + 8 + ref_offset[c][k];
        else ref_plan[c][k] = start + SPACING * (ref_offset[c][k] - PREAMBLE) + SEND_LAG;
        ref_moved[c][k] = -1;
      end
    end
    fork
      drive_rx(0);
      drive_rx(1);
      drive_ref(0);
      drive_ref(1);
    join_none
    while (rx_sent[0] < rx_last[0] || rx_sent[1] < rx_last[1] || ref_sent[0] < ref_last[0] || ref_sent[1] < ref_last[1] ||
           tap_next[0] < tap_end[0] || tap_next[1] < tap_end[1]) begin
      core_step();
    end
    repeat (100) core_step();
  endtask

  task automatic send_first_symbol(input int packet);
    send_symbols(packet, 1, core_cycle + 20);
  endtask

  task automatic random_bus_state();
    ahb_acquire();
    repeat ($urandom_range(1, 6)) begin
      case ($urandom_range(0, 4))
        0: step_add(1'b1, IRQ_ENABLE_ADDRESS, $urandom);
        1: step_add(1'b1, CLEAR_ADDRESS, $urandom);
        2: step_add(1'b1, DIAG_ADDRESS, $urandom);
        3: step_add(1'b1, LAMBDA_ADDRESS, $urandom);
        default: step_add(1'b0, random_address(), 32'h0);
      endcase
    end
    ahb_run();
    ahb_release();
  endtask

  // One reset of the core (kind 0), the fabric (1) or both (2), falling offset_ns after the edge
  // that ends the data phase of a LAMBDA write.
  task automatic cross_trial(input int kind, input real offset_ns);
    logic [31:0] programmed_lambda;
    logic [31:0] programmed_diag;
    logic [31:0] transfer_lambda;
    logic [31:0] counts_before [2];
    logic [31:0] value [6];
    realtime     edge_time;
    realtime     fab_fell;
    realtime     core_fell;
    int          packet;

    // RANDOM START STATE
    irq_quiet = 1'b0;
    random_traffic($urandom_range(40, 200));
    random_bus_state();

    // CONFIGURATION BEFORE THE TRANSFER
    programmed_lambda = config_line[programmed_packet][63:32];
    programmed_diag   = config_line[programmed_packet][31:0];
    transfer_lambda   = 32'h4000 + $urandom_range(0, 16'h4000);
    while (transfer_lambda == lambda_clamp(programmed_lambda) || transfer_lambda == LAMBDA_RESET) transfer_lambda = 32'h4000 + $urandom_range(0, 16'h4000);
    ahb_acquire();
    step_add(1'b1, DIAG_ADDRESS, programmed_diag);
    step_add(1'b1, LAMBDA_ADDRESS, kind == 0 ? transfer_lambda : programmed_lambda);
    step_add(1'b1, IRQ_ENABLE_ADDRESS, 32'h0000_07FF);
    ahb_run();
    ahb_release();
    repeat (30) fab_step();
    ahb_acquire();
    step_add(1'b1, STATUS_ADDRESS, 32'h0000_07FF);
    step_add(1'b0, COUNT_ADDRESS, 32'h0);
    step_add(1'b0, COUNT_ADDRESS + 12'h4, 32'h0);
    step_add(1'b0, STATUS_ADDRESS, 32'h0);
    ahb_run();
    counts_before[0] = step_data[1];
    counts_before[1] = step_data[2];
    value[0]         = step_data[3];
    ahb_release();
    if (value[0][10:0] != 0) fail($sformatf("STATUS reads %h after its clear with the streams idle", value[0]));
    irq_quiet = 1'b1;

    // THE TRANSFER AND THE RESET
    rx_watch = kind == 1;
    ahb_acquire();
    step_add(1'b1, LAMBDA_ADDRESS, kind == 0 ? programmed_lambda : transfer_lambda);
    edge_time = $realtime - DRIVE_NS + 2 * fab_period;
    fork
      ahb_run();
      begin
        #(edge_time + offset_ns - $realtime);
        if (kind != 1) begin
          core_rst_n = 1'b0;
          core_fell  = $realtime;
        end
        if (kind == 2) #($urandom_range(0, 30000) / 1000.0);
        if (kind != 0) begin
          assert_fab_reset();
          fab_fell = $realtime;
        end
      end
    join
    if (kind != 1) begin
      #(core_fell + RESET_NS - $realtime);
      core_rst_n = 1'b1;
    end
    if (kind != 0) begin
      if (kind == 2) begin
        while (!fab_rst_n && ($realtime < fab_fell + RESET_NS)) begin
          core_step();
          if (rx_ready != 2'b00 || ref_ready != 2'b00) fail("the core became ready while the fabric was in reset");
        end
      end
      release_fab_reset(fab_fell);
    end else begin
      note_config(programmed_lambda, programmed_diag);
    end
    ahb_release();
    if (kind != 1) check_ready_return(1'b0);
    rx_watch = 1'b0;

    // CONFIGURATION IN USE EQUALS THE ONE READ BACK
    if (kind != 0) set_irq_enable(11'h7FF);
    repeat (30) fab_step();
    ahb_acquire();
    step_add(1'b0, LAMBDA_ADDRESS, 32'h0);
    step_add(1'b0, DIAG_ADDRESS, 32'h0);
    step_add(1'b0, STATUS_ADDRESS, 32'h0);
    step_add(1'b0, COUNT_ADDRESS, 32'h0);
    step_add(1'b0, COUNT_ADDRESS + 12'h4, 32'h0);
    ahb_run();
    for (int i = 0; i < 5; i++) value[i] = step_data[i];
    ahb_release();
    if (value[0] !== lambda_expected || value[1] !== diag_expected) begin
      fail($sformatf("after reset kind %0d at %.1f ns LAMBDA %h DIAG %h read back, expected %h %h", kind, offset_ns, value[0], value[1], lambda_expected, diag_expected));
    end
    if ((value[2] & CORE_READY) == 0) fail("STATUS.CORE_READY is low after the reset");
    for (int c = 0; c < 2; c++) begin
      logic [31:0] expected;
      expected = kind == 1 ? counts_before[c] : 32'h0;
      if (value[3 + c] !== expected) fail($sformatf("COUNT%0d reads %h after reset kind %0d, expected %h", c, value[3 + c], kind, expected));
    end
    // The first status transfer after a fabric reset brings the core's counts, which must not
    // count as events.
    if (value[2][10:0] != 0) fail($sformatf("STATUS reads %h after reset kind %0d at %.1f ns", value[2], kind, offset_ns));

    packet = lambda_expected == LAMBDA_RESET && diag_expected == DIAG_RESET ? reset_packet : programmed_packet;
    if (config_line[packet] != {lambda_expected, diag_expected}) fail("no check packet for the configuration read back");
    if (kind == 1) irq_quiet = 1'b0;
    send_first_symbol(packet);
    if (kind != 1) begin
      expect_read(STATUS_ADDRESS, 32'h0000_07FF, 32'h0, "STATUS after the check packet");
      expect_read(COUNT_ADDRESS, 32'hFFFF_FFFF, 32'h0100_0000, "COUNT0 after the check packet");
    end
    irq_quiet = 1'b0;
  endtask

  task automatic test_reset_cross();
    real offset;
    power_on();
    load_case("zeros");
    reset_packet      = -1;
    programmed_packet = -1;
    for (int p = 0; p < config_total; p++) begin
      if (packet_taps[0][p] < 16 || packet_taps[1][p] < 16 || packet_rx[0][p] < 0 || packet_rx[1][p] < 0 || packet_ref[0][p] < 0 || packet_ref[1][p] < 0) continue;
      if (config_line[p] == {LAMBDA_RESET, DIAG_RESET}) begin
        if (reset_packet < 0) reset_packet = p;
      end else if (config_line[p][63:32] != LAMBDA_RESET && !lambda_out_of_range(config_line[p][63:32])) begin
        if (programmed_packet < 0) programmed_packet = p;
      end
    end
    if (reset_packet < 0 || programmed_packet < 0) fail("case zeros lacks a packet at the reset configuration or one with its own LAMBDA");
    tap_next = '{0, 0};
    tap_end  = '{0, 0};
    // The sweep covers the request, its three core stages, the acknowledge and its three fabric
    // stages, about 80 ns, with a step shorter than a core cycle.
    for (int kind = 0; kind < 3; kind++) begin
      offset = -10.3;
      while (offset < 100.0) begin
        cross_trial(kind, offset);
        offset += kind == 2 ? 22.1 : 6.1;
      end
      $display("resets of kind %0d done at core cycle %0d", kind, core_cycle);
    end
  endtask

  // BOTH SNAPSHOT BANKS FULL
  localparam int HELD_SYMBOL = 3;
  logic [1:0] banks_checked = 2'b00;
  logic [1:0] banks_stalled = 2'b00;   // both banks wait and the reference has stalled
  logic       banks_gate    = 1'b1;    // tap ready may return

  // Tap ready stays low from the first word of symbol 1 of the channel's first packet, so that
  // symbols 1 and 2 fill both banks and symbol 3 must wait. The samples stop at 80 * 3 + 198, two
  // short of the LATE limit, and the reference may go on up to sample 80 * 3 + 197. That word
  // is the one of sample 80 * 3 - 59, which the first update of the held symbol still reads.
  task automatic hold_banks(input int c);
    int     first_word;
    int     overwrite;
    int     stalled;
    longint released;
    longint earliest;
    if (packet_rx[c][0] < 0 || packet_ref[c][0] < 0 || packet_taps[c][0] < 16 * (HELD_SYMBOL + 3)) begin
      fail($sformatf("case %s: packet 0 of channel %0d is too short to fill both banks", case_name, c));
    end
    first_word = packet_tap[c][0] + 16;
    overwrite  = packet_ref[c][0] + PREAMBLE + SYMBOL * HELD_SYMBOL + 197;
    rx_hold[c] = packet_rx[c][0] + SYMBOL * HELD_SYMBOL + 198;
    while (tap_next[c] < first_word) core_step();
    tap_stall[c] = 1'b1;
    $display("tap%0d_ready held low from core cycle %0d", c, core_cycle);

    // REFERENCE STALL
    stalled = 0;
    while (rx_sent[c] < rx_hold[c] || ref_waiting[c] < 256) begin
      if (ref_sent[c] > overwrite) begin
        fail($sformatf("ref%0d took sample %0d while symbol %0d waited for a bank, over the word of sample %0d", c,
                       SYMBOL * HELD_SYMBOL + 197, HELD_SYMBOL, SYMBOL * HELD_SYMBOL - 59));
      end
      if (rx_sent[c] == rx_hold[c]) stalled++;
      if (stalled > 4000) fail($sformatf("ref%0d did not stall with both snapshot banks waiting", c));
      core_step();
    end
    $display("ref%0d stalled at sample %0d, tap%0d_ready released at core cycle %0d", c,
             ref_offset[c][ref_sent[c]] - PREAMBLE, c, core_cycle);

    // BANKS, THEN THE HELD SYMBOL
    // The updates of symbol 3 start only once a bank has been sent, so its first word follows
    // the release by the 16 words of that bank and seven updates.
    banks_stalled[c] = 1'b1;
    while (!banks_gate) core_step();
    released     = core_cycle;
    tap_stall[c] = 1'b0;
    while (tap_next[c] < first_word + 32) begin
      if (core_cycle - released > 100) fail($sformatf("tap%0d: symbols 1 and 2 were not both waiting in the banks", c));
      core_step();
    end
    while (tap_next[c] == first_word + 32) core_step();
    earliest = released + 16 + UPDATES * 64;
    if (tap_moved[c][first_word + 32] < earliest) begin
      fail($sformatf("tap%0d: symbol %0d came %0d cycles after the release, so its updates did not wait for a bank", c,
                     HELD_SYMBOL, tap_moved[c][first_word + 32] - released));
    end
    rx_hold[c]       = -1;
    banks_checked[c] = 1'b1;
  endtask

  task automatic test_longpacket();
    power_on();
    load_case("longpacket");
    require_no_events();
    set_irq_enable(11'h7FF);
    rx_watch = 1'b1;
    start_traffic(PACKETS);
    fork
      hold_banks(0);
      hold_banks(1);
    join_none
    finish_traffic();
    while (banks_checked != 2'b11) core_step();
    rx_watch = 1'b0;
    check_counts(count_line[0], count_line[1], count_line[2][10:0], 11'h7FF);
  endtask

  // ZERO AND CANCELLING REGRESSORS
  // In the cancel case two taps of +7.5 and -7.5 meet equal reference samples, so H x is near
  // zero while its partial sums are far beyond the error's range, and no update may be marked.
  task automatic test_zeros();
    power_on();
    run_case("zeros");
    ahb_write(STATUS_ADDRESS, 32'h0000_07FF);
    core_reset_pulse(1'b0, -1, -1);
    run_case("cancel");
  endtask

  // PARTIAL AND UNPAIRED
  task automatic test_partial_unpaired();
    power_on();
    run_case("partial");
    ahb_write(STATUS_ADDRESS, 32'h0000_07FF);
    core_reset_pulse(1'b0, -1, -1);
    run_case("unpaired");
  endtask


  // LANE HOLD
  logic [3:0] hold_expected  = 4'h0;   // HOLD as the register file holds it
  logic       holds_finished = 1'b0;

  task automatic hold_write(input logic [3:0] value, input string what);
    logic [31:0] read;
    ahb_acquire();
    step_add(1'b1, HOLD_ADDRESS, {28'($urandom), value});
    step_add(1'b0, HOLD_ADDRESS, 32'h0);
    ahb_run();
    read = step_data[1];
    ahb_release();
    hold_expected = value;
    if (read !== {28'h0, value}) fail($sformatf("%s: HOLD reads %h directly after a write of %h", what, read, value));
  endtask

  // Lanes in counted have had a counted symbol since the last CLEAR, the others none.
  task automatic check_lane_statistics(input logic [3:0] counted, input string what);
    logic [31:0] lane [4];
    ahb_acquire();
    for (int l = 0; l < 4; l++) step_add(1'b0, LANE_ADDRESS + 12'(4 * l), 32'h0);
    ahb_run();
    for (int l = 0; l < 4; l++) lane[l] = step_data[l];
    ahb_release();
    for (int l = 0; l < 4; l++) begin
      if (counted[l] && (lane[l][7:0] != UPDATES || lane[l][15:8] < 64 || lane[l][15:8] > LONGEST)) begin
        fail($sformatf("%s: LANE%0d reads %h, with a counted symbol since the CLEAR", what, l, lane[l]));
      end
      if (!counted[l] && lane[l][15:0] != LANE_RESET[15:0]) begin
        fail($sformatf("%s: LANE%0d reads %h, with only held symbols since the CLEAR", what, l, lane[l]));
      end
    end
  endtask

  // The configuration line of the next packet, HOLD and CLEAR back to back, so that the later writes meet the
  // transfer of the first.
  task automatic hold_merged(input int line, input logic [3:0] value);
    logic [31:0] read [3];
    for (int c = 0; c < 2; c++) begin
      if (packet_taps[c][line - 1] > 0 && !tap_seen[c][line - 1]) fail($sformatf("the merged write of line %0d came before the taps of packet %0d", line, line - 1));
    end
    ahb_acquire();
    step_add(1'b1, LAMBDA_ADDRESS, config_line[line][63:32]);
    step_add(1'b1, HOLD_ADDRESS, {28'($urandom), value});
    step_add(1'b1, DIAG_ADDRESS, config_line[line][31:0]);
    step_add(1'b1, CLEAR_ADDRESS, 32'h1);
    step_add(1'b0, HOLD_ADDRESS, 32'h0);
    step_add(1'b0, LAMBDA_ADDRESS, 32'h0);
    step_add(1'b0, DIAG_ADDRESS, 32'h0);
    ahb_run();
    for (int i = 0; i < 3; i++) read[i] = step_data[4 + i];
    ahb_release();
    note_config(config_line[line][63:32], config_line[line][31:0]);
    hold_expected      = value;
    config_done[line]  = 1'b1;
    if (read[0] !== {28'h0, value} || read[1] !== lambda_expected || read[2] !== diag_expected) begin
      fail($sformatf("merged writes read back HOLD %h LAMBDA %h DIAG %h", read[0], read[1], read[2]));
    end
  endtask

  // A fabric reset of the shortest length, then HOLD is read in the first cycle after it.
  task automatic hold_fabric_reset();
    realtime fell;
    logic [31:0] read [4];
    ahb_acquire();
    #($urandom_range(0, 9000) / 1000.0);
    assert_fab_reset();
    fell = $realtime;
    release_fab_reset(fell);
    step_count = 0;
    step_add(1'b0, HOLD_ADDRESS, 32'h0);
    step_add(1'b0, ID_ADDRESS, 32'h0);
    step_add(1'b1, IRQ_ENABLE_ADDRESS, {21'h0, irq_enable_value});
    step_add(1'b0, HOLD_ADDRESS, 32'h0);
    ahb_run();
    for (int i = 0; i < 4; i++) read[i] = step_data[i];
    ahb_release();
    hold_expected = 4'h0;
    if (read[0] !== 32'h0 || read[3] !== 32'h0) fail($sformatf("HOLD reads %h and %h after the fabric reset", read[0], read[3]));
    if (read[1] !== ID_VALUE) fail($sformatf("ID reads %h in the second cycle after the fabric reset", read[1]));
  endtask

  // A core reset of the shortest length, released just after a fab_clk edge so that the bus reads HOLD in the
  // first cycle after it. The tap streams go on at packet resync.
  task automatic hold_core_reset(input int resync);
    realtime fell;
    logic [31:0] during [3];
    logic [31:0] after [2];
    rx_watch  = 1'b0;
    ref_watch = 1'b0;
    ahb_acquire();
    core_rst_n = 1'b0;
    fell       = $realtime;
    if (resync >= 0) begin
      for (int c = 0; c < 2; c++) tap_next[c] = packet_tap[c][resync];
    end
    #(45.0);
    fab_step();
    step_count = 0;
    step_add(1'b0, STATUS_ADDRESS, 32'h0);
    step_add(1'b0, COUNT_ADDRESS, 32'h0);
    step_add(1'b0, HOLD_ADDRESS, 32'h0);
    ahb_run();
    for (int i = 0; i < 3; i++) during[i] = step_data[i];
    if ((during[0] & CORE_READY) != 0 || during[1] != 0) fail($sformatf("during the core reset STATUS reads %h and COUNT0 %h", during[0], during[1]));
    if (during[2] !== {28'h0, hold_expected}) fail($sformatf("HOLD reads %h during the core reset, written %h", during[2], hold_expected));
    while ($realtime < fell + RESET_NS) fab_step();
    core_rst_n = 1'b1;
    fork
      check_ready_return(1'b0);
      begin
        step_count = 0;
        step_add(1'b0, HOLD_ADDRESS, 32'h0);
        step_add(1'b0, ID_ADDRESS, 32'h0);
        ahb_run();
        for (int i = 0; i < 2; i++) after[i] = step_data[i];
        ahb_release();
      end
    join
    if (after[0] !== {28'h0, hold_expected} || after[1] !== ID_VALUE) begin
      fail($sformatf("HOLD reads %h and ID %h in the first cycles after the core reset", after[0], after[1]));
    end
  endtask

  // The actions of hold.hex at their cycles on the case's schedule, moved on by the slip of the streams.
  task automatic drive_holds();
    longint due;
    longint slip;
    int     words;
    holds_finished = 1'b0;
    for (int i = 0; i < hold_total; i++) begin
      do begin
        slip = rx_slip[0] > rx_slip[1] ? rx_slip[0] : rx_slip[1];
        due  = plan_start + hold_time[i] - CASE_START + slip;
        if (core_cycle < due) core_step();
      end while (core_cycle < due);
      case (hold_action[i])
        HOLD_WRITE: hold_write(hold_value[i], $sformatf("hold action %0d", i));
        HOLD_MERGED: hold_merged(hold_line[i], hold_value[i]);
        HOLD_STATISTICS: check_lane_statistics(hold_value[i], $sformatf("hold action %0d", i));
        HOLD_FABRIC_RESET: begin
          $display("fabric reset with HOLD %h at core cycle %0d", hold_expected, core_cycle);
          hold_fabric_reset();
          rx_watch = 1'b1;
        end
        HOLD_CORE_RESET: begin
          for (int c = 0; c < 2; c++) begin
            words = tap_next[c] - packet_tap[c][hold_line[i] - 1];
            if (words < 16 || words % 16 != 0) fail($sformatf("tap%0d has %0d words of packet %0d at the core reset", c, words, hold_line[i] - 1));
          end
          $display("core reset with HOLD %h at core cycle %0d, after %0d symbols of packet %0d", hold_expected, core_cycle, words / 16, hold_line[i] - 1);
          hold_core_reset(hold_line[i]);
          rx_watch  = 1'b1;
          ref_watch = 1'b1;
        end
        default: fail($sformatf("hold action %0d of kind %0d", i, hold_action[i]));
      endcase
    end
    holds_finished = 1'b1;
  endtask

  // Lane 2c held with 2c + 1 running, the reverse and both, HOLD written while lanes seed, held lanes that
  // would saturate, the statistics, and both resets with HOLD set, on the schedule of the case.
  task automatic hold_traffic();
    int reset_packet;
    load_case("hold");
    if (hold_total == 0) fail("case hold has no hold actions");
    reset_packet = -1;
    for (int i = 0; i < hold_total; i++) begin
      if (hold_action[i] == HOLD_CORE_RESET) reset_packet = hold_line[i];
    end
    set_irq_enable(EVENTS);
    rx_watch  = 1'b1;
    ref_watch = 1'b1;
    start_traffic(PACKETS);
    for (int i = 0; i < hold_total; i++) begin
      if (hold_action[i] == HOLD_MERGED) config_own[hold_line[i]] = 1'b1;
    end
    fork
      drive_holds();
    join_none
    while (!holds_finished) core_step();
    finish_traffic();
    rx_watch  = 1'b0;
    ref_watch = 1'b0;
    if (reset_packet < 0) begin
      check_counts(count_line[0], count_line[1], count_line[2][10:0], EVENTS);
    end else begin
      check_counts(symbols_sent(0, reset_packet, PACKETS), symbols_sent(1, reset_packet, PACKETS), count_line[2][10:0], EVENTS);
    end
    if (hold_expected != 0) fail("case hold ends with HOLD set");
  endtask

  // HOLD set and cleared while both snapshot banks wait, with tap ready held low as in the long packet run.
  task automatic hold_with_banks();
    load_case("hold_banks");
    require_no_events();
    set_irq_enable(11'h7FF);
    rx_watch      = 1'b1;
    banks_checked = 2'b00;
    banks_stalled = 2'b00;
    banks_gate    = 1'b0;
    start_traffic(PACKETS);
    fork
      hold_banks(0);
      hold_banks(1);
      drive_holds();
    join_none
    while (banks_stalled != 2'b11) core_step();
    if (!holds_finished || hold_expected != 4'h1) fail("HOLD was not 1 when both channels waited for a bank");
    hold_write(4'h8, "both snapshot banks waiting");
    banks_gate = 1'b1;
    while (tap_next[0] < packet_tap[0][0] + 48 || tap_next[1] < packet_tap[1][0] + 48) core_step();
    repeat (300) core_step();
    hold_write(4'h0, "a symbol after the banks were sent");
    finish_traffic();
    while (banks_checked != 2'b11) core_step();
    rx_watch = 1'b0;
    check_counts(count_line[0], count_line[1], count_line[2][10:0], 11'h7FF);
  endtask

  task automatic test_hold();
    power_on();
    hold_traffic();
    ahb_write(STATUS_ADDRESS, 32'h0000_07FF);
    core_reset_pulse(1'b0, -1, -1);
    hold_with_banks();
  endtask

  // CAPTURE OF HOLD AT A SYMBOL START
  // Each trial sends packet 0 or 1 of case hold_align alone and writes HOLD so that its data phase ends a chosen
  // time after the edge that takes the reference word completing symbol 0 or 1. Bus and core edges meet on a
  // grid of 1.25 ns at the specified periods, so a sweep in steps of about 1.25 ns puts the core's capture in
  // every cycle around the symbol start. Every trial must give one of the two outcomes of the case, tap<c>.hex
  // for a capture ahead of the start and alt<c>.hex for one at or after it, and each channel must switch between
  // them exactly once.
  localparam int     SWEEP_TRIALS   = 128;
  localparam longint SWEEP_SPAN_PS  = 300000;   // each side of the reference word
  localparam longint SWEEP_STEP_PS  = 1250;
  localparam int     SWEEP_BEFORE   = 5;        // steps ahead of the switch, one core cycle
  localparam int     SWEEP_AFTER    = 10;       // and two after it

  // The periods are taken from the edges, since a simulator rounds a half period to its own precision.
  realtime core_first_edge = -1.0;
  realtime core_last_edge  = -1.0;
  longint  core_edges      = 0;
  realtime fab_first_edge  = -1.0;
  realtime fab_last_edge   = -1.0;
  longint  fab_edges       = 0;

  always @(posedge core_clk) begin
    if (core_first_edge < 0.0) core_first_edge = $realtime;
    core_last_edge = $realtime;
    core_edges++;
  end

  always @(posedge fab_clk) begin
    if (fab_first_edge < 0.0) fab_first_edge = $realtime;
    fab_last_edge = $realtime;
    fab_edges++;
  end

  int sweep_step [SWEEP_TRIALS];
  int sweep_late [SWEEP_TRIALS][2];    // 1 where a channel gave the outcome of a late capture
  int sweep_count;

  function automatic longint picoseconds(input realtime value);
    return longint'(value * 1000.0);
  endfunction

  function automatic longint core_period_ps();
    longint span;
    span = picoseconds(core_last_edge - core_first_edge);
    if (core_edges < 16 || span % (core_edges - 1) != 0) fail("core_clk edges are too few or not evenly spaced");
    return span / (core_edges - 1);
  endfunction

  function automatic longint fab_period_ps();
    longint span;
    span = picoseconds(fab_last_edge - fab_first_edge);
    if (fab_edges < 16 || span % (fab_edges - 1) != 0) fail("fab_clk edges are too few or not evenly spaced");
    return span / (fab_edges - 1);
  endfunction

  function automatic longint grid_ps();
    longint a;
    longint b;
    longint r;
    a = core_period_ps();
    b = fab_period_ps();
    while (b != 0) begin
      r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // The edge that ends core cycle n, and fab_clk edge number m.
  function automatic longint core_edge_ps(input longint n);
    return picoseconds(core_first_edge) + n * core_period_ps();
  endfunction

  function automatic longint fab_edge_ps(input longint m);
    return picoseconds(fab_first_edge) + m * fab_period_ps();
  endfunction

  // Grid steps of one sweep step
  function automatic int sweep_stride();
    return SWEEP_STEP_PS / grid_ps() > 0 ? int'(SWEEP_STEP_PS / grid_ps()) : 1;
  endfunction

  function automatic string outcome_name(input int late);
    if (late != 0) return "late";
    return "early";
  endfunction

  task automatic capture_trial(input int kind, input int step, output int late [2]);
    int     swept;
    int     word;
    longint offset_ps;
    longint completing;
    longint data_edge;
    longint start;
    longint phase;
    swept = kind;
    hold_write(kind == 0 ? 4'h0 : 4'hF, "ahead of a capture trial");

    // PLAN
    phase      = picoseconds(fab_first_edge - core_first_edge) % grid_ps();
    if (phase < 0) phase += grid_ps();
    offset_ps  = phase + step * grid_ps();
    completing = core_cycle + 60 + SPACING * (SYMBOL * swept + SYMBOL - 1) + SEND_LAG;
    data_edge  = -1;
    for (int n = 0; n <= fab_period_ps() / grid_ps() && data_edge < 0; n++) begin
      if ((core_edge_ps(completing + n) + offset_ps - picoseconds(fab_first_edge)) % fab_period_ps() == 0) begin
        completing = completing + n;
        data_edge  = (core_edge_ps(completing) + offset_ps - picoseconds(fab_first_edge)) / fab_period_ps();
      end
    end
    if (data_edge < 0) fail($sformatf("no fab_clk edge %0d ps after a core edge", offset_ps));
    start = completing - SPACING * (SYMBOL * swept + SYMBOL - 1) - SEND_LAG;
    for (int c = 0; c < 2; c++) begin
      for (int a = 0; a < 2; a++) begin
        either_tap[c][a] = 1'b1;
        either_alt[c][a] = 1'b1;
      end
    end
    tap_choice = CHOICE_EITHER;

    // WRITE AT ITS EDGE
    fork
      send_symbols(kind, 2, start);
      begin
        #((fab_edge_ps(data_edge - 4) - picoseconds($realtime)) / 1000.0);
        ahb_acquire();
        #((fab_edge_ps(data_edge - 2) + picoseconds(DRIVE_NS) - picoseconds($realtime)) / 1000.0);
        step_add(1'b1, HOLD_ADDRESS, kind == 0 ? 32'h0000_000F : 32'h0);
        ahb_run();
        ahb_release();
        hold_expected = kind == 0 ? 4'hF : 4'h0;
        if (picoseconds($realtime) != fab_edge_ps(data_edge) + picoseconds(DRIVE_NS)) fail("the swept write missed its edge");
      end
    join
    tap_choice = CHOICE_TAPS;
    word = packet_ref[0][kind] + PREAMBLE + SYMBOL * swept + SYMBOL - 1;
    if (ref_moved[0][word] != completing || ref_moved[1][word] != completing) fail("the reference word that completes the swept symbol moved late");

    // OUTCOME
    for (int c = 0; c < 2; c++) begin
      for (int a = 0; a < 2; a++) begin
        if (either_tap[c][a] && either_alt[c][a]) fail($sformatf("lane %0d matches both outcomes of capture trial %0d", 2 * c + a, step));
        if (!either_tap[c][a] && !either_alt[c][a]) fail($sformatf("lane %0d matches neither outcome of capture trial %0d", 2 * c + a, step));
      end
      if (either_tap[c][0] != either_tap[c][1]) fail($sformatf("the lanes of channel %0d took HOLD in different symbols at step %0d", c, step));
      late[c] = either_alt[c][0];
    end
    $display("capture trial kind %0d step %0d, write %.2f ns after the completing reference word: channel 0 %s, channel 1 %s, first words %0d and %0d cycles after it",
             kind, step, offset_ps / 1000.0, outcome_name(late[0]), outcome_name(late[1]),
             tap_moved[0][packet_tap[0][kind] + 16 * swept] - completing, tap_moved[1][packet_tap[1][kind] + 16 * swept] - completing);
  endtask

  task automatic capture_sweep(input int kind);
    int  low [2];
    int  high [2];
    int  late [2];
    int  step;
    int  first;
    int  last;
    int  span;
    int  stride;
    logic tried;
    longint phase;
    longint early_ps;
    longint late_ps;
    sweep_count = 0;
    span        = int'(SWEEP_SPAN_PS / grid_ps());
    stride      = sweep_stride();

    // ENDS, THEN BISECTION FOR EACH CHANNEL
    for (int c = 0; c < 2; c++) begin
      low[c]  = -span;
      high[c] = span;
    end
    for (int end_step = -span; end_step <= span; end_step += 2 * span) begin
      capture_trial(kind, end_step, late);
      sweep_step[sweep_count] = end_step;
      for (int c = 0; c < 2; c++) sweep_late[sweep_count][c] = late[c];
      sweep_count++;
      for (int c = 0; c < 2; c++) begin
        if (late[c] != (end_step > 0)) fail($sformatf("capture kind %0d: channel %0d gives the outcome of a %s capture %0d grid steps from the reference word", kind, c, outcome_name(late[c]), end_step));
      end
    end
    while (high[0] - low[0] > 1 || high[1] - low[1] > 1) begin
      step = high[0] - low[0] > 1 ? (low[0] + high[0]) >>> 1 : (low[1] + high[1]) >>> 1;
      capture_trial(kind, step, late);
      sweep_step[sweep_count] = step;
      for (int c = 0; c < 2; c++) sweep_late[sweep_count][c] = late[c];
      sweep_count++;
      for (int c = 0; c < 2; c++) begin
        if (late[c] && step < high[c]) high[c] = step;
        if (!late[c] && step > low[c]) low[c] = step;
      end
      if (high[0] <= low[0] || high[1] <= low[1]) fail($sformatf("capture kind %0d: the outcomes are not ordered by the write's time", kind));
    end

    // EVERY STEP AROUND THE SWITCH
    first = (high[0] < high[1] ? high[0] : high[1]) - SWEEP_BEFORE * stride;
    last  = (high[0] > high[1] ? high[0] : high[1]) + (SWEEP_AFTER - 1) * stride;
    for (step = first; step <= last; step += stride) begin
      tried = 1'b0;
      for (int i = 0; i < sweep_count; i++) tried |= sweep_step[i] == step;
      if (tried) continue;
      if (sweep_count >= SWEEP_TRIALS) fail("too many capture trials");
      capture_trial(kind, step, late);
      sweep_step[sweep_count] = step;
      for (int c = 0; c < 2; c++) sweep_late[sweep_count][c] = late[c];
      sweep_count++;
    end

    // ONE SWITCH FOR EACH CHANNEL
    for (int i = 0; i < sweep_count; i++) begin
      for (int c = 0; c < 2; c++) begin
        if (sweep_late[i][c] != (sweep_step[i] >= high[c])) begin
          fail($sformatf("capture kind %0d: channel %0d switches at step %0d but gives the outcome of a %s capture at step %0d", kind, c, high[c], outcome_name(sweep_late[i][c]), sweep_step[i]));
        end
      end
    end
    phase = picoseconds(fab_first_edge - core_first_edge) % grid_ps();
    if (phase < 0) phase += grid_ps();
    for (int c = 0; c < 2; c++) begin
      early_ps = phase + longint'(low[c]) * grid_ps();
      late_ps  = phase + longint'(high[c]) * grid_ps();
      if (kind == 0) begin
        $display("capture kind 0: channel %0d holds symbol 0 for a write up to %.2f ns after the edge of the completing reference word, updates it from %.2f ns (%0d trials)",
                 c, early_ps / 1000.0, late_ps / 1000.0, sweep_count);
      end else begin
        $display("capture kind 1: channel %0d updates symbol 1 for a write up to %.2f ns after the edge of the completing reference word, holds it from %.2f ns (%0d trials)",
                 c, early_ps / 1000.0, late_ps / 1000.0, sweep_count);
      end
    end
  endtask

  // RESETS IN EACH CYCLE OF A HOLD TRANSFER
  // One reset of the core (kind 0), the fabric (1) or both (2), falling offset_ns after the edge that ends the
  // data phase of a HOLD write, then an access in the first cycle after the reset. Symbol 0 of packet 0 of case
  // hold_align then shows the HOLD in use, lane by lane: tap<c>.hex holds it, alt<c>.hex does not.
  task automatic hold_reset_trial(input int kind, input real offset_ns, input int number);
    logic [3:0]  earlier;
    logic [3:0]  written;
    logic [3:0]  second;
    logic [3:0]  in_use;
    logic [31:0] counts_before [2];
    logic [31:0] value [6];
    realtime     edge_time;
    realtime     core_fell;
    realtime     fab_fell;

    // RANDOM START STATE
    irq_quiet = 1'b0;
    random_traffic($urandom_range(40, 200));
    ahb_acquire();
    repeat ($urandom_range(1, 6)) begin
      case ($urandom_range(0, 3))
        0: step_add(1'b1, IRQ_ENABLE_ADDRESS, $urandom);
        1: step_add(1'b1, CLEAR_ADDRESS, $urandom);
        2: step_add(1'b1, HOLD_ADDRESS, $urandom);
        default: step_add(1'b0, random_address(), 32'h0);
      endcase
    end
    ahb_run();
    ahb_release();
    earlier = 4'($urandom);
    written = 4'($urandom);
    while (written == earlier) written = 4'($urandom);
    second  = 4'($urandom);
    hold_write(earlier, "ahead of the reset trial");
    set_irq_enable(11'h7FF);
    repeat (30) fab_step();
    ahb_acquire();
    step_add(1'b1, STATUS_ADDRESS, 32'h0000_07FF);
    step_add(1'b0, COUNT_ADDRESS, 32'h0);
    step_add(1'b0, COUNT_ADDRESS + 12'h4, 32'h0);
    step_add(1'b0, STATUS_ADDRESS, 32'h0);
    ahb_run();
    counts_before[0] = step_data[1];
    counts_before[1] = step_data[2];
    value[0]         = step_data[3];
    ahb_release();
    if (value[0][10:0] != 0) fail($sformatf("STATUS reads %h after its clear with the streams idle", value[0]));
    irq_quiet = 1'b1;

    // THE TRANSFER AND THE RESET
    ahb_acquire();
    step_add(1'b1, HOLD_ADDRESS, {28'($urandom), written});
    edge_time = $realtime - DRIVE_NS + 2 * fab_period;
    fork
      ahb_run();
      begin
        #(edge_time + offset_ns - $realtime);
        if (kind != 1) begin
          core_rst_n = 1'b0;
          core_fell  = $realtime;
        end
        if (kind == 2) #($urandom_range(0, 30000) / 1000.0);
        if (kind != 0) begin
          assert_fab_reset();
          fab_fell = $realtime;
        end
      end
    join
    if (kind == 0) begin
      while ($realtime < core_fell + RESET_NS) fab_step();
    end else begin
      if (kind == 2) begin
        #(core_fell + RESET_NS - $realtime);
        core_rst_n = 1'b1;
        while ($realtime < fab_fell + RESET_NS - DRIVE_NS) begin
          core_step();
          if (rx_ready != 2'b00 || ref_ready != 2'b00) fail("the core became ready while the fabric was in reset");
        end
      end
      release_fab_reset(fab_fell);
    end
    hold_expected = kind == 0 ? written : 4'h0;

    // FIRST CYCLE AFTER THE RESET
    step_count = 0;
    if (number % 2 == 0) begin
      step_add(1'b0, HOLD_ADDRESS, 32'h0);
      step_add(1'b0, ID_ADDRESS, 32'h0);
    end else begin
      step_add(1'b1, HOLD_ADDRESS, {28'($urandom), second});
      step_add(1'b0, HOLD_ADDRESS, 32'h0);
    end
    if (kind == 0) core_rst_n = 1'b1;
    fork
      if (kind != 1) check_ready_return(1'b0);
      ahb_run();
    join
    value[0] = step_data[0];
    value[1] = step_data[1];
    ahb_release();
    if (number % 2 == 0) begin
      if (value[0] !== {28'h0, hold_expected} || value[1] !== ID_VALUE) fail($sformatf("reset kind %0d at %.1f ns: HOLD reads %h and ID %h in the first cycles after it, expected HOLD %h", kind, offset_ns, value[0], value[1], hold_expected));
    end else begin
      hold_expected = second;
      if (value[1] !== {28'h0, second}) fail($sformatf("reset kind %0d at %.1f ns: a write of HOLD %h in the first cycle after it reads back %h", kind, offset_ns, second, value[1]));
    end
    in_use = hold_expected;

    // CONFIGURATION IN USE EQUALS THE ONE READ BACK
    if (kind != 0) set_irq_enable(11'h7FF);
    repeat (30) fab_step();
    ahb_acquire();
    step_add(1'b0, HOLD_ADDRESS, 32'h0);
    step_add(1'b0, LAMBDA_ADDRESS, 32'h0);
    step_add(1'b0, DIAG_ADDRESS, 32'h0);
    step_add(1'b0, STATUS_ADDRESS, 32'h0);
    step_add(1'b0, COUNT_ADDRESS, 32'h0);
    step_add(1'b0, COUNT_ADDRESS + 12'h4, 32'h0);
    ahb_run();
    for (int i = 0; i < 6; i++) value[i] = step_data[i];
    ahb_release();
    if (value[0] !== {28'h0, in_use} || value[1] !== LAMBDA_RESET || value[2] !== DIAG_RESET) begin
      fail($sformatf("after reset kind %0d at %.1f ns HOLD %h LAMBDA %h DIAG %h read back, expected %h %h %h", kind, offset_ns, value[0], value[1], value[2], in_use, LAMBDA_RESET, DIAG_RESET));
    end
    if ((value[3] & CORE_READY) == 0) fail("STATUS.CORE_READY is low after the reset");
    if (value[3][10:0] != 0) fail($sformatf("STATUS reads %h after reset kind %0d at %.1f ns", value[3], kind, offset_ns));
    for (int c = 0; c < 2; c++) begin
      if (value[4 + c] !== (kind == 1 ? counts_before[c] : 32'h0)) fail($sformatf("COUNT%0d reads %h after reset kind %0d", c, value[4 + c], kind));
    end

    if (kind == 1) irq_quiet = 1'b0;
    lanes_held = in_use;
    tap_choice = CHOICE_LANES;
    send_first_symbol(0);
    tap_choice = CHOICE_TAPS;
    if (kind != 1) begin
      expect_read(STATUS_ADDRESS, 32'h0000_07FF, 32'h0, "STATUS after the check packet");
      expect_read(COUNT_ADDRESS, 32'hFFFF_FFFF, 32'h0100_0000, "COUNT0 after the check packet");
    end
    irq_quiet = 1'b0;
  endtask

  task automatic test_hold_cross();
    real offset;
    int  number;
    power_on();
    load_case("hold_align");
    if (!alt_loaded || packet_taps[0][0] != 32 || packet_taps[0][1] != 32) fail("case hold_align needs two packets of two symbols with alternative taps");
    tap_next = '{0, 0};
    tap_end  = '{0, 0};
    capture_sweep(0);
    capture_sweep(1);
    hold_write(4'h0, "after the capture trials");

    // The sweep covers the request, its three core stages, the acknowledge and its three fabric stages, about
    // 80 ns, with a step shorter than a core cycle.
    number = 0;
    for (int kind = 0; kind < 3; kind++) begin
      offset = -10.3;
      while (offset < 100.0) begin
        hold_reset_trial(kind, offset, number);
        number++;
        offset += kind == 2 ? 22.1 : 6.1;
      end
      $display("HOLD resets of kind %0d done at core cycle %0d", kind, core_cycle);
    end
  endtask

  // RUN SELECTION
  string  test;
  int     seed;

  // A run may name several tests, separated by commas, which run one after another.
  task automatic run_test(input string name);
    if (name == "workload") test_workload();
    else if (name == "backpressure") test_backpressure();
    else if (name == "ahb") test_ahb();
    else if (name == "reset_core") test_reset_core();
    else if (name == "reset_fab") test_reset_fab();
    else if (name == "reset_cross") test_reset_cross();
    else if (name == "partial_unpaired") test_partial_unpaired();
    else if (name == "longpacket") test_longpacket();
    else if (name == "zeros") test_zeros();
    else if (name == "hold") test_hold();
    else if (name == "hold_cross") test_hold_cross();
    else if (name == "lengths" || name == "lag" || name == "lambda" || name == "tap_sum" || name == "pi_range") begin
      power_on();
      run_case(name);
    end else begin
      fail($sformatf("unknown test %s", name));
    end
  endtask

  initial begin
    string name;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("cases=%s", cases_folder));
    void'($value$plusargs("period_ns=%f", core_period));
    seed = 1;
    for (int i = 0; i < test.len(); i++) seed = seed * 31 + test[i];
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("chirk_chest_tb: test %s, seed %0d, core period %.3f ns", test, seed, core_period);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(1.0 + $urandom_range(0, 8000) / 1000.0);
        forever #(fab_period / 2.0) fab_clk = ~fab_clk;
      end
    join_none

    name = "";
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == ",") begin
        run_test(name);
        name = "";
      end else begin
        name = {name, test.substr(i, i)};
      end
    end

    $display("BENCH PASS");
    $finish;
  end

endmodule
