diff -u a/rtl/mxu_top.sv b/rtl/mxu_top.sv
--- a/rtl/mxu_top.sv
+++ b/rtl/mxu_top.sv
@@ -100,6 +100,7 @@
   logic        row_long;
   logic        group_short;
   logic        row_done;
+  logic        nonfinite_taken;
   logic [1:0]  loaded;
   logic        compute_buffer;
   logic        load_buffer;
@@ -141,6 +142,7 @@
     .row_long       (row_long),
     .group_short    (group_short),
     .row_done       (row_done),
+    .nonfinite_taken (nonfinite_taken),
     .loaded         (loaded),
     .compute_buffer (compute_buffer),
     .load_buffer    (load_buffer),
@@ -492,7 +494,8 @@
     .head_data  (head_data),
     .head_last  (head_last),
     .pop        (result_pop),
-    .row_done   (row_done)
+    .row_done   (row_done),
+    .nonfinite_taken (nonfinite_taken)
   );
 
   // SOUTH CHANNEL
diff -u a/rtl/top_registers.sv b/rtl/top_registers.sv
--- a/rtl/top_registers.sv
+++ b/rtl/top_registers.sv
@@ -13,13 +13,14 @@
   input  logic        row_long,
   input  logic        group_short,
   input  logic        row_done,
+  input  logic        nonfinite_taken,
   input  logic [1:0]  loaded,
   input  logic        compute_buffer,
   input  logic        load_buffer,
   output logic [3:0]  config_value
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4D58_5501;
+  localparam logic [31:0] IDENTITY = 32'h4D58_5502;
 
   // HANDSHAKE
   // The handshake runs through a core reset, so an access made before the
@@ -52,20 +53,25 @@
   logic        write_access;
   logic [3:0]  status_clear;
   logic [3:0]  status_set;
+  logic        nonfinite;
+  logic        nonfinite_clear;
 
   assign write_access = access & word_write;
   assign status_clear = (write_access && word_address == 4'h1) ? word_data[3:0] : 4'h0;
   assign status_set = {group_short, row_long, wt_missing, wt_early};
+  assign nonfinite_clear = write_access && word_address == 4'h1 && word_data[8];
 
   // An event in the same cycle as a write that clears its bit stays set.
   always_ff @(posedge clk) begin
     if (reset) begin
       config_value <= '0;
       sticky <= '0;
+      nonfinite <= 1'b0;
       rows <= '0;
       scratch <= '0;
     end else begin
       sticky <= (sticky & ~status_clear) | status_set;
+      nonfinite <= (nonfinite & ~nonfinite_clear) | nonfinite_taken;
       rows <= rows + {31'd0, row_done};
       if (write_access && word_address == 4'h0) begin
         config_value <= word_data[3:0];
@@ -82,7 +88,7 @@
   always_comb begin
     case (word_address)
       4'h0: register_value = {28'd0, config_value};
-      4'h1: register_value = {24'd0, load_buffer, compute_buffer, loaded, sticky};
+      4'h1: register_value = {23'd0, nonfinite, load_buffer, compute_buffer, loaded, sticky};
       4'h2: register_value = rows;
       4'h3: register_value = IDENTITY;
       4'h4: register_value = scratch;
diff -u a/rtl/top_result_port.sv b/rtl/top_result_port.sv
--- a/rtl/top_result_port.sv
+++ b/rtl/top_result_port.sv
@@ -11,7 +11,8 @@
   input  logic [63:0] head_data,
   input  logic        head_last,
   output logic        pop,
-  output logic        row_done             // a row's last result beat was taken at the last edge
+  output logic        row_done,            // a row's last result beat was taken at the last edge
+  output logic        nonfinite_taken      // the beat taken at the last edge holds an infinity or a NaN
 );
 
   // ADVANCE
@@ -73,4 +74,15 @@
 
   assign row_done = offered & offered_last & ready_seen;
 
+  // NON-FINITE BEATS
+  // Formed from the port register, as the row count is, so that res_ready
+  // keeps its two loads.
+  logic held_nonfinite;
+
+  always_ff @(posedge clk) begin
+    held_nonfinite <= (&res_data[62:55]) | (&res_data[30:23]);
+  end
+
+  assign nonfinite_taken = offered & ready_seen & held_nonfinite;
+
 endmodule
