--- a/model/jtp_model.py
+++ b/model/jtp_model.py
@@ -332,6 +332,63 @@
             (int(out["saturated"]), 1), (gain_word(out["gain"], out["exponent"], slot_number), 8)]
 
 
+# INFO and STATUS words
+
+INFO_ID = 0x4A54
+REVISION = 1
+STATUS_DROP = 2
+STATUS_SAT = 7
+STATUS_LOST = 24
+
+
+def info_word(lanes, revision=REVISION):
+    return (INFO_ID << 16) | ((revision & 0xF) << 8) | (lanes & 0xF)
+
+
+# STATUS bits that follow from a slot's results, with their mask
+def status_word(out, slot_number, lost):
+    word = (int(out["drop_mask"] != 0) << STATUS_DROP) | (int(out["saturated"]) << STATUS_SAT)
+    word |= (out["drop_mask"] << 8) | ((slot_number & 0xFF) << 16) | (int(lost) << STATUS_LOST)
+    mask = (1 << STATUS_DROP) | (1 << STATUS_SAT) | 0xFFFF00 | (1 << STATUS_LOST)
+    return word, mask
+
+
+# GAIN reads and STATUS.LOST, one step per clk cycle
+# A read in the cycle a slot becomes ready returns the GAIN of the slot before it and counts for that slot, so the new
+# slot stays unread. A set of LOST wins over a clear in the same cycle, and only rst_n clears the state. The testbench
+# keeps the same rules in lost_cycle, the scoreboard of its lost checks.
+
+class GainWatch:
+    EVENTS = ("ready", "read", "clear", "reset")
+
+    def __init__(self):
+        self.unread = False
+        self.lost = False
+
+    def cycle(self, ready=False, read=False, clear=False, reset=False):
+        if reset:
+            self.unread = False
+            self.lost = False
+            return self.lost
+        set_lost = ready and self.unread and not read
+        self.unread = ready or (self.unread and not read)
+        self.lost = set_lost or (self.lost and not clear)
+        return self.lost
+
+
+# LOST after each cycle of a sequence such as ["ready", "ready+read", "clear"]
+def lost_trace(cycles):
+    watch = GainWatch()
+    trace = []
+    for events in cycles:
+        names = [name for name in events.split("+") if name]
+        unknown = [name for name in names if name not in GainWatch.EVENTS]
+        if unknown:
+            raise ValueError(f"unknown event {unknown[0]} in cycle {events}")
+        trace.append(watch.cycle(**{name: True for name in names}))
+    return trace
+
+
 # Whole slot
 
 def run_slot(users, codes, amplitude, threshold, est, sym):
@@ -482,12 +539,27 @@
 
 def main():
     parser = argparse.ArgumentParser(description="jtp bit-true model of one slot")
-    parser.add_argument("--case", required=True, help="case name in tests/cases")
+    parser.add_argument("--case", help="case name in tests/cases")
     parser.add_argument("--cases", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
     parser.add_argument("--dump", help="folder for memory images and the trace")
     parser.add_argument("--expected", help="folder for the expected chips and results of the case")
+    parser.add_argument("--lanes", type=int, default=2, help="LANES of the block, for the INFO word")
+    parser.add_argument("--lost", nargs="+", metavar="CYCLE",
+                        help="STATUS.LOST after each cycle of events, such as ready ready+read clear")
     args = parser.parse_args()
 
+    # LOST over a sequence of cycles
+    if args.lost:
+        try:
+            trace = lost_trace(args.lost)
+        except ValueError as error:
+            parser.error(str(error))
+        for number, (events, lost) in enumerate(zip(args.lost, trace)):
+            print(f"model: cycle {number} {events}: LOST {int(lost)}")
+        return 0
+    if not args.case:
+        parser.error("give --case or --lost")
+
     from gen_cases import WORDS_SENT
     est_words, sym_words = WORDS_SENT.get(args.case, (None, None))
     case = load_case(args.cases, args.case, est_words, sym_words)
@@ -497,6 +569,10 @@
           f"saturated {int(out['saturated'])}")
     print(f"model: GAIN {gain_word(out['gain'], out['exponent'], case['slot']):08x} for slot {case['slot']}")
 
+    # The first slot after rst_n never sets LOST
+    status, mask = status_word(out, case["slot"], lost_trace(["ready"])[-1])
+    print(f"model: INFO {info_word(args.lanes):08x}, STATUS {status:08x} under mask {mask:08x} after the slot")
+
     if args.dump:
         dump(out, case, args.dump)
         print(f"model: images written to {args.dump}")
