// Single-port 256x64 memory with request and capture registers at its pins.
module chest_sram_1p_256x64 (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        select,        // access in this cycle
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data      // three cycles after a read request
);

  logic        request_select;
  logic        request_write;
  logic [7:0]  request_address;
  logic [63:0] request_data;
  logic [63:0] macro_data;
  logic        read_return;
  logic [63:0] capture;

  // REQUEST REGISTERS
  // These drive the macro pins directly, so that hold repair has a flop to pad from.
  logic address_clock;
  logic data_clock;

  always_ff @(posedge clock) begin
    request_select <= select;
    request_write  <= write;
  end

  chest_clock_gate u_gate_address (
    .clock       (clock),
    .enable      (select),
    .scan_en     (scan_en),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock) begin
    request_address <= address;
  end

  chest_clock_gate u_gate_data (
    .clock       (clock),
    .enable      (select & write),
    .scan_en     (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    request_data <= write_data;
  end

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (request_select),
    .A_WEN       (request_select & request_write),
    .A_REN       (request_select & ~request_write),
    .A_ADDR      (request_address),
    .A_DIN       (request_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // CAPTURE REGISTER
  // Nothing may stand between DOUT and this flop: at the slow corner and zero skew a read leaves 0.21 ns.
  // Its load condition therefore goes to the clock gate, from a register of the read in the macro.
  logic capture_clock;

  always_ff @(posedge clock) begin
    read_return <= request_select & ~request_write;
  end

  chest_clock_gate u_gate_capture (
    .clock       (clock),
    .enable      (read_return),
    .scan_en     (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture <= macro_data;
  end

  assign read_data = capture;

endmodule
