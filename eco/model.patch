--- a/model/cfr_model.py
+++ b/model/cfr_model.py
@@ -279,6 +279,18 @@
     return out_i, out_q
 
 
+def clip_points(re, im, regs):
+    """CLIP_PEAK_POINTS and CLIP_FLOOR_POINTS of one clip pass on a block."""
+    p = np.arange(POINTS)
+    re = np.asarray(re, dtype=np.int64)
+    im = np.asarray(im, dtype=np.int64)
+    s = re * re + im * im
+    region = (p >= 512) & (p <= 1567)
+    over = region & (s > regs["clip_peak"] ** 2)
+    under = region & ~over & (s < regs["clip_floor"] ** 2)
+    return int(over.sum()), int(under.sum())
+
+
 def clip_pass(re, im, regs, first):
     p = np.arange(POINTS)
     return clip_lane(p, re, im, regs["clip_peak"], regs["clip_floor"], first)
@@ -499,13 +511,17 @@
 # Segment
 # ----------------------------------------------------------------------------
 
-def run_blocks(comp_i, comp_q, hops, regs, iterations_per_hop=None, framing="raw", trace=None):
+def run_blocks(comp_i, comp_q, hops, regs, iterations_per_hop=None, framing="raw", trace=None,
+               points=None):
     """Played I, Q per slot for hops 0..hops-1 from the composite.
 
     framing "raw" is the block framing in use; "carried" is the earlier one,
     which carries the processed second half of the previous block, has no
-    taper and clips every point.
+    taper and clips every point. points, if given, receives the
+    (CLIP_PEAK_POINTS, CLIP_FLOOR_POINTS) values read in hops 0..hops.
     """
+    if points is not None:
+        points[:] = [(0, 0), (0, 0)]
     play_i = np.zeros(hops * HOP, dtype=np.int64)
     play_q = np.zeros(hops * HOP, dtype=np.int64)
     store_re = np.zeros(FADE, dtype=np.int64)
@@ -527,6 +543,8 @@
         re = np.concatenate([prev_re, comp_i[newest]]).astype(np.int64)
         im = np.concatenate([prev_im, comp_q[newest]]).astype(np.int64)
         count = iterations_per_hop[hop] if iterations_per_hop is not None else regs["iterations"]
+        if points is not None:
+            points.append(clip_points(re, im, regs) if count > 0 else (0, 0))
         for number in range(count):
             if trace is not None:
                 trace.append(("iteration", hop, number))
@@ -554,11 +572,14 @@
     slots = hops * HOP
     comp_i, comp_q, events = source_path(am_frames, drm_frames, slots, settings,
                                          mute_takes, drm_missing, am_missing, frame_offset)
-    play_i, play_q = run_blocks(comp_i, comp_q, hops, settings, iterations_per_hop, framing, trace)
+    points = []
+    play_i, play_q = run_blocks(comp_i, comp_q, hops, settings, iterations_per_hop, framing, trace,
+                                points)
     words, saturated = polar_output(play_i, play_q, settings["delay"])
     events["envelope_saturated_slots"] = saturated
     return {
         "words": words,
+        "clip_points": points,
         "composite": (comp_i, comp_q),
         "played": (play_i, play_q),
         "events": events,
--- a/model/scenarios.py
+++ b/model/scenarios.py
@@ -100,6 +100,10 @@
                     "registers": {"carrier_level": 0, "drm_level": 65535, "clip_peak": 9000,
                                   "clip_floor": 6000},
                     "start": "soft reset after the level and clip registers are written"},
+    "clip_peak": {"hops": 6, "registers": {"clip_peak": 12000},
+                  "start": "soft reset after CLIP_PEAK = 12000"},
+    "clip_floor": {"hops": 6, "registers": {"clip_floor": 9000}, "iterations_per_hop": [9, 9, 9, 0, 9, 9],
+                   "start": "soft reset after CLIP_FLOOR = 9000"},
 }
 
 
@@ -151,6 +155,18 @@
             handle.write("%0*x\n" % (digits, int(value)))
 
 
+def write_clip_points(path, name, result):
+    """CLIP_PEAK_POINTS and CLIP_FLOOR_POINTS read in each hop, as {peak, floor}."""
+    points = result["clip_points"]
+    with open(path, "w", newline="\n") as handle:
+        handle.write("// %s: {CLIP_PEAK_POINTS, CLIP_FLOOR_POINTS} read in hops 0 to %d\n"
+                     % (name, len(points) - 1))
+        handle.write("// generated after make eco-sources by python3 build/eco1/model/scenarios.py"
+                     " --out tests/cases %s (--clip-points writes this file alone)\n" % name)
+        for peak, floor in points:
+            handle.write("%04x%04x\n" % (peak, floor))
+
+
 def describe(name, setup, am, drm, result):
     regs = result["registers"]
     events = result["events"]
@@ -217,6 +233,8 @@
     parser = argparse.ArgumentParser(description="Generate the scenario files.")
     parser.add_argument("--out", default=os.path.join(
         os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases"))
+    parser.add_argument("--clip-points", action="store_true",
+                        help="write clip_points.hex alone")
     parser.add_argument("names", nargs="*", default=list(SCENARIOS))
     arguments = parser.parse_args()
 
@@ -226,6 +244,10 @@
         am, drm, result = run_scenario(name)
         folder = os.path.join(arguments.out, name)
         os.makedirs(folder, exist_ok=True)
+        write_clip_points(os.path.join(folder, "clip_points.hex"), name, result)
+        if arguments.clip_points:
+            print("%-12s %5d hops  %.1f s" % (name, len(result["clip_points"]), time.time() - started))
+            continue
         write_hex(os.path.join(folder, "am.hex"), am, 6)
         write_hex(os.path.join(folder, "drm.hex"), drm, 12)
         write_hex(os.path.join(folder, "expected.hex"), result["words"], 7)
