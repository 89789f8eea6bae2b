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
@@ -225,13 +235,14 @@
     endcase
   end
 
-  // CLAMP and every unused address fall through to the table's zero
+  // Every unused address falls through to the table's zero
   always_comb begin
     case (core_addr)
       ADDRESS_ID:      read_value = DESIGN_ID;
       ADDRESS_CONTROL: read_value = {12'h000, clear_active, steer_adapt, adapt, run};
       ADDRESS_STATUS:  read_value = {13'h0000, overrun, busy, ready};
       ADDRESS_STEP:    read_value = {8'h00, step};
+      ADDRESS_CLAMP:   read_value = {7'h00, clamp};
       ADDRESS_FRAMES:  read_value = frames;
       default:         read_value = table_value;
     endcase
--- a/rtl/error_resolver.sv
+++ b/rtl/error_resolver.sv
@@ -6,10 +6,13 @@
   input  logic [40:0] accumulator_sum,
   input  logic [40:0] accumulator_carry,
   input  logic [3:0]  step,
+  input  logic [8:0]  limit,
   output logic [15:0] error,
   output logic [15:0] shifted,
   output logic        in_range,
-  output logic        negative
+  output logic        negative,
+  output logic        above,
+  output logic        below
 );
 
   // Bits below 2**15 only feed the carry, the rounding constant being in
@@ -31,6 +34,17 @@
   assign negative = resolved[25];
   assign shifted = $signed(resolved[15:0]) >>> step;
 
+  // Clamp test on the resolved error, beside the saturation test. The
+  // limit is below 2**15, so testing before saturation gives the same
+  // answer as testing e.
+  logic signed [25:0] upper;
+  logic signed [25:0] lower;
+
+  assign upper = 26'(limit);
+  assign lower = -upper;
+  assign above = $signed(resolved) > upper;
+  assign below = $signed(resolved) < lower;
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
@@ -209,6 +210,16 @@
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
@@ -221,25 +232,35 @@
   logic        in_range_q;
   logic        negative_i;
   logic        negative_q;
+  logic        above_i;
+  logic        above_q;
+  logic        below_i;
+  logic        below_q;
 
   error_resolver u_resolve_i (
     .accumulator_sum   (accumulator_i_sum[3]),
     .accumulator_carry (accumulator_i_carry[3]),
     .step              (step_error),
+    .limit             (clamp_error),
     .error             (error_new_i),
     .shifted           (shifted_i),
     .in_range          (in_range_i),
-    .negative          (negative_i)
+    .negative          (negative_i),
+    .above             (above_i),
+    .below             (below_i)
   );
 
   error_resolver u_resolve_q (
     .accumulator_sum   (accumulator_q_sum[3]),
     .accumulator_carry (accumulator_q_carry[3]),
     .step              (step_error),
+    .limit             (clamp_error),
     .error             (error_new_q),
     .shifted           (shifted_q),
     .in_range          (in_range_q),
-    .negative          (negative_q)
+    .negative          (negative_q),
+    .above             (above_q),
+    .below             (below_q)
   );
 
   // Saturated errors after the shift, taken from the step alone
@@ -249,6 +270,33 @@
   assign limit_high = 16'h7FFF >> step_error;
   assign limit_low = ~limit_high;
 
+  // Clamped errors after the shift, from the copies alone. A limit of 0
+  // turns the clamp off.
+  logic        clamp_on;
+  logic [15:0] clamp_positive;
+  logic [15:0] clamp_negative;
+  logic [15:0] clamp_high;
+  logic [15:0] clamp_low;
+  logic        clamp_high_i;
+  logic        clamp_high_q;
+  logic        clamp_low_i;
+  logic        clamp_low_q;
+  logic        unclamped_i;
+  logic        unclamped_q;
+
+  assign clamp_on = clamp_error != 9'd0;
+  assign clamp_positive = {7'h00, clamp_error};
+  assign clamp_negative = -clamp_positive;
+  assign clamp_high = clamp_positive >> step_error;
+  assign clamp_low = $signed(clamp_negative) >>> step_error;
+
+  assign clamp_high_i = clamp_on && above_i;
+  assign clamp_high_q = clamp_on && above_q;
+  assign clamp_low_i = clamp_on && below_i;
+  assign clamp_low_q = clamp_on && below_q;
+  assign unclamped_i = !clamp_high_i && !clamp_low_i;
+  assign unclamped_q = !clamp_high_q && !clamp_low_q;
+
   // ==========================================================================
   // Scaled error ring
   // ==========================================================================
@@ -271,7 +319,8 @@
   assign hold = !update_rotate && !clear_start;
 
   // Head and tail each end in one select of the old word, its neighbour, the
-  // shifted error and the two shifted limits. A clear selects none of them.
+  // shifted error, the two saturated and the two clamped limits. A clear
+  // selects none of them.
   logic [15:0] head_i;
   logic [15:0] head_q;
   logic [15:0] tail_i;
@@ -279,27 +328,35 @@
 
   assign head_i = ({16{hold}} & scaled_i[0])
                 | ({16{rotate && !load_head}} & scaled_i[1])
-                | ({16{load_head && in_range_i}} & shifted_i)
-                | ({16{load_head && !in_range_i && !negative_i}} & limit_high)
-                | ({16{load_head && !in_range_i && negative_i}} & limit_low);
+                | ({16{load_head && unclamped_i && in_range_i}} & shifted_i)
+                | ({16{load_head && unclamped_i && !in_range_i && !negative_i}} & limit_high)
+                | ({16{load_head && unclamped_i && !in_range_i && negative_i}} & limit_low)
+                | ({16{load_head && clamp_high_i}} & clamp_high)
+                | ({16{load_head && clamp_low_i}} & clamp_low);
 
   assign head_q = ({16{hold}} & scaled_q[0])
                 | ({16{rotate && !load_head}} & scaled_q[1])
-                | ({16{load_head && in_range_q}} & shifted_q)
-                | ({16{load_head && !in_range_q && !negative_q}} & limit_high)
-                | ({16{load_head && !in_range_q && negative_q}} & limit_low);
+                | ({16{load_head && unclamped_q && in_range_q}} & shifted_q)
+                | ({16{load_head && unclamped_q && !in_range_q && !negative_q}} & limit_high)
+                | ({16{load_head && unclamped_q && !in_range_q && negative_q}} & limit_low)
+                | ({16{load_head && clamp_high_q}} & clamp_high)
+                | ({16{load_head && clamp_low_q}} & clamp_low);
 
   assign tail_i = ({16{hold}} & scaled_i[3])
                 | ({16{rotate && !load_tail}} & scaled_i[0])
-                | ({16{load_tail && in_range_i}} & shifted_i)
-                | ({16{load_tail && !in_range_i && !negative_i}} & limit_high)
-                | ({16{load_tail && !in_range_i && negative_i}} & limit_low);
+                | ({16{load_tail && unclamped_i && in_range_i}} & shifted_i)
+                | ({16{load_tail && unclamped_i && !in_range_i && !negative_i}} & limit_high)
+                | ({16{load_tail && unclamped_i && !in_range_i && negative_i}} & limit_low)
+                | ({16{load_tail && clamp_high_i}} & clamp_high)
+                | ({16{load_tail && clamp_low_i}} & clamp_low);
 
   assign tail_q = ({16{hold}} & scaled_q[3])
                 | ({16{rotate && !load_tail}} & scaled_q[0])
-                | ({16{load_tail && in_range_q}} & shifted_q)
-                | ({16{load_tail && !in_range_q && !negative_q}} & limit_high)
-                | ({16{load_tail && !in_range_q && negative_q}} & limit_low);
+                | ({16{load_tail && unclamped_q && in_range_q}} & shifted_q)
+                | ({16{load_tail && unclamped_q && !in_range_q && !negative_q}} & limit_high)
+                | ({16{load_tail && unclamped_q && !in_range_q && negative_q}} & limit_low)
+                | ({16{load_tail && clamp_high_q}} & clamp_high)
+                | ({16{load_tail && clamp_low_q}} & clamp_low);
 
   always_ff @(posedge error_clk) begin
     scaled_i[0] <= head_i;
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
