--- a/tb/karajo_tb.sv
+++ b/tb/karajo_tb.sv
@@ -2993,7 +2993,11 @@
           fail($sformatf("compaction took %0d cycles, limit 520", compaction_figure));
         end
       end
-      "noise": run_case("noise");
+      "noise": begin
+        run_case("noise");
+        reset_for_case();
+        run_case("quiet");
+      end
       "window": run_case("window");
       "evidence": begin
         run_case("evidence");
