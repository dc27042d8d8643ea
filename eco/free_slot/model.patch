--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -82,6 +82,11 @@
 LINE_PACE = 12
 FAST_PACE = 8
 
+# The free-slot runs send samples at the clk rate to stay short. The FFT holds the first burst until the symbol
+# after the discarded one is whole, with a margin for the register writes or the AXI reset in between.
+SLOT_PACE = 1
+SLOT_HOLD = 2 * SYMBOL * SLOT_PACE + 1000
+
 
 def mask(bits):
     return (1 << bits) - 1
@@ -778,6 +783,59 @@
     return run
 
 
+def free_slot(run, axi_reset):
+    """Symbol 2 waits next to the held burst of symbol 1 when a cleared ENABLE discards it. Symbol 3 then finds one
+    slot free and must be stored and burst, not dropped."""
+    run.start(adapt=False, valid_percent=0, ready_percent=100)
+
+    # echo taps, so that the last symbol is visibly corrected
+    for tap, gain in ECHOES_A:
+        run.tap_write(tap, int(round(gain.real * (1 << 22))), int(round(gain.imag * (1 << 22))))
+
+    # symbol 1 held by the FFT, symbol 2 waiting behind it
+    run.symbol(1)
+    held = run.burst(remod=NO_REMOD, fft_ready=100, fft_hold=SLOT_HOLD)
+    run.symbol(2)
+    run.play(3, hold=True)
+    run.wait_held()
+
+    # ENABLE cleared, by a write or by the AXI reset, and set again
+    if axi_reset:
+        run.reset(core=False, axi=True, aligned=True)
+    else:
+        run.ctrl(False, False, 6)
+    run.ctrl(True, False, 6)
+    run.op(OP_STREAM_GO)
+    run.accept(3)
+
+    # Wait a few edges before waiting for the next hold, because the stream shows the hold of symbol 3 until the
+    # release reaches it.
+    run.play(4, hold=True)
+    run.wait(8)
+    run.wait_held()
+    run.counters()
+    run.burst()
+    run.loop()
+
+    # the slot of symbol 1 is free again once its burst has ended
+    run.wait_burst(held, USEFUL)
+    run.op(OP_STREAM_GO)
+    run.accept(4)
+    index = run.burst()
+    run.loop()
+    run.wait_remod(index)
+    run.finish(taps=[tap for tap, _ in ECHOES_A])
+    return run
+
+
+def run_free_slot_enable(pools):
+    return free_slot(Run("free_slot_enable", POOL_A, pools, SLOT_PACE), axi_reset=False)
+
+
+def run_free_slot_reset_axi(pools):
+    return free_slot(Run("free_slot_reset_axi", POOL_A, pools, SLOT_PACE), axi_reset=True)
+
+
 def run_schedule(pools):
     run = Run("schedule", POOL_A, pools, FAST_PACE)
     run.op(OP_CONFIG)
@@ -1069,7 +1127,8 @@
 
 
 RUNS = [run_workload, run_long_echo, run_late, run_reset_core, run_reset_axi, run_reset_both, run_idle,
-        run_backpressure, run_tap_access, run_realign_drop, run_enable, run_schedule, run_clipped]
+        run_backpressure, run_tap_access, run_realign_drop, run_enable, run_schedule, run_clipped, run_free_slot_enable,
+        run_free_slot_reset_axi]
 
 
 # memory test faults
