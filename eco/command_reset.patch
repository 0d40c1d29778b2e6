diff -ru a/rtl/dcn_ahb_regs.sv b/rtl/dcn_ahb_regs.sv
--- a/rtl/dcn_ahb_regs.sv
+++ b/rtl/dcn_ahb_regs.sv
@@ -151,10 +151,11 @@
   logic requant_write;
   logic bias_write;
 
-  assign command_write = data_command_free && command_bits;
-  assign shape_write = data_shape_check && !passes_zero;
-  assign requant_write = data_write && data_index == INDEX_REQUANT;
-  assign bias_write = data_write && data_index[2];
+  // a write cut by hresetn at the edge where it acts changes nothing
+  assign command_write = hresetn && data_command_free && command_bits;
+  assign shape_write = hresetn && data_shape_check && !passes_zero;
+  assign requant_write = hresetn && data_write && data_index == INDEX_REQUANT;
+  assign bias_write = hresetn && data_write && data_index[2];
 
   // writable set
   logic [6:0]        width_m1;
diff -ru a/rtl/dcn_config_cdc.sv b/rtl/dcn_config_cdc.sv
--- a/rtl/dcn_config_cdc.sv
+++ b/rtl/dcn_config_cdc.sv
@@ -1,5 +1,6 @@
 module dcn_config_cdc (
   input  logic              core_clk,
+  input  logic              early_reset_n,
   input  logic              reset_n,
 
   input  logic              request_toggle,
@@ -61,7 +62,9 @@
     end
   end
 
-  // handshake state survives a core reset alone, only the joint clear touches it
+  // handshake state survives a core reset alone, only the joint clear touches it.
+  // A core reset returns a take whose acknowledge has not left yet, so that the
+  // group it cut before the reset reached the feature port runs after the guard.
   logic       taken_toggle;
   logic [2:0] taken_delay;
 
@@ -69,6 +72,8 @@
     clear_acknowledge <= clear_request_seen;
     if (clear_request_seen) begin
       taken_toggle <= 1'b0;
+    end else if (!early_reset_n) begin
+      taken_toggle <= acknowledge_toggle;
     end else if (cmd_take) begin
       taken_toggle <= !taken_toggle;
     end
@@ -80,13 +85,15 @@
     if (clear_request_seen) begin
       taken_delay <= 3'd0;
       acknowledge_toggle <= 1'b0;
+    end else if (!early_reset_n) begin
+      taken_delay <= {3{acknowledge_toggle}};
     end else begin
       taken_delay <= {taken_delay[1:0], taken_toggle};
       acknowledge_toggle <= taken_delay[2];
     end
   end
 
-  assign cmd_valid = reset_n && guard_done && !clear_request_seen && !clear_acknowledge && (request_seen != taken_toggle);
+  assign cmd_valid = early_reset_n && reset_n && guard_done && !clear_request_seen && !clear_acknowledge && (request_seen != taken_toggle);
   assign cmd_commit = held_commit;
   assign cmd_load = held_load;
 
diff -ru a/rtl/nickeline_dcn.sv b/rtl/nickeline_dcn.sv
--- a/rtl/nickeline_dcn.sv
+++ b/rtl/nickeline_dcn.sv
@@ -111,6 +111,7 @@
 
   dcn_config_cdc u_config_cdc (
     .core_clk            (core_clk),
+    .early_reset_n       (early_reset_n),
     .reset_n             (reset_n),
     .request_toggle      (request_toggle),
     .clear_request       (clear_request),
