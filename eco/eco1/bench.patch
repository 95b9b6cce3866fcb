--- a/tb/rebinner_tb.sv
+++ b/tb/rebinner_tb.sv
@@ -213,7 +213,7 @@
 
   // case files
   function automatic string case_dir(string name);
-    return {LANES == 2 ? "tests/cases/" : $sformatf("tests/cases_%0d_lanes/", LANES), name};
+    return {LANES == 2 ? "tests/cases/" : $sformatf("build/rebinner3_eco1/src/tests/cases_%0d_lanes/", LANES), name};
   endfunction
 
   task automatic load_case(string name);
