--- a/design.json
+++ b/design.json
@@ -68,9 +68,9 @@
       "+test=idle,schedule",
       "+test=backpressure",
       "+test=tap_access,clipped",
-      "+test=realign_drop",
+      "+test=realign_drop,free_slot_enable,free_slot_reset_axi",
       "+test=enable+memory_busy",
-      "+test=queued"
+      "+test=queued,full_scale"
     ],
     "timescale": "1ns/1ps"
   },
--- a/tb/echo_eq_tb.sv
+++ b/tb/echo_eq_tb.sv
@@ -7,6 +7,7 @@
   localparam int SYMBOL = 4128;
   localparam int HEAD = 320;
   localparam int POOL_SYMBOLS = 16;
+  localparam int POOL_C_SYMBOLS = 3;
   localparam int CARRIERS = 4096;
   localparam int MAX_OPS = 8192;
   localparam int MAX_SEGMENTS = 64;
@@ -191,6 +192,8 @@
   logic [23:0] pool_a_rem [0:POOL_SYMBOLS*USEFUL-1];
   logic [23:0] pool_b_smp [0:POOL_SYMBOLS*SYMBOL-1];
   logic [23:0] pool_b_rem [0:POOL_SYMBOLS*USEFUL-1];
+  logic [23:0] pool_c_smp [0:POOL_C_SYMBOLS*SYMBOL-1];
+  logic [23:0] pool_c_rem [0:POOL_C_SYMBOLS*USEFUL-1];
   logic [59:0] carrier_in [0:CARRIERS-1];
   logic [39:0] carrier_out [0:CARRIERS-1];
   logic [103:0] script [0:MAX_OPS-1];
@@ -200,11 +203,19 @@
   int burst_total = 0;
 
   function automatic logic [23:0] pool_sample(int pool, int index);
-    return pool == 0 ? pool_a_smp[index] : pool_b_smp[index];
+    case (pool)
+      0: return pool_a_smp[index];
+      1: return pool_b_smp[index];
+      default: return pool_c_smp[index];
+    endcase
   endfunction
 
   function automatic logic [23:0] pool_remod(int pool, int index);
-    return pool == 0 ? pool_a_rem[index] : pool_b_rem[index];
+    case (pool)
+      0: return pool_a_rem[index];
+      1: return pool_b_rem[index];
+      default: return pool_c_rem[index];
+    endcase
   endfunction
 
   function automatic logic [23:0] expected_sample(int burst, int k);
@@ -2033,6 +2044,8 @@
     $readmemh("tests/cases/pool_a_rem.hex", pool_a_rem);
     $readmemh("tests/cases/pool_b_smp.hex", pool_b_smp);
     $readmemh("tests/cases/pool_b_rem.hex", pool_b_rem);
+    $readmemh("tests/cases/pool_c_smp.hex", pool_c_smp);
+    $readmemh("tests/cases/pool_c_rem.hex", pool_c_rem);
     $readmemh("tests/cases/carriers.hex", carrier_in);
     $readmemh("tests/cases/equalized.hex", carrier_out);
     $timeformat(-9, 1, " ns", 12);
