diff -ruN a/rtl/tsu.sv b/rtl/tsu.sv
--- a/rtl/tsu.sv
+++ b/rtl/tsu.sv
@@ -81,6 +81,10 @@
   logic [3:0]            p1_uncorrectable;
   logic [2:0]            p1_window_drops;
   logic                  p1_phase_drop;
+  logic [HOT_TABLES:0]   p0_uncorrectable_tables;
+  logic [HOT_TABLES:0]   p1_uncorrectable_tables;
+  logic [HOT_TABLES:0]   p0_uncorrectable_clear;
+  logic [HOT_TABLES:0]   p1_uncorrectable_clear;
 
   tsu_control #(
     .HOT_TABLES (HOT_TABLES)
@@ -126,7 +130,11 @@
     .p1_corrected       (p1_corrected),
     .p1_uncorrectable   (p1_uncorrectable),
     .p1_window_drops    (p1_window_drops),
-    .p1_phase_drop      (p1_phase_drop)
+    .p1_phase_drop      (p1_phase_drop),
+    .p0_uncorrectable_tables (p0_uncorrectable_tables),
+    .p1_uncorrectable_tables (p1_uncorrectable_tables),
+    .p0_uncorrectable_clear  (p0_uncorrectable_clear),
+    .p1_uncorrectable_clear  (p1_uncorrectable_clear)
   );
 
   // Ingress
@@ -264,7 +272,9 @@
     .rsp_cold_data      (p0_rsp_cold_data),
     .rsp_cold_error     (p0_rsp_cold_error),
     .corrected          (p0_corrected),
-    .uncorrectable      (p0_uncorrectable)
+    .uncorrectable      (p0_uncorrectable),
+    .uncorrectable_clear  (p0_uncorrectable_clear),
+    .uncorrectable_tables (p0_uncorrectable_tables)
   );
 
   tsu_result_stage #(
@@ -288,7 +298,9 @@
     .rsp_cold_data      (p1_rsp_cold_data),
     .rsp_cold_error     (p1_rsp_cold_error),
     .corrected          (p1_corrected),
-    .uncorrectable      (p1_uncorrectable)
+    .uncorrectable      (p1_uncorrectable),
+    .uncorrectable_clear  (p1_uncorrectable_clear),
+    .uncorrectable_tables (p1_uncorrectable_tables)
   );
 
   assign scan_out = '0;
diff -ruN a/rtl/tsu_ahb_slave.sv b/rtl/tsu_ahb_slave.sv
--- a/rtl/tsu_ahb_slave.sv
+++ b/rtl/tsu_ahb_slave.sv
@@ -102,6 +102,7 @@
       5'd16, 5'd17:                bus_remote = bus_mapped;
       5'd20, 5'd21, 5'd22, 5'd23:  bus_remote = bus_mapped;
       5'd24, 5'd25, 5'd26, 5'd27:  bus_remote = bus_mapped;
+      5'd28, 5'd29:                bus_remote = bus_mapped;
       default:                     bus_remote = 1'b0;
     endcase
   end
diff -ruN a/rtl/tsu_control.sv b/rtl/tsu_control.sv
--- a/rtl/tsu_control.sv
+++ b/rtl/tsu_control.sv
@@ -48,7 +48,11 @@
   input  logic [3:0]            p1_corrected,
   input  logic [3:0]            p1_uncorrectable,
   input  logic [2:0]            p1_window_drops,
-  input  logic                  p1_phase_drop
+  input  logic                  p1_phase_drop,
+  input  logic [HOT_TABLES:0]   p0_uncorrectable_tables,
+  input  logic [HOT_TABLES:0]   p1_uncorrectable_tables,
+  output logic [HOT_TABLES:0]   p0_uncorrectable_clear,
+  output logic [HOT_TABLES:0]   p1_uncorrectable_clear
 );
 
   logic                  hclk_reset;
@@ -164,7 +168,11 @@
     .p1_corrected     (p1_corrected),
     .p1_uncorrectable (p1_uncorrectable),
     .p1_window_drops  (p1_window_drops),
-    .p1_phase_drop    (p1_phase_drop)
+    .p1_phase_drop    (p1_phase_drop),
+    .p0_uncorrectable_tables (p0_uncorrectable_tables),
+    .p1_uncorrectable_tables (p1_uncorrectable_tables),
+    .p0_uncorrectable_clear  (p0_uncorrectable_clear),
+    .p1_uncorrectable_clear  (p1_uncorrectable_clear)
   );
 
   tsu_updater #(
diff -ruN a/rtl/tsu_regs.sv b/rtl/tsu_regs.sv
--- a/rtl/tsu_regs.sv
+++ b/rtl/tsu_regs.sv
@@ -31,7 +31,11 @@
   input  logic [3:0]            p1_corrected,
   input  logic [3:0]            p1_uncorrectable,
   input  logic [2:0]            p1_window_drops,
-  input  logic                  p1_phase_drop
+  input  logic                  p1_phase_drop,
+  input  logic [HOT_TABLES:0]   p0_uncorrectable_tables,
+  input  logic [HOT_TABLES:0]   p1_uncorrectable_tables,
+  output logic [HOT_TABLES:0]   p0_uncorrectable_clear,
+  output logic [HOT_TABLES:0]   p1_uncorrectable_clear
 );
 
   localparam logic [4:0] WORD_CONTROL          = 5'd4;
@@ -53,6 +57,9 @@
   localparam logic [4:0] WORD_P0_UNCORRECTABLE = 5'd25;
   localparam logic [4:0] WORD_P1_CORRECTED     = 5'd26;
   localparam logic [4:0] WORD_P1_UNCORRECTABLE = 5'd27;
+  localparam logic [4:0] WORD_P0_UNCORRECTABLE_TABLES = 5'd28;
+  localparam logic [4:0] WORD_P1_UNCORRECTABLE_TABLES = 5'd29;
+  localparam int         COLD_FLAG             = 4;
 
   localparam logic [2:0] TARGET_COLD = 3'd4;
 
@@ -65,6 +72,9 @@
   logic [31:0] control_image;
   logic [31:0] active_image;
   logic [31:0] inject_image;
+  logic [31:0] p0_tables_image;
+  logic [31:0] p1_tables_image;
+  logic [31:0] tables_clear;
   logic [7:0]  counter_clear;
   logic [15:0] p0_window_count;
   logic [15:0] p1_window_count;
@@ -231,6 +241,24 @@
     .count     (p1_uncorrectable_count)
   );
 
+  // Uncorrectable-table flags
+  // The flags stand at each pipe's result stage. A write of 1 clears a flag
+  // there in the cycle after the access, and a counter write leaves them.
+  assign tables_clear = access_valid && access_write ? access_data : '0;
+
+  always_comb begin
+    p0_uncorrectable_clear = '0;
+    p1_uncorrectable_clear = '0;
+    if (access_address == WORD_P0_UNCORRECTABLE_TABLES) begin
+      p0_uncorrectable_clear[HOT_TABLES-1:0] = tables_clear[HOT_TABLES-1:0];
+      p0_uncorrectable_clear[HOT_TABLES]     = tables_clear[COLD_FLAG];
+    end
+    if (access_address == WORD_P1_UNCORRECTABLE_TABLES) begin
+      p1_uncorrectable_clear[HOT_TABLES-1:0] = tables_clear[HOT_TABLES-1:0];
+      p1_uncorrectable_clear[HOT_TABLES]     = tables_clear[COLD_FLAG];
+    end
+  end
+
   // Read mux
   always_comb begin
     control_image = '0;
@@ -248,6 +276,14 @@
       inject_image[8 * field +: 6] = inject_position[field];
       inject_image[8 * field + 6] = inject_enable[field];
     end
+
+    p0_tables_image = '0;
+    p0_tables_image[HOT_TABLES-1:0] = p0_uncorrectable_tables[HOT_TABLES-1:0];
+    p0_tables_image[COLD_FLAG] = p0_uncorrectable_tables[HOT_TABLES];
+
+    p1_tables_image = '0;
+    p1_tables_image[HOT_TABLES-1:0] = p1_uncorrectable_tables[HOT_TABLES-1:0];
+    p1_tables_image[COLD_FLAG] = p1_uncorrectable_tables[HOT_TABLES];
   end
 
   always_comb begin
@@ -270,6 +306,8 @@
       WORD_P0_UNCORRECTABLE: read_value = p0_uncorrectable_count;
       WORD_P1_CORRECTED:     read_value = p1_corrected_count;
       WORD_P1_UNCORRECTABLE: read_value = p1_uncorrectable_count;
+      WORD_P0_UNCORRECTABLE_TABLES: read_value = p0_tables_image;
+      WORD_P1_UNCORRECTABLE_TABLES: read_value = p1_tables_image;
       default:               read_value = '0;
     endcase
   end
diff -ruN a/rtl/tsu_result_stage.sv b/rtl/tsu_result_stage.sv
--- a/rtl/tsu_result_stage.sv
+++ b/rtl/tsu_result_stage.sv
@@ -2,7 +2,9 @@
 // half word, the table-live mask and the result registers at the pins. The
 // committed ECC enable and live bits travel down the pipe with the commit
 // token, so lookups from slot G onwards see the new values and earlier ones
-// the old. Error counts leave two cycles after their results.
+// the old. Error counts leave two cycles after their results. The
+// uncorrectable-table flags are set by the same half words as the count and
+// are cleared only by the register block's write of 1 and by reset.
 
 module tsu_result_stage #(
   parameter int HOT_TABLES = 4
@@ -30,7 +32,10 @@
   output logic                        rsp_cold_error,
 
   output logic [3:0]                  corrected,
-  output logic [3:0]                  uncorrectable
+  output logic [3:0]                  uncorrectable,
+
+  input  logic [HOT_TABLES:0]         uncorrectable_clear,
+  output logic [HOT_TABLES:0]         uncorrectable_tables
 );
 
   localparam int RESULTS  = HOT_TABLES + 1;
@@ -236,4 +241,20 @@
     end
   end
 
+  // Uncorrectable-table flags
+  // A set in the cycle of its clear wins, so that no error is lost. The flags
+  // have no enable, which keeps them on the ungated clock.
+  logic [RESULTS-1:0] table_uncorrectable;
+
+  for (genvar r = 0; r < RESULTS; r++) begin : g_table_flag
+    assign table_uncorrectable[r] = |s7_uncorrectable[r];
+  end
+
+  always_ff @(posedge clk) begin
+    if (clk_reset)
+      uncorrectable_tables <= '0;
+    else
+      uncorrectable_tables <= table_uncorrectable | (uncorrectable_tables & ~uncorrectable_clear);
+  end
+
 endmodule
