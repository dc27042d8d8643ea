--- a/model/convergence.py
+++ b/model/convergence.py
@@ -10,7 +10,7 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import echo_model as model  # noqa: E402
-from echo_model import ADDR_CTRL, ERRORS, GUARD, HEAD, HISTORY_START, TAPS, USEFUL  # noqa: E402
+from echo_model import ADDR_CTRL, ADDR_SCHEDULE, ERRORS, GUARD, HEAD, HISTORY_START, TAPS, USEFUL  # noqa: E402
 from gen_cases import ECHOES_B  # noqa: E402
 
 ECHO_TAP, ECHO_GAIN = ECHOES_B[0]
@@ -67,19 +67,25 @@
         self.outside.append(outside_share(taps - self.target, self.carriers))
 
 
-def exact_run(received, remodulated, steps, trace):
+def exact_run(received, remodulated, steps, trace, schedule=None):
     block = model.EchoEq()
-    block.write(ADDR_CTRL, 1 | 2 | int(steps[0][0]) << 8)
+    if schedule is None:
+        block.write(ADDR_CTRL, 1 | 2 | int(steps[0][0]) << 8)
+    else:
+        track_after, mu_track = schedule
+        block.write(ADDR_SCHEDULE, track_after)
+        block.write(ADDR_CTRL, 1 | 2 | int(steps[0][0]) << 8 | mu_track << 16)
     for index in range(len(received)):
         block.symbol(index, received[index])
         burst = block.burst()
         if burst.corrected:
             trace.burst(model.residual_db(burst.samples, remodulated[index], trace.power))
             trace.taps(block.taps[:, 0] + 1j * block.taps[:, 1])
-        mu = step_at(steps, max(len(trace.residual) - 1, 0))
-        if mu != int(mu):
-            raise SystemExit("a fractional MU needs --float")
-        block.write(ADDR_CTRL, 1 | 2 | int(mu) << 8)
+        if schedule is None:
+            mu = step_at(steps, max(len(trace.residual) - 1, 0))
+            if mu != int(mu):
+                raise SystemExit("a fractional MU needs --float")
+            block.write(ADDR_CTRL, 1 | 2 | int(mu) << 8)
         block.remod(remodulated[index])
 
 
@@ -150,15 +156,30 @@
                         help="levels (dB) to report the updates needed for")
     parser.add_argument("--outside", action="store_true",
                         help="also print the share of the tap error energy outside the occupied band")
+    parser.add_argument("--track-after", type=int, default=0,
+                        help="TRACK_AFTER written once at configuration (each --mu is then a whole MU)")
+    parser.add_argument("--mu-track", type=int, default=7, help="MU_TRACK written with --track-after")
     arguments = parser.parse_args()
     if arguments.errors != ERRORS and not arguments.float:
         parser.error("--errors needs --float")
+    schedule = None
+    if arguments.track_after:
+        if arguments.float:
+            parser.error("--track-after programs the bit-exact model's registers and has no --float form")
+        if not 0 < arguments.track_after <= 0xFFFF or not 0 <= arguments.mu_track <= 31:
+            parser.error("TRACK_AFTER is 1 to 65,535 and MU_TRACK 0 to 31")
+        if any(not text.isdigit() or int(text) > 31 for text in arguments.mu):
+            parser.error("with --track-after every --mu is a whole MU from 0 to 31")
+        schedule = (arguments.track_after, arguments.mu_track)
 
     # transmit() draws its symbols through the module's qam_symbols
     model.qam_symbols = functools.partial(model.qam_symbols, carriers=arguments.carriers)
 
     gain = arguments.gain * np.exp(1j * np.angle(ECHO_GAIN))
     settings = [(text, parse_schedule(text)) for text in arguments.mu]
+    if schedule is not None:
+        settings = [("%s:%d,%d regs" % (text, arguments.track_after, arguments.mu_track), steps)
+                    for text, steps in settings]
     if arguments.ideal:
         settings.append(("echo taps", None))
 
@@ -175,7 +196,7 @@
             elif arguments.float:
                 float_run(received, remodulated, steps, trace, arguments.errors)
             else:
-                exact_run(received, remodulated, steps, trace)
+                exact_run(received, remodulated, steps, trace, schedule)
             traces[text].append(trace)
 
     arithmetic = "floating point" if arguments.float else "bit-exact"
--- a/model/echo_model.py
+++ b/model/echo_model.py
@@ -15,8 +15,8 @@
 LOOP_CYCLES = 49536
 LOOP_MARGIN = 344
 
-ID_VALUE = 0x45510001
-CTRL_RESET = 0x00000600
+ID_VALUE = 0x45510002
+CTRL_RESET = 0x00070600
 
 ADDR_ID = 0x00
 ADDR_CONFIG = 0x04
@@ -32,6 +32,8 @@
 ADDR_CNT_DROPPED = 0x2C
 ADDR_CNT_REALIGN = 0x30
 ADDR_CNT_CLEAR = 0x34
+ADDR_SCHEDULE = 0x38
+ADDR_CNT_UPDATES = 0x3C
 
 COUNTERS = ("symbols", "corrected", "late", "dropped", "realign")
 COUNTER_ADDR = dict(zip(COUNTERS, (ADDR_CNT_SYMBOLS, ADDR_CNT_CORRECTED, ADDR_CNT_LATE, ADDR_CNT_DROPPED,
@@ -175,6 +177,8 @@
     def _reset_registers(self):
         self.adapt = False
         self.mu = (CTRL_RESET >> 8) & 31
+        self.mu_track = (CTRL_RESET >> 16) & 31
+        self.track_after = 0
         self.tap_index = 0
         self.tap_data = [0, 0]
 
@@ -183,6 +187,7 @@
     def reset_core(self):
         self.taps[:] = 0
         self.counters = dict.fromkeys(COUNTERS, 0)
+        self.updates = 0
         self.waiting = []
         self.awaited = None
         self.last_accepted = None
@@ -202,6 +207,16 @@
     def _count(self, name):
         self.counters[name] = min(self.counters[name] + 1, 0xFFFF)
 
+    @property
+    def tracking(self):
+        return self.track_after != 0 and self.updates >= self.track_after
+
+    def step(self):
+        """Step exponent of a gradient phase that starts now, which is then counted."""
+        mu = self.mu_track if self.tracking else self.mu
+        self.updates = min(self.updates + 1, 0xFFFF)
+        return mu
+
     def write(self, address, data, strobe=0xF):
         mask = 0
         for byte in range(4):
@@ -212,12 +227,17 @@
             value = (self.read(ADDR_CTRL) & ~mask) | (data & mask)
             enable = bool(value & 1)
             if enable != self.enable:
-                if not enable:
+                if enable:
+                    self.updates = 0
+                else:
                     self._stop()
                 self.chained = False
             self.enable = enable
             self.adapt = bool(value >> 1 & 1)
             self.mu = value >> 8 & 31
+            self.mu_track = value >> 16 & 31
+        elif address == ADDR_SCHEDULE:
+            self.track_after = ((self.track_after & ~mask) | (data & mask)) & 0xFFFF
         elif address == ADDR_TAP_INDEX:
             self.tap_index = ((self.tap_index & ~mask) | (data & mask)) & 0x1FF
         elif address in (ADDR_TAP_DATA_I, ADDR_TAP_DATA_Q):
@@ -239,15 +259,19 @@
         if address == ADDR_CONFIG:
             return (self.budget << 16) | self.lanes
         if address == ADDR_CTRL:
-            return int(self.enable) | int(self.adapt) << 1 | self.mu << 8
+            return int(self.enable) | int(self.adapt) << 1 | self.mu << 8 | self.mu_track << 16
         if address == ADDR_STATUS:
-            return 1
+            return 1 | int(self.tracking) << 2
         if address == ADDR_TAP_INDEX:
             return self.tap_index
         if address == ADDR_TAP_DATA_I:
             return self.tap_data[0] & 0xFFFFFFFF
         if address == ADDR_TAP_DATA_Q:
             return self.tap_data[1] & 0xFFFFFFFF
+        if address == ADDR_SCHEDULE:
+            return self.track_after
+        if address == ADDR_CNT_UPDATES:
+            return self.updates
         for name, counter_address in COUNTER_ADDR.items():
             if address == counter_address:
                 return self.counters[name]
@@ -318,7 +342,7 @@
         record.history = samples[HISTORY_START:].copy()
         if record.corrected and self.adapt:
             errors = record.head[:ERRORS] - samples[:ERRORS]
-            self.taps = update_taps(self.taps, errors, record.history_used, self.mu)
+            self.taps = update_taps(self.taps, errors, record.history_used, self.step())
             self.tap_history.append(self.taps.copy())
             return self.taps.copy()
         return None
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -9,10 +9,11 @@
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 import echo_model as model  # noqa: E402
-from echo_model import (ADDR_CTRL, ADDR_ID, ADDR_STATUS, ADDR_TAP_CMD, ADDR_TAP_DATA_I,  # noqa: E402
-                        ADDR_TAP_DATA_Q, ADDR_TAP_INDEX, COUNTER_ADDR, COUNTERS, HEAD, SYMBOL, TAPS, USEFUL)
+from echo_model import (ADDR_CNT_CLEAR, ADDR_CNT_UPDATES, ADDR_CTRL, ADDR_ID, ADDR_SCHEDULE,  # noqa: E402
+                        ADDR_STATUS, ADDR_TAP_CMD, ADDR_TAP_DATA_I, ADDR_TAP_DATA_Q, ADDR_TAP_INDEX, COUNTER_ADDR,
+                        COUNTERS, HEAD, SYMBOL, TAPS, USEFUL)
 
-BANNER = "// generated by model/gen_cases.py, do not edit"
+BANNER = "// generated by model/gen_cases.py of release 1.1 (make eco_cases), do not edit"
 
 POOL_A = 0
 POOL_B = 1
@@ -25,6 +26,9 @@
 LONG_ECHO_SYMBOLS = 14
 LONG_ECHO_MU = 6
 LONG_ECHO_MARGIN_DB = 3.0
+SCHEDULE_MU = 6
+SCHEDULE_MU_TRACK = 9
+SCHEDULE_TRACK_AFTER = 2
 
 # script operations
 OP_END = 0x00
@@ -121,8 +125,8 @@
     def poll(self, address, poll_mask, value, timeout=60000):
         self.op(OP_POLL, address, (poll_mask & 0xFFFF) << 16 | (value & 0xFFFF), timeout)
 
-    def ctrl(self, enable, adapt, mu):
-        self.write(ADDR_CTRL, int(enable) | int(adapt) << 1 | mu << 8)
+    def ctrl(self, enable, adapt, mu, mu_track=0):
+        self.write(ADDR_CTRL, int(enable) | int(adapt) << 1 | mu << 8 | mu_track << 16)
 
     def counters(self):
         for name in COUNTERS:
@@ -131,6 +135,10 @@
     def wait_taps_idle(self):
         self.poll(ADDR_STATUS, 3, 1)
 
+    def schedule_check(self):
+        self.read(ADDR_CNT_UPDATES)
+        self.read(ADDR_STATUS)
+
     def tap_write(self, index, value_i, value_q):
         self.write(ADDR_TAP_INDEX, index)
         self.write(ADDR_TAP_DATA_I, value_i & mask(24))
@@ -714,8 +722,125 @@
     return run
 
 
+def run_schedule(pools):
+    run = Run("schedule", POOL_A, pools, FAST_PACE)
+    run.op(OP_CONFIG)
+    run.read(ADDR_ID)
+    run.read(ADDR_CTRL)
+    run.read(ADDR_SCHEDULE)
+    run.wait_taps_idle()
+    run.schedule_check()
+    run.carriers(20, 80)
+
+    # MU_TRACK from the third update
+    run.write(ADDR_SCHEDULE, SCHEDULE_TRACK_AFTER)
+    run.read(ADDR_SCHEDULE)
+    run.ctrl(True, True, SCHEDULE_MU, SCHEDULE_MU_TRACK)
+    run.read(ADDR_CTRL)
+    for symbol in range(5):
+        run.symbol(symbol)
+        index = run.burst()
+        run.loop()
+        run.wait_remod(index)
+        run.wait(1000)
+        run.schedule_check()
+
+    # schedule off for one update
+    run.symbol(5)
+    index = run.burst()
+    run.wait_burst(index, 200)
+    run.write(ADDR_SCHEDULE, 0)
+    run.schedule_check()
+    run.loop()
+
+    # TRACK_AFTER above, then below the count
+    run.symbol(6)
+    index = run.burst()
+    run.wait_burst(index, 200)
+    run.write(ADDR_SCHEDULE, 0x8000, 0x2)
+    run.schedule_check()
+    run.write(ADDR_SCHEDULE, 0xFF03, 0x1)
+    run.read(ADDR_SCHEDULE)
+    run.read(ADDR_STATUS)
+    run.write(ADDR_SCHEDULE, 0, 0x2)
+    run.read(ADDR_SCHEDULE)
+    run.read(ADDR_STATUS)
+
+    # MU_TRACK alone
+    run.write(ADDR_CTRL, 20 << 16, 0x4)
+    run.read(ADDR_CTRL)
+    run.loop()
+
+    # ENABLE cleared and set again
+    run.symbol(7)
+    index = run.burst()
+    run.play(8)
+    run.loop()
+    run.wait_remod(index)
+    run.wait(1500)
+    run.write(ADDR_CTRL, 0x602, 0x3)
+    run.schedule_check()
+    run.write(ADDR_CNT_CLEAR, 1)
+    run.counters()
+    run.schedule_check()
+    run.write(ADDR_CTRL, 0x3, 0x1)
+    run.schedule_check()
+    run.read(ADDR_CTRL)
+    run.symbol(9)
+    run.burst()
+    run.loop()
+    run.symbol(10)
+    index = run.burst()
+    run.play(11)
+    run.loop()
+    run.wait_remod(index)
+    run.wait(1000)
+    run.schedule_check()
+
+    # core reset during the next symbol
+    run.wait_burst(index, USEFUL)
+    run.reset(core=True, axi=False, aligned=False, skip=True)
+    run.wait_taps_idle()
+    run.schedule_check()
+    run.read(ADDR_SCHEDULE)
+    run.read(ADDR_CTRL)
+    run.counters()
+    run.write(ADDR_SCHEDULE, 1)
+    run.schedule_check()
+    run.symbol(4)
+    run.burst()
+    run.loop()
+    run.symbol(5)
+    index = run.burst()
+    run.loop()
+    run.wait_remod(index)
+    run.wait(1000)
+    run.schedule_check()
+
+    # ENABLE rewritten while set
+    run.symbol(6)
+    index = run.burst()
+    run.wait_burst(index, 200)
+    run.ctrl(True, True, SCHEDULE_MU, 8)
+    run.schedule_check()
+    run.loop()
+    run.wait_remod(index)
+    run.wait(1000)
+    run.schedule_check()
+
+    # AXI reset during a gradient phase
+    run.reset(core=False, axi=True, aligned=True)
+    run.read(ADDR_CTRL)
+    run.read(ADDR_SCHEDULE)
+    run.schedule_check()
+    run.ctrl(True, True, SCHEDULE_MU, 7)
+    run.schedule_check()
+    run.finish()
+    return run
+
+
 RUNS = [run_workload, run_long_echo, run_late, run_reset_core, run_reset_axi, run_reset_both, run_idle,
-        run_backpressure, run_tap_access, run_realign_drop, run_enable]
+        run_backpressure, run_tap_access, run_realign_drop, run_enable, run_schedule]
 
 
 # carriers
@@ -767,22 +892,34 @@
     parser = argparse.ArgumentParser(description=__doc__)
     root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
     parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
+    parser.add_argument("--run", nargs="+", choices=[build.__name__[4:] for build in RUNS],
+                        help="write only these runs, against the shared pools already in --out")
     arguments = parser.parse_args()
     os.makedirs(arguments.out, exist_ok=True)
 
     rng = np.random.default_rng(2024)
     pools = [Pool(*model.transmit(rng, 12, ECHOES_A)), Pool(*model.transmit(rng, LONG_ECHO_SYMBOLS, ECHOES_B))]
+    pool_words = {}
     for name, pool in zip(("pool_a", "pool_b"), pools):
-        write_hex(os.path.join(arguments.out, name + "_smp.hex"),
-                  [pack_sample(pair) for symbol in pool.received for pair in symbol], 6)
-        write_hex(os.path.join(arguments.out, name + "_rem.hex"),
-                  [pack_sample(pair) for symbol in pool.remodulated for pair in symbol], 6)
-
-    inputs, outputs = carrier_words(carrier_pool(np.random.default_rng(99)))
-    write_hex(os.path.join(arguments.out, "carriers.hex"), inputs, 15)
-    write_hex(os.path.join(arguments.out, "equalized.hex"), outputs, 10)
+        pool_words[name + "_smp.hex"] = [pack_sample(pair) for symbol in pool.received for pair in symbol]
+        pool_words[name + "_rem.hex"] = [pack_sample(pair) for symbol in pool.remodulated for pair in symbol]
+
+    runs = RUNS
+    if arguments.run:
+        # the bench reads the pools already in --out, which are compared instead of written
+        runs = [build for build in RUNS if build.__name__[4:] in arguments.run]
+        for name, words in pool_words.items():
+            with open(os.path.join(arguments.out, name)) as handle:
+                if [int(line, 16) for line in handle if not line.startswith("//")] != words:
+                    sys.exit("gen_cases: %s differs from the pool drawn here" % name)
+    else:
+        for name, words in pool_words.items():
+            write_hex(os.path.join(arguments.out, name), words, 6)
+        inputs, outputs = carrier_words(carrier_pool(np.random.default_rng(99)))
+        write_hex(os.path.join(arguments.out, "carriers.hex"), inputs, 15)
+        write_hex(os.path.join(arguments.out, "equalized.hex"), outputs, 10)
 
-    for build in RUNS:
+    for build in runs:
         run = build(pools)
         bursts, corrected = run.save(arguments.out)
         line = "%-13s %2d bursts, %2d corrected, %5d script lines" % (run.name, bursts, corrected, len(run.ops))
