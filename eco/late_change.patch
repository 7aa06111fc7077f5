diff --git a/rtl/coefficient_update.sv b/rtl/coefficient_update.sv
index bb0c3b8..b008f7d 100644
--- a/rtl/coefficient_update.sv
+++ b/rtl/coefficient_update.sv
@@ -20,6 +20,7 @@ module coefficient_update #(
   input  logic [2:0][4:0][3:0]      other_fine_regressor,
   input  logic [11:0]               error,
   input  logic                      error_valid,
+  input  logic                      error_clip,
   input  logic [1:0]                error_delay,
   input  logic                      hold,
   input  logic                      coarse_enable,
@@ -95,6 +96,9 @@ module coefficient_update #(
   logic               error_valid_1;
   logic               error_valid_2;
   logic               error_valid_3;
+  logic               error_clip_1;
+  logic               error_clip_2;
+  logic               error_clip_3;
 
   always_ff @(posedge clk) begin
     error_1 <= error;
@@ -102,6 +106,13 @@ module coefficient_update #(
     error_3 <= error_2;
   end
 
+  // Full-scale flags beside the valids
+  always_ff @(posedge clk) begin
+    error_clip_1 <= error_clip;
+    error_clip_2 <= error_clip_1;
+    error_clip_3 <= error_clip_2;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_valid_1 <= 1'b0;
@@ -117,27 +128,33 @@ module coefficient_update #(
   // Coarse error scaled by the gain term, two edges ahead of the update
   logic signed [11:0] coarse_error;
   logic               coarse_error_valid;
+  logic               coarse_error_clip;
   logic signed [23:0] gain_product;
   logic signed [11:0] scaled_error;
   logic               scaled_error_valid;
+  logic               scaled_error_clip;
 
   always_comb begin
     case (error_delay)
       2'd0: begin
         coarse_error = error;
         coarse_error_valid = error_valid;
+        coarse_error_clip = error_clip;
       end
       2'd1: begin
         coarse_error = error_1;
         coarse_error_valid = error_valid_1;
+        coarse_error_clip = error_clip_1;
       end
       2'd2: begin
         coarse_error = error_2;
         coarse_error_valid = error_valid_2;
+        coarse_error_clip = error_clip_2;
       end
       default: begin
         coarse_error = error_3;
         coarse_error_valid = error_valid_3;
+        coarse_error_clip = error_clip_3;
       end
     endcase
     gain_product = 24'(coarse_error) * 24'($signed(gain_term));
@@ -145,6 +162,7 @@ module coefficient_update #(
 
   always_ff @(posedge clk) begin
     scaled_error <= saturate_12(22'((gain_product + 24'sd32) >>> 6));
+    scaled_error_clip <= coarse_error_clip;
   end
 
   always_ff @(posedge clk) begin
@@ -247,6 +265,7 @@ module coefficient_update #(
   logic signed [17:0] coarse_level_shifted [16];
   logic signed [8:0]  coarse_level_term [16];
   logic               coarse_level_valid;
+  logic               coarse_level_clip;
 
   always_comb begin
     for (int code = 0; code < 16; code++) begin
@@ -260,6 +279,7 @@ module coefficient_update #(
     for (int code = 0; code < 16; code++) begin
       coarse_level_term[code] <= saturate_9(coarse_level_shifted[code]);
     end
+    coarse_level_clip <= scaled_error_clip;
   end
 
   always_ff @(posedge clk) begin
@@ -270,14 +290,15 @@ module coefficient_update #(
     end
   end
 
-  // Update conditions
+  // Update conditions. The gain term moves only after a truncation update, so
+  // error_clip_3 drops its move too.
   logic coarse_update;
   logic truncation_update;
   logic fine_update;
 
-  assign coarse_update = coarse_enable_word & coarse_level_valid & ~hold;
-  assign truncation_update = truncation_enable_word & error_valid_3 & ~hold;
-  assign fine_update = fine_enable_word & error_valid_3 & ~hold;
+  assign coarse_update = coarse_enable_word & coarse_level_valid & ~coarse_level_clip & ~hold;
+  assign truncation_update = truncation_enable_word & error_valid_3 & ~error_clip_3 & ~hold;
+  assign fine_update = fine_enable_word & error_valid_3 & ~error_clip_3 & ~hold;
 
   // Coarse taps
   logic [2:0][63:0]   coarse_next;
diff --git a/rtl/output_stage.sv b/rtl/output_stage.sv
index b0fd10e..abb577d 100644
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -10,7 +10,8 @@ module output_stage (
   input  logic [9:0]  adc_data,
   input  logic        sample_ready,
   output logic        rx_valid,
-  output logic [11:0] rx_data
+  output logic [11:0] rx_data,
+  output logic        rx_clip
 );
 
   logic [13:0]        far_input;
@@ -70,4 +71,10 @@ module output_stage (
     rx_data <= (sample_ready & sample_valid) ? cancelled : '0;
   end
 
+  // Full-scale code, -512 or +511. It is decoded from the sample register, since the
+  // port's input delay leaves no room for it ahead of that register.
+  always_ff @(posedge clk) begin
+    rx_clip <= (sample == 10'h1FF) | (sample == 10'h200);
+  end
+
 endmodule
diff --git a/rtl/pair_slice.sv b/rtl/pair_slice.sv
index b65a610..8c85a84 100644
--- a/rtl/pair_slice.sv
+++ b/rtl/pair_slice.sv
@@ -297,6 +297,8 @@ module pair_slice #(
   );
 
   // Estimate and cancelled sample
+  logic error_clip;
+
   output_stage u_output_stage (
     .clk                 (core_clk),
     .rst_n               (rst_n),
@@ -307,7 +309,8 @@ module pair_slice #(
     .adc_data            (adc_data),
     .sample_ready        (ready_delayed[4]),
     .rx_valid            (rx_valid),
-    .rx_data             (rx_data)
+    .rx_data             (rx_data),
+    .rx_clip             (error_clip)
   );
 
   // Coefficient update
@@ -327,6 +330,7 @@ module pair_slice #(
     .other_fine_regressor (fine_other_regressor),
     .error                (rx_data),
     .error_valid          (rx_valid),
+    .error_clip           (error_clip),
     .error_delay          (error_delay),
     .hold                 (hold),
     .coarse_enable        (coarse_enable),
