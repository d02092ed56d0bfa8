// Two-port 256x32 memory, read on port A and written on port B, with registers at its pins.
module chest_sram_2p_256x32 (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,      // three cycles after a read request
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  logic        request_read;
  logic [7:0]  request_read_address;
  logic        request_write;
  logic [7:0]  request_write_address;
  logic [31:0] request_data;
  logic [31:0] macro_data;
  logic        read_return;
  logic [31:0] capture;

  // REQUEST REGISTERS
  logic read_clock;
  logic write_clock;

  always_ff @(posedge clock) begin
    request_read  <= read;
    request_write <= write;
  end

  chest_clock_gate u_gate_read (
    .clock       (clock),
    .enable      (read),
    .scan_en     (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    request_read_address <= read_address;
  end

  chest_clock_gate u_gate_write (
    .clock       (clock),
    .enable      (write),
    .scan_en     (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    request_write_address <= write_address;
    request_data          <= write_data;
  end

  // Port A only reads and port B only writes, so their other controls are tied.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (request_read),
    .A_WEN       (1'b0),
    .A_REN       (request_read),
    .A_ADDR      (request_read_address),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clock),
    .B_MEN       (request_write),
    .B_WEN       (request_write),
    .B_REN       (1'b0),
    .B_ADDR      (request_write_address),
    .B_DIN       (request_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // CAPTURE REGISTER
  // Nothing may stand between DOUT and this flop: at the slow corner and zero skew a read leaves 0.21 ns.
  // Its load condition therefore goes to the clock gate, from a register of the read in the macro.
  logic capture_clock;

  always_ff @(posedge clock) begin
    read_return <= request_read;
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
