--- a/model/pzr_model.py
+++ b/model/pzr_model.py
@@ -26,7 +26,7 @@
     REG_THRESHOLD: 0xFFFF,
     REG_PEAK_CUT: 0x1FF,
     REG_TOLERANCE: 0x1FF,
-    REG_MARGIN: 0x7FF,
+    REG_MARGIN: 0xFFF,
     REG_CORE_CUT: 0x3FF,
     REG_DELAY: 0x7F,
     REG_LINK_MASK: 0xFF,
@@ -54,6 +54,7 @@
     peak_cut: int = 12
     tolerance: int = 32
     margin: int = 16
+    needs_core: int = 0
     core_cut: int = 40
     delay: int = 0
     link_mask: int = 0
@@ -65,7 +66,8 @@
             thr_y=(regs[REG_THRESHOLD] >> 8) & 0xFF,
             peak_cut=regs[REG_PEAK_CUT],
             tolerance=regs[REG_TOLERANCE],
-            margin=regs[REG_MARGIN],
+            margin=regs[REG_MARGIN] & 0x7FF,
+            needs_core=regs[REG_MARGIN] >> 11 & 1,
             core_cut=regs[REG_CORE_CUT],
             delay=regs[REG_DELAY],
             link_mask=regs[REG_LINK_MASK],
@@ -130,19 +132,30 @@
     return tuple(search(xs, ys, slots)[0]) == tuple(range(slots))
 
 
-def pair_planes(xs, ys, slots, tolerance, margin, core_cut, plain_minimum=False):
+def pair_planes(xs, ys, slots, tolerance, margin, core_cut, plain_minimum=False, needs_core=0, gate="core"):
     p, best, second, nx, ny, mism = assignment_sums(xs, ys, slots, plain_minimum)
-    return decide(xs, ys, p, best, second, nx, ny, mism, tolerance, margin, core_cut)
+    return decide(xs, ys, p, best, second, nx, ny, mism, tolerance, margin, core_cut, needs_core, gate)
 
 
-def decide(xs, ys, p, best, second, nx, ny, mism, tolerance, margin, core_cut):
-    ambiguity = int(second is not None and second - best < margin)
+def decide(xs, ys, p, best, second, nx, ny, mism, tolerance, margin, core_cut, needs_core=0, gate="core"):
     cores = []
+    pairs = {"present": 0, "close": 0, "strong": 0}
     for i in range(len(p)):
         j = p[i]
-        if i < nx and j < ny and mism[i][j] <= tolerance and xs[i].e3 + ys[j].e3 >= core_cut:
+        present = i < nx and j < ny
+        close = present and mism[i][j] <= tolerance
+        strong = present and xs[i].e3 + ys[j].e3 >= core_cut
+        pairs["present"] += present
+        pairs["close"] += close
+        pairs["strong"] += strong
+        if close and strong:
             cores.append((xs[i].e3 + ys[j].e3, xs[i].strip, ys[j].strip))
     cores.sort(key=lambda c: (-c[0], c[1]))
+
+    # the gates other than a core stand for faulty designs
+    pairs["core"] = len(cores)
+    pairs["two"] = int(len(cores) >= 2)
+    ambiguity = int(second is not None and second - best < margin and (not needs_core or pairs[gate] > 0))
     return ambiguity, cores
 
 
@@ -163,11 +176,12 @@
     return word
 
 
-def trigger_word(x_energies, y_energies, cfg, slots=4, plain_minimum=False):
+def trigger_word(x_energies, y_energies, cfg, slots=4, plain_minimum=False, gate="core"):
     x_energies, y_energies = mask_links(x_energies, y_energies, cfg.link_mask)
     xs = select_peaks(find_peaks(x_energies, cfg.thr_x, cfg.peak_cut), slots)
     ys = select_peaks(find_peaks(y_energies, cfg.thr_y, cfg.peak_cut), slots)
-    ambiguity, cores = pair_planes(xs, ys, slots, cfg.tolerance, cfg.margin, cfg.core_cut, plain_minimum)
+    ambiguity, cores = pair_planes(xs, ys, slots, cfg.tolerance, cfg.margin, cfg.core_cut, plain_minimum,
+                                   cfg.needs_core, gate)
     return assemble_word(ambiguity, cores, list_clip(xs, ys))
 
 
@@ -366,6 +380,7 @@
         last_read = None
         clear_edge = None
         staging_log = []
+        core_log = []
         pf_log = []
         pair_log = []
         self.trig = []
@@ -396,6 +411,7 @@
                     axi_known = True
                 drive = self.master.drive(j, cyc.axi_rst_n)
                 axi_next, hs, write_event = self.axi_edge(axi, core, drive, cyc.axi_rst_n, j)
+                axi_resets = not axi.rst_q
                 if write_event == "status_clear":
                     clear_edge = n + 1
                 self.master.advance(hs, cyc.axi_rst_n)
@@ -493,7 +509,7 @@
                     if c.truncated:
                         continue
                     if c.fill_valid and not c.flushed:
-                        self.emit(c, n, nxt, core, pf_log, pair_log)
+                        self.emit(c, n, nxt, core, (staging_log, core_log, pf_log, pair_log))
                     if c.marker:
                         if req_seen and core.commit_live:
                             nxt.commit_ack = 1
@@ -505,6 +521,10 @@
                 if not tracking and core.commit_ack and not req_seen:
                     nxt.commit_ack = 0
 
+            if axi_next is not None and axi_resets and "needs_core_axi_reset_core" in self.faults:
+                nxt.core_set = replace(nxt.core_set, needs_core=0)
+                nxt.pair_cfg = replace(nxt.pair_cfg, needs_core=0)
+            core_log.append(nxt.core_set)
             pf_log.append(nxt.pf_cfg)
             pair_log.append(nxt.pair_cfg)
             self.trig.append((nxt.trig_valid, nxt.trig_word))
@@ -555,11 +575,14 @@
             nxt.sync_error = 0
 
         if tracking:
+            implied = staging
+            if "needs_core_no_implied" in self.faults:
+                implied = replace(staging, needs_core=core.core_set.needs_core)
             if "stale_after_reset" not in self.faults:
-                nxt.core_set = staging
+                nxt.core_set = implied
                 nxt.link_delay = staging.delay
-                nxt.pf_cfg = staging
-                nxt.pair_cfg = staging
+                nxt.pf_cfg = implied
+                nxt.pair_cfg = implied
             nxt.commit_ack = req_seen
             nxt.commit_taken = 0
             nxt.commit_live = 0
@@ -584,7 +607,8 @@
                     nxt.pair_cfg = staging
         self.edge_info = (boundary, realign, tracking, marker_now)
 
-    def emit(self, c, n, nxt, core, pf_log, pair_log):
+    def emit(self, c, n, nxt, core, logs):
+        staging_log, core_log, pf_log, pair_log = logs
         if any(word is None for group in c.words for word in group):
             raise RuntimeError(f"valid crossing read at {c.r} uses unwritten bank words")
         pf = pf_log[c.r + 2]
@@ -594,10 +618,11 @@
         if not self.faults and (pair_log[c.r + 10] != pair or pair_log[c.r + 11] != pair):
             raise ModelAmbiguity(f"pairing copy changes under the crossing read at {c.r}")
         cfg = replace(pf, tolerance=pair.tolerance, margin=pair.margin, core_cut=pair.core_cut,
-                      link_mask=self.crossing_mask(c, pf_log))
+                      link_mask=self.crossing_mask(c, pf_log), needs_core=self.crossing_needs_core(c, logs))
         x, y = unpack_crossing(c.words)
         nxt.trig_valid = 1
-        nxt.trig_word = trigger_word(x, y, cfg, self.slots, "plain_minimum" in self.faults)
+        gate = next((fault[len("gate_"):] for fault in self.faults if fault.startswith("gate_")), "core")
+        nxt.trig_word = trigger_word(x, y, cfg, self.slots, "plain_minimum" in self.faults, gate)
         self.crossings.append((x, y, cfg))
         nxt.trig_count = (core.trig_count + 1) & 0xFFFFFFFF
         self.words.append((n, c.r - 1 - 3 * (c.delay + 1), c.delay))
@@ -619,10 +644,25 @@
                 return sum(1 << (link ^ step) for link in range(LINKS) if mask >> link & 1)
         return mask
 
+    def crossing_needs_core(self, c, logs):
+        """needs_core of the crossing read at c.r, or the one that a design with the fault would use"""
+        staging_log, core_log, pf_log, pair_log = logs
+        if "needs_core_ignored" in self.faults:
+            return 0
+        if "needs_core_late" in self.faults:
+            return pair_log[c.r + 6].needs_core
+        if "needs_core_core_set" in self.faults:
+            return core_log[c.r + 11].needs_core
+        if "needs_core_staging" in self.faults:
+            return staging_log[c.r + 12].needs_core
+        return pair_log[c.r + 9].needs_core
+
     def read_value(self, axi, core, index):
         regs = axi.regs
         if index == REG_CONTROL:
             return 0, OKAY
+        if index == REG_MARGIN and "needs_core_unread" in self.faults:
+            return regs[index] & 0x7FF, OKAY
         if index in REG_MASKS:
             return regs[index], OKAY
         if index == REG_STATUS:
@@ -639,6 +679,8 @@
         nxt.rst_q = rst_n
         if not axi.rst_q:
             nxt.regs = dict(REG_DEFAULTS) if "stale_axi_reset" not in self.faults else dict(axi.regs)
+            if "needs_core_kept_axi_reset" in self.faults:
+                nxt.regs[REG_MARGIN] |= axi.regs[REG_MARGIN] & 0x800
             nxt.aw_full = nxt.w_full = 0
             nxt.aw_addr = nxt.w_data = nxt.w_strb = 0
             nxt.awready = nxt.wready = nxt.bvalid = nxt.arready = nxt.rvalid = 0
@@ -671,6 +713,8 @@
                 for b in range(4):
                     if axi.w_strb >> b & 1:
                         new = (new & ~(0xFF << 8 * b)) | (axi.w_data & (0xFF << 8 * b))
+                if index == REG_MARGIN and "needs_core_wrong_lane" in self.faults:
+                    new = (new & ~0x800) | ((axi.w_data if axi.w_strb & 1 else old) & 0x800)
                 nxt.regs[index] = new & REG_MASKS[index]
             elif index == REG_STATUS:
                 if axi.w_strb & 1 and axi.w_data & 1:
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,7 +10,7 @@
     core_bins, near_equal, peak_bins, peak_shapes, pick_more, scattered, search_bins, tie_bins,
 )
 from pzr_model import (  # noqa: E402
-    LINKS, STRIPS, Config, Cycle, ModelAmbiguity, PzrModel, ReadOp, WriteOp, assignment_sums, find_peaks,
+    LATENCY, LINKS, STRIPS, Config, Cycle, ModelAmbiguity, PzrModel, ReadOp, WriteOp, assignment_sums, find_peaks,
     identity_first, mask_links, pack_crossing, select_peaks, trigger_word,
 )
 
@@ -1369,6 +1369,281 @@
     return b
 
 
+# needs_core, MARGIN bit 11
+
+NEEDS_CORE = 0x800
+
+# the tie of the specification's pairing example gives no core and, for any margin above 0, the flag
+TIE = (plane_peaks([(5, 100), (20, 50), (35, 10)]), plane_peaks([(8, 50), (23, 10)]))
+TIE_CONFIG = {PEAK_CUT: 8, TOLERANCE: 32, CORE_CUT: 40}
+ONE_CORE = (plane_peaks([(10, 200), (30, 100)]), plane_peaks([(20, 190)]))
+TWO_CORES = (plane_peaks([(6, 200), (26, 150)]), plane_peaks([(12, 205), (40, 145)]))
+SINGLE = (plane_peaks([(10, 12)]), plane_peaks([(20, 12)]))
+
+GATE_FAULTS = ["gate_present", "gate_close", "gate_strong", "gate_two"]
+
+
+def expect_faults(b, faults):
+    """the case must fail on a design with any of the faults, in its trigger words or its axi outputs"""
+    def outputs(model):
+        axi = [(s.awready, s.wready, s.bvalid, s.arready, s.rvalid, s.rvalid and s.rdata) for s in model.axi_out]
+        return model.trig, axi
+
+    def check(model):
+        for fault in faults:
+            bad = PzrModel(b.slots, faults=[fault]).run(b.cycles, b.writes, b.reads)
+            if outputs(bad) == outputs(model):
+                raise RuntimeError(f"{b.name} gives the same outputs with the fault {fault}")
+    return check
+
+
+def tie_flags(model):
+    """ghost flags of the valid words whose crossing is the tie"""
+    return [model.trig[n][1] >> 45 & 1 for (x, y, _), (n, _, _) in zip(model.crossings, model.words)
+            if (x, y) == TIE]
+
+
+def expect_tie_flags():
+    def check(model):
+        flags = set(tie_flags(model))
+        if flags != {0, 1}:
+            raise RuntimeError(f"the tie shows only the flag values {sorted(flags)}")
+    return check
+
+
+def gate_crossings(rng, cfg):
+    """ambiguous crossings whose flag under needs_core tells a core from any other test of the best pairs"""
+    cfg = replace(cfg, needs_core=1)
+    crossings = []
+    for fault in GATE_FAULTS:
+        gate = fault[len("gate_"):]
+        for _ in range(20000):
+            x, y = near_equal(rng, SLOTS)
+            if trigger_word(x, y, cfg, SLOTS, gate=gate) != trigger_word(x, y, cfg, SLOTS):
+                crossings.append((x, y))
+                break
+        else:
+            raise RuntimeError(f"no crossing tells the gate {gate} from a core")
+    return crossings
+
+
+def tie_traffic(b, count):
+    """the tie at every second crossing, events between"""
+    for k in range(count):
+        b.cross(*(TIE if k % 2 == 0 else b.event()))
+
+
+def run_needs_core(seed=18):
+    b = Builder("needs_core", seed)
+    b.start()
+    b.configure(b.axi_now(), TIE_CONFIG)
+    b.settle()
+    b.traffic(2)
+    gates = gate_crossings(b.rng, Config(peak_cut=8, margin=0x7FF))
+    directed = [TIE, ONE_CORE, TWO_CORES, SINGLE, TIE]
+
+    # the tie and the gate crossings at both values of the bit, margins 16, 0x7FF and 0
+    for values in ({MARGIN: 16}, {MARGIN: NEEDS_CORE | 16}, {MARGIN: NEEDS_CORE | 0x7FF}, {MARGIN: 0x7FF},
+                   {MARGIN: NEEDS_CORE}, {MARGIN: NEEDS_CORE | 16, TOLERANCE: 60}, {MARGIN: 16, TOLERANCE: 32}):
+        b.reconfigure(values)
+        b.read(MARGIN)
+        for x, y in directed + gates:
+            b.cross(x, y)
+        b.traffic(4)
+
+    def check(model):
+        flags = [(word >> 46, word >> 45 & 1) for word in (model.trig[n][1] for n, _, _ in model.words)]
+        for count in (0, 1, 2):
+            if {(count, 0), (count, 1)} - set(flags):
+                raise RuntimeError(f"needs_core does not show both flags at core count {count}")
+    faults = ["needs_core_ignored", "needs_core_unread"] + GATE_FAULTS
+    b.checks += [check, expect_tie_flags(), expect_faults(b, faults)]
+    return b
+
+
+def run_needs_core_commit(seed=19):
+    b = Builder("needs_core_commit", seed)
+    b.start()
+    b.configure(b.axi_now(), {**TIE_CONFIG, DELAY: 2})
+    b.settle()
+    b.traffic(4)
+    first = b.now()
+
+    # commits in a stream of ties, with the flags expected at the crossing before the marked one and at it
+    steps = [({MARGIN: NEEDS_CORE | 16}, (1, 0)), ({MARGIN: 16}, (0, 1)),
+             ({MARGIN: NEEDS_CORE | 40, TOLERANCE: 30}, (1, 0)), ({CORE_CUT: 40}, (0, 0)), ({MARGIN: 40}, (0, 1))]
+    for values, _ in steps:
+        for _ in range(5):
+            b.cross(*TIE)
+        t = b.configure(b.axi_now(), values)
+        b.commit(t)
+        while b.now() < 2 * t + 60:
+            b.cross(*TIE)
+        b.read(MARGIN)
+        b.traffic(6)
+
+    def check(model):
+        markers = [e[1] for e in model.events if e[0] == "marker" and e[1] >= first]
+        if len(markers) != len(steps):
+            raise RuntimeError(f"{len(markers)} marked crossings, {len(steps)} commits")
+        for r, (_, want) in zip(markers, steps):
+            words = [model.trig[edge] for edge in (r - 3 + LATENCY, r + LATENCY)]
+            if any(valid != 1 or word >> 46 for valid, word in words):
+                raise RuntimeError(f"the tie around the marked crossing read at {r} gives {words}")
+            got = tuple(word >> 45 & 1 for _, word in words)
+            if got != want:
+                raise RuntimeError(f"flags {got} around the marked crossing read at {r}, {want} expected")
+    faults = ["early_copies", "needs_core_late", "needs_core_core_set", "needs_core_staging", "needs_core_ignored"]
+    b.checks += [check, expect_faults(b, faults)]
+    return b
+
+
+def run_needs_core_strobe(seed=20):
+    b = Builder("needs_core_strobe", seed)
+    b.start()
+    b.configure(b.axi_now(), TIE_CONFIG)
+    b.settle()
+    b.traffic(4)
+
+    # each write is read back, and some are committed and shown on the tie and a flagged core
+    steps = [(0xFFFFFFFF, 0x1, False), (0x00000800, 0x2, True), (0x00000000, 0x1, False),
+             (0xFFFFF7FF, 0x1, True), (0x00000710, 0x2, True), (0xFFFFFFFF, 0x1, False),
+             (0x00000000, 0xD, True), (0xFFFFFFFF, 0x2, True), (0xFFFFFFFF, 0xD, False),
+             (0x00000000, 0x2, True), (0xFFFFFFFF, 0x0, True)]
+    for data, strobes, commit in steps:
+        t = b.write(MARGIN, data, strb=strobes)
+        b.read(MARGIN, t + 6)
+        if commit:
+            b.commit(t + 8)
+            while b.now() < 2 * t + 70:
+                b.cross(*TIE)
+                b.cross(*ONE_CORE)
+        b.traffic(4)
+    b.checks += [expect_tie_flags(), expect_faults(b, ["needs_core_wrong_lane", "needs_core_unread",
+                                                       "needs_core_ignored"])]
+    return b
+
+
+def run_needs_core_axi_reset(seed=21):
+    b = Builder("needs_core_axi_reset", seed)
+    b.start()
+    b.configure(b.axi_now(), {**TIE_CONFIG, MARGIN: NEEDS_CORE | 16})
+    b.settle()
+    tie_traffic(b, 10)
+    b.read(MARGIN)
+    tie_traffic(b, 8)
+
+    # reset alone in mid-traffic; the core keeps the bit until the next commit
+    j = b.axi_now(2)
+    b.axi_reset(j, 6)
+    tie_traffic(b, 3)
+    end = j + 6
+    b.read(MARGIN, end - 3)
+    b.read(MARGIN, end)
+    b.write(TOLERANCE, 32, end)
+    tie_traffic(b, 16)
+    b.read(MARGIN)
+    b.commit()
+    tie_traffic(b, 16)
+
+    # a staged bit cleared by a short reset, then written in the first cycle after it and committed
+    b.write(MARGIN, NEEDS_CORE | 24)
+    tie_traffic(b, 4)
+    j = b.axi_now(1)
+    b.axi_reset(j, 2)
+    b.read(MARGIN, j + 2)
+    b.write(MARGIN, NEEDS_CORE | 20, j + 2)
+    tie_traffic(b, 8)
+    b.read(MARGIN)
+    b.commit()
+    tie_traffic(b, 16)
+    b.read(MARGIN)
+    faults = ["stale_axi_reset", "needs_core_kept_axi_reset", "needs_core_axi_reset_core", "needs_core_unread"]
+    b.checks += [expect_tie_flags(), expect_faults(b, faults)]
+    return b
+
+
+def run_needs_core_core_reset(seed=22):
+    b = Builder("needs_core_core_reset", seed)
+    b.start()
+    b.configure(b.axi_now(), TIE_CONFIG)
+    b.settle()
+    tie_traffic(b, 10)
+
+    # the bit staged and not committed leaves the core as it was
+    b.write(MARGIN, NEEDS_CORE | 16)
+    tie_traffic(b, 10)
+
+    # reset alone in mid-traffic, after which the implied commit applies the staged bit
+    first = b.now() + 1
+    b.core_reset(first, 7)
+    tie_traffic(b, 1)
+    while b.now() < first + 7:
+        b.idle(1)
+    b.read(MARGIN, b.axi_now())
+    b.read(STATUS, b.axi_now())
+    b.write(TOLERANCE, 32, b.axi_now())
+    tie_traffic(b, 20)
+
+    # a commit that clears the bit, cut by a core reset while it waits; the implied commit applies it
+    t = b.configure(b.axi_now(), {MARGIN: 16})
+    b.commit(t)
+    while b.now() < 2 * t + 24:
+        tie_traffic(b, 1)
+    first = b.now() + 1
+    b.core_reset(first, 5)
+    tie_traffic(b, 1)
+    while b.now() < first + 5:
+        b.idle(1)
+    b.read(MARGIN, b.axi_now())
+    tie_traffic(b, 20)
+    b.read(MARGIN)
+    b.checks += [expect_tie_flags(), expect_events(["marker_lost_reset", "sync"]),
+                 expect_faults(b, ["stale_after_reset", "needs_core_no_implied", "needs_core_ignored"])]
+    return b
+
+
+def run_axi_staging(seed=23):
+    b = Builder("axi_staging", seed)
+    b.start()
+    b.settle()
+    b.traffic(4)
+    registers = RW_REGISTERS + [LINK_MASK]
+    value = 0xA5C3
+
+    # each register read at the edge that takes its write, which must return the old value, and at the next
+    t = b.axi_now()
+    for addr in registers:
+        b.write(addr, value, t)
+        b.read(addr, t + 1)
+        b.read(addr, t + 2)
+        t += 8
+
+    # the data of a CONTROL write that does not commit, taken ahead of its address while the held address still
+    # names the register written before, must leave that register alone
+    for addr in registers:
+        b.write(addr, ~value & 0xFFFF, t)
+        b.write(CONTROL, value & 0xFFFE, t + 4, aw=6, w=0)
+        b.read(addr, t + 14)
+        t += 20
+    while b.now() < 2 * t:
+        b.traffic(1)
+    b.traffic(4)
+
+    def check(model):
+        done = {(e[1], e[2]) for e in model.events if e[0] == "do_write"}
+        reads = [e for e in model.events if e[0] == "read"]
+        telling = set()
+        for k, (_, j, addr, data, _) in enumerate(reads):
+            later = [e[3] for e in reads[k + 1:] if e[2] == addr]
+            if (j, addr) in done and later and later[0] != data:
+                telling.add(addr)
+        if telling != set(registers):
+            raise RuntimeError(f"no old value read at the edge of a write to {sorted(set(registers) - telling)}")
+    b.checks.append(check)
+    return b
+
+
 RUNS = {
     "workload": run_workload,
     "ghost": run_ghost,
@@ -1387,6 +1662,12 @@
     "link_commit": run_link_commit,
     "link_saturation": run_link_saturation,
     "link_reset": run_link_reset,
+    "needs_core": run_needs_core,
+    "needs_core_commit": run_needs_core_commit,
+    "needs_core_strobe": run_needs_core_strobe,
+    "needs_core_axi_reset": run_needs_core_axi_reset,
+    "needs_core_core_reset": run_needs_core_core_reset,
+    "axi_staging": run_axi_staging,
 }
 
 
--- a/model/test_pzr_model.py
+++ b/model/test_pzr_model.py
@@ -9,8 +9,8 @@
 import gen_cases  # noqa: E402
 from directed import ranking  # noqa: E402
 from pzr_model import (  # noqa: E402
-    OKAY, SLVERR, Config, Cycle, PzrModel, Slot, assemble_word, assignment_sums, decide, find_peaks,
-    identity_first, kept_permutations, list_clip, mask_links, pack_crossing, select_peaks, trigger_word,
+    OKAY, REG_DEFAULTS, REG_MARGIN, SLVERR, Config, Cycle, PzrModel, Slot, assemble_word, assignment_sums, decide,
+    find_peaks, identity_first, kept_permutations, list_clip, mask_links, pack_crossing, select_peaks, trigger_word,
     unpack_crossing,
 )
 
@@ -278,6 +278,70 @@
         self.assertEqual(fields(late.trig[r + 14][1])["lead"], 390)
 
 
+class NeedsCore(unittest.TestCase):
+    def test_tie_example(self):
+        x, y = gen_cases.TIE
+        cfg = Config(peak_cut=8)
+        self.assertEqual(fields(trigger_word(x, y, cfg)), dict(count=0, ambiguity=1, clip=0, dx=0, dy=0, lead=0,
+                                                               second=0, x=0, y=0))
+        self.assertEqual(trigger_word(x, y, replace(cfg, needs_core=1)), 0)
+        # a tolerance of 60 makes both pairs of the identity cores, and the flag stays
+        word = fields(trigger_word(x, y, replace(cfg, needs_core=1, tolerance=60)))
+        self.assertEqual((word["count"], word["ambiguity"], word["lead"], word["second"]), (2, 1, 150, 60))
+
+    def test_cores_keep_the_flag(self):
+        cfg = Config(peak_cut=8, margin=0x7FF, needs_core=1)
+        one = fields(trigger_word(*gen_cases.ONE_CORE, cfg))
+        self.assertEqual((one["count"], one["ambiguity"], one["lead"]), (1, 1, 390))
+        two = fields(trigger_word(*gen_cases.TWO_CORES, cfg))
+        self.assertEqual((two["count"], two["ambiguity"]), (2, 1))
+
+    def test_margin_still_rules(self):
+        cfg = Config(peak_cut=8, needs_core=1)
+        # one core and a second best 180 above the best
+        self.assertEqual(fields(trigger_word(*gen_cases.ONE_CORE, replace(cfg, margin=180)))["ambiguity"], 0)
+        self.assertEqual(fields(trigger_word(*gen_cases.ONE_CORE, replace(cfg, margin=181)))["ambiguity"], 1)
+        self.assertEqual(fields(trigger_word(*gen_cases.ONE_CORE, replace(cfg, margin=0)))["ambiguity"], 0)
+        # a single kept assignment
+        self.assertEqual(fields(trigger_word(*gen_cases.SINGLE, replace(cfg, margin=0x7FF)))["ambiguity"], 0)
+
+    def test_rule_over_small_lists(self):
+        # the flag under needs_core is the plain flag of a best assignment with a core, and clear without one
+        for xs in sorted_lists(4, 3):
+            for ys in sorted_lists(4, 3):
+                p, best, second, nx, ny, mism = assignment_sums(xs, ys, 3)
+                plain, cores = decide(xs, ys, p, best, second, nx, ny, mism, 1, 3, 4)
+                gated, same = decide(xs, ys, p, best, second, nx, ny, mism, 1, 3, 4, needs_core=1)
+                self.assertEqual(same, cores)
+                self.assertEqual(gated, plain if cores else 0)
+
+    def test_fields(self):
+        cfg = Config.from_registers({**REG_DEFAULTS, REG_MARGIN: 0x8FF})
+        self.assertEqual((cfg.margin, cfg.needs_core), (0xFF, 1))
+        cfg = Config.from_registers({**REG_DEFAULTS, REG_MARGIN: 0x7FF})
+        self.assertEqual((cfg.margin, cfg.needs_core), (0x7FF, 0))
+
+    def test_register(self):
+        b = gen_cases.Builder("margin_register", 1)
+        b.start()
+        b.settle()
+        t = b.axi_now()
+        b.write(gen_cases.MARGIN, 0xFFFFFFFF, t)
+        b.read(gen_cases.MARGIN, t + 8)
+        b.write(gen_cases.MARGIN, 0x00000000, t + 10, strb=0x1)
+        b.read(gen_cases.MARGIN, t + 18)
+        b.write(gen_cases.MARGIN, 0x00000000, t + 20, strb=0x2)
+        b.read(gen_cases.MARGIN, t + 28)
+        b.write(gen_cases.MARGIN, 0x00000800, t + 30, strb=0x2)
+        b.read(gen_cases.MARGIN, t + 38)
+        b.axi_reset(t + 40, 2)
+        b.read(gen_cases.MARGIN, t + 44)
+        b.idle(120)
+        model = b.finish()
+        reads = [e[3] for e in model.events if e[0] == "read"]
+        self.assertEqual(reads, [0xFFF, 0xF00, 0x000, 0x800, 16])
+
+
 class Findings(unittest.TestCase):
     """each serious finding's run must fail against a model with the finding's fault"""
 
@@ -327,6 +391,29 @@
     def test_mask_after_core_reset(self):
         self.assertTrue(self.differs("link_reset", "stale_after_reset"))
 
+    def test_needs_core_ignored(self):
+        for run in ("needs_core", "needs_core_commit", "needs_core_strobe", "needs_core_core_reset"):
+            self.assertTrue(self.differs(run, "needs_core_ignored"))
+
+    def test_needs_core_gate(self):
+        for fault in gen_cases.GATE_FAULTS:
+            self.assertTrue(self.differs("needs_core", fault))
+
+    def test_needs_core_copy(self):
+        for fault in ("early_copies", "needs_core_late", "needs_core_core_set", "needs_core_staging"):
+            self.assertTrue(self.differs("needs_core_commit", fault))
+
+    def test_needs_core_strobe(self):
+        self.assertTrue(self.differs("needs_core_strobe", "needs_core_wrong_lane"))
+        self.assertTrue(self.differs("needs_core_strobe", "needs_core_unread"))
+
+    def test_needs_core_axi_reset(self):
+        for fault in ("needs_core_kept_axi_reset", "needs_core_axi_reset_core"):
+            self.assertTrue(self.differs("needs_core_axi_reset", fault))
+
+    def test_needs_core_core_reset(self):
+        self.assertTrue(self.differs("needs_core_core_reset", "needs_core_no_implied"))
+
 
 if __name__ == "__main__":
     unittest.main()
