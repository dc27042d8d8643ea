--- a/model/echo_model.py
+++ b/model/echo_model.py
@@ -15,7 +15,7 @@
 LOOP_CYCLES = 49536
 LOOP_MARGIN = 344
 
-ID_VALUE = 0x45510003
+ID_VALUE = 0x45510004
 CTRL_RESET = 0x00070600
 
 ADDR_ID = 0x00
@@ -34,6 +34,9 @@
 ADDR_CNT_CLEAR = 0x34
 ADDR_SCHEDULE = 0x38
 ADDR_CNT_UPDATES = 0x3C
+ADDR_MBIST_CTRL = 0x40
+ADDR_MBIST_STATUS = 0x44
+ADDR_MBIST_FIRST = 0x48
 
 COUNTERS = ("symbols", "corrected", "late", "dropped", "realign")
 COUNTER_ADDR = dict(zip(COUNTERS, (ADDR_CNT_SYMBOLS, ADDR_CNT_CORRECTED, ADDR_CNT_LATE, ADDR_CNT_DROPPED,
@@ -147,6 +150,217 @@
     return z_i, z_q, min(255, power >> 17)
 
 
+# memory test
+
+# words and bits of memories 0 to 8: symbol buffer, history banks, tap memory
+TEST_MEMORIES = ((1024, 64),) * 4 + ((256, 32),) * 4 + ((512, 64),)
+TEST_WORDS = 1024
+TEST_BACKGROUNDS = (0, 1)
+
+# March C- with a bit-mask element: (descending, operations), each operation (write, data, mask)
+MARCH = (
+    (False, ((True, "D", "all"),)),
+    (False, ((False, "D", None), (True, "~D", "all"))),
+    (False, ((False, "~D", None), (True, "D", "all"))),
+    (True, ((False, "D", None), (True, "~D", "all"))),
+    (True, ((False, "~D", None), (True, "D", "all"))),
+    (False, ((False, "D", None),)),
+    (False, ((True, "~D", "E"), (False, "D^E", None), (True, "D^O", "O"), (False, "~D", None))),
+)
+TEST_ACCESSES = len(TEST_BACKGROUNDS) * TEST_WORDS * sum(len(operations) for _, operations in MARCH)
+
+# clk edges from the START write to DONE: the take, two idle cycles, the select, the accesses, the read pipeline
+TEST_CYCLES = 28681
+TEST_OVERHEAD = TEST_CYCLES - TEST_ACCESSES
+
+FIRST_VALID = 1 << 31
+
+
+def test_word(name, background, bits):
+    full = (1 << bits) - 1
+    odd = int("10" * (bits // 2), 2)
+    even = full ^ odd
+    data = odd if background else 0
+    words = {"D": data, "~D": full ^ data, "D^E": data ^ even, "D^O": data ^ odd, "E": even, "O": odd, "all": full}
+    return words[name]
+
+
+def march():
+    """(cycle, address, write, data, mask, background) of every access, in test order."""
+    cycle = 0
+    for background in TEST_BACKGROUNDS:
+        for descending, operations in MARCH:
+            addresses = range(TEST_WORDS - 1, -1, -1) if descending else range(TEST_WORDS)
+            for address in addresses:
+                for write, data, mask in operations:
+                    yield cycle, address, write, data, mask, background
+                    cycle += 1
+
+
+class MemoryFault:
+    """A fault of one memory.
+
+    stuck: bit of word reads value. transition: bit of word fails to rise (rise) or to fall.
+    inversion, idempotent: a rising (rise) or falling transition of aggressor bit of aggressor word inverts bit of
+    word, or sets it to value. state: bit of word holds value while aggressor bit of aggressor word is 1 (rise) or
+    0; the aggressor may be another bit of the same word. decoder: address word reaches aggressor word instead, or no
+    word when aggressor is None, and then reads as zero. mask: mask bit always (value 1) or never (value 0) enables
+    its bit.
+    """
+
+    KINDS = ("stuck", "transition", "inversion", "idempotent", "state", "decoder", "mask")
+
+    def __init__(self, kind, memory, word=0, bit=0, value=0, rise=False, aggressor=None, aggressor_bit=0):
+        assert kind in self.KINDS
+        self.kind = kind
+        self.memory = memory
+        self.word = word
+        self.bit = bit
+        self.value = value
+        self.rise = rise
+        self.aggressor = aggressor
+        self.aggressor_bit = aggressor_bit
+
+    def __str__(self):
+        if self.kind == "stuck":
+            return "stuck-at %d, memory %d, word %d, bit %d" % (self.value, self.memory, self.word, self.bit)
+        if self.kind == "transition":
+            return "transition (%s), memory %d, word %d, bit %d" % (
+                "no rise" if self.rise else "no fall", self.memory, self.word, self.bit)
+        if self.kind in ("inversion", "idempotent"):
+            effect = "inverts" if self.kind == "inversion" else "sets %d in" % self.value
+            return "coupling: %s of word %d bit %d %s word %d bit %d, memory %d" % (
+                "rise" if self.rise else "fall", self.aggressor, self.aggressor_bit, effect, self.word, self.bit,
+                self.memory)
+        if self.kind == "state":
+            return "coupling: word %d bit %d at %d sets %d in word %d bit %d, memory %d" % (
+                self.aggressor, self.aggressor_bit, int(self.rise), self.value, self.word, self.bit, self.memory)
+        if self.kind == "decoder":
+            target = "no word" if self.aggressor is None else "word %d" % self.aggressor
+            return "address decoder: address %d reaches %s, memory %d" % (self.word, target, self.memory)
+        return "bit mask: bit %d %s enabled, memory %d" % (self.bit, "always" if self.value else "never",
+                                                           self.memory)
+
+
+class TestMemory:
+    """One memory as the test's accesses see it, with its injected faults."""
+
+    def __init__(self, words, bits, faults=(), initial=0):
+        self.words = words
+        self.bits = bits
+        self.faults = list(faults)
+        self.cells = [initial] * words
+        self.cells = [self._hold(word, initial, initial) for word in range(words)]
+
+    def _targets(self, address):
+        for fault in self.faults:
+            if fault.kind == "decoder" and fault.word == address:
+                return [] if fault.aggressor is None else [fault.aggressor]
+        return [address]
+
+    def _mask(self, mask):
+        for fault in self.faults:
+            if fault.kind == "mask":
+                mask = mask | 1 << fault.bit if fault.value else mask & ~(1 << fault.bit)
+        return mask
+
+    def _hold(self, word, old, new):
+        for fault in self.faults:
+            if fault.word != word:
+                continue
+            if fault.kind == "transition":
+                was = old >> fault.bit & 1
+                if was != (new >> fault.bit & 1) and was == int(not fault.rise):
+                    new ^= 1 << fault.bit
+            elif fault.kind == "stuck":
+                new = new & ~(1 << fault.bit) | fault.value << fault.bit
+            elif fault.kind == "state":
+                aggressor = new if fault.aggressor == word else self.cells[fault.aggressor]
+                if aggressor >> fault.aggressor_bit & 1 == int(fault.rise):
+                    new = new & ~(1 << fault.bit) | fault.value << fault.bit
+        return new
+
+    def _couple(self, word, old, new):
+        for fault in self.faults:
+            if fault.kind == "state" and fault.aggressor == word and fault.word != word:
+                self.cells[fault.word] = self._hold(fault.word, self.cells[fault.word], self.cells[fault.word])
+                continue
+            if fault.kind not in ("inversion", "idempotent") or fault.aggressor != word:
+                continue
+            was = old >> fault.aggressor_bit & 1
+            now = new >> fault.aggressor_bit & 1
+            if was == now or now != int(fault.rise):
+                continue
+            victim = self.cells[fault.word]
+            if fault.kind == "inversion":
+                changed = victim ^ 1 << fault.bit
+            else:
+                changed = victim & ~(1 << fault.bit) | fault.value << fault.bit
+            self.cells[fault.word] = self._hold(fault.word, victim, changed)
+
+    def write(self, address, data, mask):
+        mask = self._mask(mask)
+        for word in self._targets(address):
+            old = self.cells[word]
+            new = self._hold(word, old, old & ~mask | data & mask)
+            self.cells[word] = new
+            self._couple(word, old, new)
+
+    def read(self, address):
+        targets = self._targets(address)
+        return self.cells[targets[0]] if targets else 0
+
+
+def march_step(cycle):
+    """Background and element of an access cycle, such as D1 M3."""
+    per_background = TEST_ACCESSES // len(TEST_BACKGROUNDS)
+    background, offset = divmod(cycle, per_background)
+    for element, (_, operations) in enumerate(MARCH):
+        length = TEST_WORDS * len(operations)
+        if offset < length:
+            return "D%d M%d" % (TEST_BACKGROUNDS[background], element)
+        offset -= length
+    raise ValueError("cycle %d is past the test" % cycle)
+
+
+def first_failures(faults=(), check=None, initial=0):
+    """{memory: (cycle, address)} of the first failing read of each failing memory, every word starting at initial.
+
+    check is (memory, address) of a comparator check, or None.
+    """
+    first = {}
+    for memory, (words, bits) in enumerate(TEST_MEMORIES):
+        own = [fault for fault in faults if fault.memory == memory]
+        checked = check is not None and check[0] == memory and check[1] < words
+        if not own and not checked:
+            continue
+        block = TestMemory(words, bits, own, initial)
+        full = (1 << bits) - 1
+        for cycle, address, write, data, mask, background in march():
+            if address >= words:
+                continue
+            if write:
+                block.write(address, test_word(data, background, bits), test_word(mask, background, bits))
+                continue
+            expected = test_word(data, background, bits)
+            if checked and address == check[1]:
+                expected ^= full
+            if block.read(address) != expected:
+                first[memory] = (cycle, address)
+                break
+    return first
+
+
+def memory_test(faults=(), check=None, initial=0):
+    """FAIL[8:0] and MBIST_FIRST of one whole test. Of failures in one cycle the lowest memory number is kept."""
+    first = first_failures(faults, check, initial)
+    fail = sum(1 << memory for memory in first)
+    if not first:
+        return fail, 0
+    _, memory, address = min((cycle, memory, address) for memory, (cycle, address) in first.items())
+    return fail, FIRST_VALID | memory << 16 | address
+
+
 # transaction-level block
 
 class Symbol:
@@ -182,6 +396,7 @@
         self.tap_history = []
         self.saturations = []
         self.enable = False
+        self.memory_faults = []
         self._reset_registers()
         self.reset_core()
 
@@ -192,10 +407,15 @@
         self.track_after = 0
         self.tap_index = 0
         self.tap_data = [0, 0]
+        self.mbist_ctrl = 0
+        self.start_pending = False
 
     # resets and configuration
 
-    def reset_core(self):
+    def reset_core(self, held=False, start_at_assert=False):
+        """A core reset, which ends at once unless held, and then at release_core(). start_at_assert is a START whose
+        taking edge is the edge at which the reset asserts, so it stays pending and is taken after the reset. A START
+        taken before that edge has started its test, which the reset stops, and is not taken again."""
         self.taps[:] = 0
         self.counters = dict.fromkeys(COUNTERS, 0)
         self.clipped = False
@@ -204,6 +424,19 @@
         self.awaited = None
         self.last_accepted = None
         self.chained = False
+        self.mbist_status = 0
+        self.mbist_first = 0
+        if start_at_assert:
+            self.start_pending = True
+        self.core_held = held
+        if not held:
+            self.release_core()
+
+    def release_core(self):
+        """The first clk edge out of a core reset, which takes a START kept on the AXI side."""
+        self.core_held = False
+        if self.start_pending:
+            self.memory_start()
 
     def reset_axi(self):
         if self.enable:
@@ -264,6 +497,12 @@
         elif address == ADDR_CNT_CLEAR and strobe & 1 and data & 1:
             self.counters = dict.fromkeys(COUNTERS, 0)
             self.clipped = False
+        elif address == ADDR_MBIST_CTRL:
+            self.mbist_ctrl = ((self.mbist_ctrl & ~mask) | (data & mask)) & 0x3FFF2
+            if strobe & 1 and data & 1:
+                self.start_pending = True
+                if not self.core_held:
+                    self.memory_start()
 
     def read(self, address):
         address &= 0xFC
@@ -285,11 +524,37 @@
             return self.track_after
         if address == ADDR_CNT_UPDATES:
             return self.updates
+        if address == ADDR_MBIST_CTRL:
+            return self.mbist_ctrl
+        if address == ADDR_MBIST_STATUS:
+            return self.mbist_status
+        if address == ADDR_MBIST_FIRST:
+            return self.mbist_first
         for name, counter_address in COUNTER_ADDR.items():
             if address == counter_address:
                 return self.counters[name]
         return 0
 
+    def memory_start(self, idle=True):
+        """The core takes a pending START, and a test runs to its end.
+
+        idle is False while a burst is requested or in progress, a head is written back, or a lane phase, error pass,
+        tap update or tap access runs, and the START is then refused. A tap clear does not refuse it: the test waits
+        for the clear, at most 320 cycles, and its result is the same.
+        """
+        self.start_pending = False
+        if self.enable or not idle:
+            self.mbist_status |= 1 << 18
+            return
+        check = None
+        if self.mbist_ctrl >> 1 & 1:
+            check = (self.mbist_ctrl >> 4 & 15, self.mbist_ctrl >> 8 & 0x3FF)
+        self._stop()
+        fail, first = memory_test(self.memory_faults, check)
+        self.taps[:] = 0
+        self.mbist_status = 1 << 17 | fail
+        self.mbist_first = first
+
     def tap_read(self, index):
         if index >= TAPS:
             return [0, 0]
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,7 +13,7 @@
                         ADDR_STATUS, ADDR_TAP_CMD, ADDR_TAP_DATA_I, ADDR_TAP_DATA_Q, ADDR_TAP_INDEX, COUNTER_ADDR,
                         COUNTERS, HEAD, SYMBOL, TAPS, USEFUL)
 
-BANNER = "// generated by model/gen_cases.py of release 1.3 (make eco_cases), do not edit"
+BANNER = "// generated by model/gen_cases.py of release 4.0 (make eco_cases), do not edit"
 
 POOL_A = 0
 POOL_B = 1
@@ -1072,6 +1072,88 @@
         run_backpressure, run_tap_access, run_realign_drop, run_enable, run_schedule, run_clipped]
 
 
+# memory test faults
+
+# (word, bit) of a stuck-at 0 and a stuck-at 1 in each memory
+STUCK_PLACES = (((0, 0), (1023, 63)), ((517, 33), (86, 14)), ((1000, 62), (3, 1)), ((17, 40), (700, 7)),
+                ((255, 31), (0, 0)), ((128, 16), (99, 30)), ((7, 1), (200, 21)), ((63, 9), (254, 31)),
+                ((511, 0), (256, 63)))
+
+# one memory of each size, with words and bits that fit all three
+CLASS_MEMORIES = (1, 6, 8)
+
+FAULT_CODES = {"stuck": 1, "transition": 2, "inversion": 3, "idempotent": 4, "decoder": 5, "mask": 7, "state": 8}
+FAULT_NO_WORD = 6
+
+
+def memory_fault_cases():
+    """Cases of the memory test's own testbench, each a list of faults with at most one a memory."""
+    fault = model.MemoryFault
+    cases = []
+    for memory, ((word_0, bit_0), (word_1, bit_1)) in enumerate(STUCK_PLACES):
+        cases.append([fault("stuck", memory, word_0, bit_0, value=0)])
+        cases.append([fault("stuck", memory, word_1, bit_1, value=1)])
+    for memory in CLASS_MEMORIES:
+        words, bits = model.TEST_MEMORIES[memory]
+        top = bits - 1
+        cases += [
+            [fault("transition", memory, 100, 5, rise=True)],
+            [fault("transition", memory, words - 2, top, rise=False)],
+            [fault("inversion", memory, 200, 7, rise=True, aggressor=30, aggressor_bit=top)],
+            [fault("inversion", memory, 30, 8, rise=False, aggressor=200, aggressor_bit=7)],
+            [fault("idempotent", memory, 20, 3, value=0, rise=True, aggressor=40, aggressor_bit=3)],
+            [fault("idempotent", memory, 40, top, value=1, rise=False, aggressor=20, aggressor_bit=2)],
+            [fault("state", memory, 60, 6, value=1, rise=False, aggressor=90, aggressor_bit=top)],
+            [fault("decoder", memory, 77, aggressor=78)],
+            [fault("decoder", memory, words - 1, aggressor=5)],
+            [fault("decoder", memory, 150, aggressor=None)],
+            [fault("mask", memory, bit=12, value=1)],
+            [fault("mask", memory, bit=top - 1, value=0)],
+            [fault("mask", memory, bit=13, value=1)],
+            [fault("mask", memory, bit=top, value=0)],
+        ]
+
+    # failures of two memories in one cycle, and a lower memory failing after a higher one
+    cases.append([fault("stuck", 0, 40, 9, value=0), fault("stuck", 2, 40, 5, value=0)])
+    cases.append([fault("stuck", 0, 600, 9, value=1), fault("stuck", 5, 2, 17, value=1)])
+    cases.append([fault("transition", 2, 100, 50, rise=False), fault("transition", 7, 250, 10, rise=False)])
+
+    # Adjacent bits differ only in background D1, so the first failing read is that of memory 7 when D0 runs first.
+    cases.append([fault("state", 2, 3, 10, value=1, rise=True, aggressor=3, aggressor_bit=11),
+                  fault("stuck", 7, 200, 4, value=1)])
+    return cases
+
+
+def fault_word(number, item, fail, first):
+    code = FAULT_NO_WORD if item.kind == "decoder" and item.aggressor is None else FAULT_CODES[item.kind]
+    aggressor = item.aggressor or 0
+    return (number << 120 | code << 116 | item.memory << 112 | item.word << 100 | item.bit << 92 | item.value << 88
+            | int(item.rise) << 84 | aggressor << 72 | item.aggressor_bit << 64 | fail << 32 | first)
+
+
+def write_memory_faults(directory):
+    """The fault list and, for each case, FAIL[8:0] and MBIST_FIRST as the model expects them."""
+    os.makedirs(directory, exist_ok=True)
+    lines = []
+    cases = memory_fault_cases()
+    for number, faults in enumerate(cases):
+        fail, first = model.memory_test(faults)
+        found = model.first_failures(faults)
+        for item in faults:
+            where = "not found"
+            if item.memory in found:
+                cycle, address = found[item.memory]
+                where = "first failing read %s, address %d" % (model.march_step(cycle), address)
+            lines.append("%032x // case %d: %s; %s" % (fault_word(number, item, fail, first), number, item, where))
+    with open(os.path.join(directory, "faults.hex"), "w") as handle:
+        handle.write(BANNER + "\n")
+        handle.write("// case, kind, memory, word, bit, value, rise, aggressor word and bit; FAIL; MBIST_FIRST\n")
+        handle.write("// every word of a memory holds zero when the test starts\n")
+        for line in lines:
+            handle.write(line + "\n")
+    return len(cases), len(lines)
+
+
 # carriers
 
 def carrier_pool(rng):
@@ -1121,7 +1203,7 @@
     parser = argparse.ArgumentParser(description=__doc__)
     root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
     parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
-    parser.add_argument("--run", nargs="+", choices=[build.__name__[4:] for build in RUNS],
+    parser.add_argument("--run", nargs="+", choices=[build.__name__[4:] for build in RUNS] + ["memory_faults"],
                         help="write only these runs, against the shared pools already in --out")
     arguments = parser.parse_args()
     os.makedirs(arguments.out, exist_ok=True)
@@ -1159,6 +1241,10 @@
             line += ", saturated parts by gradient phase %s" % " ".join(map(str, run.block.saturations))
         print(line)
 
+    if not arguments.run or "memory_faults" in arguments.run:
+        cases, faults = write_memory_faults(os.path.join(arguments.out, "memory_faults"))
+        print("%-13s %2d cases, %2d faults, %d cycles a test" % ("memory_faults", cases, faults, model.TEST_CYCLES))
+
 
 if __name__ == "__main__":
     main()
