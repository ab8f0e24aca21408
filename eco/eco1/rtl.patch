diff --git a/rtl/top/ahb_target.sv b/rtl/top/ahb_target.sv
index 34fb8a3..ccdeeb1 100644
--- a/rtl/top/ahb_target.sv
+++ b/rtl/top/ahb_target.sv
@@ -33,13 +33,14 @@ module ahb_target
   output logic [7:0]     coef_index,
   output logic [1:0]     coef_group,
   output logic [9:0]     capture_address,
+  output logic           read_pair,
   input  logic           read_idle,
   input  logic           read_done,
   input  logic [31:0]    read_data,
   input  logic           read_error
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4543_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4543_0101;
 
   // Register indices in the first 32 bytes
   localparam logic [2:0] INDEX_ID           = 3'd0;
@@ -68,6 +69,7 @@ module ahb_target
   // Address decode
   logic       low_block;
   logic       group_block;
+  logic       count_block;
   logic       access_valid;
   logic [2:0] low_index;
   logic [1:0] group_index;
@@ -85,25 +87,32 @@ module ahb_target
   assign group_register    = address[3:2];
   assign low_block         = (address[11:5] == 7'd0);
   assign group_block       = (address[11:6] == 6'd1) & (group_register != 2'd3);
-  assign access_valid      = (low_block | group_block) & (address[1:0] == 2'd0) & (size == 3'b010);
+  assign count_block       = (address[11:3] == 9'd4);
+  assign access_valid      = (low_block | group_block | count_block) & (address[1:0] == 2'd0) & (size == 3'b010);
   assign copied            = group_block | (low_block & (low_index == INDEX_CONTROL));
-  assign link_backed       = low_block & (
+  assign link_backed       = count_block | (low_block & (
                                (low_index == INDEX_LINK_STATUS) |
                                (low_index == INDEX_COEF_VALUE) |
-                               (low_index == INDEX_CAPTURE_DATA));
+                               (low_index == INDEX_CAPTURE_DATA)));
   assign capture_data_read = low_index == INDEX_CAPTURE_DATA;
   assign address_phase     = ahb_hsel & ahb_htrans[1] & ahb_hready;
   assign write_waits       = copied & link_ready & copy_in_flight;
 
   // Read kind of the link-backed register being read
   always_comb begin
-    case (low_index)
-      INDEX_COEF_VALUE:   read_kind = READ_COEF;
-      INDEX_CAPTURE_DATA: read_kind = READ_CAPTURE;
-      default:            read_kind = READ_STATUS;
-    endcase
+    if (count_block) begin
+      read_kind = READ_COUNT;
+    end else begin
+      case (low_index)
+        INDEX_COEF_VALUE:   read_kind = READ_COEF;
+        INDEX_CAPTURE_DATA: read_kind = READ_CAPTURE;
+        default:            read_kind = READ_STATUS;
+      endcase
+    end
   end
 
+  assign read_pair = address[2];
+
   assign read_start = (state == AHB_LINK_START) & link_ready & !copy_pending & read_idle;
   assign copy_write = register_write & copied;
 
diff --git a/rtl/top/canceller.sv b/rtl/top/canceller.sv
index 24b5220..a67bee4 100644
--- a/rtl/top/canceller.sv
+++ b/rtl/top/canceller.sv
@@ -75,6 +75,7 @@ module canceller
   logic [7:0]     read_coef_index;
   logic [1:0]     read_coef_group;
   logic [9:0]     read_capture_address;
+  logic           read_pair;
   logic           read_idle;
   logic           read_done;
   logic [31:0]    read_data;
@@ -104,6 +105,7 @@ module canceller
     .coef_index        (read_coef_index),
     .coef_group        (read_coef_group),
     .capture_address   (read_capture_address),
+    .read_pair         (read_pair),
     .read_idle         (read_idle),
     .read_done         (read_done),
     .read_data         (read_data),
@@ -139,6 +141,8 @@ module canceller
   logic [8:0]       capture_next_entry;
   logic             trained;
   logic [3:0]       locked;
+  logic [1:0]       count_clear;
+  logic [3:0][15:0] error_count;
   logic [3:0][1:0]  deskew_delay;
 
   assign link_status = {
@@ -161,6 +165,7 @@ module canceller
     .read_coef_index      (read_coef_index),
     .read_coef_group      (read_coef_group),
     .read_capture_address (read_capture_address),
+    .read_pair            (read_pair),
     .read_idle            (read_idle),
     .read_done            (read_done),
     .read_data            (read_data),
@@ -174,7 +179,9 @@ module canceller
     .capture_busy         (capture_busy),
     .capture_read         (capture_read),
     .capture_read_entry   (capture_read_entry),
-    .capture_read_data    (capture_read_data)
+    .capture_read_data    (capture_read_data),
+    .error_count          (error_count),
+    .count_clear          (count_clear)
   );
 
   // Transmit path
@@ -209,7 +216,9 @@ module canceller
     .die_role        (config_link.control.die_role),
     .prbs_word       (prbs_word),
     .group_word      (group_word),
-    .locked          (locked)
+    .locked          (locked),
+    .count_clear     (count_clear),
+    .error_count     (error_count)
   );
 
   // Receive path
diff --git a/rtl/top/canceller_pkg.sv b/rtl/top/canceller_pkg.sv
index 25ee245..8323b1e 100644
--- a/rtl/top/canceller_pkg.sv
+++ b/rtl/top/canceller_pkg.sv
@@ -78,5 +78,6 @@ package canceller_pkg;
   localparam logic [1:0] READ_STATUS  = 2'd0;
   localparam logic [1:0] READ_COEF    = 2'd1;
   localparam logic [1:0] READ_CAPTURE = 2'd2;
+  localparam logic [1:0] READ_COUNT   = 2'd3;
 
 endpackage
diff --git a/rtl/top/prbs_checker.sv b/rtl/top/prbs_checker.sv
index d25eb32..d06d0f4 100644
--- a/rtl/top/prbs_checker.sv
+++ b/rtl/top/prbs_checker.sv
@@ -3,14 +3,19 @@
 // bits before it. The checker locks after 64 error-free cycles in a row and
 // unlocks once 4 of the last 64 cycles had an error. An all-zero stream
 // satisfies every recurrence, so 23 zeros in a row also count as an error;
-// neither PRBS sends more than 22.
+// neither PRBS sends more than 22. The error count holds the cycles with an
+// error while count_enable is set; only the link reset and a clearing read
+// change it otherwise, so it holds while training is off.
 module prbs_checker (
   input  logic        link_clk,
   input  logic        link_rst_sync_n,
   input  logic        enable,
   input  logic        use_prbs23,
   input  logic [11:0] word,
-  output logic        locked
+  output logic        locked,
+  input  logic        count_enable,
+  input  logic        count_clear,
+  output logic [15:0] error_count
 );
 
   logic [22:0] history;
@@ -63,4 +68,15 @@ module prbs_checker (
     end
   end
 
+  // An error in the clearing cycle starts the next count
+  always_ff @(posedge link_clk) begin
+    if (!link_rst_sync_n) begin
+      error_count <= 16'd0;
+    end else if (count_clear) begin
+      error_count <= {15'd0, count_enable & error};
+    end else if (count_enable & error & (error_count != 16'hFFFF)) begin
+      error_count <= error_count + 16'd1;
+    end
+  end
+
 endmodule
diff --git a/rtl/top/readback_crossing.sv b/rtl/top/readback_crossing.sv
index 3ef6f99..0c2d2c1 100644
--- a/rtl/top/readback_crossing.sv
+++ b/rtl/top/readback_crossing.sv
@@ -1,4 +1,5 @@
-// Link-backed reads of LINK_STATUS, COEF_VALUE and CAPTURE_DATA.
+// Link-backed reads of LINK_STATUS, COEF_VALUE, CAPTURE_DATA and the error
+// counts.
 // The fabric raises a request with the read kind and holds the index
 // registers stable. The link side performs the read, holds the result and
 // raises the acknowledge, and both sides then return to zero. A coefficient
@@ -14,6 +15,7 @@ module readback_crossing
   input  logic [7:0]         read_coef_index,
   input  logic [1:0]         read_coef_group,
   input  logic [9:0]         read_capture_address,
+  input  logic               read_pair,
   output logic               read_idle,
   output logic               read_done,
   output logic [31:0]        read_data,
@@ -28,11 +30,14 @@ module readback_crossing
   input  logic               capture_busy,
   output logic               capture_read,
   output logic [8:0]         capture_read_entry,
-  input  logic [63:0]        capture_read_data
+  input  logic [63:0]        capture_read_data,
+  input  logic [3:0][15:0]   error_count,
+  output logic [1:0]         count_clear
 );
 
   logic       read_request;
   logic [1:0] request_kind;
+  logic       request_pair;
   logic       read_acknowledge;
 
   // Fabric side
@@ -52,19 +57,27 @@ module readback_crossing
   always_ff @(posedge fabric_clk) begin
     if (!fabric_rst_sync_n) begin
       read_request <= 1'b0;
-      request_kind <= READ_STATUS;
     end else begin
       if (!link_ready) begin
         read_request <= 1'b0;
       end else if (read_start) begin
         read_request <= 1'b1;
-        request_kind <= read_kind;
       end else if (acknowledge_synced) begin
         read_request <= 1'b0;
       end
     end
   end
 
+  // The kind and the pair select have no reset. A fabric reset that clears a
+  // request after the link side may have seen it must not change what the
+  // link side reads and clears.
+  always_ff @(posedge fabric_clk) begin
+    if (link_ready & read_start) begin
+      request_kind <= read_kind;
+      request_pair <= read_pair;
+    end
+  end
+
   // Link side
   typedef enum logic [1:0] {
     LINK_IDLE,
@@ -98,6 +111,8 @@ module readback_crossing
   assign capture_refused = start & (request_kind == READ_CAPTURE) & capture_busy;
   assign capture_read    = start & (request_kind == READ_CAPTURE) & !capture_busy;
   assign capture_read_entry = read_capture_address[9:1];
+  assign count_clear[0]     = start & (request_kind == READ_COUNT) & !request_pair;
+  assign count_clear[1]     = start & (request_kind == READ_COUNT) & request_pair;
 
   // coef_value leaves the partition two cycles after coef_index and is
   // registered here on arrival, so the result is taken four cycles on.
@@ -165,6 +180,9 @@ module readback_crossing
     if (start & (request_kind == READ_STATUS)) begin
       read_data  <= link_status;
       read_error <= 1'b0;
+    end else if (start & (request_kind == READ_COUNT)) begin
+      read_data  <= request_pair ? {error_count[3], error_count[2]} : {error_count[1], error_count[0]};
+      read_error <= 1'b0;
     end else if (capture_refused) begin
       read_data  <= 32'd0;
       read_error <= 1'b1;
diff --git a/rtl/top/training_prbs.sv b/rtl/top/training_prbs.sv
index 0d5789a..4562279 100644
--- a/rtl/top/training_prbs.sv
+++ b/rtl/top/training_prbs.sv
@@ -9,15 +9,21 @@ module training_prbs (
   input  logic             die_role,
   output logic [47:0]      prbs_word,
   input  logic [3:0][11:0] group_word,
-  output logic [3:0]       locked
+  output logic [3:0]       locked,
+  input  logic [1:0]       count_clear,
+  output logic [3:0][15:0] error_count
 );
 
   logic       train_last;
   logic       restart;
   logic [4:0] start_count;
+  logic       count_enable;
 
   assign restart = train_en & !train_last;
 
+  // The checkers' history is complete from the third cycle of training
+  assign count_enable = train_en & !restart & (start_count != 5'd0);
+
   always_ff @(posedge link_clk) begin
     if (!link_rst_sync_n) begin
       train_last  <= 1'b0;
@@ -56,7 +62,10 @@ module training_prbs (
       .enable          (train_en),
       .use_prbs23      (!die_role),
       .word            (group_word[group]),
-      .locked          (locked[group])
+      .locked          (locked[group]),
+      .count_enable    (count_enable),
+      .count_clear     (count_clear[group / 2]),
+      .error_count     (error_count[group])
     );
   end
 
