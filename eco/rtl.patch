--- a/rtl/aspp_pool.v
+++ b/rtl/aspp_pool.v
@@ -471,18 +471,18 @@
     scaled1 <= total1[57:24];
   end
 
-  // saturation to INT8
+  // saturation to symmetric INT8
   always @(*) begin
     if ($signed(scaled0) > 34'sd127)
       mean_pair[7:0] = 8'h7f;
-    else if ($signed(scaled0) < -34'sd128)
-      mean_pair[7:0] = 8'h80;
+    else if ($signed(scaled0) < -34'sd127)
+      mean_pair[7:0] = 8'h81;
     else
       mean_pair[7:0] = scaled0[7:0];
     if ($signed(scaled1) > 34'sd127)
       mean_pair[15:8] = 8'h7f;
-    else if ($signed(scaled1) < -34'sd128)
-      mean_pair[15:8] = 8'h80;
+    else if ($signed(scaled1) < -34'sd127)
+      mean_pair[15:8] = 8'h81;
     else
       mean_pair[15:8] = scaled1[7:0];
   end
--- a/rtl/aspp_requant_unit.v
+++ b/rtl/aspp_requant_unit.v
@@ -105,13 +105,14 @@
       rounded <= partial_low;
   end
 
-  // shift, relu and saturation to int8
+  // shift, relu and saturation to symmetric int8
   wire signed [48:0] shifted = $signed(rounded) >>> finish_shift;
   wire               negative = shifted[48];
   wire               fits = (shifted[48:7] == {42{shifted[7]}});
   wire               zero = (finish_shift >= 6'd48) | (finish_relu & negative);
-  wire [7:0]         saturated = negative ? 8'h80 : 8'h7f;
-  wire [7:0]         finished = zero ? 8'h00 : (fits ? shifted[7:0] : saturated);
+  wire               lowest = (shifted[7:0] == 8'h80);
+  wire [7:0]         saturated = negative ? 8'h81 : 8'h7f;
+  wire [7:0]         finished = zero ? 8'h00 : ((fits & ~lowest) ? shifted[7:0] : saturated);
 
   wire finish_clk;
 
