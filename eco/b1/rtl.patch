--- a/rtl/path_filter.sv
+++ b/rtl/path_filter.sv
@@ -268,7 +268,7 @@
   // HEALTH REQUEST
   assign loss_run = 5'd0 - {image_streak[3], image_streak};
   assign clear_request = write_loss & (((cfg_loss_streak != 4'd0) & (loss_run >= {1'b0, cfg_loss_streak}))
-                                       | (image_loss >= cfg_loss_threshold));
+                                       | ((cfg_loss_threshold != 8'd0) & (image_loss >= cfg_loss_threshold)));
   assign restore_request = ~write_loss & (image_streak >= cfg_good_streak);
   assign health_request = write_valid & (clear_request | restore_request);
 
