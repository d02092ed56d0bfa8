// Two-port 256x32 memory wrapper whose read data is seen only in the cycle that the wrapper defines.
module equiv_sram_2p_256x32 (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  // READ WINDOW
  // The capture register holds its word outside the third cycle after a read, where the consumers do not look.
  logic [2:0]  reading;
  logic [31:0] capture;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reading <= 3'd0;
    end else begin
      reading <= {reading[1:0], read};
    end
  end

  chest_sram_2p_256x32 u_memory (
    .clock         (clock),
    .scan_en       (scan_en),
    .read          (read),
    .read_address  (read_address),
    .read_data     (capture),
    .write         (write),
    .write_address (write_address),
    .write_data    (write_data)
  );

  assign read_data = reading[2] ? capture : '0;

endmodule
