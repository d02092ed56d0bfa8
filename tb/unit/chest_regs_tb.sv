`timescale 1ns / 1ps
// Unit testbench of the register file and its crossings to the core clock.
module chest_regs_tb;

  localparam logic [11:0] ADDRESS_ID         = 12'h000;
  localparam logic [11:0] ADDRESS_LAMBDA     = 12'h004;
  localparam logic [11:0] ADDRESS_DIAG       = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_CLEAR      = 12'h014;
  localparam logic [11:0] ADDRESS_COUNT0     = 12'h018;
  localparam logic [11:0] ADDRESS_COUNT1     = 12'h01C;
  localparam logic [11:0] ADDRESS_LANE0      = 12'h020;
  localparam logic [11:0] ADDRESS_HOLD       = 12'h030;
  localparam logic [11:0] ADDRESS_REVISION   = 12'h034;

  localparam logic [31:0] REVISION_VALUE = 32'h0000_0200;   // base layers 0x02, metal 0x00

  localparam logic [160:0] SNAPSHOT_RESET = {1'b0, {4{24'h0000FF}}, 64'h0};

  // Minimum reset lengths of the design, and the one the specification gives
  localparam real FABRIC_RESET_MINIMUM = 20.0;
  localparam real CORE_RESET_MINIMUM   = 40.0;
  localparam real RESET_SPECIFIED      = 100.0;

  // Time limits of the checks
  localparam real STATUS_WINDOW   = 120.0;
  localparam real STATUS_RENEWAL  = 200.0;
  localparam real CONFIG_WINDOW   = 300.0;
  localparam real EVENT_DEADLINE  = 300.0;
  localparam real EVENT_SPACING   = 300.0;
  localparam real CLEAR_DEADLINE  = 400.0;
  localparam real RESET_QUIET     = 300.0;

  // CLOCKS AND RESETS
  logic fab_clk = 1'b0;
  logic core_clk = 1'b0;
  logic fab_rst_n = 1'b1;
  logic core_rst_n = 1'b1;
  logic core_reset_n;
  real  core_half_period;
  real  core_phase;

  always #5.0 fab_clk = !fab_clk;

  // The core clock runs up to 0.5% off its nominal period, so that its phase
  // against the fabric clock drifts through every value in a run.
  initial begin
    core_half_period = 3.125 * (1.0 + ($itor($urandom_range(0, 1000)) - 500.0) * 1.0e-5);
    core_phase = $itor($urandom_range(0, 6249)) / 1000.0;
    #(core_phase);
    forever begin
      #(core_half_period);
      core_clk = !core_clk;
    end
  end

  chest_reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_n     (core_rst_n),
    .test_mode   (1'b0),
    .reset_n_out (core_reset_n)
  );

  // DEVICE UNDER TEST
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'h0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = 32'h0;
  logic        hready = 1'b1;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [15:0] config_lambda;
  logic [14:0] config_diag_mantissa;
  logic [7:0]  config_diag_exponent;
  logic [3:0]  config_hold;
  logic        config_ready;
  logic        stats_clear;
  logic [31:0] count0;
  logic [31:0] count1;
  logic [95:0] lane_status;

  chest_regs dut (
    .fab_clk              (fab_clk),
    .fab_rst_n            (fab_rst_n),
    .core_clk             (core_clk),
    .core_reset_n         (core_reset_n),
    .core_rst_n_raw       (core_rst_n),
    .test_mode            (1'b0),
    .scan_en              (1'b0),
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
    .count0               (count0),
    .count1               (count1),
    .lane_status          (lane_status)
  );

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40) begin
        $display("%0.3f ns FAIL %s", $realtime, message);
      end
    end
  endtask

  bit verbose = 1'b0;
  int reads_checked = 0;
  int writes_done = 0;
  int w1c_meets_set = 0;
  int first_cycle_accesses = 0;
  int config_values_checked = 0;
  int clears_seen = 0;
  int events_seen = 0;
  int copies_checked = 0;
  int fabric_resets = 0;
  int core_resets = 0;
  int both_resets = 0;
  int quiet_checks = 0;

  // RESET TIMES
  real fabric_reset_fall = -1.0e9;
  real fabric_reset_rise = -1.0e9;
  real core_reset_fall = -1.0e9;
  real core_reset_rise = -1.0e9;

  always @(negedge fab_rst_n) begin
    fabric_reset_fall = $realtime;
    if (verbose) begin
      $display("%0.3f ns fabric reset falls", $realtime);
    end
  end
  always @(posedge fab_rst_n) fabric_reset_rise = $realtime;
  always @(negedge core_rst_n) core_reset_fall = $realtime;
  always @(posedge core_rst_n) core_reset_rise = $realtime;

  function automatic bit reset_recent(input real span);
    return !fab_rst_n || !core_rst_n || ($realtime - fabric_reset_rise < span) || ($realtime - core_reset_rise < span);
  endfunction

  // AHB-LITE MASTER

  typedef enum logic [2:0] {
    OP_IDLE,
    OP_IDLE_SELECTED,
    OP_BUSY,
    OP_WRITE,
    OP_READ,
    OP_OTHER
  } op_kind_t;

  typedef struct packed {
    op_kind_t    kind;
    logic        sequential;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [2:0]  waits;
  } bus_op_t;

  bus_op_t bus_queue[$];
  bus_op_t presented;
  bit      presented_valid = 1'b0;
  logic [31:0] data_phase_value;
  bit      data_phase_write = 1'b0;
  int      other_waits = 0;

  function automatic bus_op_t make_op(input op_kind_t kind, input logic [11:0] address, input logic [31:0] data);
    bus_op_t op;
    op.kind = kind;
    op.sequential = 1'b0;
    op.address = address;
    op.data = data;
    op.size = 3'b010;
    op.waits = 3'd0;
    return op;
  endfunction

  task automatic present(input bus_op_t op);
    hsel = (op.kind == OP_IDLE_SELECTED) || (op.kind == OP_BUSY) || (op.kind == OP_WRITE) || (op.kind == OP_READ);
    haddr = op.address;
    hsize = op.size;
    hwrite = (op.kind == OP_WRITE) || ((op.kind == OP_OTHER) && op.data[0]);
    case (op.kind)
      OP_IDLE, OP_IDLE_SELECTED: htrans = 2'b00;
      OP_BUSY:                   htrans = 2'b01;
      default:                   htrans = op.sequential ? 2'b11 : 2'b10;
    endcase
  endtask

  // The master changes its outputs 1 ns after each edge.
  always @(posedge fab_clk) begin
    bit accepted;
    #1.0;
    if (!fab_rst_n) begin
      bus_queue.delete();
      presented_valid = 1'b0;
      other_waits = 0;
      data_phase_write = 1'b0;
      present(make_op(OP_IDLE, 12'h0, 32'h0));
      hready = 1'b1;
      hwdata = $urandom();
    end else begin
      accepted = hready;
      if (accepted) begin
        data_phase_write = presented_valid && (presented.kind == OP_WRITE);
        hwdata = data_phase_write ? presented.data : $urandom();
        if (presented_valid && (presented.kind == OP_OTHER)) begin
          other_waits = int'(presented.waits);
        end
        if (bus_queue.size() > 0) begin
          presented = bus_queue.pop_front();
          presented_valid = 1'b1;
        end else begin
          presented = make_op(OP_IDLE, 12'($urandom()), $urandom());
          presented_valid = 1'b0;
        end
        present(presented);
      end
      if (other_waits > 0) begin
        hready = 1'b0;
        other_waits--;
      end else begin
        hready = 1'b1;
      end
    end
  end

  task automatic bus_push(input bus_op_t op);
    bus_queue.push_back(op);
  endtask

  task automatic bus_wait_idle();
    while (bus_queue.size() > 0) begin
      @(posedge fab_clk);
    end
    repeat (3) @(posedge fab_clk);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    bus_push(make_op(OP_WRITE, address, data));
  endtask

  int          read_count = 0;
  logic [31:0] last_read_data;

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    int reads_before;
    bus_wait_idle();
    reads_before = read_count;
    bus_push(make_op(OP_READ, address, 32'h0));
    while (read_count == reads_before) begin
      @(posedge fab_clk);
    end
    data = last_read_data;
  endtask

  // PROTOCOL CHECKER

  logic        previous_hready = 1'b1;
  logic        previous_request = 1'b0;
  logic [11:0] previous_haddr;
  logic        previous_hwrite;
  logic [1:0]  previous_htrans;
  bit          in_burst = 1'b0;

  always @(posedge fab_clk) begin
    check(hreadyout === 1'b1, "hreadyout is high");
    check(hresp === 1'b0, "hresp is OKAY");
    if (!fab_rst_n) begin
      check(irq === 1'b0, "irq is low in the fabric reset");
      in_burst = 1'b0;
      previous_request = 1'b0;
    end else begin
      if (!previous_hready && previous_request) begin
        check((haddr == previous_haddr) && (hwrite == previous_hwrite) && (htrans == previous_htrans), "master holds its address phase in a wait state");
      end
      if (hready && (htrans == 2'b11 || htrans == 2'b01)) begin
        check(in_burst, "SEQ or BUSY only inside a burst");
      end
      if (hready) begin
        if (htrans == 2'b10) begin
          in_burst = 1'b1;
        end else if (htrans == 2'b00) begin
          in_burst = 1'b0;
        end
      end
    end
    previous_hready = hready;
    previous_request = htrans[1];
    previous_haddr = haddr;
    previous_hwrite = hwrite;
    previous_htrans = htrans;
  end

  // REGISTER MODEL

  logic [15:0] model_lambda;
  logic [14:0] model_mantissa;
  logic [7:0]  model_exponent;
  logic [10:0] model_irq_enable;
  logic [3:0]  model_hold;
  logic [10:0] model_status;
  logic        model_irq;
  bit          phase_valid = 1'b0;
  bit          phase_write;
  logic [11:0] phase_address;
  logic [31:0] read_expected;

  // Clear writes still owed a stats_clear, with their times
  real clear_write_time[$];
  bit  clear_write_owed[$];

  task automatic model_reset();
    model_lambda = 16'h7D71;
    model_mantissa = 15'h4000;
    model_exponent = 8'h00;
    model_irq_enable = 11'h0;
    model_hold = 4'h0;
    model_status = 11'h0;
    model_irq = 1'b0;
    phase_valid = 1'b0;
  endtask

  function automatic logic [31:0] model_read(input logic [11:0] address);
    case (address[11:2])
      10'd0:   return 32'h43485354;
      10'd1:   return {16'h0, model_lambda};
      10'd2:   return {8'h0, model_exponent, 1'b0, model_mantissa};
      10'd3:   return {15'h0, dut.status_copy[160], 5'h0, model_status};
      10'd4:   return {21'h0, model_irq_enable};
      10'd6:   return dut.status_copy[31:0];
      10'd7:   return dut.status_copy[63:32];
      10'd8:   return {8'h0, dut.status_copy[87:64]};
      10'd9:   return {8'h0, dut.status_copy[111:88]};
      10'd10:  return {8'h0, dut.status_copy[135:112]};
      10'd11:  return {8'h0, dut.status_copy[159:136]};
      10'd12:  return {28'h0, model_hold};
      10'd13:  return REVISION_VALUE;
      default: return 32'h0;
    endcase
  endfunction

  // The model samples the bus before each edge, as the slave does.
  always @(posedge fab_clk) begin
    logic [10:0] cleared;
    logic        clamped;
    logic [15:0] value;
    logic [9:0]  events;
    if (!fab_rst_n) begin
      model_reset();
    end else begin
      check(irq === model_irq, $sformatf("irq is %0b, expected %0b", irq, model_irq));
      cleared = 11'h0;
      clamped = 1'b0;
      events = dut.status_set[10:1];
      if (phase_valid && phase_write) begin
        writes_done++;
        case (phase_address[11:2])
          10'd1: begin
            value = hwdata[15:0];
            if (value < 16'h4000) begin
              model_lambda = 16'h4000;
              clamped = 1'b1;
            end else if (value > 16'h8000) begin
              model_lambda = 16'h8000;
              clamped = 1'b1;
            end else begin
              model_lambda = value;
            end
          end
          10'd2: begin
            model_mantissa = hwdata[14:0];
            model_exponent = hwdata[23:16];
          end
          10'd3: begin
            cleared = hwdata[10:0];
            if ((cleared[10:1] & events) != 10'h0) begin
              w1c_meets_set++;
            end
          end
          10'd4: begin
            model_irq_enable = hwdata[10:0];
          end
          10'd12: begin
            model_hold = hwdata[3:0];
          end
          10'd5: begin
            if (hwdata[0]) begin
              clear_write_time.push_back($realtime);
              clear_write_owed.push_back(core_rst_n && core_reset_n && config_ready && ($realtime - core_reset_rise > RESET_QUIET));
            end
          end
          default: begin
          end
        endcase
      end
      if (phase_valid && !phase_write) begin
        check(!$isunknown(hrdata), $sformatf("read of 0x%03h gave 0x%08h, with unknown bits", phase_address, hrdata));
        check(hrdata == read_expected, $sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", phase_address, hrdata, read_expected));
        reads_checked++;
        read_count++;
        last_read_data = hrdata;
      end
      model_status = (model_status & ~cleared) | {events, clamped};
      model_irq = |(model_status & model_irq_enable);
      phase_valid = hsel && hready && htrans[1];
      phase_write = hwrite;
      phase_address = haddr;
      if (phase_valid && !hwrite) begin
        read_expected = model_read(haddr);
      end
    end
  end

  // CORE SIDE

  bit  activity = 1'b0;
  int  forced_field = -1;
  real field_change_time[10];
  int  event_allowed[10];
  bit  event_due[10];
  real event_due_time[10];

  task automatic note_change(input int index);
    field_change_time[index] = $realtime;
    event_allowed[index]++;
    if (!reset_recent(RESET_QUIET)) begin
      event_due[index] = 1'b1;
      event_due_time[index] = $realtime;
    end
  endtask

  // Counts of a model core, reset with the core and cleared by stats_clear
  always @(posedge core_clk or negedge core_reset_n) begin
    logic [31:0] next_count0;
    logic [31:0] next_count1;
    logic [95:0] next_lanes;
    int          index;
    if (!core_reset_n) begin
      count0 <= 32'h0;
      count1 <= 32'h0;
      lane_status <= {4{24'h0000FF}};
    end else begin
      next_count0 = count0;
      next_count1 = count1;
      next_lanes = lane_status;
      if (stats_clear) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (next_lanes[24*lane+16 +: 8] != 8'h00) begin
            // A recent change may be taken back before any bundle shows it.
            if ($realtime - field_change_time[6+lane] < EVENT_SPACING) begin
              event_allowed[6+lane]++;
              event_due[6+lane] = 1'b0;
            end else begin
              note_change(6 + lane);
            end
          end
          next_lanes[24*lane +: 24] = 24'h0000FF;
        end
      end else if ((forced_field >= 0) || (activity && config_ready && ($urandom_range(0, 7) == 0))) begin
        index = (forced_field >= 0) ? forced_field : $urandom_range(0, 13);
        forced_field = -1;
        if (index < 10) begin
          if ($realtime - field_change_time[index] > EVENT_SPACING) begin
            case (index)
              0:       next_count0[7:0] = count0[7:0] + 8'($urandom_range(1, 255));
              1:       next_count1[7:0] = count1[7:0] + 8'($urandom_range(1, 255));
              2:       next_count0[15:8] = count0[15:8] + 8'($urandom_range(1, 255));
              3:       next_count1[15:8] = count1[15:8] + 8'($urandom_range(1, 255));
              4:       next_count0[23:16] = count0[23:16] + 8'($urandom_range(1, 255));
              5:       next_count1[23:16] = count1[23:16] + 8'($urandom_range(1, 255));
              default: next_lanes[24*(index-6)+16 +: 8] = lane_status[24*(index-6)+16 +: 8] + 8'($urandom_range(1, 255));
            endcase
            note_change(index);
          end
        end else if (index == 10) begin
          next_count0[31:24] = count0[31:24] + 8'd1;
        end else if (index == 11) begin
          next_count1[31:24] = count1[31:24] + 8'd1;
        end else begin
          index = $urandom_range(0, 3);
          next_lanes[24*index +: 16] = 16'($urandom());
        end
      end
      count0 <= next_count0;
      count1 <= next_count1;
      lane_status <= next_lanes;
    end
  end

  // CROSSING CHECKS

  // Status events: each must follow a change of its count, and each change
  // made away from a reset must raise its event.
  always @(posedge fab_clk) begin
    logic [9:0] events;
    events = fab_rst_n ? dut.status_set[10:1] : 10'h0;
    for (int index = 0; index < 10; index++) begin
      if (events[index]) begin
        events_seen++;
        check(event_allowed[index] > 0, $sformatf("STATUS bit %0d set with no change of its count", index + 1));
        if (event_allowed[index] > 0) begin
          event_allowed[index]--;
        end
        event_due[index] = 1'b0;
      end
      if (reset_recent(1.0)) begin
        event_due[index] = 1'b0;
      end
      if (event_due[index] && ($realtime - event_due_time[index] > EVENT_DEADLINE)) begin
        check(1'b0, $sformatf("STATUS bit %0d not set after its count changed", index + 1));
        event_due[index] = 1'b0;
      end
      if ($realtime - field_change_time[index] > EVENT_DEADLINE + 100.0) begin
        event_allowed[index] = 0;
      end
    end
  end

  // Core values as seen at the ports, with the time each began
  logic [160:0] snapshot;
  logic [160:0] snapshot_value[$];
  real          snapshot_time[$];

  assign snapshot = {config_ready, lane_status, count1, count0};

  always @(snapshot) begin
    snapshot_value.push_back(snapshot);
    snapshot_time.push_back($realtime);
    while ((snapshot_time.size() > 2) && (snapshot_time[1] < $realtime - 2000.0)) begin
      void'(snapshot_value.pop_front());
      void'(snapshot_time.pop_front());
    end
  end

  function automatic bit snapshot_seen(input logic [160:0] value, input real window);
    real finish;
    for (int index = 0; index < snapshot_value.size(); index++) begin
      finish = (index + 1 < snapshot_value.size()) ? snapshot_time[index+1] : $realtime;
      if ((finish >= $realtime - window) && (snapshot_value[index] == value)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Status copy: only values that the core showed shortly before, the reset
  // values while the core is in reset, and the current values once renewed.
  logic [160:0] copy_before;

  always @(posedge fab_clk) begin
    logic [160:0] copy;
    #0.1;
    copy = dut.status_copy[160:0];
    if (fab_rst_n) begin
      if (copy != copy_before) begin
        copies_checked++;
        if (copy == SNAPSHOT_RESET && reset_recent(STATUS_WINDOW)) begin
          check(1'b1, "status copy cleared by a reset");
        end else begin
          check(snapshot_seen(copy, STATUS_WINDOW), $sformatf("status copy %h was not shown by the core", copy));
        end
      end
      if (!core_rst_n && ($realtime - core_reset_fall > CORE_RESET_MINIMUM)) begin
        check(copy == SNAPSHOT_RESET, "status copy reads as reset while the core is in reset");
      end
      if (!reset_recent(STATUS_RENEWAL) && (snapshot_time[snapshot_time.size()-1] < $realtime - STATUS_RENEWAL)) begin
        check(copy == snapshot, "status copy renewed");
      end
    end
    copy_before = copy;
  end

  // Configuration history of the register file
  logic [42:0] model_config;
  logic [42:0] config_value[$];
  real         config_time[$];

  assign model_config = {model_hold, model_exponent, model_mantissa, model_lambda};

  always @(model_config) begin
    config_value.push_back(model_config);
    config_time.push_back($realtime);
    while ((config_time.size() > 2) && (config_time[1] < $realtime - 3000.0)) begin
      void'(config_value.pop_front());
      void'(config_time.pop_front());
    end
  end

  function automatic bit config_seen(input logic [42:0] value, input real window);
    real finish;
    for (int index = 0; index < config_value.size(); index++) begin
      finish = (index + 1 < config_value.size()) ? config_time[index+1] : $realtime;
      if ((finish >= $realtime - window) && (config_value[index] == value)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Configuration in the core: every value it takes was held by the register
  // file shortly before, and it becomes ready only after the fabric reset.
  logic [42:0] core_config_before;
  logic        config_ready_before = 1'b0;
  logic        stats_clear_before = 1'b0;

  always @(posedge core_clk) begin
    logic [42:0] core_config;
    int          owed;
    #0.2;
    core_config = {config_hold, config_diag_exponent, config_diag_mantissa, config_lambda};
    if (config_ready && (!config_ready_before || (core_config != core_config_before))) begin
      config_values_checked++;
      check(config_seen(core_config, CONFIG_WINDOW), $sformatf("core configuration %h was never in the register file", core_config));
    end
    if (config_ready && !config_ready_before) begin
      check(fab_rst_n && ($realtime - fabric_reset_rise > 10.0), "core ready only after the fabric reset ends");
      for (int index = 0; index < clear_write_owed.size(); index++) begin
        if (clear_write_time[index] > $realtime - CONFIG_WINDOW) begin
          clear_write_owed[index] = 1'b0;
        end
      end
    end
    if (!core_reset_n) begin
      check(!config_ready, "config_ready low in the core reset");
    end

    // stats_clear
    if (stats_clear) begin
      clears_seen++;
      check(!stats_clear_before, "stats_clear lasts one cycle");
      owed = -1;
      for (int index = 0; index < clear_write_time.size(); index++) begin
        if ((clear_write_time[index] < $realtime - 10.0) && (owed < 0)) begin
          owed = index;
        end
      end
      check(owed >= 0, "stats_clear with no CLEAR write before it");
      if (owed >= 0) begin
        clear_write_time.delete(owed);
        clear_write_owed.delete(owed);
        for (int index = 0; index < clear_write_time.size(); index++) begin
          if (clear_write_time[index] < $realtime - 10.0) begin
            clear_write_owed[index] = 1'b0;
          end
        end
      end
    end
    for (int index = clear_write_time.size() - 1; index >= 0; index--) begin
      if (clear_write_time[index] < $realtime - CLEAR_DEADLINE) begin
        check(!clear_write_owed[index], "CLEAR write gave no stats_clear");
        clear_write_time.delete(index);
        clear_write_owed.delete(index);
      end
    end
    core_config_before = core_config;
    config_ready_before = config_ready;
    stats_clear_before = stats_clear;
  end

  // A reset may have taken the clear along with its transfer.
  always @(negedge fab_rst_n or negedge core_rst_n) begin
    for (int index = 0; index < clear_write_owed.size(); index++) begin
      clear_write_owed[index] = 1'b0;
    end
  end

  // No transfer starts once a side has seen the other's reset.
  always @(posedge fab_clk) begin
    if (!core_rst_n && ($realtime - core_reset_fall > 40.0)) begin
      check(!dut.config_start, "no configuration transfer starts in the core reset");
    end
  end

  always @(posedge core_clk) begin
    if (!fab_rst_n && ($realtime - fabric_reset_fall > 25.0)) begin
      check(!dut.status_start, "no status transfer starts in the fabric reset");
    end
  end

  // RESETS

  // The fabric reset is asserted at any time and released 0.5 ns after an
  // edge. An access pushed at the release is presented in the first cycle.
  task automatic pulse_fabric_reset(input real length, input bit access);
    real start;
    fab_rst_n = 1'b0;
    start = $realtime;
    do begin
      @(posedge fab_clk);
    end while ($realtime + 0.5 - start < length);
    #0.5;
    fab_rst_n = 1'b1;
    if (access) begin
      first_cycle_access();
    end
  endtask

  task automatic pulse_core_reset(input real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  function automatic real pick_length(input real minimum);
    case ($urandom_range(0, 3))
      0:       return minimum;
      1:       return RESET_SPECIFIED;
      default: return minimum + $itor($urandom_range(0, 200000)) / 1000.0;
    endcase
  endfunction

  // TESTS

  function automatic logic [31:0] random_lambda();
    case ($urandom_range(0, 5))
      0:       return {16'($urandom()), 16'($urandom_range(0, 16'h3FFF))};
      1:       return {16'h0, 16'($urandom_range(16'h8001, 16'hFFFF))};
      2:       return 32'h00004000;
      3:       return 32'h00008000;
      default: return {16'h0, 16'($urandom_range(16'h4000, 16'h8000))};
    endcase
  endfunction

  function automatic bus_op_t random_op();
    bus_op_t     op;
    logic [11:0] address;
    logic [31:0] data;
    int          choice;
    address = {6'h0, 4'($urandom_range(0, 13)), 2'($urandom())};
    data = $urandom();
    choice = $urandom_range(0, 19);
    if (choice < 2) begin
      op = make_op(OP_IDLE, 12'($urandom()), data);
    end else if (choice < 4) begin
      op = make_op(OP_IDLE_SELECTED, address, data);
    end else if (choice < 5) begin
      op = make_op(OP_OTHER, 12'($urandom()), data);
      op.waits = 3'($urandom_range(0, 4));
    end else if (choice < 12) begin
      op = make_op(OP_READ, address, data);
    end else begin
      if (address[5:2] == 4'd1) begin
        data = random_lambda();
      end else if (address[5:2] == 4'd3) begin
        data = $urandom_range(0, 3) == 0 ? 32'h7FF : 32'(1 << $urandom_range(0, 10));
      end
      op = make_op(OP_WRITE, address, data);
    end
    op.size = 3'($urandom_range(0, 2));
    return op;
  endfunction

  task automatic random_traffic(input int count);
    bus_op_t op;
    for (int index = 0; index < count; index++) begin
      if ($urandom_range(0, 5) == 0) begin
        // INCR burst of reads or writes with a BUSY inside
        op = random_op();
        if (op.kind != OP_WRITE) begin
          op.kind = OP_READ;
        end
        op.address[1:0] = 2'b00;
        bus_push(op);
        for (int beat = 0; beat < $urandom_range(1, 3); beat++) begin
          if ($urandom_range(0, 2) == 0) begin
            bus_push(make_op(OP_BUSY, op.address + 12'd4, 32'h0));
          end
          op.address = op.address + 12'd4;
          op.sequential = 1'b1;
          if (op.kind == OP_WRITE && op.address[5:2] == 4'd1) begin
            op.data = random_lambda();
          end
          bus_push(op);
        end
      end else begin
        bus_push(random_op());
      end
    end
  endtask

  task automatic quiet_check(input string name);
    logic [31:0] value;
    bit          saved;
    saved = activity;
    activity = 1'b0;
    bus_wait_idle();
    repeat (60) @(posedge fab_clk);
    quiet_checks++;
    bus_read(ADDRESS_LAMBDA, value);
    check(config_ready === 1'b1, {name, ": core configured"});
    check(config_lambda == value[15:0], $sformatf("%s: core LAMBDA %h, read back %h", name, config_lambda, value[15:0]));
    bus_read(ADDRESS_DIAG, value);
    check({config_diag_exponent, 1'b0, config_diag_mantissa} == value[23:0], $sformatf("%s: core DIAG %h, read back %h", name, {config_diag_exponent, 1'b0, config_diag_mantissa}, value[23:0]));
    bus_read(ADDRESS_HOLD, value);
    check({28'h0, config_hold} == value, $sformatf("%s: core HOLD %h, read back %h", name, config_hold, value));
    bus_read(ADDRESS_REVISION, value);
    check(value === REVISION_VALUE, $sformatf("%s: REVISION %h", name, value));
    bus_read(ADDRESS_STATUS, value);
    check(value[16] == 1'b1, {name, ": CORE_READY"});
    bus_read(ADDRESS_COUNT0, value);
    check(value == count0, {name, ": COUNT0"});
    bus_read(ADDRESS_COUNT1, value);
    check(value == count1, {name, ": COUNT1"});
    for (int lane = 0; lane < 4; lane++) begin
      bus_read(ADDRESS_LANE0 + 12'(4 * lane), value);
      check(value == {8'h0, lane_status[24*lane +: 24]}, $sformatf("%s: LANE%0d", name, lane));
    end
    activity = saved;
  endtask

  task automatic test_reset_values();
    logic [31:0] value;
    bus_read(ADDRESS_ID, value);
    check(value == 32'h43485354, "ID");
    bus_read(ADDRESS_LAMBDA, value);
    check(value == 32'h00007D71, "LAMBDA reset value");
    bus_read(ADDRESS_DIAG, value);
    check(value == 32'h00004000, "DIAG reset value");
    bus_read(ADDRESS_STATUS, value);
    check(value == 32'h00010000, "STATUS after reset");
    bus_read(ADDRESS_IRQ_ENABLE, value);
    check(value == 32'h0, "IRQ_ENABLE reset value");
    bus_read(ADDRESS_CLEAR, value);
    check(value == 32'h0, "CLEAR reads 0");
    for (int lane = 0; lane < 4; lane++) begin
      bus_read(ADDRESS_LANE0 + 12'(4 * lane), value);
      check(value == 32'h000000FF, "LANE reset value");
    end
    bus_read(ADDRESS_HOLD, value);
    check(value == 32'h0, "HOLD reset value");
    bus_read(ADDRESS_REVISION, value);
    check(value === REVISION_VALUE, "REVISION reset value");
    bus_read(12'h038, value);
    check(value == 32'h0, "unused address reads 0");
    check({config_hold, config_diag_exponent, config_diag_mantissa, config_lambda} == {4'h0, 8'h00, 15'h4000, 16'h7D71}, "core takes the reset configuration");
  endtask

  // REVISION ignores writes. Every writable register first takes a value that
  // neither write would leave in it, so a write that lands elsewhere shows in
  // the reads of all registers that follow.
  task automatic test_revision();
    bus_op_t op;
    bus_write(ADDRESS_LAMBDA, 32'h0000_6A5B);
    bus_write(ADDRESS_DIAG, 32'h00C3_2D4E);
    bus_write(ADDRESS_IRQ_ENABLE, 32'h0000_0312);
    bus_write(ADDRESS_HOLD, 32'h0000_0006);
    bus_write(ADDRESS_REVISION, 32'hFFFF_FFFF);
    bus_push(make_op(OP_READ, ADDRESS_REVISION, 32'h0));
    bus_write(ADDRESS_REVISION, 32'hA5C3_5A3C);
    bus_push(make_op(OP_READ, ADDRESS_HOLD, 32'h0));
    bus_push(make_op(OP_READ, ADDRESS_REVISION, 32'h0));
    op = make_op(OP_WRITE, ADDRESS_REVISION + 12'h2, 32'h5A3C_A5C3);
    op.size = 3'b001;
    bus_push(op);
    op = make_op(OP_READ, ADDRESS_REVISION + 12'h1, 32'h0);
    op.size = 3'b000;
    bus_push(op);
    for (int index = 0; index < 14; index++) begin
      bus_push(make_op(OP_READ, 12'(4 * index), 32'h0));
    end
    bus_wait_idle();
    quiet_check("REVISION writes");
    bus_write(ADDRESS_IRQ_ENABLE, 32'h0);
    bus_write(ADDRESS_HOLD, 32'h0);
    bus_wait_idle();
  endtask

  // IDLE, BUSY, back-to-back and wait states around every kind of transfer
  task automatic test_protocol();
    bus_op_t op;
    bus_write(ADDRESS_IRQ_ENABLE, 32'h0000_0555);
    bus_push(make_op(OP_IDLE_SELECTED, ADDRESS_IRQ_ENABLE, 32'h0));
    bus_push(make_op(OP_READ, ADDRESS_IRQ_ENABLE, 32'h0));
    bus_push(make_op(OP_IDLE_SELECTED, ADDRESS_LAMBDA, 32'h0));
    bus_push(make_op(OP_IDLE_SELECTED, ADDRESS_LAMBDA, 32'h0));
    bus_push(make_op(OP_READ, ADDRESS_LAMBDA, 32'h0));
    bus_write(ADDRESS_DIAG, 32'h00F2_1234);
    bus_write(ADDRESS_LAMBDA, 32'h0000_7000);
    bus_push(make_op(OP_READ, ADDRESS_DIAG, 32'h0));
    bus_push(make_op(OP_READ, ADDRESS_LAMBDA, 32'h0));
    bus_push(make_op(OP_READ, ADDRESS_ID, 32'h0));
    bus_write(ADDRESS_ID, 32'hFFFF_FFFF);
    bus_write(ADDRESS_COUNT0, 32'hFFFF_FFFF);
    bus_write(12'h040, 32'hFFFF_FFFF);
    bus_push(make_op(OP_READ, ADDRESS_ID, 32'h0));
    bus_push(make_op(OP_READ, ADDRESS_COUNT0, 32'h0));
    bus_push(make_op(OP_READ, 12'h040, 32'h0));
    for (int waits = 0; waits < 5; waits++) begin
      op = make_op(OP_OTHER, 12'h800, 32'h1);
      op.waits = 3'(waits);
      bus_push(op);
      bus_write(ADDRESS_IRQ_ENABLE, 32'(waits * 3));
      op.data = 32'h0;
      bus_push(op);
      bus_push(make_op(OP_READ, ADDRESS_IRQ_ENABLE, 32'h0));
    end
    bus_push(make_op(OP_WRITE, ADDRESS_LAMBDA, 32'h0000_5000));
    op = make_op(OP_BUSY, ADDRESS_DIAG, 32'h0);
    bus_push(op);
    op = make_op(OP_WRITE, ADDRESS_DIAG, 32'h0003_0100);
    op.sequential = 1'b1;
    bus_push(op);
    bus_push(make_op(OP_READ, ADDRESS_LAMBDA, 32'h0));
    op = make_op(OP_READ, ADDRESS_DIAG, 32'h0);
    op.sequential = 1'b1;
    bus_push(op);
    bus_write(ADDRESS_IRQ_ENABLE, 32'h0);
    bus_wait_idle();
    random_traffic(400);
    bus_wait_idle();
    quiet_check("protocol");
  endtask

  // Read directly after a write, for every register
  task automatic test_forwarding();
    logic [31:0] data;
    for (int round = 0; round < 40; round++) begin
      data = random_lambda();
      bus_write(ADDRESS_LAMBDA, data);
      bus_push(make_op(OP_READ, ADDRESS_LAMBDA, 32'h0));
      data = $urandom();
      bus_write(ADDRESS_DIAG, data);
      bus_push(make_op(OP_READ, ADDRESS_DIAG, 32'h0));
      data = $urandom();
      bus_write(ADDRESS_IRQ_ENABLE, data);
      bus_push(make_op(OP_READ, ADDRESS_IRQ_ENABLE, 32'h0));
      data = $urandom();
      bus_write(ADDRESS_STATUS, data);
      bus_push(make_op(OP_READ, ADDRESS_STATUS, 32'h0));
      bus_write(ADDRESS_CLEAR, 32'h0);
      bus_push(make_op(OP_READ, ADDRESS_CLEAR, 32'h0));
      data = $urandom();
      bus_write(ADDRESS_HOLD, data);
      bus_push(make_op(OP_READ, ADDRESS_HOLD, 32'h0));
    end
    bus_write(ADDRESS_IRQ_ENABLE, 32'h0);
    bus_wait_idle();
    quiet_check("forwarding");
  endtask

  // Clamp of LAMBDA, its status bit, W1C and the interrupt
  task automatic test_clamp();
    logic [31:0] value;
    logic [31:0] cases [10] = '{32'h0, 32'h3FFF, 32'h4000, 32'h4001, 32'h7FFF, 32'h8000, 32'h8001, 32'hFFFF, 32'h12345, 32'hFFFF4000};
    bus_write(ADDRESS_IRQ_ENABLE, 32'h1);
    for (int index = 0; index < 10; index++) begin
      bus_write(ADDRESS_STATUS, 32'h1);
      bus_write(ADDRESS_LAMBDA, cases[index]);
      bus_wait_idle();
      bus_read(ADDRESS_LAMBDA, value);
      bus_read(ADDRESS_STATUS, value);
      check(value[0] == ((cases[index][15:0] < 16'h4000) || (cases[index][15:0] > 16'h8000)), $sformatf("LAMBDA_CLAMPED after a write of %h", cases[index]));
      check(irq == value[0], "irq follows LAMBDA_CLAMPED");
      repeat (40) @(posedge fab_clk);
      check(config_lambda == model_lambda, "clamped LAMBDA reaches the core");
    end
    bus_write(ADDRESS_STATUS, 32'h1);
    bus_write(ADDRESS_IRQ_ENABLE, 32'h0);
    bus_wait_idle();
    check(!irq, "irq low once cleared");
  endtask

  // A W1C in every cycle around the one where its event sets the bit
  task automatic test_w1c_against_set();
    int index;
    bus_write(ADDRESS_IRQ_ENABLE, 32'h7FE);
    for (int offset = 0; offset < 24; offset++) begin
      for (int bit_index = 0; bit_index < 10; bit_index += 3) begin
        bus_wait_idle();
        repeat (40) @(posedge fab_clk);
        index = bit_index;
        forced_field = index;
        while (forced_field >= 0) begin
          @(posedge core_clk);
        end
        @(posedge fab_clk);
        repeat (offset / 2) @(posedge fab_clk);
        bus_write(ADDRESS_STATUS, 32'(2 << index));
        if (offset % 2 == 1) begin
          bus_write(ADDRESS_STATUS, 32'(2 << index));
        end
        bus_push(make_op(OP_READ, ADDRESS_STATUS, 32'h0));
        bus_wait_idle();
        repeat (40) @(posedge fab_clk);
        bus_write(ADDRESS_STATUS, 32'h7FE);
      end
    end
    bus_write(ADDRESS_IRQ_ENABLE, 32'h0);
    bus_wait_idle();
    check(w1c_meets_set > 0, "a W1C met the set of its bit");
  endtask

  // Configuration writes, merged writes and clears
  task automatic test_config();
    for (int round = 0; round < 30; round++) begin
      case ($urandom_range(0, 3))
        0: begin
          bus_write(ADDRESS_LAMBDA, random_lambda());
        end
        1: begin
          bus_write(ADDRESS_DIAG, $urandom());
        end
        2: begin
          for (int beat = 0; beat < $urandom_range(2, 8); beat++) begin
            bus_write(($urandom_range(0, 1) == 1) ? ADDRESS_LAMBDA : ADDRESS_DIAG, ($urandom_range(0, 1) == 1) ? random_lambda() : $urandom());
            if ($urandom_range(0, 2) == 0) begin
              bus_write(ADDRESS_CLEAR, 32'h1);
            end
          end
        end
        default: begin
          bus_write(ADDRESS_CLEAR, $urandom_range(0, 3) == 0 ? 32'hFFFF_FFFE : 32'h1);
        end
      endcase
      bus_wait_idle();
      repeat ($urandom_range(0, 60)) @(posedge fab_clk);
    end
    quiet_check("configuration");
  endtask

  // Status copies and events from a running core
  task automatic test_status();
    bus_write(ADDRESS_IRQ_ENABLE, 32'h7FE);
    activity = 1'b1;
    for (int round = 0; round < 60; round++) begin
      random_traffic(20);
      bus_wait_idle();
      if ($urandom_range(0, 3) == 0) begin
        bus_write(ADDRESS_CLEAR, 32'h1);
      end
      if ($urandom_range(0, 1) == 0) begin
        bus_write(ADDRESS_STATUS, 32'h7FF);
      end
    end
    activity = 1'b0;
    quiet_check("status");
    activity = 1'b1;
  endtask

  // One reset case: a write starts a transfer, and the reset (or both) comes
  // at the given delay after it. An access may follow in the first cycle
  // after the fabric reset ends.
  task automatic reset_case(input int kind, input real delay, input real fabric_length, input real core_length, input real skew);
    logic [11:0] address;
    logic [31:0] data;
    case ($urandom_range(0, 3))
      0:       address = ADDRESS_DIAG;
      1:       address = ADDRESS_CLEAR;
      default: address = ADDRESS_LAMBDA;
    endcase
    data = (address == ADDRESS_LAMBDA) ? random_lambda() : (address == ADDRESS_CLEAR) ? 32'h1 : $urandom();
    bus_wait_idle();
    @(posedge fab_clk);
    if (verbose) begin
      $display("%0.3f ns reset case %0d, delay %0.2f, fabric %0.2f, core %0.2f, skew %0.2f, write %h to %h", $realtime, kind, delay, fabric_length, core_length, skew, data, address);
    end
    bus_write(address, data);
    if ($urandom_range(0, 1) == 0) begin
      random_traffic($urandom_range(1, 6));
    end
    repeat (2) @(posedge fab_clk);
    #(delay);
    case (kind)
      0: begin
        fabric_resets++;
        pulse_fabric_reset(fabric_length, 1'b1);
      end
      1: begin
        core_resets++;
        pulse_core_reset(core_length);
      end
      default: begin
        both_resets++;
        fork
          begin
            if (skew > 0.0) begin
              #(skew);
            end
            pulse_fabric_reset(fabric_length, 1'b1);
          end
          begin
            if (skew < 0.0) begin
              #(-skew);
            end
            pulse_core_reset(core_length);
          end
        join
      end
    endcase
  endtask

  // Pushed in the release step, so the master presents it in the first cycle.
  task automatic first_cycle_access();
    first_cycle_accesses++;
    case ($urandom_range(0, 3))
      0: begin
        bus_write(ADDRESS_LAMBDA, random_lambda());
        bus_push(make_op(OP_READ, ADDRESS_LAMBDA, 32'h0));
      end
      1: begin
        bus_push(make_op(OP_READ, ADDRESS_LAMBDA, 32'h0));
        bus_push(make_op(OP_READ, ADDRESS_HOLD, 32'h0));
        bus_write(ADDRESS_HOLD, $urandom());
      end
      2: begin
        bus_write(ADDRESS_DIAG, $urandom());
        bus_push(make_op(OP_READ, ADDRESS_DIAG, 32'h0));
        bus_write(ADDRESS_IRQ_ENABLE, 32'h7FF);
      end
      default: begin
        bus_write(ADDRESS_CLEAR, 32'h1);
        bus_push(make_op(OP_READ, ADDRESS_ID, 32'h0));
        bus_push(make_op(OP_READ, ADDRESS_REVISION, 32'h0));
      end
    endcase
  endtask

  task automatic test_reset_sweeps();
    real delay;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 80; step++) begin
        delay = 1.37 * $itor(step);
        activity = 1'($urandom_range(0, 1));
        reset_case(kind, delay, pick_length(FABRIC_RESET_MINIMUM), pick_length(CORE_RESET_MINIMUM), $itor($urandom_range(0, 120000)) / 1000.0 - 60.0);
        quiet_check($sformatf("reset %0d at %0.2f ns", kind, delay));
      end
    end
    activity = 1'b0;
  endtask

  // Lengths at the design's own minimum, for each reset alone and both
  task automatic test_minimum_resets();
    for (int round = 0; round < 40; round++) begin
      activity = 1'b1;
      reset_case(round % 3, $itor($urandom_range(0, 90000)) / 1000.0, FABRIC_RESET_MINIMUM, CORE_RESET_MINIMUM, $itor($urandom_range(0, 40000)) / 1000.0 - 20.0);
      quiet_check("minimum length reset");
    end
    activity = 1'b0;
  endtask

  // Traffic, core activity and resets at random
  task automatic test_soak(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      activity = 1'b1;
      fork
        begin
          random_traffic($urandom_range(50, 200));
          bus_wait_idle();
        end
        begin
          repeat ($urandom_range(10, 300)) @(posedge fab_clk);
          #($itor($urandom_range(0, 10000)) / 1000.0);
          case ($urandom_range(0, 3))
            0: begin
              fabric_resets++;
              pulse_fabric_reset(pick_length(FABRIC_RESET_MINIMUM), 1'($urandom_range(0, 1)));
            end
            1: begin
              core_resets++;
              pulse_core_reset(pick_length(CORE_RESET_MINIMUM));
            end
            2: begin
              both_resets++;
              fork
                pulse_fabric_reset(pick_length(FABRIC_RESET_MINIMUM), 1'($urandom_range(0, 1)));
                begin
                  #($itor($urandom_range(0, 50000)) / 1000.0);
                  pulse_core_reset(pick_length(CORE_RESET_MINIMUM));
                end
              join
            end
            default: begin
            end
          endcase
        end
      join
      quiet_check("soak");
    end
  endtask

  initial begin
    int rounds;
    verbose = $test$plusargs("verbose");
    if ($test$plusargs("trace")) begin
      $dumpfile("chest_regs_tb.vcd");
      $dumpvars(2, chest_regs_tb);
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 40;
    end
    for (int index = 0; index < 10; index++) begin
      field_change_time[index] = -1.0e9;
      event_allowed[index] = 0;
      event_due[index] = 1'b0;
    end
    model_reset();
    $display("core clock half period %0.4f ns, phase %0.3f ns", core_half_period, core_phase);

    // Power up from a random state with both resets, released in either order
    #0.1;
    fab_rst_n = 1'b0;
    core_rst_n = 1'b0;
    fork
      pulse_fabric_reset(FABRIC_RESET_MINIMUM + $itor($urandom_range(0, 50000)) / 1000.0, 1'b0);
      pulse_core_reset(CORE_RESET_MINIMUM + $itor($urandom_range(0, 50000)) / 1000.0);
    join
    repeat (40) @(posedge fab_clk);
    check(config_ready === 1'b1, "core configured after power-up");

    $display("%0.3f ns test_reset_values", $realtime);
    test_reset_values();
    $display("%0.3f ns test_revision", $realtime);
    test_revision();
    $display("%0.3f ns test_protocol", $realtime);
    test_protocol();
    $display("%0.3f ns test_forwarding", $realtime);
    test_forwarding();
    $display("%0.3f ns test_clamp", $realtime);
    test_clamp();
    $display("%0.3f ns test_w1c_against_set", $realtime);
    test_w1c_against_set();
    $display("%0.3f ns test_config", $realtime);
    test_config();
    $display("%0.3f ns test_status", $realtime);
    test_status();
    $display("%0.3f ns test_reset_sweeps", $realtime);
    test_reset_sweeps();
    $display("%0.3f ns test_minimum_resets", $realtime);
    test_minimum_resets();
    $display("%0.3f ns test_soak", $realtime);
    test_soak(rounds);
    activity = 1'b0;
    repeat (100) @(posedge fab_clk);

    $display("reads %0d, writes %0d, W1C against set %0d, first-cycle accesses %0d", reads_checked, writes_done, w1c_meets_set, first_cycle_accesses);
    $display("core configurations %0d, stats_clear %0d, events %0d, status copies %0d", config_values_checked, clears_seen, events_seen, copies_checked);
    $display("resets: fabric %0d, core %0d, both %0d, quiet checks %0d", fabric_resets, core_resets, both_resets, quiet_checks);
    $display("chest_regs_tb: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "chest_regs_tb failed");
    end
    $finish;
  end

endmodule
