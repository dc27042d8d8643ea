--- a/design.json
+++ b/design.json
@@ -68,7 +68,7 @@
       "+test=idle,schedule",
       "+test=backpressure",
       "+test=tap_access,clipped",
-      "+test=realign_drop",
+      "+test=realign_drop,free_slot_enable,free_slot_reset_axi",
       "+test=enable+memory_busy",
       "+test=queued"
     ],
