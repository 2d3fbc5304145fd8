diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-26 03:36:05.903281560 +0000
+++ b/model/README.rst	2026-12-26 03:37:09.763705957 +0000
@@ -25,6 +25,23 @@
 Residual ``r`` is the converter's answer to sample ``r`` and is matched with
 the sign carried by sample ``r + 1``.
 
+From release 1.2 a fetch can be muted by ``REF_MUTE`` (datasheet, section
+3.10). It is carried out in full, but its output is 0 and enters the sample
+history as 0, and it sets the pair's hold count to ``RES_LATENCY + 8``. A
+residual taken while the count is above 0 lowers it by one and leaves the
+integrator and the rate as they are, as ``LOOP_HOLD`` does. Because residual
+``j - RES_LATENCY - 4`` is taken just before fetch ``j``, it sees the count
+as the fetches up to ``j - 1`` left it. The residual of a muted sample is the
+received sample less 0, so the loop and the lock count see what the block's
+loop sees.
+
+The mute is given to the model as a list of events. Each event holds a
+fetch index counted over all pairs in egress order (fetch ``j`` of pair
+``p`` has index ``6j + p``), the ``CTRL`` value without ``RUN`` and the
+``REF_MUTE`` value that hold from that fetch on. An event changes only
+``LOOP_HOLD`` and ``REF_MUTE``. A ``LOOP_HOLD`` change acts on the residuals
+that release the fetches from its index on.
+
 2 Converter
 ===========
 
@@ -98,6 +115,9 @@
                             ``RATE_NOM + corr`` stays within 0 to 2^32 - 1
 Residuals per pair          ``NUM_SAMPLES_PER_PAIR - RES_LATENCY``
 Timeout                     never reached in the cases, and not modelled
+Mute and hold count         a muted fetch sets the count after the residual
+                            taken just before it, and ``LOOP_HOLD`` or a count
+                            above 0 holds a residual
 ==========================  ====================================================
 
 4 Test cases
@@ -140,8 +160,25 @@
 rowedge     300      166      ``LOOP_HOLD``, ``RATE_NOM`` 0x802A_AAAB,    every third fetch
                               whose step puts every third fetch just      just past a row
                               past a row boundary                         boundary
+mute        900      466      as workload, with the events of             pair 2 unlocked
+                              ``mute.hex``: pair 0 muted at fetches 0 to  at residuals 150
+                              5, pair 3 at 5 to 59, pair 2 at 150 to      to 263, locked
+                              200, every pair at 380 to 400 (pair 5 to    from 463 to 764
+                              399), pair 4 at 520 to 559 with
+                              ``LOOP_HOLD`` from 540 to 561, pair 1 at
+                              700
 ==========  =======  =======  ==========================================  ==================
 
+The mute case places each event where a testbench can write the registers
+with the scheduler stopped. Index 0 is written before ``RUN``. Index 33 is
+the fetch count of a start with the converter stopped, 32 samples in the
+reference FIFO and one in the egress register. Every later index is 24
+above a sample count at which the converter stops, after the credit window,
+because the grants then let each pair fetch four samples beyond its taken
+ones. The case writer checks that the samples on both sides of every switch
+are nonzero without the mute, so that a switch one fetch early or late
+changes the stream.
+
 5 Files
 =======
 
@@ -169,6 +206,8 @@
 ``release.hex``       underrun only, one line per symbol: the number of
                       samples that the converter has taken when the symbol is
                       delivered (0 for delivery from the start)
+``mute.hex``          mute only, one line per event:
+                      ``{index[23:0], ctrl[7:0], mute[7:0]}``
 ``README``            the case in one line and the command that wrote it
 ====================  ========================================================
 
@@ -191,11 +230,14 @@
 properties of the datasheet (mirror storage, two samples per symbol at the
 nominal rate, rounding and saturation, loop filter limits, rate clamp, loop
 sign, grant timing, ``LOOP_HOLD``, lock count, carried sign, waiting start,
-underrun and deficit). It then repeats the checks on five known-bad variants
-of the model and fails unless each one is caught. ``--variant NAME`` runs the
+underrun and deficit, and the muted output, the event index and the hold
+count). It then repeats the checks on seven known-bad variants of the model
+and fails unless each one is caught. The variants ``mute-count`` (a hold
+count one short) and ``mute-slope`` (a muted sample kept in the sample
+history) cover the mute. ``--variant NAME`` runs the
 checks on one variant alone, which must end with ``SELF-TEST FAIL``.
 
 ``python3 model/regen_model.py --write tests/cases`` regenerates every case
-from fixed seeds in about 2 s. The files repeat exactly from run to run on
+from fixed seeds in about 3 s. The files repeat exactly from run to run on
 one host. A different math library could move a received sample across a
 rounding step, which would change the residuals and everything after them.
diff -ruN a/model/regen_model.py b/model/regen_model.py
--- a/model/regen_model.py	2026-12-26 03:36:05.903380205 +0000
+++ b/model/regen_model.py	2026-12-26 03:36:51.355167581 +0000
@@ -23,18 +23,20 @@
 DEFICIT_LIMIT   = 63
 LOCK_COUNT_FULL = 64
 GRANT_MARGIN    = 4
+HOLD_MARGIN     = 8
 FIFO_DEPTH      = 32
 MASK32          = (1 << 32) - 1
 
 CTRL_ROLLOFF    = 1 << 1
 CTRL_LOOP_HOLD  = 1 << 2
+MUTE_MASK       = (1 << NUM_PAIRS) - 1
 
 # Scale of the received signal, so that a unit symbol gives the reference's level.
 # The filter output is acc / 2 with coefficients in units of 1/1024.
 OUTPUT_SCALE    = COEF_ONE / 2
 
 # Selected by --variant, each one a known bug that the self-test must catch
-VARIANTS        = ("mirror", "rounding", "loop-sign", "grant", "deficit")
+VARIANTS        = ("mirror", "rounding", "loop-sign", "grant", "deficit", "mute-count", "mute-slope")
 variant         = None
 
 
@@ -218,6 +220,7 @@
         self.underrun = False
         self.previous = [(0, 0), (0, 0)]
         self.fetches = 0
+        self.hold_count = 0
         self.rows_used = set()
         self.peak_occupancy = 0
 
@@ -256,7 +259,7 @@
             self.deficit = 0
 
     # output fetch
-    def fetch(self):
+    def fetch(self, muted=False):
         self.peak_occupancy = max(self.peak_occupancy, self.delivered(self.fetches) - self.taken)
         total = self.phase + self.rate
         self.phase = total & MASK32
@@ -267,18 +270,32 @@
         coefficients = fetch_coefficients(self.rows, self.phase, self.registers.rolloff)
         output = tuple(filter_output(coefficients, [symbol[part] for symbol in self.window])
                        for part in (0, 1))
-        signs = tuple(int(output[part] - self.previous[1][part] < 0) for part in (0, 1))
-        self.previous = [output, self.previous[0]]
+        self.filtered = output
+
+        # A muted sample is 0 at the port and in the sample history.
+        history = output
+        if muted:
+            self.hold_count = self.registers.res_latency + HOLD_MARGIN - (variant == "mute-count")
+            output = (0, 0)
+            if variant != "mute-slope":
+                history = output
+        signs = tuple(int(history[part] - self.previous[1][part] < 0) for part in (0, 1))
+        self.previous = [history, self.previous[0]]
         self.fetches += 1
         return output, signs
 
     # loop update
-    def update(self, residual, signs):
+    def update(self, residual, signs, loop_hold=None):
         registers = self.registers
         error = timing_error(residual, signs)
         assert -(1 << 17) <= error < (1 << 17)
 
-        if not registers.loop_hold:
+        held = registers.loop_hold if loop_hold is None else loop_hold
+        if self.hold_count > 0:
+            self.hold_count -= 1
+            held = True
+
+        if not held:
             self.integrator = saturate(self.integrator + (error << registers.ki), 32)
             correction = saturate(self.integrator + (error << registers.kp), 32)
             self.rate = max(0, min(MASK32, registers.rate_nom + correction))
@@ -337,8 +354,30 @@
 # Transaction-level run of one pair
 # =============================================================================
 
-def run_pair(registers, rows, symbols, samples, residual_source, delivered=None):
+class Schedule:
+    """REF_MUTE and CTRL.LOOP_HOLD of one pair, fetch by fetch.
+
+    Each event is (index, ctrl, mute): from the fetch with that global index
+    in egress order on, CTRL without RUN reads ctrl and REF_MUTE reads mute.
+    """
+
+    def __init__(self, events, number, ctrl):
+        self.number = number
+        self.events = sorted(events)
+        self.ctrl = ctrl
+
+    def at(self, fetch):
+        index = NUM_PAIRS * fetch + self.number
+        ctrl, mute = self.ctrl, 0
+        for start, event_ctrl, event_mute in self.events:
+            if start <= index:
+                ctrl, mute = event_ctrl, event_mute
+        return bool(mute >> self.number & 1), bool(ctrl & CTRL_LOOP_HOLD)
+
+
+def run_pair(registers, rows, symbols, samples, residual_source, delivered=None, number=0, events=()):
     pair = Pair(registers, rows, symbols, delivered)
+    schedule = Schedule(events, number, registers.ctrl)
     latency = registers.res_latency
     delay = latency + GRANT_MARGIN
     if variant == "grant":
@@ -352,30 +391,40 @@
     lock_counts = []
     integrators = []
     rates = []
+    filtered = []
+    muted = []
 
-    def loop_update(index):
+    def loop_update(index, loop_hold):
         residual = residual_source(index, outputs[index])
         residuals.append(residual)
-        errors.append(pair.update(residual, signs[index + 1]))
+        errors.append(pair.update(residual, signs[index + 1], loop_hold))
         lock_counts.append(pair.lock_count)
         integrators.append(pair.integrator)
 
     # Fetch j after the credit window uses the rate left by residual j - delay,
     # and residual r is the converter's answer to sample r. Its slope sign is
     # the one carried by sample r + 1, which is the central difference at r.
+    # The loop takes the LOOP_HOLD that is in force at the fetch which the
+    # residual releases.
     for fetch in range(samples):
+        mute, loop_hold = schedule.at(fetch)
         if 0 <= fetch - delay < count:
-            loop_update(fetch - delay)
+            loop_update(fetch - delay, loop_hold)
         rates.append(pair.rate)
-        output, sign = pair.fetch()
+        output, sign = pair.fetch(mute)
         outputs.append(output)
         signs.append(sign)
+        filtered.append(pair.filtered)
+        muted.append(mute)
 
+    loop_hold = schedule.at(samples)[1]
     for index in range(len(residuals), count):
-        loop_update(index)
+        loop_update(index, loop_hold)
 
     return {
         "outputs": outputs,
+        "filtered": filtered,
+        "muted": muted,
         "signs": signs,
         "residuals": residuals,
         "errors": errors,
@@ -433,6 +482,27 @@
 )
 RING_LIMIT = 61
 
+# Mute events of the mute case: (global fetch index, CTRL without RUN, REF_MUTE)
+# from that fetch on. Index 0 is set before RUN and index 33 is the fetch count
+# of a start with the converter stopped (32 samples in the reference FIFO and
+# one in the egress register). Every later index is 24 above a sample count at
+# which the converter can stop, once the credit window of 36 fetches is over.
+MUTE_EVENTS = (
+    (0,    0,              0x01),    # pair 0 from its first fetch
+    (33,   0,              0x08),    # pair 0 cleared and pair 3 set in the credit window
+    (362,  0,              0x00),
+    (902,  0,              0x04),    # pair 2 alone, lock lost and regained
+    (1203, 0,              0x00),
+    (2280, 0,              0x3F),    # every pair
+    (2405, 0,              0x00),
+    (3120, 0,              0x10),    # pair 4, LOOP_HOLD set and cleared while it holds
+    (3241, CTRL_LOOP_HOLD, 0x10),
+    (3360, CTRL_LOOP_HOLD, 0x00),
+    (3375, 0,              0x00),
+    (4200, 0,              0x02),    # pair 1 for one fetch
+    (4206, 0,              0x00),
+)
+
 CASES = {
     "workload": dict(
         title="6 pairs, roll-off set 0, RES_LATENCY 2, closed-loop pull-in and lock",
@@ -476,6 +546,11 @@
               "integrator saturation and rate clamp at 0, pairs identical",
         registers=dict(rate_nom=0x4000_0000, loop_gain=0x0000_0F0F),
         samples=400, levels=QAM16, seed=700, random_residuals=True),
+    "mute": dict(
+        title="REF_MUTE set and cleared by mute.hex on one pair and on all pairs, from the "
+              "first fetch, in the credit window, for one fetch and with LOOP_HOLD, closed loop",
+        registers=dict(loop_gain=LOOP_GAIN),
+        samples=900, levels=QAM16, seed=1000, events=MUTE_EVENTS),
 }
 
 
@@ -539,9 +614,12 @@
         if releases:
             release_sets.append(release_counts(releases[number], generated))
             delivered = release_schedule(release_sets[-1], number)
-        results.append(run_pair(registers, rows, symbols, samples, source, delivered))
+        results.append(run_pair(registers, rows, symbols, samples, source, delivered, number,
+                                case.get("events", ())))
         symbol_sets.append(symbols)
 
+    if case.get("events"):
+        check_events(registers, case["events"], results)
     if releases:
         if any(result["peak_occupancy"] > RING_LIMIT for result in results):
             raise ValueError(f"a release fills a ring beyond {RING_LIMIT} symbols")
@@ -557,6 +635,26 @@
     return registers, rows, symbol_sets, release_sets, results
 
 
+def check_events(registers, events, results):
+    window = NUM_PAIRS * (registers.res_latency + GRANT_MARGIN)
+    lead = NUM_PAIRS * GRANT_MARGIN
+    previous = -1
+    for index, ctrl, mute in events:
+        if index <= previous or not (index in (0, FIFO_DEPTH + 1) or index - lead >= window):
+            raise ValueError(f"mute event at fetch {index} cannot be placed by stopping the converter")
+        if (ctrl ^ registers.ctrl) & ~CTRL_LOOP_HOLD or mute & ~MUTE_MASK:
+            raise ValueError(f"mute event at fetch {index} changes more than LOOP_HOLD and REF_MUTE")
+        previous = index
+
+    # Both samples beside each switch must be nonzero without the mute, so
+    # that a switch one fetch early or late shows in the stream.
+    for number, result in enumerate(results):
+        muted = result["muted"]
+        for fetch in range(1, len(muted)):
+            if muted[fetch] != muted[fetch - 1] and (0, 0) in result["filtered"][fetch - 1:fetch + 1]:
+                raise ValueError(f"pair {number} switches at fetch {fetch} next to a zero sample")
+
+
 def sample_lines(results, key, count):
     lines = []
     for index in range(count):
@@ -597,6 +695,10 @@
     return lines
 
 
+def event_lines(events):
+    return [f"{index:06x}{ctrl:02x}{mute:02x}" for index, ctrl, mute in events]
+
+
 def rows_lines(*result_sets):
     used = set()
     for results in result_sets:
@@ -608,6 +710,8 @@
 def write_case(directory, name, case, report=print):
     registers, rows, symbol_sets, release_sets, results = run_case(case)
     lines = hex_lines(registers, rows, symbol_sets, release_sets, results, case["samples"])
+    if case.get("events"):
+        lines["mute.hex"] = event_lines(case["events"])
     result_sets = [results]
 
     # Same inputs with the other roll-off set selected. The loop is held, so
@@ -829,6 +933,50 @@
     check(pair.underrun and before == (True, DEFICIT_LIMIT - 1) and (pair.consuming, pair.deficit) == (False, 0),
           "deficit of 63 returns the pair to waiting")
 
+    # muted fetches: zero output and history, the fetch itself carried out
+    registers = Registers(ctrl=CTRL_LOOP_HOLD)
+    symbols = make_symbols(100, QAM16, 6)
+    silent = from_list([(0, 0)] * 60)
+    plain = run_pair(registers, rows, symbols, 60, silent, number=3)
+    events = ((NUM_PAIRS * 20 + 3, CTRL_LOOP_HOLD, 0x08), (NUM_PAIRS * 30 + 3, CTRL_LOOP_HOLD, 0x00))
+    result = run_pair(registers, rows, symbols, 60, silent, number=3, events=events)
+    expected = [(0, 0) if 20 <= fetch < 30 else plain["outputs"][fetch] for fetch in range(60)]
+    history = [(0, 0), (0, 0)] + expected
+    signs = [tuple(int(history[j + 2][part] - history[j][part] < 0) for part in (0, 1)) for j in range(60)]
+    check(result["outputs"] == expected and result["signs"] == signs and result["filtered"] == plain["outputs"],
+          "muted fetches give 0 in the output and the slope, the window goes on")
+
+    # events by global fetch index in egress order
+    first = []
+    for number, start in ((3, NUM_PAIRS * 20 + 3), (3, NUM_PAIRS * 20 + 4), (2, NUM_PAIRS * 20)):
+        events = ((start, CTRL_LOOP_HOLD, 0x08),)
+        muted = run_pair(registers, rows, symbols, 30, silent, number=number, events=events)["muted"]
+        first.append(muted.index(True) if True in muted else None)
+    check(first == [20, 21, None], "mute event applies from its global fetch index to its own pairs")
+
+    # hold count after a muted fetch, in traffic, in the credit window and
+    # with LOOP_HOLD over part of it
+    def held_residuals(latency, events):
+        registers = Registers(res_latency=latency, loop_gain=0x040C, lock_thresh=4000)
+        result = run_pair(registers, rows, make_symbols(100, QAM16, 3), 80, from_list([(3000, 0)] * 100),
+                          events=events)
+        rates = result["rates"]
+        held = [index for index in range(80 - latency - GRANT_MARGIN)
+                if rates[index + latency + GRANT_MARGIN] == rates[index + latency + GRANT_MARGIN - 1]]
+        return held, result["lock_counts"]
+
+    for latency in (2, 4):
+        held, counts = held_residuals(latency, ((NUM_PAIRS * 30, 0, 0x01), (NUM_PAIRS * 31, 0, 0x00)))
+        check(held == list(range(30 - latency - 3, 35)) and counts[:64] == list(range(1, 65)),
+              f"muted fetch 30 holds residuals {30 - latency - 3} to 34 at RES_LATENCY {latency}, all counted")
+    for latency in (2, 4):
+        held, _ = held_residuals(latency, ((NUM_PAIRS * 2, 0, 0x01), (NUM_PAIRS * 3, 0, 0x00)))
+        check(held == list(range(0, latency + 8)),
+              f"muted fetch in the credit window holds the first {latency + 8} residuals at RES_LATENCY {latency}")
+    held, _ = held_residuals(2, ((NUM_PAIRS * 30, 0, 0x01), (NUM_PAIRS * 31, CTRL_LOOP_HOLD, 0x00),
+                                 (NUM_PAIRS * 33, 0, 0x00)))
+    check(held == list(range(25, 35)), "hold count runs down under LOOP_HOLD")
+
     return failures
 
 
