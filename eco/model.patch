--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -309,8 +309,7 @@
     write(os.path.join(directory, name + ".chip"), [model.chip_word(row) for row in out["chips"]], 48)
     with open(os.path.join(directory, name + ".res"), "w") as handle:
         handle.write(HEADER + "\n")
-        handle.write(f"{out['drop_mask']:02x}\n{out['s'] & 0xFF:02x}\n{out['chip_shift']:02x}\n")
-        handle.write(f"{out['chip_energy']:016x}\n{int(out['saturated']):x}\n")
+        handle.writelines(f"{value:0{digits}x}\n" for value, digits in model.results(out, case["slot"]))
 
     print(f"gen_cases: {name:12s} K {case['users']}  T 0x{case['threshold']:04x}  drop {out['drop_mask']:02x}  "
           f"s {out['s']:3d}  G {out['gain']:5d}  eg {out['exponent']:3d}  sat {int(out['saturated'])}  "
--- a/model/jtp_model.py
+++ b/model/jtp_model.py
@@ -319,6 +319,19 @@
     return word
 
 
+# GAIN register: G, eg and the slot number
+
+def gain_word(gain, exponent, slot_number):
+    return ((slot_number & 0xFF) << 24) | ((exponent & 0x7F) << 16) | gain
+
+
+# Results of a slot as the .res file holds them, with their digits
+
+def results(out, slot_number):
+    return [(out["drop_mask"], 2), (out["s"] & 0xFF, 2), (out["chip_shift"], 2), (out["chip_energy"], 16),
+            (int(out["saturated"]), 1), (gain_word(out["gain"], out["exponent"], slot_number), 8)]
+
+
 # Whole slot
 
 def run_slot(users, codes, amplitude, threshold, est, sym):
@@ -472,6 +485,7 @@
     parser.add_argument("--case", required=True, help="case name in tests/cases")
     parser.add_argument("--cases", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
     parser.add_argument("--dump", help="folder for memory images and the trace")
+    parser.add_argument("--expected", help="folder for the expected chips and results of the case")
     args = parser.parse_args()
 
     from gen_cases import WORDS_SENT
@@ -481,16 +495,40 @@
     out = run_slot(case["users"], case["codes"], case["amplitude"], case["threshold"], case["est"], case["sym"])
     print(f"model: s {out['s']}, drop mask {out['drop_mask']:02x}, G {out['gain']}, eg {out['exponent']}, "
           f"saturated {int(out['saturated'])}")
+    print(f"model: GAIN {gain_word(out['gain'], out['exponent'], case['slot']):08x} for slot {case['slot']}")
 
     if args.dump:
         dump(out, case, args.dump)
         print(f"model: images written to {args.dump}")
 
-    expected = read_hex(os.path.join(args.cases, args.case + ".chip"))
-    if expected != [chip_word(row) for row in out["chips"]]:
-        print("model: chips differ from the case file")
-        return 1
-    print("model: chips match the case file")
+    # Compare with the expected files of the case where it has them
+    chips = [chip_word(row) for row in out["chips"]]
+    lines = results(out, case["slot"])
+    chip_path = os.path.join(args.cases, args.case + ".chip")
+    res_path = os.path.join(args.cases, args.case + ".res")
+    if os.path.exists(chip_path) or not args.expected:
+        if read_hex(chip_path) != chips:
+            print("model: chips differ from the case file")
+            return 1
+        print("model: chips match the case file")
+    if os.path.exists(res_path):
+        committed = read_hex(res_path)
+        if not committed or committed != [value for value, digits in lines[:len(committed)]]:
+            print("model: results differ from the case file")
+            return 1
+        print(f"model: the {len(committed)} results of the case file match")
+
+    # Write the expected chips and results, the GAIN word included
+    if args.expected:
+        os.makedirs(args.expected, exist_ok=True)
+        header = f"// written by model/jtp_model.py for case {args.case}; do not edit"
+        with open(os.path.join(args.expected, args.case + ".chip"), "w") as handle:
+            handle.write(header + "\n")
+            handle.writelines(f"{word:048x}\n" for word in chips)
+        with open(os.path.join(args.expected, args.case + ".res"), "w") as handle:
+            handle.write(header + "\n")
+            handle.writelines(f"{value:0{digits}x}\n" for value, digits in lines)
+        print(f"model: expected chips and results written to {args.expected}")
     return 0
 
 
