// Sample buffer of one channel, writing received samples into the circular sample memory.
module chest_rx_buffer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        config_ready,

  // SAMPLE STREAM
  input  logic        rx_valid,
  input  logic        rx_first,
  input  logic [63:0] rx_data,
  output logic        rx_ready,

  // SAMPLE EVENTS
  output logic        sample_event,       // a sample enters the write buffer
  output logic        sample_first,
  output logic [7:0]  sample_address,     // memory word the sample will take

  // REGRESSOR READ
  input  logic        read_request,
  input  logic [7:0]  read_address,

  // MEMORY
  output logic        memory_select,
  output logic        memory_write,
  output logic [7:0]  memory_address,
  output logic [63:0] memory_write_data
);

  // PORT REGISTERS
  logic        port_accepted;
  logic        port_first;
  logic [63:0] port_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rx_ready      <= 1'b0;
      port_accepted <= 1'b0;
      port_first    <= 1'b0;
    end else begin
      rx_ready      <= config_ready;
      port_accepted <= rx_valid & rx_ready;
      port_first    <= rx_first;
    end
  end

  // A word is taken only when it is accepted, since nothing reads port_data in other cycles.
  logic port_clock;

  chest_clock_gate u_port_gate (
    .clock       (clock),
    .enable      (rx_valid & rx_ready),
    .scan_en     (scan_en),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= rx_data;
  end

  // PACKET FRAMING
  // After a reset the stream is dropped up to its next first flag.
  logic synced;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      synced <= 1'b0;
    end else if (port_accepted & port_first) begin
      synced <= 1'b1;
    end
  end

  assign sample_event = port_accepted & (port_first | synced);
  assign sample_first = port_first;

  // WRITE BUFFER
  logic [63:0] buffer_data [2];
  logic [1:0]  buffer_count;
  logic        buffer_head;
  logic        buffer_tail;
  logic [7:0]  write_pointer;
  logic        buffer_pop;

  assign buffer_pop = (buffer_count != 2'd0) & !read_request;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_count <= 2'd0;
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
    end else begin
      buffer_count <= buffer_count + {1'b0, sample_event} - {1'b0, buffer_pop};
      buffer_head  <= buffer_head ^ buffer_pop;
      buffer_tail  <= buffer_tail ^ sample_event;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        entry_clock;
    logic [63:0] entry_data;

    chest_clock_gate u_gate (
      .clock       (clock),
      .enable      (sample_event & (buffer_tail == 1'(entry))),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= port_data;
    end

    assign buffer_data[entry] = entry_data;
  end

  logic write_pointer_clock;

  chest_clock_gate u_write_pointer_gate (
    .clock       (clock),
    .enable      (buffer_pop),
    .scan_en     (scan_en),
    .gated_clock (write_pointer_clock)
  );

  always_ff @(posedge write_pointer_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 8'd0;
    end else begin
      write_pointer <= write_pointer + 8'd1;
    end
  end

  assign sample_address = write_pointer + {6'd0, buffer_count};

  // MEMORY PORT
  // The regressor's read goes first, and a buffered sample waits for the next free cycle.
  assign memory_select     = read_request | (buffer_count != 2'd0);
  assign memory_write      = !read_request;
  assign memory_address    = read_request ? read_address : write_pointer;
  assign memory_write_data = buffer_data[buffer_head];

endmodule
