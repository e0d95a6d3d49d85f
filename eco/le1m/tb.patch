--- a/tb/oahu_mlse_tb.sv
+++ b/tb/oahu_mlse_tb.sv
@@ -92,6 +92,7 @@
 
   // run settings
   string test = "";
+  string case_root = "tests/cases";
   bit verbose = 0;
   real core_period = 0.9765625;
   int stall_mode = STALL_NONE;
@@ -314,7 +315,7 @@
 
   // case files
   task automatic load_cases();
-    string folder = {"tests/cases/", test, "/"};
+    string folder = {case_root, "/", test, "/"};
     int previous;
 
     for (int i = 0; i <= MAX_BEATS; i++)
@@ -402,7 +403,7 @@
 
   function automatic int count_of(string name, int header, bit missing, int limit);
     if (missing) begin
-      fail({"tests/cases/", test, "/", name, " is missing or empty"});
+      fail({case_root, "/", test, "/", name, " is missing or empty"});
       return 0;
     end
     if (header < 0 || header > limit) begin
@@ -1075,6 +1076,8 @@
 
     if (!$value$plusargs("test=%s", test))
       test = "";
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases";
     verbose = $test$plusargs("verbose");
     choose_run();
     load_cases();
