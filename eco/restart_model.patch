--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -322,6 +322,19 @@
     return [Frame(config, field, n & 1) for n, (config, field) in enumerate(settings)]
 
 
+# A restart with a result beat held. The first frame is cut off after the first beats
+# of its second tile's step refill, the second must run with its configuration although
+# an update lands in it, and the third runs with the update.
+def case_held_restart(rng):
+    held = Config(252, 29, 2, 1, -26, -8)
+    updated = held._replace(phase=149)
+    sent = [128 + 4, 0, 0]
+    configs = [held, held, updated]
+    # the top half of a field two tiles high, since smooth_field needs more than four rows
+    return [Frame(config, Field(smooth_field(rng, 8, 8, 160).rows[:4]), n & 1, beats)
+            for n, (config, beats) in enumerate(zip(configs, sent))]
+
+
 CASES = {
     "workload": case_workload,
     "random": case_random,
@@ -334,6 +347,7 @@
     "edge_flag": case_edge_flag,
     "default_frame": case_default_frame,
     "phase_192": case_phase_192,
+    "held_restart": case_held_restart,
 }
 
 
@@ -531,6 +545,14 @@
     return counts
 
 
+# Results of the held_restart frames that the other phase of the case would change
+def other_phase_statistics(frame, tiles, phase):
+    words = [result_word(pixel) for pixels in tiles for pixel in pixels]
+    others = [result_word(pixel) for pixels in search_frame(frame.field, frame.config._replace(phase=phase))
+              for pixel in pixels]
+    return Counter(results=len(words), moved=sum(word != other for word, other in zip(words, others)))
+
+
 def require(name, condition, message):
     if not condition:
         raise SystemExit(f"case {name}: {message}")
@@ -571,6 +593,10 @@
             for lane in range(LANES):
                 require(name, total[f"not phase {phase} lane {lane}"] > 0,
                         f"no result of lane {lane} differs at phase {phase}")
+    if name == "held_restart":
+        for counts in statistics[1:]:
+            require(name, 2 * counts["moved"] > counts["results"],
+                    "the other phase changes no more than half of a frame's results")
     if name == "edge_flag":
         for edge_class in EDGE_CLASSES:
             require(name, total[f"edge {edge_class}"] > 0, f"no result is {edge_class}")
@@ -625,6 +651,9 @@
             statistics[-1] += phase_statistics(tags)
         if frame.rows:
             statistics[-1] += reset_frame_statistics(frame, tiles)
+        if name == "held_restart":
+            other = ({each.config.phase for each in frames} - {frame.config.phase}).pop()
+            statistics[-1] += other_phase_statistics(frame, tiles, other)
 
     check_case(name, frames, statistics)
     files = {
@@ -662,6 +691,8 @@
         parts.append(f"own positions {total['own position']} of {total['results']}, "
                      f"moved at phase 128 and 1 {total['moved at phase 128']} and "
                      f"{total['moved at phase 1']} of {total['sampled']} sampled")
+    if name == "held_restart":
+        parts.append("moved by the other phase " + " ".join(str(counts["moved"]) for counts in statistics))
     if name == "phase_192":
         parts.extend(f"not phase {phase} {total[f'not phase {phase}']}" for phase in OTHER_PHASES)
     return ", ".join(parts)
