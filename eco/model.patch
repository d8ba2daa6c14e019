# ==============================================================================
# model.patch
# Revision B of the reference model: hold mode
# ==============================================================================

--- a/tb/cac_model.sv
+++ b/tb/cac_model.sv
@@ -204,6 +204,10 @@
     int status;
     int unsigned frame_count;
 
+    // model in use, which hold mode keeps
+    int active [4];
+    bit bypass;
+
     // last measured frame
     site_t  sites [$];
     longint s11 [2];
@@ -231,24 +235,32 @@
       end
       status = 0;
       frame_count = 0;
+      for (int i = 0; i < 4; i++)
+        active[i] = 0;
+      bypass = 1;
       sites.delete();
     endfunction
 
-    // Model selection at the start of frame
+    // Model selection at the start of frame, mode 3 holding the last one
     function cac_frame begin_frame(settings_t settings);
       cac_frame frame;
       frame = new(settings);
       frame_count++;
       frame.number = frame_count;
-      frame.bypass = (settings.mode == 0) || (settings.mode == 3);
-      for (int i = 0; i < 4; i++) begin
-        if (settings.mode == 1)
-          frame.active[i] = solved[i];
-        else if (settings.mode == 2)
-          frame.active[i] = sign_extend18(settings.manual[i]);
-        else
-          frame.active[i] = 0;
+      if (settings.mode != 3) begin
+        bypass = (settings.mode == 0);
+        for (int i = 0; i < 4; i++) begin
+          if (settings.mode == 1)
+            active[i] = solved[i];
+          else if (settings.mode == 2)
+            active[i] = sign_extend18(settings.manual[i]);
+          else
+            active[i] = 0;
+        end
       end
+      frame.bypass = bypass;
+      for (int i = 0; i < 4; i++)
+        frame.active[i] = active[i];
       return frame;
     endfunction
 
