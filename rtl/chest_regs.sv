// AHB-Lite register file, with the configuration and status crossings to the core clock.
module chest_regs (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_rst_n_raw,
  input  logic        test_mode,
  input  logic        scan_en,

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

  // CORE
  output logic [15:0] config_lambda,
  output logic [14:0] config_diag_mantissa,
  output logic [7:0]  config_diag_exponent,
  output logic [3:0]  config_hold,
  output logic        config_ready,
  output logic        stats_clear,
  input  logic [31:0] count0,
  input  logic [31:0] count1,
  input  logic [95:0] lane_status
);

  localparam logic [9:0]  ADDRESS_ID         = 10'd0;
  localparam logic [9:0]  ADDRESS_LAMBDA     = 10'd1;
  localparam logic [9:0]  ADDRESS_DIAG       = 10'd2;
  localparam logic [9:0]  ADDRESS_STATUS     = 10'd3;
  localparam logic [9:0]  ADDRESS_IRQ_ENABLE = 10'd4;
  localparam logic [9:0]  ADDRESS_CLEAR      = 10'd5;
  localparam logic [9:0]  ADDRESS_COUNT0     = 10'd6;
  localparam logic [9:0]  ADDRESS_COUNT1     = 10'd7;
  localparam logic [9:0]  ADDRESS_LANE0      = 10'd8;
  localparam logic [9:0]  ADDRESS_LANE1      = 10'd9;
  localparam logic [9:0]  ADDRESS_LANE2      = 10'd10;
  localparam logic [9:0]  ADDRESS_LANE3      = 10'd11;
  localparam logic [9:0]  ADDRESS_HOLD       = 10'd12;
  localparam logic [9:0]  ADDRESS_REVISION   = 10'd13;

  localparam logic [31:0] IDENTIFIER          = 32'h43485354;
  localparam logic [15:0] LAMBDA_RESET        = 16'h7D71;
  localparam logic [15:0] LAMBDA_MINIMUM      = 16'h4000;
  localparam logic [15:0] LAMBDA_MAXIMUM      = 16'h8000;
  localparam logic [14:0] DIAG_MANTISSA_RESET = 15'h4000;
  localparam logic [7:0]  DIAG_EXPONENT_RESET = 8'h00;
  localparam logic [7:0]  BASE_LAYER_REVISION = 8'h02;   // raised with every new set of base layers

  // Configuration bundle: {hold, clear sequence, exponent, mantissa, lambda}
  localparam int CONFIG_WIDTH = 44;

  // Status bundle: {changes, config_ready, lane_status, count1, count0}
  localparam int STATUS_WIDTH = 171;
  localparam logic [STATUS_WIDTH-1:0] STATUS_RESET = {10'b0, 1'b0, {4{24'h0000FF}}, 32'h0, 32'h0};

  logic                    config_request;
  logic                    config_acknowledge;
  logic [CONFIG_WIDTH-1:0] config_bundle;
  logic                    status_request;
  logic                    status_acknowledge;
  logic [STATUS_WIDTH-1:0] status_bundle;

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // FABRIC CLOCK

  // CORE RESET SEEN FROM THE FABRIC
  logic core_running;
  logic core_reset_seen;

  chest_sync #(
    .STAGES      (2),
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clock    (fab_clk),
    .reset_n  (fab_rst_n),
    .clear    (1'b0),
    .data_in  (core_rst_n_raw),
    .data_out (core_running)
  );

  assign core_reset_seen = !core_running;

  // ADDRESS PHASE
  logic       transfer;
  logic       read_transfer;
  logic [9:0] word_address;
  logic       write_lambda;
  logic       write_diag;
  logic       write_status;
  logic       write_irq_enable;
  logic       write_clear;
  logic       write_hold;

  assign transfer = hsel & hready & htrans[1];
  assign read_transfer = transfer & !hwrite;
  assign word_address = haddr[11:2];

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      write_lambda <= 1'b0;
      write_diag <= 1'b0;
      write_status <= 1'b0;
      write_irq_enable <= 1'b0;
      write_clear <= 1'b0;
      write_hold <= 1'b0;
    end else begin
      write_lambda <= transfer & hwrite & (word_address == ADDRESS_LAMBDA);
      write_diag <= transfer & hwrite & (word_address == ADDRESS_DIAG);
      write_status <= transfer & hwrite & (word_address == ADDRESS_STATUS);
      write_irq_enable <= transfer & hwrite & (word_address == ADDRESS_IRQ_ENABLE);
      write_clear <= transfer & hwrite & (word_address == ADDRESS_CLEAR);
      write_hold <= transfer & hwrite & (word_address == ADDRESS_HOLD);
    end
  end

  // LAMBDA
  logic        lambda_clock;
  logic        lambda_low;
  logic        lambda_high;
  logic [15:0] lambda_written;
  logic [15:0] lambda;
  logic [15:0] lambda_next;

  assign lambda_low = hwdata[15:0] < LAMBDA_MINIMUM;
  assign lambda_high = hwdata[15:0] > LAMBDA_MAXIMUM;

  always_comb begin
    if (lambda_low) begin
      lambda_written = LAMBDA_MINIMUM;
    end else if (lambda_high) begin
      lambda_written = LAMBDA_MAXIMUM;
    end else begin
      lambda_written = hwdata[15:0];
    end
  end

  chest_clock_gate u_lambda_gate (
    .clock       (fab_clk),
    .enable      (write_lambda),
    .scan_en     (scan_en),
    .gated_clock (lambda_clock)
  );

  always_ff @(posedge lambda_clock or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      lambda <= LAMBDA_RESET;
    end else begin
      lambda <= lambda_written;
    end
  end

  assign lambda_next = write_lambda ? lambda_written : lambda;

  // DIAG
  logic        diag_clock;
  logic [14:0] diag_mantissa;
  logic [7:0]  diag_exponent;
  logic [14:0] diag_mantissa_next;
  logic [7:0]  diag_exponent_next;

  chest_clock_gate u_diag_gate (
    .clock       (fab_clk),
    .enable      (write_diag),
    .scan_en     (scan_en),
    .gated_clock (diag_clock)
  );

  always_ff @(posedge diag_clock or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      diag_mantissa <= DIAG_MANTISSA_RESET;
      diag_exponent <= DIAG_EXPONENT_RESET;
    end else begin
      diag_mantissa <= hwdata[14:0];
      diag_exponent <= hwdata[23:16];
    end
  end

  assign diag_mantissa_next = write_diag ? hwdata[14:0] : diag_mantissa;
  assign diag_exponent_next = write_diag ? hwdata[23:16] : diag_exponent;

  // IRQ_ENABLE
  logic        irq_enable_clock;
  logic [10:0] irq_enable;
  logic [10:0] irq_enable_next;

  chest_clock_gate u_irq_enable_gate (
    .clock       (fab_clk),
    .enable      (write_irq_enable),
    .scan_en     (scan_en),
    .gated_clock (irq_enable_clock)
  );

  always_ff @(posedge irq_enable_clock or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      irq_enable <= 11'b0;
    end else begin
      irq_enable <= hwdata[10:0];
    end
  end

  assign irq_enable_next = write_irq_enable ? hwdata[10:0] : irq_enable;

  // HOLD
  logic       hold_clock;
  logic [3:0] hold;
  logic [3:0] hold_next;

  chest_clock_gate u_hold_gate (
    .clock       (fab_clk),
    .enable      (write_hold),
    .scan_en     (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      hold <= 4'b0;
    end else begin
      hold <= hwdata[3:0];
    end
  end

  assign hold_next = write_hold ? hwdata[3:0] : hold;

  // CONFIGURATION SENDER
  // The whole bundle is sent after the fabric reset, after the core reset and
  // after every write to LAMBDA, DIAG, HOLD or CLEAR. Writes made while a transfer
  // is under way are merged into the next one, so several CLEAR writes in that
  // time give a single clear in the core.
  logic                    clear_write;
  logic                    config_pending;
  logic                    clear_requested;
  logic                    clear_sequence;
  logic                    clear_sequence_next;
  logic                    config_start;
  logic [CONFIG_WIDTH-1:0] config_word;

  assign clear_write = write_clear & hwdata[0];
  assign clear_sequence_next = clear_sequence ^ clear_requested;
  assign config_word = {hold, clear_sequence_next, diag_exponent, diag_mantissa, lambda};

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      config_pending <= 1'b1;
      clear_requested <= 1'b0;
      clear_sequence <= 1'b0;
    end else begin
      config_pending <= write_lambda | write_diag | write_hold | clear_write | core_reset_seen | (config_pending & !config_start);
      clear_requested <= clear_write | (clear_requested & !config_start);
      if (config_start) begin
        clear_sequence <= clear_sequence_next;
      end
    end
  end

  chest_regs_sender #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config_sender (
    .clock       (fab_clk),
    .reset_n     (fab_rst_n),
    .clear       (core_reset_seen),
    .scan_en     (scan_en),
    .send        (config_pending),
    .data_in     (config_word),
    .acknowledge (config_acknowledge),
    .request     (config_request),
    .data_out    (config_bundle),
    .start       (config_start)
  );

  // STATUS RECEIVER
  logic                    status_capture;
  logic                    copy_clock;
  logic [STATUS_WIDTH-1:0] status_copy;
  logic                    copy_fresh;

  chest_regs_receiver u_status_receiver (
    .clock       (fab_clk),
    .reset_n     (fab_rst_n),
    .clear       (core_reset_seen),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .capture     (status_capture)
  );

  chest_clock_gate u_copy_gate (
    .clock       (fab_clk),
    .enable      (status_capture | core_reset_seen),
    .scan_en     (scan_en),
    .gated_clock (copy_clock)
  );

  always_ff @(posedge copy_clock or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      status_copy <= STATUS_RESET;
    end else if (core_reset_seen) begin
      status_copy <= STATUS_RESET;
    end else begin
      status_copy <= status_bundle;
    end
  end

  // The change flags of a new copy set STATUS one cycle after the capture, so
  // that no flag of STATUS is loaded from the core's register directly.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      copy_fresh <= 1'b0;
    end else begin
      copy_fresh <= status_capture;
    end
  end

  // STATUS
  logic        status_clock;
  logic [10:0] status;
  logic [10:0] status_set;
  logic [10:0] status_cleared;
  logic [10:0] status_next;

  assign status_set = {status_copy[170:161] & {10{copy_fresh}}, write_lambda & (lambda_low | lambda_high)};
  assign status_cleared = write_status ? hwdata[10:0] : 11'b0;
  assign status_next = (status & ~status_cleared) | status_set;

  chest_clock_gate u_status_gate (
    .clock       (fab_clk),
    .enable      (write_status | (|status_set)),
    .scan_en     (scan_en),
    .gated_clock (status_clock)
  );

  always_ff @(posedge status_clock or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      status <= 11'b0;
    end else begin
      status <= status_next;
    end
  end

  // INTERRUPT
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status_next & irq_enable_next);
    end
  end

  // METAL REVISION
  logic [7:0] metal_revision;

  for (genvar i = 0; i < 8; i++) begin : g_metal
    chest_metal_bit u_metal_bit (
      .value (metal_revision[i])
    );
  end

  // READ DATA
  // A read takes the writable registers as they will be after the write in
  // its data phase, which gives the read after a write its new value.
  logic [31:0] read_data;
  logic        read_clock;

  always_comb begin
    case (word_address)
      ADDRESS_ID:         read_data = IDENTIFIER;
      ADDRESS_LAMBDA:     read_data = {16'b0, lambda_next};
      ADDRESS_DIAG:       read_data = {8'b0, diag_exponent_next, 1'b0, diag_mantissa_next};
      ADDRESS_STATUS:     read_data = {15'b0, status_copy[160], 5'b0, status_next};
      ADDRESS_IRQ_ENABLE: read_data = {21'b0, irq_enable_next};
      ADDRESS_COUNT0:     read_data = status_copy[31:0];
      ADDRESS_COUNT1:     read_data = status_copy[63:32];
      ADDRESS_LANE0:      read_data = {8'b0, status_copy[87:64]};
      ADDRESS_LANE1:      read_data = {8'b0, status_copy[111:88]};
      ADDRESS_LANE2:      read_data = {8'b0, status_copy[135:112]};
      ADDRESS_LANE3:      read_data = {8'b0, status_copy[159:136]};
      ADDRESS_HOLD:       read_data = {28'b0, hold_next};
      ADDRESS_REVISION:   read_data = {16'b0, BASE_LAYER_REVISION, metal_revision};
      default:            read_data = 32'b0;
    endcase
  end

  chest_clock_gate u_read_gate (
    .clock       (fab_clk),
    .enable      (read_transfer),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    hrdata <= read_data;
  end

  // CORE CLOCK

  // FABRIC RESET SEEN FROM THE CORE
  // The core's copy of the fabric reset is taken from a fab_clk register,
  // asserted with the reset and released on the first edge after it, so that
  // this crossing starts at a register like every other one.
  logic fabric_released;
  logic fabric_running;
  logic fabric_reset_seen;

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fabric_released <= 1'b0;
    end else begin
      fabric_released <= 1'b1;
    end
  end

  chest_sync #(
    .STAGES      (2),
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_fabric_reset_sync (
    .clock    (core_clk),
    .reset_n  (core_reset_n),
    .clear    (1'b0),
    .data_in  (fabric_released),
    .data_out (fabric_running)
  );

  assign fabric_reset_seen = !fabric_running;

  // CONFIGURATION RECEIVER
  logic config_capture;
  logic config_clock;
  logic clear_sequence_received;
  logic clear_sequence_previous;
  logic clear_armed;
  logic clear_check;

  chest_regs_receiver u_config_receiver (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .clear       (fabric_reset_seen),
    .request     (config_request),
    .acknowledge (config_acknowledge),
    .capture     (config_capture)
  );

  chest_clock_gate u_config_gate (
    .clock       (core_clk),
    .enable      (config_capture),
    .scan_en     (scan_en),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock) begin
    config_lambda <= config_bundle[15:0];
    config_diag_mantissa <= config_bundle[30:16];
    config_diag_exponent <= config_bundle[38:31];
    config_hold <= config_bundle[43:40];
  end

  // CLEAR SEQUENCE
  // The received sequence bit returns to the fabric's reset value with the
  // fabric reset, so that a CLEAR written in the first cycle after it still
  // counts. After a core reset the first bundle only sets the bit, because
  // the fabric's bit is unknown then. The bit is compared a cycle after its
  // capture, so that it enters the core through a load enable only.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      clear_sequence_received <= 1'b0;
      clear_sequence_previous <= 1'b0;
    end else if (fabric_reset_seen) begin
      clear_sequence_received <= 1'b0;
      clear_sequence_previous <= 1'b0;
    end else if (config_capture) begin
      clear_sequence_received <= config_bundle[39];
      clear_sequence_previous <= clear_sequence_received;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      config_ready <= 1'b0;
      clear_armed <= 1'b0;
      clear_check <= 1'b0;
      stats_clear <= 1'b0;
    end else begin
      config_ready <= config_ready | config_capture;
      clear_armed <= clear_armed | config_capture;
      clear_check <= config_capture & clear_armed;
      stats_clear <= clear_check & (clear_sequence_received != clear_sequence_previous);
    end
  end

  // STATUS SENDER
  // Each bundle flags the counts that differ from the previous bundle. The
  // first bundle after either reset flags none, so a reset raises no event.
  logic                    status_baseline;
  logic                    status_start;
  logic [9:0]              changes;
  logic [STATUS_WIDTH-1:0] status_word;

  assign changes[0] = count0[7:0] != status_bundle[7:0];
  assign changes[1] = count1[7:0] != status_bundle[39:32];
  assign changes[2] = count0[15:8] != status_bundle[15:8];
  assign changes[3] = count1[15:8] != status_bundle[47:40];
  assign changes[4] = count0[23:16] != status_bundle[23:16];
  assign changes[5] = count1[23:16] != status_bundle[55:48];
  assign changes[6] = lane_status[23:16] != status_bundle[87:80];
  assign changes[7] = lane_status[47:40] != status_bundle[111:104];
  assign changes[8] = lane_status[71:64] != status_bundle[135:128];
  assign changes[9] = lane_status[95:88] != status_bundle[159:152];

  assign status_word = {changes & {10{!status_baseline}}, config_ready, lane_status, count1, count0};

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      status_baseline <= 1'b1;
    end else begin
      status_baseline <= fabric_reset_seen | (status_baseline & !status_start);
    end
  end

  chest_regs_sender #(
    .WIDTH (STATUS_WIDTH)
  ) u_status_sender (
    .clock       (core_clk),
    .reset_n     (core_reset_n),
    .clear       (fabric_reset_seen),
    .scan_en     (scan_en),
    .send        (1'b1),
    .data_in     (status_word),
    .acknowledge (status_acknowledge),
    .request     (status_request),
    .data_out    (status_bundle),
    .start       (status_start)
  );

endmodule
