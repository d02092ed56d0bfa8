// Multiply-accumulate column of an RLS lane, owning its covariance memories and the taps of its rows.
module chest_column #(
  parameter int COLUMNS = 2,
  parameter int COLUMN  = 0
) (
  input  logic                       clock,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // MEMORY READS
  input  logic                       read_valid,
  input  logic                       read_update,        // phase E entry, else a phase A word
  input  logic [2:0]                 read_row,           // local row of the word read
  input  logic [2:0]                 read_j,
  input  logic                       read_moved,         // the word read is the conjugate of the entry
  input  logic                       normalize_right,    // s = -1
  input  logic [3:0]                 normalize_left,     // s when s >= 0

  // BANK COMMANDS
  input  logic                       command_valid,
  input  logic [1:0]                 command_kind,       // 0 x^H pi, 1 H x, 2 KF, 3 tap update
  input  logic [2:0]                 command_row,
  input  logic                       command_first,
  input  logic                       command_last,       // x^H pi of the row still in the accumulator

  // OPERANDS
  input  logic [31:0]                x_stream,
  input  logic [31:0]                x_first,
  input  logic [31:0]                x_second,
  input  logic [41:0]                pi_first,           // {im, re}, 21 bits each
  input  logic [41:0]                pi_second,
  input  logic [23:0]                rm,
  input  logic [16:0]                linv,
  input  logic [35:0]                error,              // {im, re}, 18 bits each
  input  logic [49:0]                kf_moved,           // KF of the row whose entries this column takes over
  input  logic                       product_big,        // KE + 7 above 31
  input  logic [6:0]                 product_shift,      // 31 - (KE + 7), clamped
  input  logic                       tap_big,            // KE + 5 above 31
  input  logic [6:0]                 tap_shift,          // 31 - (KE + 5), clamped

  // SEEDING AND STATUS
  input  logic                       clear,
  input  logic                       held,           // updates write nothing
  input  logic                       seed_write,
  input  logic [5:0]                 seed_address,
  input  logic [14:0]                seed_mantissa,
  input  logic                       seed_tap_valid,
  input  logic [2:0]                 seed_tap_row,
  input  logic [31:0]                seed_tap_gain,

  // CONJUGATE WRITES
  input  logic                       cross_valid,
  input  logic [7:0]                 cross_address,
  input  logic [31:0]                cross_data,
  output logic                       conjugate_valid,
  output logic                       conjugate_target,
  output logic [7:0]                 conjugate_address,
  output logic [31:0]                conjugate_data,

  // RESULTS
  output logic                       row_done,
  output logic [2:0]                 row_index,
  output logic [41:0]                row_pi,
  output logic signed [39:0]         z_first,            // x^H pi over the rows taken first by each command
  output logic signed [39:0]         z_second,
  output logic signed [43:0]         sum_re,             // H x over the rows of this column
  output logic signed [43:0]         sum_im,
  output logic [50*(8/COLUMNS)-1:0]  gains,              // KF per local row, {im, re}, 25 bits each
  output logic [48*(8/COLUMNS)-1:0]  taps,               // H per local row, {im, re}, 24 bits each
  output logic [14:0]                maxm,
  output logic                       saturated
);

  localparam int ROWS     = 8 / COLUMNS;
  localparam int ROW_BITS = (ROWS == 8) ? 3 : 2;

  localparam logic [1:0] KIND_Z     = 2'd0;
  localparam logic [1:0] KIND_ERROR = 2'd1;
  localparam logic [1:0] KIND_GAIN  = 2'd2;
  localparam logic [1:0] KIND_TAP   = 2'd3;

  // MEMORIES
  // The column addresses word 8 i + j by its local row i. With one column that word goes to memory i mod 2
  // at 8 (i div 2) + j, as with two columns, so u_memory holds the even rows and g_odd the odd ones.
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic [31:0] odd_data;
  logic        write;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic        read_odd;
  logic        write_odd;
  logic [7:0]  memory_read_address;
  logic [7:0]  memory_write_address;

  assign read_address = {2'b00, read_row, read_j};

  if (COLUMNS == 1) begin : g_odd
    assign read_odd             = read_address[3];
    assign write_odd            = write_address[3];
    assign memory_read_address  = {3'b000, read_address[5:4], read_address[2:0]};
    assign memory_write_address = {3'b000, write_address[5:4], write_address[2:0]};

    chest_sram_2p_256x32 u_memory (
      .clock         (clock),
      .scan_en       (scan_en),
      .read          (read_valid & read_odd),
      .read_address  (memory_read_address),
      .read_data     (odd_data),
      .write         (write & write_odd & !held),
      .write_address (memory_write_address),
      .write_data    (write_data)
    );
  end else begin : g_own
    assign read_odd             = 1'b0;
    assign write_odd            = 1'b0;
    assign memory_read_address  = read_address;
    assign memory_write_address = write_address;
    assign odd_data             = 32'd0;
  end

  chest_sram_2p_256x32 u_memory (
    .clock         (clock),
    .scan_en       (scan_en),
    .read          (read_valid & ~read_odd),
    .read_address  (memory_read_address),
    .read_data     (read_data),
    .write         (write & ~write_odd & !held),
    .write_address (memory_write_address),
    .write_data    (write_data)
  );

  // READ TAGS
  logic [4:1] tag_valid;
  logic [4:1] tag_update;
  logic [4:1] tag_moved;
  logic [4:1][2:0] tag_row;
  logic [4:1][2:0] tag_j;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[3:1], read_valid};
    end
  end

  // Each stage loads with the valid of the stage before it.
  logic [4:1] tag_load;

  assign tag_load = {tag_valid[3:1], read_valid};

  for (genvar stage = 1; stage <= 4; stage++) begin : g_tags
    logic tag_clock;

    chest_clock_gate u_gate_tag (
      .clock       (clock),
      .enable      (tag_load[stage]),
      .scan_en     (scan_en),
      .gated_clock (tag_clock)
    );

    if (stage == 1) begin : g_first
      always_ff @(posedge tag_clock) begin
        tag_update[1] <= read_update;
        tag_moved[1]  <= read_moved;
        tag_row[1]    <= read_row;
        tag_j[1]      <= read_j;
      end
    end else begin : g_next
      always_ff @(posedge tag_clock) begin
        tag_update[stage] <= tag_update[stage-1];
        tag_moved[stage]  <= tag_moved[stage-1];
        tag_row[stage]    <= tag_row[stage-1];
        tag_j[stage]      <= tag_j[stage-1];
      end
    end
  end

  // RAW WORD
  logic        raw_clock;
  logic [31:0] raw;

  chest_clock_gate u_gate_raw (
    .clock       (clock),
    .enable      (tag_valid[3]),
    .scan_en     (scan_en),
    .gated_clock (raw_clock)
  );

  always_ff @(posedge raw_clock) begin
    raw <= ((COLUMNS == 1) & tag_row[3][0]) ? odd_data : read_data;
  end

  // NORMALIZATION
  // A word read for the conjugate entry is conjugated first, which is exact because mantissas stay within 32767.
  logic signed [15:0] raw_re;
  logic signed [15:0] raw_im;
  logic               raw_diagonal;
  logic signed [16:0] half_re;
  logic signed [16:0] half_im;
  logic signed [15:0] normal_re;
  logic signed [15:0] normal_im;
  logic               normal_clock;
  logic signed [15:0] n_re;
  logic signed [15:0] n_im;

  assign raw_re       = raw[15:0];
  assign raw_im       = tag_moved[4] ? -signed'(raw[31:16]) : signed'(raw[31:16]);
  assign raw_diagonal = (3'(COLUMN + COLUMNS * tag_row[4]) == tag_j[4]);
  assign half_re      = ({raw_re[15], raw_re} + 17'sd1) >>> 1;
  assign half_im      = ({raw_im[15], raw_im} + 17'sd1) >>> 1;

  // The loading of 6 applies only when s = -1, after the halving.
  always_comb begin
    if (normalize_right) begin
      normal_re = half_re[15:0] + (raw_diagonal ? 16'sd6 : 16'sd0);
      normal_im = half_im[15:0];
    end else begin
      normal_re = raw_re <<< normalize_left;
      normal_im = raw_im <<< normalize_left;
    end
  end

  chest_clock_gate u_gate_normal (
    .clock       (clock),
    .enable      (tag_valid[4] & tag_update[4]),
    .scan_en     (scan_en),
    .gated_clock (normal_clock)
  );

  always_ff @(posedge normal_clock) begin
    n_re <= normal_re;
    n_im <= normal_im;
  end

  // STORED REGISTERS
  logic [3:2][2:0]    tap_row;
  logic [3:2]         tap_valid;
  logic signed [43:0] accumulate_re;
  logic signed [43:0] accumulate_im;
  logic signed [24:0] kf_re [ROWS];
  logic signed [24:0] kf_im [ROWS];
  logic signed [23:0] h_re [ROWS];
  logic signed [23:0] h_im [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_outputs
    assign gains[50*row +: 50] = {kf_im[row], kf_re[row]};
    assign taps[48*row +: 48]  = {h_im[row], h_re[row]};
  end

  // ENTRY TAGS
  // An entry's products enter the bank at stage 0 and its scaled difference at stage 5; stage 8 holds its result.
  logic [8:0] entry_valid;
  logic [7:0][2:0] entry_row;
  logic [7:0][2:0] entry_j;
  logic [7:0]      entry_moved;
  logic [7:0]      entry_diagonal;
  logic       entry_load;

  assign entry_load = read_valid & read_update;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= {entry_valid[7:0], entry_load};
    end
  end

  // As for the read tags, each stage loads with the valid of the stage before it. Nothing reads the tags
  // of stage 8, so they are not kept.
  logic [7:0] entry_advance;

  assign entry_advance = {entry_valid[6:0], entry_load};

  for (genvar stage = 0; stage < 8; stage++) begin : g_entries
    logic entry_clock;

    chest_clock_gate u_gate_entry (
      .clock       (clock),
      .enable      (entry_advance[stage]),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    if (stage == 0) begin : g_first
      always_ff @(posedge entry_clock) begin
        entry_row[0]      <= read_row;
        entry_j[0]        <= read_j;
        entry_moved[0]    <= read_moved;
        entry_diagonal[0] <= (3'(COLUMN + COLUMNS * read_row) == read_j);
      end
    end else begin : g_next
      always_ff @(posedge entry_clock) begin
        entry_row[stage]      <= entry_row[stage-1];
        entry_j[stage]        <= entry_j[stage-1];
        entry_moved[stage]    <= entry_moved[stage-1];
        entry_diagonal[stage] <= entry_diagonal[stage-1];
      end
    end
  end

  // BANK OPERANDS
  // One bank of four 25 x 21 products serves every phase. The wide operand takes the complex factor as
  // {re, im, re, im} and the narrow one {re, im, im, re}, except for x^H pi and the scaling by 1/lambda.
  // KF takes {RM, 0, RM, 0}, one row at a time.
  logic               word_load;
  logic               command_z;
  logic               command_error;
  logic               command_gain;
  logic               command_tap;
  logic               scale_load;
  logic               bank_load;
  logic [2:0]         kf_row;
  logic signed [24:0] row_kf_re;
  logic signed [24:0] row_kf_im;
  logic signed [24:0] entry_kf_re;
  logic signed [24:0] entry_kf_im;
  logic [2:0]         h_row;
  logic signed [23:0] row_h_re;
  logic signed [23:0] row_h_im;
  logic signed [31:0] t [2];
  logic signed [32:0] v_next [2];
  logic signed [24:0] wide_next [4];
  logic signed [20:0] narrow_next [4];
  logic               operand_clock;
  logic signed [24:0] wide [4];
  logic signed [20:0] narrow [4];

  assign word_load     = tag_valid[4] & ~tag_update[4];
  assign command_z     = command_valid & (command_kind == KIND_Z);
  assign command_error = command_valid & (command_kind == KIND_ERROR);
  assign command_gain  = command_valid & (command_kind == KIND_GAIN);
  assign command_tap   = command_valid & (command_kind == KIND_TAP);
  assign scale_load    = entry_valid[4];
  assign bank_load     = word_load | entry_load | scale_load | command_valid;
  assign kf_row        = command_tap ? command_row : read_row;
  assign row_kf_re     = kf_re[kf_row[ROW_BITS-1:0]];
  assign row_kf_im     = kf_im[kf_row[ROW_BITS-1:0]];
  assign entry_kf_re   = (read_moved & ~command_tap) ? signed'(kf_moved[24:0]) : row_kf_re;
  assign entry_kf_im   = (read_moved & ~command_tap) ? signed'(kf_moved[49:25]) : row_kf_im;
  assign h_row         = command_error ? command_row : tap_row[3];
  assign row_h_re      = h_re[h_row[ROW_BITS-1:0]];
  assign row_h_im      = h_im[h_row[ROW_BITS-1:0]];

  assign v_next[0] = (33'(n_re) <<< 8) - 33'(t[0]);
  assign v_next[1] = (33'(n_im) <<< 8) - 33'(t[1]);

  // Phase E products and tap updates take KF and PI or ERR unless another load comes first.
  always_comb begin
    wide_next[0]   = entry_kf_re;
    wide_next[1]   = entry_kf_im;
    wide_next[2]   = entry_kf_re;
    wide_next[3]   = entry_kf_im;
    narrow_next[0] = command_tap ? 21'(signed'(error[17:0])) : signed'(pi_first[20:0]);
    narrow_next[1] = command_tap ? 21'(signed'(error[35:18])) : signed'(pi_first[41:21]);
    narrow_next[2] = command_tap ? 21'(signed'(error[35:18])) : signed'(pi_first[41:21]);
    narrow_next[3] = command_tap ? 21'(signed'(error[17:0])) : signed'(pi_first[20:0]);
    if (word_load) begin
      wide_next[0]   = 25'(normal_re);
      wide_next[1]   = 25'(normal_im);
      wide_next[2]   = 25'(normal_re);
      wide_next[3]   = 25'(normal_im);
      narrow_next[0] = 21'(signed'(x_stream[15:0]));
      narrow_next[1] = 21'(signed'(x_stream[31:16]));
      narrow_next[2] = 21'(signed'(x_stream[31:16]));
      narrow_next[3] = 21'(signed'(x_stream[15:0]));
    end else if (scale_load) begin
      wide_next[0] = 25'(signed'(v_next[0][32:16]));
      wide_next[1] = 25'(signed'({1'b0, v_next[0][15:0]}));
      wide_next[2] = 25'(signed'(v_next[1][32:16]));
      wide_next[3] = 25'(signed'({1'b0, v_next[1][15:0]}));
      for (int k = 0; k < 4; k++) begin
        narrow_next[k] = 21'(linv);
      end
    end else if (command_error) begin
      wide_next[0]   = 25'(row_h_re);
      wide_next[1]   = 25'(row_h_im);
      wide_next[2]   = 25'(row_h_re);
      wide_next[3]   = 25'(row_h_im);
      narrow_next[0] = 21'(signed'(x_first[15:0]));
      narrow_next[1] = 21'(signed'(x_first[31:16]));
      narrow_next[2] = 21'(signed'(x_first[31:16]));
      narrow_next[3] = 21'(signed'(x_first[15:0]));
    end else if (command_z) begin
      wide_next[0]   = 25'(signed'(x_first[15:0]));
      wide_next[1]   = 25'(signed'(x_first[31:16]));
      wide_next[2]   = 25'(signed'(x_second[15:0]));
      wide_next[3]   = 25'(signed'(x_second[31:16]));
      narrow_next[0] = signed'(pi_first[20:0]);
      narrow_next[1] = signed'(pi_first[41:21]);
      narrow_next[2] = command_last ? accumulate_re[34:14] : signed'(pi_second[20:0]);
      narrow_next[3] = command_last ? accumulate_im[34:14] : signed'(pi_second[41:21]);
    end else if (command_gain) begin
      wide_next[0] = 25'(rm);
      wide_next[1] = 25'sd0;
      wide_next[2] = 25'(rm);
      wide_next[3] = 25'sd0;
    end
  end

  chest_clock_gate u_gate_operand (
    .clock       (clock),
    .enable      (bank_load),
    .scan_en     (scan_en),
    .gated_clock (operand_clock)
  );


  // BANK TAGS
  logic       operand_word;
  logic       operand_z;
  logic       operand_error;
  logic       operand_gain;
  logic       operand_product;
  logic       operand_tap;
  logic       operand_scale;
  logic       operand_first;
  logic       operand_row_start;
  logic [2:0] operand_row;
  logic       multiplied_word;
  logic       multiplied_z;
  logic       multiplied_error;
  logic       multiplied_gain;
  logic       multiplied_product;
  logic       multiplied_tap;
  logic       multiplied_scale;
  logic       multiplied_first;
  logic       multiplied_row_start;
  logic [2:0] multiplied_row;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      operand_word       <= 1'b0;
      operand_z          <= 1'b0;
      operand_error      <= 1'b0;
      operand_gain       <= 1'b0;
      operand_product    <= 1'b0;
      operand_tap        <= 1'b0;
      operand_scale      <= 1'b0;
      multiplied_word    <= 1'b0;
      multiplied_z       <= 1'b0;
      multiplied_error   <= 1'b0;
      multiplied_gain    <= 1'b0;
      multiplied_product <= 1'b0;
      multiplied_tap     <= 1'b0;
      multiplied_scale   <= 1'b0;
    end else begin
      operand_word       <= word_load;
      operand_z          <= ~word_load & ~scale_load & command_z;
      operand_error      <= ~word_load & ~scale_load & command_error;
      operand_gain       <= ~word_load & ~scale_load & command_gain;
      operand_product    <= ~word_load & ~scale_load & entry_load;
      operand_tap        <= ~word_load & ~scale_load & command_tap;
      operand_scale      <= ~word_load & scale_load;
      multiplied_word    <= operand_word;
      multiplied_z       <= operand_z;
      multiplied_error   <= operand_error;
      multiplied_gain    <= operand_gain;
      multiplied_product <= operand_product;
      multiplied_tap     <= operand_tap;
      multiplied_scale   <= operand_scale;
    end
  end


  // The operand and product stages carry their tags on their own gates.
  always_ff @(posedge operand_clock) begin
    for (int k = 0; k < 4; k++) begin
      wide[k]   <= wide_next[k];
      narrow[k] <= narrow_next[k];
    end
    operand_first     <= command_first;
    operand_row_start <= (tag_j[4] == 3'd0);
    operand_row       <= command_row;
  end

  // PRODUCTS
  logic               product_clock;
  logic signed [45:0] product [4];

  chest_clock_gate u_gate_product (
    .clock       (clock),
    .enable      (operand_word | operand_z | operand_error | operand_gain | operand_product | operand_tap | operand_scale),
    .scan_en     (scan_en),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock) begin
    for (int k = 0; k < 4; k++) begin
      product[k] <= wide[k] * narrow[k];
    end
    multiplied_first     <= operand_first;
    multiplied_row_start <= operand_row_start;
    multiplied_row       <= operand_row;
  end

  // COMBINATION
  // One sum per part takes the products of every kind of operation, with the sign and weight that the
  // kind asks for and a base that is the accumulator, a rounding constant or zero. A negated product is
  // only inverted, and the base makes up the missing 1. The accumulators start higher by the number of
  // inverted products that they will take, 8 for a row of phase A and one for each H x of a column.
  logic               weigh_high;
  logic               negate_1;
  logic               negate_2;
  logic               negate_3;
  logic signed [50:0] term_re [2];
  logic signed [50:0] term_im [2];
  logic signed [50:0] base_re;
  logic signed [50:0] base_im;
  logic signed [50:0] combined_re;
  logic signed [50:0] combined_im;

  assign weigh_high = multiplied_scale;
  assign negate_1   = multiplied_word | multiplied_error;
  assign negate_2   = multiplied_product;
  assign negate_3   = multiplied_tap;

  always_comb begin
    term_re[0] = weigh_high ? (51'(product[0]) <<< 16) : 51'(product[0]);
    term_re[1] = 51'(product[1]) ^ {51{negate_1}};
    term_im[0] = (weigh_high ? (51'(product[2]) <<< 16) : 51'(product[2])) ^ {51{negate_2}};
    term_im[1] = 51'(product[3]) ^ {51{negate_3}};
  end

  // Phase A rows start at 2^13, so PI = rshr(sum, 14) is a plain slice. KF and the scaling by 1/lambda
  // take their rounding constants here.
  always_comb begin
    base_re = 51'sd0;
    base_im = 51'sd0;
    if (multiplied_word) begin
      base_re = multiplied_row_start ? 51'sd8200 : 51'(accumulate_re);
      base_im = multiplied_row_start ? 51'sd8192 : 51'(accumulate_im);
    end else if (multiplied_error) begin
      base_re = multiplied_first ? 51'(ROWS) : 51'(accumulate_re);
      base_im = multiplied_first ? 51'sd0 : 51'(accumulate_im);
    end else if (multiplied_z) begin
      base_re = multiplied_first ? 51'sd0 : 51'(z_first);
      base_im = multiplied_first ? 51'sd0 : 51'(z_second);
    end else if (multiplied_gain) begin
      base_re = 51'sd262144;
      base_im = 51'sd262144;
    end else if (multiplied_product | multiplied_tap) begin
      base_im = 51'sd1;
    end else if (multiplied_scale) begin
      base_re = entry_diagonal[6] ? 51'sd109051904 : 51'sd8388608;
      base_im = 51'sd8388608;
    end
  end

  assign combined_re = term_re[0] + term_re[1] + base_re;
  assign combined_im = term_im[0] + term_im[1] + base_im;

  // ACCUMULATORS
  logic accumulate_clock;
  logic z_clock;

  chest_clock_gate u_gate_accumulate (
    .clock       (clock),
    .enable      (multiplied_word | multiplied_error),
    .scan_en     (scan_en),
    .gated_clock (accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    accumulate_re <= combined_re[43:0];
    accumulate_im <= combined_im[43:0];
  end

  assign sum_re = accumulate_re;
  assign sum_im = accumulate_im;

  chest_clock_gate u_gate_z (
    .clock       (clock),
    .enable      (multiplied_z),
    .scan_en     (scan_en),
    .gated_clock (z_clock)
  );

  always_ff @(posedge z_clock) begin
    z_first  <= combined_re[39:0];
    z_second <= combined_im[39:0];
  end

  // PI ROWS
  logic [4:1] word_valid;
  logic [2:0] word_row [5:7];
  logic [2:0] word_j [5:7];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= '0;
    end else begin
      word_valid <= {word_valid[3:1], word_load};
    end
  end

  logic word_clock;

  chest_clock_gate u_gate_word (
    .clock       (clock),
    .enable      (word_load | word_valid[1] | word_valid[2]),
    .scan_en     (scan_en),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    word_row[5] <= tag_row[4];
    word_j[5]   <= tag_j[4];
    word_row[6] <= word_row[5];
    word_j[6]   <= word_j[5];
    word_row[7] <= word_row[6];
    word_j[7]   <= word_j[6];
  end

  assign row_done  = word_valid[3] & (word_j[7] == 3'd7);
  assign row_index = word_row[7];
  assign row_pi    = {accumulate_im[34:14], accumulate_re[34:14]};

  // GAIN VECTOR
  for (genvar row = 0; row < ROWS; row++) begin : g_gains
    logic               gain_clock;
    logic signed [24:0] value_re;
    logic signed [24:0] value_im;

    chest_clock_gate u_gate_gain (
      .clock       (clock),
      .enable      (multiplied_gain & (multiplied_row == 3'(row))),
      .scan_en     (scan_en),
      .gated_clock (gain_clock)
    );

    always_ff @(posedge gain_clock) begin
      value_re <= combined_re[43:19];
      value_im <= combined_im[43:19];
    end

    assign kf_re[row] = value_re;
    assign kf_im[row] = value_im;
  end

  // TOTALS
  // k pi^H and conj(k) e wait here for the shift, and the scaled differences for the saturation.
  logic               total_clock;
  logic signed [50:0] total_re;
  logic signed [50:0] total_im;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tap_valid <= '0;
    end else begin
      tap_valid <= {tap_valid[2], multiplied_tap & !held};
    end
  end

  chest_clock_gate u_gate_total (
    .clock       (clock),
    .enable      (multiplied_product | multiplied_tap | multiplied_scale),
    .scan_en     (scan_en),
    .gated_clock (total_clock)
  );

  // The tap rows ride on the total and shift gates, whose enables cover every tap update.
  always_ff @(posedge total_clock) begin
    total_re   <= combined_re;
    total_im   <= combined_im;
    tap_row[2] <= multiplied_row;
  end

  // SHIFT BY KE + 7 OR KE + 5
  // The shift runs right on the value times 2^32 and keeps one bit more than the result, for the rounding.
  logic signed [45:0] t_raw [2];
  logic               shift_big;
  logic [6:0]         shift_amount;
  logic signed [77:0] shifted [2];
  logic               shift_clock;
  logic signed [33:0] guard [2];
  logic               over_product [2];
  logic               over_tap [2];
  logic               negative [2];

  assign t_raw[0]     = total_re[45:0];
  assign t_raw[1]     = total_im[45:0];
  assign shift_big    = tap_valid[2] ? tap_big : product_big;
  assign shift_amount = tap_valid[2] ? tap_shift : product_shift;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      shifted[part] = signed'({t_raw[part], 32'd0}) >>> shift_amount;
    end
  end

  chest_clock_gate u_gate_shift (
    .clock       (clock),
    .enable      (entry_valid[2] | tap_valid[2]),
    .scan_en     (scan_en),
    .gated_clock (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    tap_row[3] <= tap_row[2];
    for (int part = 0; part < 2; part++) begin
      guard[part]        <= shifted[part][33:0];
      over_product[part] <= shift_big ? (t_raw[part] != 46'sd0) : (shifted[part][77:33] != {45{shifted[part][77]}});
      over_tap[part]     <= shift_big ? (t_raw[part] != 46'sd0) : (shifted[part][77:27] != {51{shifted[part][77]}});
      negative[part]     <= shift_big ? t_raw[part][45] : shifted[part][77];
    end
  end

  // T SATURATION
  logic signed [34:0] t_rounded [2];
  logic               t_saturates [2];
  logic signed [31:0] t_next [2];
  logic               t_clock;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      t_rounded[part]   = (35'(guard[part]) + 35'sd1) >>> 1;
      t_saturates[part] = over_product[part] || (t_rounded[part][34:31] != {4{t_rounded[part][34]}});
      if (!t_saturates[part]) begin
        t_next[part] = t_rounded[part][31:0];
      end else if (over_product[part] ? negative[part] : t_rounded[part][34]) begin
        t_next[part] = 32'sh8000_0000;
      end else begin
        t_next[part] = 32'sh7FFF_FFFF;
      end
    end
  end

  chest_clock_gate u_gate_t (
    .clock       (clock),
    .enable      (entry_valid[3]),
    .scan_en     (scan_en),
    .gated_clock (t_clock)
  );

  always_ff @(posedge t_clock) begin
    t[0] <= t_next[0];
    t[1] <= t_next[1];
  end

  // TAP UPDATE
  // An increment that does not fit 28 bits saturates the tap whatever the tap holds.
  logic signed [28:0] increment [2];
  logic signed [29:0] tap_sum [2];
  logic               tap_saturates [2];
  logic signed [23:0] tap_next [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      increment[part]     = (29'(signed'(guard[part][27:0])) + 29'sd1) >>> 1;
      tap_sum[part]       = 30'((part == 0) ? row_h_re : row_h_im) + 30'(increment[part]);
      tap_saturates[part] = over_tap[part] || (tap_sum[part] > 30'sd8388607) || (tap_sum[part] < -30'sd8388608);
      if (!tap_saturates[part]) begin
        tap_next[part] = tap_sum[part][23:0];
      end else if (over_tap[part] ? negative[part] : tap_sum[part][29]) begin
        tap_next[part] = -24'sd8388608;
      end else begin
        tap_next[part] = 24'sd8388607;
      end
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_taps
    logic               seed_here;
    logic               update_here;
    logic               tap_clock;
    logic signed [23:0] value_re;
    logic signed [23:0] value_im;

    assign seed_here   = seed_tap_valid & (seed_tap_row == 3'(row));
    assign update_here = tap_valid[3] & (tap_row[3] == 3'(row));

    chest_clock_gate u_gate_tap (
      .clock       (clock),
      .enable      (seed_here | update_here),
      .scan_en     (scan_en),
      .gated_clock (tap_clock)
    );

    always_ff @(posedge tap_clock) begin
      if (seed_here) begin
        value_re <= {seed_tap_gain[15:0], 8'd0};
        value_im <= {seed_tap_gain[31:16], 8'd0};
      end else begin
        value_re <= tap_next[0];
        value_im <= tap_next[1];
      end
    end

    assign h_re[row] = value_re;
    assign h_im[row] = value_im;
  end

  // SCALED DIFFERENCE
  // The diagonal's loading of 6 is in the rounding constant of the scaling.
  logic signed [26:0] scaled [2];

  assign scaled[0] = total_re[50:24];
  assign scaled[1] = total_im[50:24];

  // MANTISSA SATURATION
  logic               m_high [2];
  logic               m_low [2];
  logic signed [15:0] m_next [2];
  logic               m_saturates;

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      m_high[part] = (scaled[part] > 27'sd32767);
      m_low[part]  = (scaled[part] < -27'sd32767);
      if (m_high[part]) begin
        m_next[part] = 16'sd32767;
      end else if (m_low[part]) begin
        m_next[part] = -16'sd32767;
      end else begin
        m_next[part] = scaled[part][15:0];
      end
    end
    if (entry_diagonal[7]) begin
      m_next[1] = 16'sd0;
    end else if (entry_moved[7]) begin
      m_next[1] = -m_next[1];
    end
  end

  assign m_saturates = m_high[0] | m_low[0] | (~entry_diagonal[7] & (m_high[1] | m_low[1]));

  // RESULT WORD
  // The result is written first to the word that was read, then conjugated to its mirror one cycle later.
  logic        seed_diagonal;
  logic [14:0] seed_magnitude;
  logic [14:0] m_magnitude [2];
  logic [2:0]  entry_i;
  logic        result_clock;
  logic        result_valid;
  logic        result_mirror;
  logic [31:0] result;
  logic [14:0] result_magnitude;
  logic [7:0]  result_address;
  logic [7:0]  mirror_address;
  logic        mirror_target;

  assign seed_diagonal  = (3'(COLUMN + COLUMNS * seed_address[5:3]) == seed_address[2:0]);
  assign seed_magnitude = seed_diagonal ? seed_mantissa : 15'd0;
  assign m_magnitude[0] = m_next[0][15] ? 15'(-m_next[0]) : m_next[0][14:0];
  assign m_magnitude[1] = m_next[1][15] ? 15'(-m_next[1]) : m_next[1][14:0];
  assign entry_i        = 3'(COLUMN + COLUMNS * entry_row[7]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      result_valid  <= 1'b0;
      result_mirror <= 1'b0;
    end else begin
      result_valid  <= entry_valid[7] | seed_write;
      result_mirror <= entry_valid[7] & ~entry_diagonal[7];
    end
  end

  chest_clock_gate u_gate_result (
    .clock       (clock),
    .enable      (entry_valid[7] | seed_write),
    .scan_en     (scan_en),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (seed_write) begin
      result_magnitude <= seed_magnitude;
      result           <= seed_diagonal ? {17'd0, seed_mantissa} : 32'd0;
      result_address   <= {2'b00, seed_address};
      mirror_address   <= 8'd0;
      mirror_target    <= 1'b0;
    end else begin
      result_magnitude <= (m_magnitude[0] > m_magnitude[1]) ? m_magnitude[0] : m_magnitude[1];
      result           <= {m_next[1], m_next[0]};
      result_address   <= {2'b00, entry_row[7], entry_j[7]};
      mirror_address   <= (COLUMNS == 2) ? {3'b000, entry_j[7][2:1], entry_i} : {2'b00, entry_j[7], entry_i};
      mirror_target    <= (COLUMNS == 2) ? entry_j[7][0] : 1'b0;
    end
  end

  // CONJUGATE REGISTER
  logic conjugate_clock;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      conjugate_valid <= 1'b0;
    end else begin
      conjugate_valid <= result_valid & result_mirror;
    end
  end

  chest_clock_gate u_gate_conjugate (
    .clock       (clock),
    .enable      (result_valid & result_mirror),
    .scan_en     (scan_en),
    .gated_clock (conjugate_clock)
  );

  always_ff @(posedge conjugate_clock) begin
    conjugate_data    <= {16'(-signed'(result[31:16])), result[15:0]};
    conjugate_address <= mirror_address;
    conjugate_target  <= mirror_target;
  end

  // WRITE PORT
  // The schedule never lets two of these sources meet on one memory in one cycle.
  logic hold_valid;

  assign hold_valid = conjugate_valid & (conjugate_target == 1'(COLUMN));

  always_comb begin
    write         = result_valid | hold_valid | cross_valid;
    write_address = cross_address;
    write_data    = cross_data;
    if (result_valid) begin
      write_address = result_address;
      write_data    = result;
    end else if (hold_valid) begin
      write_address = conjugate_address;
      write_data    = conjugate_data;
    end
  end

  // LARGEST MANTISSA
  logic maxm_clock;

  chest_clock_gate u_gate_maxm (
    .clock       (clock),
    .enable      ((clear | result_valid) & !held),
    .scan_en     (scan_en),
    .gated_clock (maxm_clock)
  );

  always_ff @(posedge maxm_clock) begin
    if (clear) begin
      maxm <= 15'd0;
    end else if (result_magnitude > maxm) begin
      maxm <= result_magnitude;
    end
  end

  // SATURATION MARK
  // The imaginary part of T is dropped on the diagonal, so its saturation marks nothing.
  logic t_marks;
  logic tap_marks;

  assign t_marks   = entry_valid[3] & (t_saturates[0] | (~entry_diagonal[3] & t_saturates[1]));
  assign tap_marks = tap_valid[3] & (tap_saturates[0] | tap_saturates[1]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      saturated <= 1'b0;
    end else if (clear) begin
      saturated <= 1'b0;
    end else if (t_marks | tap_marks | (entry_valid[7] & m_saturates)) begin
      saturated <= 1'b1;
    end
  end

endmodule
