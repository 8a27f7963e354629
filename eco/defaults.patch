diff --git a/rtl/packet_decode.sv b/rtl/packet_decode.sv
index 4293b44..c0d961c 100644
--- a/rtl/packet_decode.sv
+++ b/rtl/packet_decode.sv
@@ -226,8 +226,8 @@ module packet_decode (
     if (rst) begin
       cfg_k <= 4'd4;
       cfg_m <= 4'd5;
-      cfg_loading <= 20'd16;
-      cfg_floor <= 3'd4;
+      cfg_loading <= 20'd180;
+      cfg_floor <= 3'd1;
     end else if (consume && cur_config) begin
       case (config_address)
         8'h00: cfg_k <= config_value[3:0];
