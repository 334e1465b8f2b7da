Release 1.2: status entry refresh at the V2 byte of every VT multiframe
(Avesta-VTSEL Specification, section 5.4). Applied by make to a copy of rtl/
for the metal-only change of the release 1.1 partition layout.

--- a/rtl/line/vtsel_line_rx_pipeline.sv
+++ b/rtl/line/vtsel_line_rx_pipeline.sv
@@ -278,7 +278,9 @@
 
   assign pointer_write_needed  = pointer_used && (pointer_next != pointer_context);
   assign overhead_write_needed = overhead_kept && (overhead_update != overhead_context);
-  assign status_write_needed   = overhead_used && (next_flags != held_flags);
+  // The status entry is also written at every V2 byte, once a multiframe, so
+  // an entry that a short clock stop or an upset disturbed is rewritten
+  assign status_write_needed   = overhead_used && (v2_capture || (next_flags != held_flags));
 
   // ==========================================================================
   // Reset fill
