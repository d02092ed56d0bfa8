// Single-port 256x64 memory wrapper whose read data is seen only in the cycle that the wrapper defines.
module equiv_sram_1p_256x64 (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // READ WINDOW
  // The capture register holds its word outside the third cycle after a read, where the consumers do not look.
  logic [2:0]  reading;
  logic [63:0] capture;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reading <= 3'd0;
    end else begin
      reading <= {reading[1:0], select & ~write};
    end
  end

  chest_sram_1p_256x64 u_memory (
    .clock      (clock),
    .scan_en    (scan_en),
    .select     (select),
    .write      (write),
    .address    (address),
    .write_data (write_data),
    .read_data  (capture)
  );

  assign read_data = reading[2] ? capture : '0;

endmodule
