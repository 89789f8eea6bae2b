# ============================================================================
# clamp.patch  Clamped revision: CLAMP register and the clamp in E
# ============================================================================

--- a/rtl/control_registers.sv
+++ b/rtl/control_registers.sv
@@ -32,6 +32,7 @@
   output logic        adapt,
   output logic        steer_adapt,
   output logic [7:0]  step,
+  output logic [8:0]  clamp,
   output logic [63:0] donor_i,
   output logic [63:0] donor_q,
   output logic [63:0] steer_i,
@@ -48,6 +49,7 @@
   localparam logic [7:0]  ADDRESS_CONTROL = 8'h01;
   localparam logic [7:0]  ADDRESS_STATUS  = 8'h02;
   localparam logic [7:0]  ADDRESS_STEP    = 8'h03;
+  localparam logic [7:0]  ADDRESS_CLAMP   = 8'h04;
   localparam logic [7:0]  ADDRESS_FRAMES  = 8'h20;
 
   // Tables of four complex words, selected by address bits 7:3
@@ -62,6 +64,7 @@
   logic       select_control;
   logic       select_status;
   logic       select_step;
+  logic       select_clamp;
   logic       select_donor;
   logic       select_steer;
   logic [1:0] element;
@@ -69,6 +72,7 @@
   assign select_control = core_addr == ADDRESS_CONTROL;
   assign select_status = core_addr == ADDRESS_STATUS;
   assign select_step = core_addr == ADDRESS_STEP;
+  assign select_clamp = core_addr == ADDRESS_CLAMP;
   assign select_donor = core_addr[7:3] == TABLE_DONOR;
   assign select_steer = core_addr[7:3] == TABLE_STEER;
   assign element = core_addr[2:1];
@@ -129,6 +133,7 @@
   logic write_control;
   logic write_status;
   logic write_step;
+  logic write_clamp;
   logic write_donor;
   logic write_steer;
   logic configuration_enable;
@@ -137,6 +142,7 @@
   assign write_control = write_applied && select_control;
   assign write_status = write_applied && select_status;
   assign write_step = write_applied && select_step;
+  assign write_clamp = write_applied && select_clamp;
   assign write_donor = write_applied && select_donor;
   assign write_steer = write_applied && select_steer;
   assign clear_request = write_control && core_wdata[3];
@@ -157,6 +163,7 @@
       adapt <= 1'b0;
       steer_adapt <= 1'b0;
       step <= STEP_RESET;
+      clamp <= '0;
       donor_i <= UNIT_REAL;
       donor_q <= '0;
       steer_i <= UNIT_REAL;
@@ -172,6 +179,9 @@
       if (write_step)
         step <= core_wdata[7:0];
 
+      if (write_clamp)
+        clamp <= core_wdata[8:0];
+
       for (int index = 0; index < 4; index++) begin
         if (write_donor && !core_addr[0] && element == 2'(index))
           donor_i[16*index +: 16] <= core_wdata;
@@ -237,9 +247,17 @@
     endcase
   end
 
+  // CLAMP's read-back is ORed in after the read select, which gives zero at
+  // its address. The select's output is kept as a net of its own, which
+  // gave the ECO a smaller patch than the merged form.
+  (* keep *) logic [15:0] read_next;
+  logic                   read_clamp;
+
+  assign read_next = read_served ? read_value : core_rdata;
+  assign read_clamp = read_served && select_clamp;
+
   always_ff @(posedge clk) begin
-    if (read_served)
-      core_rdata <= read_value;
+    core_rdata <= read_next | {7'h00, {9{read_clamp}} & clamp};
   end
 
 endmodule
--- a/rtl/error_resolver.sv
+++ b/rtl/error_resolver.sv
@@ -6,10 +6,12 @@
   input  logic [40:0] accumulator_sum,
   input  logic [40:0] accumulator_carry,
   input  logic [3:0]  step,
+  input  logic [8:0]  limit,
   output logic [15:0] error,
   output logic [15:0] shifted,
   output logic        in_range,
-  output logic        negative
+  output logic        negative,
+  output logic        beyond
 );
 
   // Bits below 2**15 only feed the carry, the rounding constant being in
@@ -31,6 +33,19 @@
   assign negative = resolved[25];
   assign shifted = $signed(resolved[15:0]) >>> step;
 
+  // Clamp test beside the saturation test, true when |resolved| > limit. A
+  // negative value is taken in one's complement, which is |resolved| - 1,
+  // so it passes the limit when its low bits reach it. The limit is below
+  // 2**15, so the resolved value orders the same as e.
+  logic [8:0] magnitude;
+  logic [9:0] excess;
+  logic       near_zero;
+
+  assign magnitude = resolved[8:0] ^ {9{negative}};
+  assign excess = {1'b0, magnitude} + {1'b0, ~limit} + 10'(negative);
+  assign near_zero = in_range && resolved[14:9] == {6{negative}};
+  assign beyond = !near_zero || excess[9];
+
   assign error = in_range ? resolved[15:0] : {negative, {15{!negative}}};
 
 endmodule
--- a/rtl/error_unit.sv
+++ b/rtl/error_unit.sv
@@ -31,6 +31,7 @@
   input  logic                   configuration_copy,
   input  logic                   clear_start,
   input  logic [3:0]             step_c,
+  input  logic [8:0]             clamp,
 
   // Scaled error of the element in U, to every lane
   output logic [15:0]            scaled_error_i,
@@ -209,37 +210,53 @@
       step_error <= step_frame;
   end
 
+  // The limit is taken from CLAMP in the same cycle. No write is applied
+  // between f = -1 and f = 254 of a running frame, so this equals a copy
+  // taken in f = -1 and needs no second register.
+  logic [8:0] clamp_error;
+
+  always_ff @(posedge error_clk) begin
+    if (sum_active && sum_last && sum_element == 2'd0)
+      clamp_error <= clamp;
+  end
+
   // ==========================================================================
   // Stage E
   // ==========================================================================
 
   logic [15:0] error_new_i;
   logic [15:0] error_new_q;
-  logic [15:0] shifted_i;
-  logic [15:0] shifted_q;
-  logic        in_range_i;
-  logic        in_range_q;
+  logic [15:0] error_shifted_i;
+  logic [15:0] error_shifted_q;
+  logic        error_in_range_i;
+  logic        error_in_range_q;
   logic        negative_i;
   logic        negative_q;
+  logic        beyond_i;
+  logic        beyond_q;
 
   error_resolver u_resolve_i (
     .accumulator_sum   (accumulator_i_sum[3]),
     .accumulator_carry (accumulator_i_carry[3]),
     .step              (step_error),
+    .limit             (clamp_error),
     .error             (error_new_i),
-    .shifted           (shifted_i),
-    .in_range          (in_range_i),
-    .negative          (negative_i)
+    .shifted           (error_shifted_i),
+    .in_range          (error_in_range_i),
+    .negative          (negative_i),
+    .beyond            (beyond_i)
   );
 
   error_resolver u_resolve_q (
     .accumulator_sum   (accumulator_q_sum[3]),
     .accumulator_carry (accumulator_q_carry[3]),
     .step              (step_error),
+    .limit             (clamp_error),
     .error             (error_new_q),
-    .shifted           (shifted_q),
-    .in_range          (in_range_q),
-    .negative          (negative_q)
+    .shifted           (error_shifted_q),
+    .in_range          (error_in_range_q),
+    .negative          (negative_q),
+    .beyond            (beyond_q)
   );
 
   // Saturated errors after the shift, taken from the step alone
@@ -249,6 +266,40 @@
   assign limit_high = 16'h7FFF >> step_error;
   assign limit_low = ~limit_high;
 
+  // Clamped errors after the shift, from the copies alone. A limit of 0
+  // turns the clamp off.
+  logic       clamp_on;
+  logic [8:0] clamp_high;
+  logic [8:0] clamp_lost;
+  logic       clamp_inexact;
+  logic [8:0] clamp_low;
+
+  assign clamp_on = clamp_error != 9'd0;
+  assign clamp_high = clamp_error >> step_error;
+
+  // (-L) >>> step is -ceil(L / 2**step). It is formed from L >> step and
+  // the bits shifted out, to avoid a second shifter.
+  assign clamp_lost = clamp_error & ~(9'h1FF << step_error);
+  assign clamp_inexact = clamp_lost != 9'd0;
+  assign clamp_low = ~(clamp_high - 9'(!clamp_inexact));
+
+  // A clamped error replaces the shifted one and counts as in range, so the
+  // select below takes it ahead of the saturated limits. The select's inputs
+  // are kept as nets, since the ECO moves the base's select onto them.
+  logic                   clamp_i;
+  logic                   clamp_q;
+  (* keep *) logic [15:0] shifted_i;
+  (* keep *) logic [15:0] shifted_q;
+  (* keep *) logic        in_range_i;
+  (* keep *) logic        in_range_q;
+
+  assign clamp_i = clamp_on && beyond_i;
+  assign clamp_q = clamp_on && beyond_q;
+  assign shifted_i = clamp_i ? {{7{negative_i}}, negative_i ? clamp_low : clamp_high} : error_shifted_i;
+  assign shifted_q = clamp_q ? {{7{negative_q}}, negative_q ? clamp_low : clamp_high} : error_shifted_q;
+  assign in_range_i = error_in_range_i || clamp_i;
+  assign in_range_q = error_in_range_q || clamp_q;
+
   // ==========================================================================
   // Scaled error ring
   // ==========================================================================
--- a/rtl/zaurak_ics.sv
+++ b/rtl/zaurak_ics.sv
@@ -92,6 +92,7 @@
   logic        adapt;
   logic        steer_adapt;
   logic [7:0]  step;
+  logic [8:0]  clamp;
   logic [63:0] donor_i;
   logic [63:0] donor_q;
   logic [63:0] steer_i;
@@ -121,6 +122,7 @@
     .adapt           (adapt),
     .steer_adapt     (steer_adapt),
     .step            (step),
+    .clamp           (clamp),
     .donor_i         (donor_i),
     .donor_q         (donor_q),
     .steer_i         (steer_i),
@@ -261,6 +263,7 @@
     .configuration_copy (configuration_copy),
     .clear_start        (clear_start),
     .step_c             (step[3:0]),
+    .clamp              (clamp),
     .scaled_error_i     (scaled_error_i),
     .scaled_error_q     (scaled_error_q),
     .error_valid        (error_valid),
