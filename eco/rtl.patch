diff --git a/rtl/imdc.sv b/rtl/imdc.sv
index 90357de..10add4c 100644
--- a/rtl/imdc.sv
+++ b/rtl/imdc.sv
@@ -56,6 +56,9 @@ module imdc #(
   logic                  clear_toggle;
   logic                  load_copy;
   logic                  clear_copy;
+  logic                  flags_toggle;
+  logic                  flags_copy;
+  logic [16:0]           flags_mask;
   logic [2:0]            cfg_count_log2;
   logic [6:0]            cfg_delay;
   logic [7:0]            cfg_term_en;
@@ -174,9 +177,12 @@ module imdc #(
     .term_acc       (term_acc),
     .load_copy      (load_copy),
     .clear_copy     (clear_copy),
+    .flags_copy     (flags_copy),
     .enable         (enable),
     .load_toggle    (load_toggle),
     .clear_toggle   (clear_toggle),
+    .flags_toggle   (flags_toggle),
+    .flags_mask     (flags_mask),
     .cfg_count_log2 (cfg_count_log2),
     .cfg_delay      (cfg_delay),
     .cfg_term_en    (cfg_term_en),
@@ -198,6 +204,8 @@ module imdc #(
     .enable              (enable),
     .load_toggle         (load_toggle),
     .clear_toggle        (clear_toggle),
+    .flags_toggle        (flags_toggle),
+    .flags_mask          (flags_mask),
     .cfg_count_log2      (cfg_count_log2),
     .cfg_delay           (cfg_delay),
     .cfg_term_en         (cfg_term_en),
@@ -206,6 +214,7 @@ module imdc #(
     .cfg_last            (cfg_last),
     .load_copy           (load_copy),
     .clear_copy          (clear_copy),
+    .flags_copy          (flags_copy),
     .discard             (discard),
     .pair_start          (pair_start),
     .abandon             (abandon),
diff --git a/rtl/imdc_axil_regfile.sv b/rtl/imdc_axil_regfile.sv
index fac7c46..0ec4f93 100644
--- a/rtl/imdc_axil_regfile.sv
+++ b/rtl/imdc_axil_regfile.sv
@@ -40,10 +40,13 @@ module imdc_axil_regfile #(
   input  logic [7:0][3:0][41:0] term_acc,
   input  logic                  load_copy,
   input  logic                  clear_copy,
+  input  logic                  flags_copy,
 
   output logic                  enable,
   output logic                  load_toggle,
   output logic                  clear_toggle,
+  output logic                  flags_toggle,
+  output logic [16:0]           flags_mask,
   output logic [2:0]            cfg_count_log2,
   output logic [6:0]            cfg_delay,
   output logic [7:0]            cfg_term_en,
@@ -60,6 +63,7 @@ module imdc_axil_regfile #(
 
   localparam logic [9:0]  ADDRESS_CTRL    = 10'h000;
   localparam logic [9:0]  ADDRESS_CMD     = 10'h001;
+  localparam logic [9:0]  ADDRESS_FLAGS   = 10'h003;
   localparam logic [9:0]  ADDRESS_COUNT   = 10'h004;
   localparam logic [9:0]  ADDRESS_DELAY   = 10'h005;
   localparam logic [9:0]  ADDRESS_TERM_EN = 10'h006;
@@ -81,6 +85,7 @@ module imdc_axil_regfile #(
   logic        commit;
   logic        load_command;
   logic        clear_command;
+  logic        flags_write;
 
   logic [2:0]      count_shadow;
   logic [6:0]      delay_shadow;
@@ -167,6 +172,8 @@ module imdc_axil_regfile #(
   assign commit        = command_write & write_data[0];
   assign load_command  = command_write & write_data[1];
   assign clear_command = command_write & write_data[2];
+  assign flags_write   = write_strobe & (write_address == ADDRESS_FLAGS);
+  assign flags_mask    = 17'(merge_bytes(32'd0, write_data, write_bytes));
 
   // An axil reset alone takes the core copies, so no command is issued. With
   // both domains in reset the toggles clear and the core copies follow them.
@@ -175,6 +182,7 @@ module imdc_axil_regfile #(
     if (reset) begin
       load_toggle  <= load_copy & ~core_in_reset;
       clear_toggle <= clear_copy & ~core_in_reset;
+      flags_toggle <= flags_copy & ~core_in_reset;
     end else begin
       if (load_command && !load_pending) begin
         load_toggle <= ~load_toggle;
@@ -182,6 +190,9 @@ module imdc_axil_regfile #(
       if (clear_command && !clear_pending) begin
         clear_toggle <= ~clear_toggle;
       end
+      if (flags_write) begin
+        flags_toggle <= ~flags_toggle;
+      end
     end
   end
 
diff --git a/rtl/imdc_control.sv b/rtl/imdc_control.sv
index d69edd8..1f868c9 100644
--- a/rtl/imdc_control.sv
+++ b/rtl/imdc_control.sv
@@ -10,6 +10,8 @@ module imdc_control (
   input  logic                  enable,
   input  logic                  load_toggle,
   input  logic                  clear_toggle,
+  input  logic                  flags_toggle,
+  input  logic [16:0]           flags_mask,
   input  logic [2:0]            cfg_count_log2,
   input  logic [6:0]            cfg_delay,
   input  logic [7:0]            cfg_term_en,
@@ -18,6 +20,7 @@ module imdc_control (
   input  logic [7:0][8:0]       cfg_last,
   output logic                  load_copy,
   output logic                  clear_copy,
+  output logic                  flags_copy,
 
   output logic                  discard,
   output logic                  pair_start,
@@ -86,6 +89,8 @@ module imdc_control (
 
   logic        load_pending;
   logic        clear_pending;
+  logic        flags_pending;
+  logic [16:0] flags_cleared;
   logic        settle_over;
   logic        apply_load;
   logic        last_pair;
@@ -318,8 +323,17 @@ module imdc_control (
   // Sticky flags
   // ==========================================================================
 
+  // A FLAGS write crosses as the commands do. Its mask comes straight from
+  // the register file's write data, which holds until the response is taken.
+  always_ff @(posedge clk) begin
+    flags_copy <= flags_toggle;
+  end
+
+  assign flags_pending = flags_toggle ^ flags_copy;
+  assign flags_cleared = flags_mask & {17{flags_pending}};
+
   // A flag raised in the cycle of a clear survives it.
-  assign flag_event = clear_pending | (|pr_zero) | (|coef_saturated) | avg_saturated;
+  assign flag_event = clear_pending | flags_pending | (|pr_zero) | (|coef_saturated) | avg_saturated;
 
   imdc_clock_gate u_flag_gate (
     .clk         (clk),
@@ -338,9 +352,9 @@ module imdc_control (
       flag_coef_saturated <= coef_saturated;
       flag_avg_saturated  <= avg_saturated;
     end else begin
-      flag_pr_zero        <= flag_pr_zero | pr_zero;
-      flag_coef_saturated <= flag_coef_saturated | coef_saturated;
-      flag_avg_saturated  <= flag_avg_saturated | avg_saturated;
+      flag_pr_zero        <= (flag_pr_zero & ~flags_cleared[7:0]) | pr_zero;
+      flag_coef_saturated <= (flag_coef_saturated & ~flags_cleared[15:8]) | coef_saturated;
+      flag_avg_saturated  <= (flag_avg_saturated & ~flags_cleared[16]) | avg_saturated;
     end
   end
 
