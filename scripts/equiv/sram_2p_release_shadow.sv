// Request and capture registers of the two-port memory wrapper as release 1.1 loads them, checked at their reads.
module sram_2p_release_shadow (
  input  logic        clock,
  input  logic        read,
  input  logic [7:0]  read_address,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        request_read,
  input  logic [7:0]  request_read_address,
  input  logic        request_write,
  input  logic [7:0]  request_write_address,
  input  logic [31:0] request_data,
  input  logic [31:0] macro_data,
  input  logic [31:0] capture
);

  logic started = 1'b0;

  always_ff @(posedge clock) started <= 1'b1;

  // COLUMN IN RELEASE 1.1
  // The 1.1 column gives the same read address while it reads, since the sequencer's checker holds its read
  // words to those of 1.1 while they are valid. Its write port comes from registers that both releases load
  // alike. Whatever a read or write does not take is free, since the proof script drives the undriven free
  // words with any value.
  logic [7:0]  free_read_address;
  logic [7:0]  free_write_address;
  logic [31:0] free_write_data;

  // RELEASE 1.1 REGISTERS
  // In release 1.1 the request address and data and the capture register load in every cycle.
  logic [7:0]  old_request_read_address;
  logic [7:0]  old_request_write_address;
  logic [31:0] old_request_data;
  logic [31:0] old_capture;

  always_ff @(posedge clock) begin
    old_request_read_address  <= read ? read_address : free_read_address;
    old_request_write_address <= write ? write_address : free_write_address;
    old_request_data          <= write ? write_data : free_write_data;
    old_capture               <= macro_data;
  end

  // READ HISTORY
  logic [3:1] read_before = '0;

  always_ff @(posedge clock) begin
    read_before <= {read_before[2:1], read};
  end

  // READS
  // The macro reads its port A address only while enabled for a read, and its port B address and data only
  // while enabled for a write. The column takes read_data only in the third cycle after a read, which its
  // own checker shows.
  always_comb begin
    if (started) begin
      if (request_read) begin
        assert (request_read_address == old_request_read_address);
      end
      if (request_write) begin
        assert (request_write_address == old_request_write_address);
        assert (request_data == old_request_data);
      end
      if (read_before[3]) begin
        assert (capture == old_capture);
      end
    end
  end

endmodule
