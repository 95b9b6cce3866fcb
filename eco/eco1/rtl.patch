--- a/rtl/stream_in.v
+++ b/rtl/stream_in.v
@@ -44,6 +44,7 @@
     wire        skid_next;
     wire        data_take;
     wire        config_take;
+    wire        config_selected;
     wire        band_first;
     wire        view_start_ok;
     wire [11:0] views_limit;
@@ -90,7 +91,11 @@
     assign config_take = front_valid && front_user && !band_hold;
     assign front_take = data_take || config_take;
 
-    assign config_write = config_take;
+    // A configuration beat of another unit (select in bits 63:56 not zero) is taken like any
+    // configuration beat but writes no register. Only the write is qualified, since the take also
+    // frees the front register and drives TREADY.
+    assign config_selected = front_data[63:56] == 8'h00;
+    assign config_write = config_take && config_selected;
     assign config_address = front_data[55:48];
     assign config_value = front_data[35:0];
 
