--- a/rtl/toa_ahb_slave.sv
+++ b/rtl/toa_ahb_slave.sv
@@ -47,8 +47,9 @@
                            && address_index[2:0] <= 3'(INTERP_TAPS));
   assign address_read_only = address_index == REGISTER_STATUS || address_index == REGISTER_CONFIG;
   assign address_error = !address_mapped
-                      || ahb_hsize != 3'b010
-                      || ahb_haddr[1:0] != 2'b00
+                      || (ahb_hwrite ? ahb_hsize != 3'b010 : ahb_hsize[2] || ahb_hsize[1:0] == 2'b11)
+                      || (ahb_hsize[1] && ahb_haddr[1:0] != 2'b00)
+                      || (ahb_hsize[0] && ahb_haddr[0])
                       || (ahb_hwrite && address_read_only);
 
   // DATA PHASE
--- a/rtl/toa_register_file.sv
+++ b/rtl/toa_register_file.sv
@@ -120,6 +120,7 @@
       read_data = {15'd0, commit_pending, commit_sequence};
     end else if (register_index == REGISTER_CONFIG) begin
       read_data[2:0] = 3'(INTERP_TAPS);
+      read_data[11:8] = 4'd1;
     end else if (register_index == REGISTER_SCALE) begin
       read_data[SCALE_BITS-1:0] = staging_scale;
     end else if (calibration_select) begin
