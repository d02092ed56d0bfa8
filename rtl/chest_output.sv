// Output unit of one channel, which keeps the tap snapshots and sends them on the tap stream.
module chest_output (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_en,

  // SNAPSHOTS
  input  logic              snapshot_take,
  input  logic [1:0][303:0] snapshot,
  output logic              bank_available,    // a symbol may start, its snapshot will have a bank
  output logic              copy_idle,         // the last snapshot has been copied
  output logic              symbol_sent,

  // SEEDING ACCESS, WHICH GOES FIRST
  input  logic              seed_request,
  input  logic              seed_write,
  input  logic [7:0]        seed_address,
  input  logic [31:0]       seed_write_data,

  // TAP STATE MEMORY
  output logic              memory_select,
  output logic              memory_write,
  output logic [7:0]        memory_address,
  output logic [31:0]       memory_write_data,
  input  logic [31:0]       memory_read_data,

  // TAP STREAM
  output logic              tap_valid,
  output logic [39:0]       tap_data,
  input  logic              tap_ready
);

  // The lanes update their snapshot registers within three cycles of the take.
  localparam logic [2:0] SNAPSHOT_LATENCY = 3'd4;
  localparam int         QUEUE_DEPTH = 5;

  // BANKS
  // Bank b holds 16 gains at 128 + 32b and 16 delays after them. Banks are filled and
  // sent in turn.
  logic [1:0] banks_used;
  logic [1:0] banks_filled;
  logic       fill_bank;
  logic       send_bank;
  logic       copy_done;
  logic       read_start;
  logic       read_finish;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      banks_used   <= 2'd0;
      banks_filled <= 2'd0;
      fill_bank    <= 1'b0;
      send_bank    <= 1'b0;
    end else begin
      banks_used   <= banks_used + {1'b0, snapshot_take} - {1'b0, read_finish};
      banks_filled <= banks_filled + {1'b0, copy_done} - {1'b0, read_start};
      fill_bank    <= fill_bank ^ snapshot_take;
      send_bank    <= send_bank ^ read_start;
    end
  end

  // SNAPSHOT COPY
  logic [2:0]  copy_wait;
  logic        copy_active;
  logic        copy_bank;
  logic [4:0]  copy_word;
  logic        copy_valid;
  logic [7:0]  copy_address;
  logic [31:0] copy_data;
  logic        copy_grant;
  logic        copy_load;
  logic [37:0] copy_tap;

  assign copy_grant = copy_valid & !seed_request;
  assign copy_load  = copy_active & (!copy_valid | copy_grant);
  assign copy_done  = copy_grant & (copy_address[4:0] == 5'd31);
  assign copy_tap   = snapshot[copy_word[3]][38 * copy_word[2:0] +: 38];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      copy_wait   <= 3'd0;
      copy_active <= 1'b0;
      copy_bank   <= 1'b0;
      copy_word   <= 5'd0;
      copy_valid  <= 1'b0;
    end else begin
      if (snapshot_take) begin
        copy_wait <= SNAPSHOT_LATENCY;
        copy_bank <= fill_bank;
      end else if (copy_wait != 3'd0) begin
        copy_wait <= copy_wait - 3'd1;
      end

      if (copy_wait == 3'd1) begin
        copy_active <= 1'b1;
        copy_word   <= 5'd0;
      end else if (copy_load) begin
        copy_active <= copy_word != 5'd31;
        copy_word   <= copy_word + 5'd1;
      end

      if (copy_load) begin
        copy_valid <= 1'b1;
      end else if (copy_grant) begin
        copy_valid <= 1'b0;
      end
    end
  end

  logic copy_clock;

  chest_clock_gate u_copy_gate (
    .clock       (clock),
    .enable      (copy_load),
    .scan_en     (scan_en),
    .gated_clock (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    copy_address <= {2'b10, copy_bank, copy_word};
    copy_data    <= copy_word[4] ? {26'd0, copy_tap[37:32]} : copy_tap[31:0];
  end

  // A take in this cycle already claims a bank.
  assign bank_available = (banks_used != 2'd2) & !snapshot_take;
  assign copy_idle      = (copy_wait == 3'd0) & !copy_active & !copy_valid;

  // BANK READ
  // The 16 delays are read first, so that the gains then stream at one word a cycle.
  logic       read_active;
  logic       read_bank;
  logic [4:0] read_step;
  logic [3:0] read_word;
  logic       read_gain;
  logic       read_issue;
  logic [7:0] read_address;
  logic [2:0] token_valid;
  logic [2:0] token_gain;
  logic [3:0] token_word [3];
  logic [2:0] queue_count;
  logic [2:0] outstanding;

  assign read_word   = read_step[3:0];
  assign read_gain   = read_step[4];
  assign outstanding = queue_count
                     + {2'd0, token_gain[0] & token_valid[0]}
                     + {2'd0, token_gain[1] & token_valid[1]}
                     + {2'd0, token_gain[2] & token_valid[2]};
  assign read_issue  = read_active & !seed_request & !copy_valid & (!read_gain | (outstanding < 3'(QUEUE_DEPTH)));
  assign read_start  = !read_active & (banks_filled != 2'd0);
  assign read_finish = read_issue & (read_step == 5'd31);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_active <= 1'b0;
      read_bank   <= 1'b0;
      read_step   <= 5'd0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_bank   <= send_bank;
      read_step   <= 5'd0;
    end else if (read_issue) begin
      read_active <= read_step != 5'd31;
      read_step   <= read_step + 5'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      token_valid <= 3'd0;
    end else begin
      token_valid <= {token_valid[1:0], read_issue};
    end
  end

  // read_active covers every cycle of read_issue, so the tags are gated on it.
  logic token_clock;

  chest_clock_gate u_token_gate (
    .clock       (clock),
    .enable      (read_active | token_valid[0] | token_valid[1]),
    .scan_en     (scan_en),
    .gated_clock (token_clock)
  );

  always_ff @(posedge token_clock) begin
    token_gain    <= {token_gain[1:0], read_gain};
    token_word[0] <= read_word;
    token_word[1] <= token_word[0];
    token_word[2] <= token_word[1];
  end

  // DELAYS OF THE BANK IN READING
  logic       delay_load;
  logic       delay_clock;
  logic [5:0] delay [16];

  assign delay_load = token_valid[2] & !token_gain[2];

  chest_clock_gate u_delay_gate (
    .clock       (clock),
    .enable      (delay_load),
    .scan_en     (scan_en),
    .gated_clock (delay_clock)
  );

  for (genvar word = 0; word < 16; word++) begin : g_delay
    always_ff @(posedge delay_clock) begin
      if (token_word[2] == 4'(word)) begin
        delay[word] <= memory_read_data[5:0];
      end
    end
  end

  // WORD QUEUE
  logic [39:0] queue_data [QUEUE_DEPTH];
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic        queue_push;
  logic        queue_pop;
  logic [39:0] queue_word;
  logic        output_load;

  assign queue_push  = token_valid[2] & token_gain[2];
  assign queue_word  = {token_word[2][3], token_word[2] == 4'd15, delay[token_word[2]], memory_read_data};
  assign output_load = !tap_valid | tap_ready;
  assign queue_pop   = output_load & (queue_count != 3'd0);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      queue_count <= 3'd0;
      queue_head  <= 3'd0;
      queue_tail  <= 3'd0;
    end else begin
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
      if (queue_pop) begin
        queue_head <= (queue_head == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_head + 3'd1;
      end
      if (queue_push) begin
        queue_tail <= (queue_tail == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_tail + 3'd1;
      end
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic        entry_clock;
    logic [39:0] entry_data;

    chest_clock_gate u_gate (
      .clock       (clock),
      .enable      (queue_push & (queue_tail == 3'(entry))),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= queue_word;
    end

    assign queue_data[entry] = entry_data;
  end

  // TAP STREAM
  // tap_ready acts on the output register's load in the same cycle, so a word is never
  // lost or repeated.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tap_valid   <= 1'b0;
      symbol_sent <= 1'b0;
    end else begin
      if (output_load) begin
        tap_valid <= queue_count != 3'd0;
      end
      symbol_sent <= tap_valid & tap_ready & tap_data[38];
    end
  end

  logic tap_clock;

  chest_clock_gate u_tap_gate (
    .clock       (clock),
    .enable      (queue_pop),
    .scan_en     (scan_en),
    .gated_clock (tap_clock)
  );

  // The queue has five entries, so the head is selected by comparison, not by index.
  logic [39:0] queue_head_word;

  always_comb begin
    queue_head_word = queue_data[0];
    for (int entry = 1; entry < QUEUE_DEPTH; entry++) begin
      if (queue_head == 3'(entry)) begin
        queue_head_word = queue_data[entry];
      end
    end
  end

  always_ff @(posedge tap_clock) begin
    tap_data <= queue_head_word;
  end

  // MEMORY PORT
  assign memory_select     = seed_request | copy_grant | read_issue;
  assign memory_write      = seed_request ? seed_write : copy_grant;
  assign read_address      = {2'b10, read_bank, !read_gain, read_word};
  assign memory_address    = seed_request ? seed_address : (copy_grant ? copy_address : read_address);
  assign memory_write_data = seed_request ? seed_write_data : copy_data;

endmodule
