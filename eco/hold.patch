diff --git a/rtl/chest_column.sv b/rtl/chest_column.sv
index 6d48f2b..7cccadf 100644
--- a/rtl/chest_column.sv
+++ b/rtl/chest_column.sv
@@ -40,6 +40,7 @@ module chest_column #(
 
   // SEEDING AND STATUS
   input  logic                       clear,
+  input  logic                       held,           // updates write nothing
   input  logic                       seed_write,
   input  logic [5:0]                 seed_address,
   input  logic [14:0]                seed_mantissa,
@@ -105,7 +106,7 @@ module chest_column #(
       .read          (read_valid & read_odd),
       .read_address  (memory_read_address),
       .read_data     (odd_data),
-      .write         (write & write_odd),
+      .write         (write & write_odd & !held),
       .write_address (memory_write_address),
       .write_data    (write_data)
     );
@@ -122,7 +123,7 @@ module chest_column #(
     .read          (read_valid & ~read_odd),
     .read_address  (memory_read_address),
     .read_data     (read_data),
-    .write         (write & ~write_odd),
+    .write         (write & ~write_odd & !held),
     .write_address (memory_write_address),
     .write_data    (write_data)
   );
@@ -597,7 +598,7 @@ module chest_column #(
     if (!reset_n) begin
       tap_valid <= '0;
     end else begin
-      tap_valid <= {tap_valid[2], multiplied_tap};
+      tap_valid <= {tap_valid[2], multiplied_tap & !held};
     end
   end
 
@@ -878,7 +879,7 @@ module chest_column #(
 
   chest_clock_gate u_gate_maxm (
     .clock       (clock),
-    .enable      (clear | result_valid),
+    .enable      ((clear | result_valid) & !held),
     .scan_en     (scan_en),
     .gated_clock (maxm_clock)
   );
diff --git a/rtl/chest_lane.sv b/rtl/chest_lane.sv
index 5f8a3ff..38b4492 100644
--- a/rtl/chest_lane.sv
+++ b/rtl/chest_lane.sv
@@ -20,6 +20,7 @@ module chest_lane #(
 
   // UPDATE
   input  logic         update_begin,
+  input  logic         held,
   input  logic         regressor_valid,
   input  logic [2:0]   regressor_index,
   input  logic [31:0]  regressor_data,
@@ -135,7 +136,7 @@ module chest_lane #(
 
   // NORMALIZATION
   // s is set in the first two steps of an update from the largest mantissa that the last one wrote, first
-  // its length, then the shift and EXPN.
+  // its length, then the shift and EXPN. A held update keeps EXPN.
   logic [14:0]       maxm;
   logic [3:0]        maxm_bits;
   logic              bits_clock;
@@ -180,7 +181,7 @@ module chest_lane #(
     if (!reset_n) begin
       normalize_second <= 1'b0;
     end else begin
-      normalize_second <= normalize_start;
+      normalize_second <= normalize_start & !held;
     end
   end
 
@@ -528,6 +529,7 @@ module chest_lane #(
       .tap_big           (tap_big),
       .tap_shift         (tap_shift),
       .clear             (clear),
+      .held              (held),
       .seed_write        (seed_write),
       .seed_address      (seed_address),
       .seed_mantissa     (diag_mantissa),
diff --git a/rtl/chest_regs.sv b/rtl/chest_regs.sv
index e312bbf..b8c422f 100644
--- a/rtl/chest_regs.sv
+++ b/rtl/chest_regs.sv
@@ -25,6 +25,7 @@ module chest_regs (
   output logic [15:0] config_lambda,
   output logic [14:0] config_diag_mantissa,
   output logic [7:0]  config_diag_exponent,
+  output logic [3:0]  config_hold,
   output logic        config_ready,
   output logic        stats_clear,
   input  logic [31:0] count0,
@@ -44,6 +45,7 @@ module chest_regs (
   localparam logic [9:0]  ADDRESS_LANE1      = 10'd9;
   localparam logic [9:0]  ADDRESS_LANE2      = 10'd10;
   localparam logic [9:0]  ADDRESS_LANE3      = 10'd11;
+  localparam logic [9:0]  ADDRESS_HOLD       = 10'd12;
 
   localparam logic [31:0] IDENTIFIER          = 32'h43485354;
   localparam logic [15:0] LAMBDA_RESET        = 16'h7D71;
@@ -52,8 +54,8 @@ module chest_regs (
   localparam logic [14:0] DIAG_MANTISSA_RESET = 15'h4000;
   localparam logic [7:0]  DIAG_EXPONENT_RESET = 8'h00;
 
-  // Configuration bundle: {clear sequence, exponent, mantissa, lambda}
-  localparam int CONFIG_WIDTH = 40;
+  // Configuration bundle: {hold, clear sequence, exponent, mantissa, lambda}
+  localparam int CONFIG_WIDTH = 44;
 
   // Status bundle: {changes, config_ready, lane_status, count1, count0}
   localparam int STATUS_WIDTH = 171;
@@ -98,6 +100,7 @@ module chest_regs (
   logic       write_status;
   logic       write_irq_enable;
   logic       write_clear;
+  logic       write_hold;
 
   assign transfer = hsel & hready & htrans[1];
   assign read_transfer = transfer & !hwrite;
@@ -110,12 +113,14 @@ module chest_regs (
       write_status <= 1'b0;
       write_irq_enable <= 1'b0;
       write_clear <= 1'b0;
+      write_hold <= 1'b0;
     end else begin
       write_lambda <= transfer & hwrite & (word_address == ADDRESS_LAMBDA);
       write_diag <= transfer & hwrite & (word_address == ADDRESS_DIAG);
       write_status <= transfer & hwrite & (word_address == ADDRESS_STATUS);
       write_irq_enable <= transfer & hwrite & (word_address == ADDRESS_IRQ_ENABLE);
       write_clear <= transfer & hwrite & (word_address == ADDRESS_CLEAR);
+      write_hold <= transfer & hwrite & (word_address == ADDRESS_HOLD);
     end
   end
 
@@ -206,9 +211,31 @@ module chest_regs (
 
   assign irq_enable_next = write_irq_enable ? hwdata[10:0] : irq_enable;
 
+  // HOLD
+  logic       hold_clock;
+  logic [3:0] hold;
+  logic [3:0] hold_next;
+
+  chest_clock_gate u_hold_gate (
+    .clock       (fab_clk),
+    .enable      (write_hold),
+    .scan_en     (scan_en),
+    .gated_clock (hold_clock)
+  );
+
+  always_ff @(posedge hold_clock or negedge fab_rst_n) begin
+    if (!fab_rst_n) begin
+      hold <= 4'b0;
+    end else begin
+      hold <= hwdata[3:0];
+    end
+  end
+
+  assign hold_next = write_hold ? hwdata[3:0] : hold;
+
   // CONFIGURATION SENDER
   // The whole bundle is sent after the fabric reset, after the core reset and
-  // after every write to LAMBDA, DIAG or CLEAR. Writes made while a transfer
+  // after every write to LAMBDA, DIAG, HOLD or CLEAR. Writes made while a transfer
   // is under way are merged into the next one, so several CLEAR writes in that
   // time give a single clear in the core.
   logic                    clear_write;
@@ -221,7 +248,7 @@ module chest_regs (
 
   assign clear_write = write_clear & hwdata[0];
   assign clear_sequence_next = clear_sequence ^ clear_requested;
-  assign config_word = {clear_sequence_next, diag_exponent, diag_mantissa, lambda};
+  assign config_word = {hold, clear_sequence_next, diag_exponent, diag_mantissa, lambda};
 
   always_ff @(posedge fab_clk or negedge fab_rst_n) begin
     if (!fab_rst_n) begin
@@ -229,7 +256,7 @@ module chest_regs (
       clear_requested <= 1'b0;
       clear_sequence <= 1'b0;
     end else begin
-      config_pending <= write_lambda | write_diag | clear_write | core_reset_seen | (config_pending & !config_start);
+      config_pending <= write_lambda | write_diag | write_hold | clear_write | core_reset_seen | (config_pending & !config_start);
       clear_requested <= clear_write | (clear_requested & !config_start);
       if (config_start) begin
         clear_sequence <= clear_sequence_next;
@@ -348,6 +375,7 @@ module chest_regs (
       ADDRESS_LANE1:      read_data = {8'b0, status_copy[111:88]};
       ADDRESS_LANE2:      read_data = {8'b0, status_copy[135:112]};
       ADDRESS_LANE3:      read_data = {8'b0, status_copy[159:136]};
+      ADDRESS_HOLD:       read_data = {28'b0, hold_next};
       default:            read_data = 32'b0;
     endcase
   end
@@ -423,6 +451,7 @@ module chest_regs (
     config_lambda <= config_bundle[15:0];
     config_diag_mantissa <= config_bundle[30:16];
     config_diag_exponent <= config_bundle[38:31];
+    config_hold <= config_bundle[43:40];
   end
 
   // CLEAR SEQUENCE
diff --git a/rtl/chest_sched.sv b/rtl/chest_sched.sv
index b2d488e..0697837 100644
--- a/rtl/chest_sched.sv
+++ b/rtl/chest_sched.sv
@@ -34,6 +34,8 @@ module chest_sched #(
   input  logic [1:0][7:0]  update_cycles,
   input  logic [1:0]       update_saturated,
   output logic             snapshot_take,
+  input  logic [1:0]       config_hold,
+  output logic [1:0]       lane_held,
 
   // REGRESSOR
   output logic [1:0]       launch,
@@ -475,6 +477,19 @@ module chest_sched #(
     protect_address <= first_symbol[head] ? symbol_reference[head] : symbol_reference[head] - HISTORY;
   end
 
+  // LANE HOLD
+  // Each lane takes its HOLD bit when the updates of a symbol start and keeps it
+  // until the next symbol or seeding, which always runs unheld.
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      lane_held <= 2'b0;
+    end else if (symbol_start) begin
+      lane_held <= config_hold;
+    end else if (seed_go) begin
+      lane_held <= 2'b0;
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // COUNTS
   // ---------------------------------------------------------------------------
@@ -617,9 +632,10 @@ module chest_sched #(
       end
     end
 
-    assign fewest_load      = stats_clear | (snapshot_take & counting & ({4'd0, updates_total} < fewest));
-    assign longest_load     = stats_clear | (done[lane] & counting & (cycles[lane] > longest));
-    assign saturations_load = done[lane] & saturated[lane];
+    // A held symbol is left out of the statistics.
+    assign fewest_load      = stats_clear | (snapshot_take & counting & !lane_held[lane] & ({4'd0, updates_total} < fewest));
+    assign longest_load     = stats_clear | (done[lane] & counting & !lane_held[lane] & (cycles[lane] > longest));
+    assign saturations_load = done[lane] & saturated[lane] & !lane_held[lane];
 
     chest_clock_gate u_fewest_gate (
       .clock       (clock),
diff --git a/rtl/chirk_chest.sv b/rtl/chirk_chest.sv
index a316c4e..d2e06ad 100644
--- a/rtl/chirk_chest.sv
+++ b/rtl/chirk_chest.sv
@@ -72,6 +72,7 @@ module chirk_chest #(
   logic [15:0]       config_lambda;
   logic [14:0]       config_diag_mantissa;
   logic [7:0]        config_diag_exponent;
+  logic [3:0]        config_hold;
   logic              config_ready;
   logic              stats_clear;
   logic [1:0][31:0]  count;
@@ -99,6 +100,7 @@ module chirk_chest #(
     .config_lambda        (config_lambda),
     .config_diag_mantissa (config_diag_mantissa),
     .config_diag_exponent (config_diag_exponent),
+    .config_hold          (config_hold),
     .config_ready         (config_ready),
     .stats_clear          (stats_clear),
     .count0               (count[0]),
@@ -156,6 +158,7 @@ module chirk_chest #(
   logic [3:0][7:0]   update_cycles;
   logic [3:0]        update_saturated;
   logic [3:0]        snapshot_take;
+  logic [3:0]        lane_held;
   logic [3:0][303:0] snapshot;
 
   // ---------------------------------------------------------------------------
@@ -357,6 +360,8 @@ module chirk_chest #(
       .update_cycles          (update_cycles[2 * channel +: 2]),
       .update_saturated       (update_saturated[2 * channel +: 2]),
       .snapshot_take          (channel_snapshot_take),
+      .config_hold            (config_hold[2 * channel +: 2]),
+      .lane_held              (lane_held[2 * channel +: 2]),
       .launch                 (launch),
       .slot_reference_address (slot_reference_address),
       .slot_sample_address    (slot_sample_address),
@@ -471,6 +476,7 @@ module chirk_chest #(
       .idle               (lane_idle[lane]),
       .tap_delays         (tap_delays[lane]),
       .update_begin       (update_begin[lane]),
+      .held               (lane_held[lane]),
       .regressor_valid    (regressor_valid[lane]),
       .regressor_index    (regressor_index[lane]),
       .regressor_data     (regressor_data[lane]),
