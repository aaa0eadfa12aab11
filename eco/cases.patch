--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -632,6 +632,143 @@ def case_empty_backpressure(rows, rng):
     return case
 
 
+# SATURATED SUMS
+# Trailer bit 62 is set when a jet word of the event has its seed sum (bit 27) or its
+# ring sum (bit 13) saturated. Each event below is drawn until the model gives it the
+# flags that it stands for.
+SATURATION_TRIES = 400
+CUT_JETS_AFTER = 40                       # jets of the cut event behind its saturated jet
+
+
+def event_jets(rows, setup, towers_a, towers_b):
+    sides = fm.run_event(towers_a, towers_b, 0, rows, setup, ENTRIES)[1]
+    return sides[0].jets + sides[1].jets
+
+
+def draw_event(rows, setup, make, accept, what):
+    for _ in range(SATURATION_TRIES):
+        towers = make()
+        if accept(event_jets(rows, setup, *towers)):
+            return towers
+    raise ValueError(f"no {what} event in {SATURATION_TRIES} draws")
+
+
+def with_jets(rng, rows, halo_map, count, seeds=range(fm.CORE)):
+    """Quiet towers with a few jets, none of them saturated."""
+    towers = quiet_side(rng)
+    for _ in range(count):
+        add_jet(towers, rng, rows, halo_map, rng.randrange(fm.OCTANTS), rng.choice(seeds),
+                rng.uniform(20.0, 150.0) / 0.5)
+    return towers
+
+
+def saturate_seed(towers, rng, halo_map, octants, seeds):
+    towers[stream_tower(rng.choice(octants), rng.choice(seeds), halo_map)] = fm.SATURATED
+    return towers
+
+
+def saturate_ring(towers, rng, rows, halo_map):
+    """A saturated tower in one seed's ring. Its seed towers are set to 900, so that the seed
+    outweighs the neighbours that hold the saturated tower in their seed sums."""
+    octant = rng.randrange(fm.OCTANTS)
+    row = rows[rng.randrange(fm.CORE)]
+    ring = [entry for entry in row.gather[fm.SEED_SLOTS:] if not fm.is_empty(entry, ENTRIES)]
+    for entry in row.gather[:fm.SEED_SLOTS]:
+        if not fm.is_empty(entry, ENTRIES):
+            towers[stream_tower(octant, entry, halo_map)] = 900
+    if ring:
+        towers[stream_tower(octant, rng.choice(ring), halo_map)] = fm.SATURATED
+    return towers
+
+
+def seed_alone(jets):
+    flagged = [jet for jet in jets if jet.saturated]
+    return flagged and all(jet.seed_flag and not jet.ring_flag and jet.side == 0 for jet in flagged) \
+        and len(flagged) < len(jets)
+
+
+def ring_alone(jets):
+    flagged = [jet for jet in jets if jet.saturated]
+    return flagged and all(jet.ring_flag and not jet.seed_flag and jet.side == 1 for jet in flagged) \
+        and len(flagged) < len(jets)
+
+
+def last_alone(side):
+    def accept(jets):
+        flagged = [jet for jet in jets if jet.saturated]
+        return len(jets) > 1 and flagged == jets[-1:] and jets[-1].side == side
+    return accept
+
+
+def case_saturation(rows, opening_rng, rng):
+    """The empty_backpressure events, then the flag's cases, and a core reset in an event
+    after its saturated jet. The run takes empty_backpressure's place among the runs."""
+    case = case_empty_backpressure(rows, opening_rng)
+    case.name = "saturation"
+    halo_map = natural_halo_map()
+    setup = config(REFERENCE_THRESHOLD, ENTRIES, halo_map)
+
+    def plain():
+        return with_jets(rng, rows, halo_map, 3)
+
+    def quiet():
+        return quiet_side(rng), quiet_side(rng)
+
+    def reference():
+        return reference_side(rng, rows, halo_map), reference_side(rng, rows, halo_map)
+
+    def seed_event():
+        return saturate_seed(plain(), rng, halo_map, range(fm.OCTANTS), range(fm.CORE)), plain()
+
+    def ring_event():
+        return plain(), saturate_ring(quiet_side(rng), rng, rows, halo_map)
+
+    # The last jet word: a saturated seed in rows 40 to 63 of octants 4 to 7, behind plain
+    # jets in rows 0 to 31
+    def last_side():
+        towers = with_jets(rng, rows, halo_map, 3, range(32))
+        return saturate_seed(towers, rng, halo_map, range(4, 8), range(40, fm.CORE))
+
+    # Each flag is followed by an event that must clear it
+    events = [
+        draw_event(rows, setup, seed_event, seed_alone, "seed-sum"),
+        quiet(),
+        draw_event(rows, setup, ring_event, ring_alone, "ring-sum"),
+        reference(),
+        draw_event(rows, setup, lambda: (plain(), last_side()), last_alone(1), "last-jet"),
+        draw_event(rows, setup, lambda: (last_side(), quiet_side(rng)), last_alone(0), "last-jet"),
+        quiet(),
+    ]
+    output, _ = case.events(setup, events, rng)
+    flags = [word >> fm.SATURATED_EVENT_BIT & 1 for word in output if word >> 63]
+    if flags != [1, 0, 1, 0, 1, 1, 0]:
+        raise ValueError(f"saturation flags {flags}")
+
+    # The cut event: a saturated jet among its first words, and enough jets behind it
+    # that the trailer is still far off when the bench resets the core
+    def cut_event():
+        towers_a, towers_b = reference()
+        return saturate_seed(towers_a, rng, halo_map, range(2), range(4)), towers_b
+
+    def early(jets):
+        first = next((index for index, jet in enumerate(jets) if jet.saturated), len(jets))
+        return first < 4 and len(jets) - first > CUT_JETS_AFTER
+
+    case.events(setup, [draw_event(rows, setup, cut_event, early, "cut")], rng)
+
+    # The first trailer after the reset follows plain jets, so a flag kept through the
+    # reset shows there
+    case.tag = 0
+    after = [reference(), quiet(),
+             draw_event(rows, setup, seed_event, lambda jets: any(jet.saturated for jet in jets), "saturated"),
+             quiet()]
+    output, _ = case.events(setup, after, rng, boundary=RESET)
+    flags = [word >> fm.SATURATED_EVENT_BIT & 1 for word in output if word >> 63]
+    if flags != [0, 0, 1, 0]:
+        raise ValueError(f"saturation flags after the reset {flags}")
+    return case
+
+
 def case_skew(rng):
     """Side B of the first event ties every seed; side A waits in the second event, side B in the third."""
     rows = sweep_lists()
@@ -783,6 +920,7 @@ def build(directory):
         case_skew(random.Random(10)),
         case_rowcount(lower, random.Random(11)),
         case_reset_sweep(lower, random.Random(12)),
+        case_saturation(rows, random.Random(9), random.Random(13)),
     ]
     for case in cases:
         case.write(directory / case.name)
