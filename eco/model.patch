--- a/model/fjf_model.py
+++ b/model/fjf_model.py
@@ -19,6 +19,9 @@ START_BIT = 60
 LAST_BIT = 61
 TAG_SHIFT = 62
 
+# TRAILER FLAGS
+SATURATED_EVENT_BIT = 62
+
 
 def package_entries(root):
     """ENTRIES as the RTL package sets it."""
@@ -184,14 +187,18 @@ class Jet:
     ring_sum: int
     ring_flag: bool
 
+    @property
+    def saturated(self):
+        return self.seed_flag or self.ring_flag
+
     def word(self):
         return ((self.event & 0xFFFF) << 39 | self.side << 38 | self.octant << 35
                 | self.seed << 28 | int(self.seed_flag) << 27 | self.seed_sum << 14
                 | int(self.ring_flag) << 13 | self.ring_sum)
 
 
-def trailer_word(event, jets):
-    return 1 << 63 | (event & 0xFFFF) << 39 | (jets & 0x7FF)
+def trailer_word(event, jets, saturated=False):
+    return 1 << 63 | int(saturated) << SATURATED_EVENT_BIT | (event & 0xFFFF) << 39 | (jets & 0x7FF)
 
 
 @dataclass
@@ -230,7 +237,11 @@ def run_event(towers_a, towers_b, event, rows, config, entries):
     side_a = run_side(towers_a, 0, event, rows, config, entries)
     side_b = run_side(towers_b, 1, event, rows, config, entries)
     jets = side_a.jets + side_b.jets
-    words = [jet.word() for jet in jets] + [trailer_word(event, len(jets))]
+
+    # Each trailer's flag is formed from its own event's jets. A core reset drops the
+    # event that it cuts, so the next trailer's flag starts clear, as in a new Block.
+    saturated = any(jet.saturated for jet in jets)
+    words = [jet.word() for jet in jets] + [trailer_word(event, len(jets), saturated)]
     return words, (side_a, side_b)
 
 
