#!/usr/bin/env python3
import argparse
import filecmp
import math
import random
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import fjf_model as fm  # noqa: E402

ENTRIES = fm.package_entries(ROOT)
HALO = fm.halo_size(ENTRIES)

RING_BINS = [5, 6, 7, 8, 9, 9, 10, 10]   # towers a ring in one octant, inner ring first
SECTOR = 45.0
SEED_RADIUS = 1.25
RING_RADIUS = 2.2
COMPARE_RADIUS = 1.6

REFERENCE_THRESHOLD = 10                  # 5 GeV in 0.5 GeV counts

# Sweep lists: the seed slots of a row are six consecutive entries, so towers set by
# the entry modulo 6 give every row the same seed sum. Two entries that differ in one
# index bit never share a residue, so a wrong select always changes a sum.
SWEEP_GATHER = [0, 1, -1, 2, -2, 3, -3, 4, -4, 5, -5, 6, -6, 7]
SWEEP_COMPARE = [1, -1, 2, -2, 3, -3]
RESIDUE_TOWERS = (0x011, 0x022, 0x044, 0x088, 0x101, 0x202)   # seed sum 0x402, bit 8 clear
NOSTALL_ROWS = 80                         # the no-stall figure is stated at 80 entries
STEP_ROWS = 8                             # row count and threshold of the events after STEP_CLEAR
STEP_THRESHOLD = 8191
META_HEADER = 8
META_SEGMENT = 32
HALO_REGISTERS = 8

# BOUNDARY ACTIONS BEFORE A SEGMENT
KEEP = 0                                  # streams simply go on
DRAIN = 1                                 # all words out, then THRESHOLD and ROW_COUNT written with run set
TRIGGER = 2                               # first jet of the last event out, then written with run set
IDLE = 3                                  # all words out, run cleared, idle, full set-up, run set
RESET = 4                                 # the run's own reset falls in the segment before
STEP = 5                                  # all words out, counters checked, STEP_CLEAR, then as DRAIN
RECOVER = 6                               # all words out, run cleared, idle, counters checked, STEP_CLEAR, run set


# GEOMETRY

def tower_positions():
    """Core towers of one octant as (ring, bin, angle in degrees), ring-major."""
    towers = []
    for ring, bins in enumerate(RING_BINS):
        for position in range(bins):
            towers.append((ring, position, (position + 0.5) * SECTOR / bins))
    assert len(towers) == fm.CORE
    return towers


def natural_halo_map():
    """Core towers of each neighbour that lie nearest the shared edge, the edge bins first."""
    towers = tower_positions()

    def pick(edge_rank):
        order = sorted(range(fm.CORE), key=lambda t: (edge_rank(towers[t]), -towers[t][0]))
        return sorted(order[:HALO // 2], key=lambda t: towers[t][0])

    below = pick(lambda tower: RING_BINS[tower[0]] - 1 - tower[1])
    above = pick(lambda tower: tower[1])
    return below + above


def entry_points(halo_map):
    """Bank entries as points in the octant's own plane."""
    towers = tower_positions()
    points = []
    for entry in range(ENTRIES):
        if entry < fm.CORE:
            ring, _, angle = towers[entry]
        else:
            slot = entry - fm.CORE
            ring, _, angle = towers[halo_map[slot]]
            angle += -SECTOR if slot < HALO // 2 else SECTOR
        radius = 1.0 + ring
        points.append((radius * math.cos(math.radians(angle)), radius * math.sin(math.radians(angle))))
    return points


def main_lists(rng):
    """Gather and compare lists of every seed on the ring-and-sector grid."""
    points = entry_points(natural_halo_map())
    rows = []
    for seed in range(ENTRIES):
        near = sorted((math.dist(points[seed], points[other]), other)
                      for other in range(ENTRIES) if other != seed)
        seed_part = [other for distance, other in near[:fm.SEED_SLOTS - 1] if distance <= SEED_RADIUS]
        rest = [other for distance, other in near if distance <= RING_RADIUS and other not in seed_part]
        ring_part = rest[:fm.GATHER - fm.SEED_SLOTS]
        seed_slots = seed_part + [fm.EMPTY] * (fm.SEED_SLOTS - 1 - len(seed_part))
        ring_slots = ring_part + [fm.EMPTY] * (fm.GATHER - fm.SEED_SLOTS - len(ring_part))

        # A masked tower leaves its slot empty in about a quarter of the rows.
        if rng.random() < 0.25:
            slots = seed_slots if rng.random() < 0.4 else ring_slots
            slots[rng.randrange(len(slots))] = fm.EMPTY

        # Empty slots also go between used ones in some rows to reach every slot's decode,
        # and a few are written as indices beyond the bank, which count as empty too.
        if rng.random() < 0.3:
            rng.shuffle(seed_slots)
            rng.shuffle(ring_slots)
        gather = [seed] + seed_slots + ring_slots
        gather = [rng.randrange(ENTRIES, fm.EMPTY) if index == fm.EMPTY and rng.random() < 0.1 else index
                  for index in gather]

        compare = [other for distance, other in near[:fm.COMPARE] if distance <= COMPARE_RADIUS]
        compare += [fm.EMPTY] * (fm.COMPARE - len(compare))
        if rng.random() < 0.15:
            compare[rng.randrange(fm.COMPARE)] = fm.EMPTY
        tie = [int(other != fm.EMPTY and other < seed) for other in compare]
        rows.append(fm.ListRow(gather, compare, tie, seed < fm.CORE))

    # Every slot but the seed's own is empty in at least one row.
    for slot in range(1, fm.GATHER):
        if all(row.gather[slot] < ENTRIES for row in rows):
            rng.choice(rows).gather[slot] = fm.EMPTY
    return rows


def lower_lists(rows, rng):
    """Lists that compare each seed only with lower seeds, so any row count is self-contained."""
    lowered = []
    for seed, row in enumerate(rows):
        compare = [other if other < seed else fm.EMPTY for other in row.compare]
        # Empty slots carry a set tie bit, which the compare must ignore.
        tie = [rng.randint(0, 1) if other != fm.EMPTY else 1 for other in compare]
        lowered.append(fm.ListRow(list(row.gather), compare, tie, row.core))
    return lowered


def sweep_lists():
    """Cyclic windows in which every gather and compare slot names each bank entry in exactly one row."""
    rows = []
    for seed in range(ENTRIES):
        gather = [(seed + offset) % ENTRIES for offset in SWEEP_GATHER]
        compare = [(seed + offset) % ENTRIES for offset in SWEEP_COMPARE]
        rows.append(fm.ListRow(gather, compare, [0] * fm.COMPARE, True))
    return rows


def scattered_halo_map(rng):
    return rng.sample(range(fm.CORE), HALO)


def residue_halo_map():
    """Halo slot h takes a core tower with the residue of entry 64 + h modulo 6."""
    return [(fm.CORE + slot) % 6 + 6 * ((5 * slot) % 10) for slot in range(HALO)]


# EVENTS

def noise_towers(rng, mean_counts):
    return [min(1022, int(rng.expovariate(1.0 / mean_counts) + 0.5)) for _ in range(fm.STREAM_TOWERS)]


def stream_tower(octant, entry, halo_map):
    if entry < fm.CORE:
        return fm.CORE * octant + entry
    slot = entry - fm.CORE
    neighbour = (octant - 1) % fm.OCTANTS if slot < HALO // 2 else (octant + 1) % fm.OCTANTS
    return fm.CORE * neighbour + halo_map[slot]


def add_jet(towers, rng, rows, halo_map, octant, seed, counts):
    """Spreads a jet over the seed's gather list: a core, the seed slots and the ring."""
    gather = rows[seed].gather
    weights = []
    for slot, entry in enumerate(gather):
        if fm.is_empty(entry, ENTRIES):
            continue
        share = 0.35 if slot == 0 else 0.08 if slot < fm.SEED_SLOTS else 0.03
        weights.append((entry, share * rng.uniform(0.7, 1.3)))
    total = sum(share for _, share in weights)
    for entry, share in weights:
        tower = stream_tower(octant, entry, halo_map)
        towers[tower] = min(1022, towers[tower] + int(counts * share / total + 0.5))


def seed_at_sum(towers, rows, halo_map, octant, seed, total):
    """Gives a seed the sum total from one tower of its own, and its compare seeds nothing."""
    row = rows[seed]
    shared = set()
    for other in row.compare:
        if not fm.is_empty(other, ENTRIES):
            shared |= set(rows[other].gather[:fm.SEED_SLOTS])
    for entry in shared | set(row.gather[:fm.SEED_SLOTS]):
        if not fm.is_empty(entry, ENTRIES):
            towers[stream_tower(octant, entry, halo_map)] = 0
    own = [entry for entry in row.gather[:fm.SEED_SLOTS]
           if not fm.is_empty(entry, ENTRIES) and entry not in shared]
    towers[stream_tower(octant, own[0], halo_map)] = total


def reference_side(rng, rows, halo_map, noise_mean=2.0):
    towers = noise_towers(rng, noise_mean)
    for _ in range(8):
        add_jet(towers, rng, rows, halo_map, rng.randrange(fm.OCTANTS), rng.randrange(fm.CORE),
                rng.uniform(20.0, 150.0) / 0.5)
    return towers


def quiet_side(rng):
    return [rng.randint(0, 1) for _ in range(fm.STREAM_TOWERS)]


def dense_side(rng):
    """Sparse spikes, some saturated, for many local maxima above a low threshold."""
    towers = []
    for _ in range(fm.STREAM_TOWERS):
        draw = rng.random()
        if draw < 0.04:
            towers.append(fm.SATURATED)
        elif draw < 0.45:
            towers.append(rng.randint(1, 400))
        else:
            towers.append(0)
    return towers


def residue_side():
    """Towers set by their bank entry modulo 6, so that every seed of the sweep lists ties."""
    return [RESIDUE_TOWERS[(tower % fm.CORE) % 6] for tower in range(fm.STREAM_TOWERS)]


def single_peak_side(rng, rows, seeds_by_octant):
    """Quiet towers with one sharp peak at each given seed."""
    towers = quiet_side(rng)
    for octant, seeds in seeds_by_octant.items():
        for seed in seeds:
            towers[fm.CORE * octant + seed] = rng.randint(60, 300)
    return towers


# CASE ASSEMBLY

class Case:
    def __init__(self, name, rows, entries=ENTRIES):
        self.name = name
        self.rows = rows
        self.block = fm.Block(entries)
        self.words_a = []
        self.words_b = []
        self.expected = []
        self.segments = []
        self.tag = 0

    def side_words(self, towers, tag, rng):
        tail = [rng.randrange(1024) for _ in range(4)]
        return fm.stream_words(towers, tag, tail)

    def event_words(self, rng, towers_a, towers_b):
        words_a = self.side_words(towers_a, self.tag, rng)
        words_b = self.side_words(towers_b, self.tag, rng)
        self.tag = (self.tag + 1) % 4
        return words_a, words_b

    def segment(self, config, words_a, words_b, boundary=KEEP, pauses=(), check=None, step_clear=1):
        """Adds a segment; each pause is (side, word within the segment, cycles)."""
        if boundary == RESET:
            # The counters are registers and go on through a core reset.
            counters = self.block.counters
            self.block = fm.Block(self.block.entries)
            self.block.counters = counters
        if boundary in (STEP, RECOVER):
            self.block.step_clear(step_clear)
        start = len(self.expected)
        output, details = self.block.run(words_a, words_b, self.rows, config)
        if check:
            check(output, details)
        trigger = 0
        if boundary in (TRIGGER, IDLE) and self.segments:
            trigger = self.segments[-1]["last_event_first_jet"] + 1
        last_first = start
        for index, word in enumerate(output):
            if word >> 63 and index + 1 < len(output):
                last_first = start + index + 1
        pause_word = [0xFFFFFFFF, 0xFFFFFFFF]
        pause_cycles = [0, 0]
        for side, word, cycles in pauses:
            pause_word[side] = len((self.words_a, self.words_b)[side]) + word
            pause_cycles[side] = cycles
        self.segments.append(dict(
            config=config, boundary=boundary, trigger=trigger,
            words_a=len(words_a), words_b=len(words_b), expected=len(output),
            events=self.block.counters.events, jets=self.block.counters.jets,
            malformed=self.block.counters.malformed,
            skipped_a=self.block.counters.skipped_a, skipped_b=self.block.counters.skipped_b,
            out_of_step=int(self.block.counters.out_of_step), drift=self.block.counters.drift,
            step_clear=step_clear if boundary in (STEP, RECOVER) else 0,
            pause_a=pause_word[0], pause_b=pause_word[1], pause_cycles=pause_cycles,
            last_event_first_jet=last_first))
        self.words_a.extend(words_a)
        self.words_b.extend(words_b)
        self.expected.extend(output)
        return output, details

    def events(self, config, sides, rng, **options):
        words_a = []
        words_b = []
        for towers_a, towers_b in sides:
            event_a, event_b = self.event_words(rng, towers_a, towers_b)
            words_a += event_a
            words_b += event_b
        return self.segment(config, words_a, words_b, **options)

    def write(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        meta = [len(self.segments), ENTRIES, len(self.words_a), len(self.words_b),
                len(self.expected), 0, 0, 0]
        for segment in self.segments:
            config = segment["config"]
            halo = fm.halo_registers(config.halo_map)
            values = [config.threshold, config.row_count, segment["boundary"], segment["trigger"],
                      segment["words_a"], segment["words_b"], segment["expected"],
                      segment["events"], segment["jets"], segment["malformed"],
                      segment["pause_a"], segment["pause_b"], *segment["pause_cycles"], 0, 0]
            values += halo + [0] * (HALO_REGISTERS - len(halo))
            values += [segment["skipped_a"], segment["skipped_b"], segment["out_of_step"], segment["drift"],
                       segment["step_clear"]]
            values += [0] * (META_SEGMENT - len(values))
            meta += values
        write_hex(directory / "meta.hex", meta, 8)
        lists = [word for sram in fm.sram_words(self.rows) for word in sram + [0] * (128 - len(sram))]
        write_hex(directory / "lists.hex", lists, 16)
        write_hex(directory / "tower_a.hex", self.words_a, 16)
        write_hex(directory / "tower_b.hex", self.words_b, 16)
        write_hex(directory / "expected.hex", self.expected, 16)


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def config(threshold, row_count, halo_map):
    return fm.Config(threshold, row_count, list(halo_map))


def lost_start(words):
    words[0] &= ~(1 << fm.START_BIT)
    return words


def jets_in_last_event(output, _details):
    trailer = output[-1]
    if trailer & 0x7FF == 0:
        raise ValueError("the segment's last event must give a jet for the trigger")


# CASES

def case_workload(rows, rng):
    case = Case("workload", rows)
    halo_map = natural_halo_map()
    sides = [(reference_side(rng, rows, halo_map), reference_side(rng, rows, halo_map))
             for _ in range(8)]
    case.events(config(REFERENCE_THRESHOLD, ENTRIES, halo_map), sides, rng)
    return case


def case_nostall(rows, rng):
    case = Case("nostall", rows)
    halo_map = scattered_halo_map(rng)
    setup = config(REFERENCE_THRESHOLD, NOSTALL_ROWS, halo_map)
    sides = []
    while len(sides) < 4:
        pair = []
        for _ in range(2):
            seeds = rng.sample(range(fm.CORE), 8)
            pair.append(single_peak_side(rng, rows, {octant: [seeds[octant]] for octant in range(8)}))
        result = fm.run_event(pair[0], pair[1], 0, rows, setup, ENTRIES)[1]
        if all(one_per_row(side) for side in result):
            sides.append(tuple(pair))
    case.events(setup, sides, rng)
    return case


def one_per_row(side):
    rows = [row for candidates in side.candidates for row in candidates]
    return len(rows) == len(set(rows)) and len(rows) > 0


def case_dense(rows, rng):
    case = Case("dense", rows)
    halo_map = natural_halo_map()
    sides = [(dense_side(rng), dense_side(rng)) for _ in range(3)]
    case.events(config(4, ENTRIES, halo_map), sides, rng)
    return case


def case_reset(name, rows, rng, threshold_pair=None):
    """Events before the run's reset and events after it; the model restarts at the reset."""
    case = Case(name, rows)
    halo_map = natural_halo_map()
    if threshold_pair:
        # Both thresholds give the same events, because a cfg reset restores the default
        # before the bench can write the register again.
        sides = []
        while len(sides) < 4:
            pair = (reference_side(rng, rows, halo_map, 0.5), reference_side(rng, rows, halo_map, 0.5))
            low = fm.run_event(*pair, 0, rows, config(threshold_pair[0], ENTRIES, halo_map), ENTRIES)
            high = fm.run_event(*pair, 0, rows, config(threshold_pair[1], ENTRIES, halo_map), ENTRIES)
            if low[0] == high[0]:
                sides.append(pair)
        case.events(config(threshold_pair[1], ENTRIES, halo_map), sides, rng)
        return case
    before = [(reference_side(rng, rows, halo_map), reference_side(rng, rows, halo_map))
              for _ in range(3)]
    case.events(config(REFERENCE_THRESHOLD, ENTRIES, halo_map), before, rng)
    case.tag = 0
    after = [(reference_side(rng, rows, halo_map), reference_side(rng, rows, halo_map))
             for _ in range(2)]
    words_a = []
    words_b = []
    for towers_a, towers_b in after:
        event_a, event_b = case.event_words(rng, towers_a, towers_b)
        words_a += event_a
        words_b += event_b

    # Side A loses the start flags of its first two events after the reset. The first
    # ends the event that the reset cut and is owed, the second is skipped, and neither
    # can raise the sign before the first pairing.
    lost = [lost_start(case.side_words(reference_side(rng, rows, halo_map), tag, rng)) for tag in (2, 3)]
    case.segment(config(REFERENCE_THRESHOLD, ENTRIES, halo_map), lost[0] + lost[1] + words_a, words_b,
                 boundary=RESET)
    counters = case.block.counters
    if counters.skipped_a != 1 or counters.out_of_step:
        raise ValueError("the losses after the reset must give one skip and no sign")
    return case


def case_malformed(rows, rng):
    case = Case("malformed", rows)
    halo_map = natural_halo_map()
    setup = config(REFERENCE_THRESHOLD, ENTRIES, halo_map)
    words = [[], []]

    def good():
        return case.side_words(reference_side(rng, rows, halo_map), case.tag, rng)

    def both(word_a=None, word_b=None):
        words[0].extend(word_a if word_a is not None else good())
        words[1].extend(word_b if word_b is not None else good())
        case.tag = (case.tag + 1) % 4

    # A good event, then a short one on side A
    both()
    short = good()[:50]
    short[-1] |= 1 << fm.LAST_BIT
    both(word_a=short)

    # A long event on side B, its last flag on word 95
    long_event = good() + good()[1:11]
    long_event[fm.STREAM_WORDS - 1] &= ~(1 << fm.LAST_BIT)
    long_event[-1] |= 1 << fm.LAST_BIT
    both(word_b=long_event)
    both()

    # A lost start flag on side B: side A's event is then older and dropped
    lost = good()
    lost[0] &= ~(1 << fm.START_BIT)
    both(word_b=lost)
    both()

    # Side A skips two events: side B drops the first with its tag two behind and the
    # second with its tag one behind
    for _ in range(2):
        words[1].extend(good())
        case.tag = (case.tag + 1) % 4
    both()

    # Side B one tag ahead at a start word that otherwise matches
    words[0].extend(good())
    case.tag = (case.tag + 1) % 4
    both()

    # A start inside an event on side A
    both(word_a=good()[:40])

    # Good events, the second one late on both sides
    both()
    pause = (len(words[0]), len(words[1]))
    both()
    both()

    # Side A loses four start flags in a row. Its next start word carries the tag of
    # the event that side B waits at, four events back, so the two pair without a drop,
    # and so does the event after. Side B's last four events then find no partner.
    for _ in range(4):
        lost = good()
        lost[0] &= ~(1 << fm.START_BIT)
        both(word_a=lost)
    both()
    both()

    case.segment(setup, words[0], words[1], pauses=[(0, pause[0], 200), (1, pause[1], 200)])
    expect_step(case, 4, 2, True, 4)

    # The segments after STEP_CLEAR give trailers alone and keep the run short: quiet
    # events over 8 rows, at a threshold that no sum reaches, because side B's waiting
    # events pair in the first of them.
    brief = config(STEP_THRESHOLD, STEP_ROWS, halo_map)

    def quiet():
        return case.side_words(quiet_side(rng), case.tag, rng)

    def crossing(word_a=None, word_b=None):
        words[0].extend(word_a if word_a is not None else quiet())
        words[1].extend(word_b if word_b is not None else quiet())
        case.tag = (case.tag + 1) % 4

    # Still four apart, so the first pairing after the clear sets the sign again. Side B,
    # four behind, then loses four start flags and is back in step.
    words = [[], []]
    for _ in range(4):
        crossing(word_b=lost_start(quiet()))
    crossing()
    case.segment(brief, words[0], words[1], boundary=STEP)
    expect_step(case, 0, 4, True, 0)

    # Side B by five: one drop on side A, and side B four events ahead. Side A's last
    # four events wait for side B's next ones.
    words = [[], []]
    for _ in range(5):
        crossing(word_b=lost_start(quiet()))
    crossing()
    case.segment(brief, words[0], words[1], boundary=STEP)
    expect_step(case, 0, 5, True, -4)

    # STEP_CLEAR with bit 1: the next pairing is a reference although the sides are
    # still four apart, as side B's next four events take side A's waiting ones. Then
    # side A has no last flag on word 85, so it owes nothing, and the four start flags
    # that it loses next count as skips. Without the reference DRIFT would end at 0.
    words = [[], []]
    for _ in range(4):
        words[1].extend(quiet())
        case.tag = (case.tag + 1) % 4
    unended = quiet()
    unended[fm.STREAM_WORDS - 1] &= ~(1 << fm.LAST_BIT)
    crossing(word_a=unended)
    for _ in range(4):
        words[0].extend(lost_start(quiet()))
        case.tag = (case.tag + 1) % 4
    crossing()
    case.segment(brief, words[0], words[1], boundary=STEP, step_clear=3)
    expect_step(case, 4, 0, True, 4)
    feeders = case.block.feeders
    if any(side.position != len(stream) for side, stream in zip(feeders.sides, feeders.words)):
        raise ValueError("both streams must end on a paired event before the recovery")

    # Recovery: the links are realigned while run is clear, and STEP_CLEAR with bits 0
    # and 1 makes the first pairing a reference, so the sides in step show no sign.
    # Drifts that leave the sign clear follow: the same start flag lost on both sides,
    # and a start flag set in error inside an event, whose start word reaches side A's
    # head while it owes.
    words = [[], []]
    for _ in range(2):
        crossing()
    crossing(word_a=lost_start(quiet()), word_b=lost_start(quiet()))
    crossing()
    inside = quiet()
    inside[40] |= 1 << fm.START_BIT
    crossing(word_a=inside)
    crossing()
    case.segment(brief, words[0], words[1], boundary=RECOVER, step_clear=3)
    expect_step(case, 1, 1, False, 0)
    return case


def expect_step(case, skipped_a, skipped_b, out_of_step, drift):
    counters = case.block.counters
    found = (counters.skipped_a, counters.skipped_b, counters.out_of_step, counters.drift)
    if found != (skipped_a, skipped_b, out_of_step, drift % 64):
        raise ValueError(f"{case.name} segment {len(case.segments) - 1}: skipped {found[0]}/{found[1]}, "
                         f"out of step {found[2]}, drift {found[3]}")


def case_registers(rows, rng):
    case = Case("registers", rows)
    halo_map = natural_halo_map()
    scattered = scattered_halo_map(rng)

    def reference(count, map_used):
        return [(reference_side(rng, rows, map_used), reference_side(rng, rows, map_used))
                for _ in range(count)]

    first = reference(1, halo_map)
    case.events(config(REFERENCE_THRESHOLD, ENTRIES, halo_map), first, rng, check=jets_in_last_event)

    # New threshold, which must change the result. The event ends on a core seed whose
    # sum of 13 lies between this threshold and the next, so the next event's threshold
    # must not reach it, although that event starts as this one's last row is issued.
    second = reference(1, halo_map)
    add_jet(second[0][0], rng, rows, halo_map, rng.randrange(fm.OCTANTS), 0, 120.0)
    last_octant = rng.randrange(fm.OCTANTS)
    seed_at_sum(second[0][1], rows, halo_map, last_octant, fm.CORE - 1, 13)
    raised = config(14, fm.CORE, halo_map)
    output, _ = case.events(raised, second, rng, boundary=TRIGGER, check=jets_in_last_event)
    same = Case("scratch", rows)
    if same.events(config(REFERENCE_THRESHOLD, fm.CORE, halo_map), second, random.Random(0))[0] == output:
        raise ValueError("threshold change has no effect on the events")
    lowered = fm.run_side(second[0][1], 1, 0, rows, config(12, fm.CORE, halo_map), ENTRIES)
    if fm.CORE - 1 not in lowered.candidates[last_octant]:
        raise ValueError("the last seed is no jet at the next event's threshold")

    third = reference(1, halo_map)
    case.events(config(12, 50, halo_map), third, rng, boundary=TRIGGER, check=jets_in_last_event)

    fourth = reference(1, scattered)
    case.events(config(REFERENCE_THRESHOLD, ENTRIES, scattered), fourth, rng, boundary=IDLE)
    return case


def case_empty_backpressure(rows, rng):
    case = Case("empty_backpressure", rows)
    halo_map = natural_halo_map()
    sides = [(quiet_side(rng), quiet_side(rng)) for _ in range(4)]
    sides += [(reference_side(rng, rows, halo_map), reference_side(rng, rows, halo_map))]
    output, _ = case.events(config(REFERENCE_THRESHOLD, ENTRIES, halo_map), sides, rng)
    if any(word >> 63 == 0 for word in output[:4]):
        raise ValueError("quiet events gave jets")
    return case


def case_skew(rng):
    """Side B of the first event ties every seed; side A waits in the second event, side B in the third."""
    rows = sweep_lists()
    case = Case("skew", rows)
    halo_map = residue_halo_map()
    setup = config(REFERENCE_THRESHOLD, ENTRIES, halo_map)
    first = [(quiet_side(rng), residue_side()),
             (reference_side(rng, rows, halo_map), reference_side(rng, rows, halo_map))]
    output, _ = case.events(setup, first, rng, pauses=[(0, fm.STREAM_WORDS + 30, 500)])
    tied = [word for word in output if word >> 63 == 0 and (word >> 39) & 0xFFFF == 0 and (word >> 38) & 1]
    if len(tied) != ENTRIES * fm.OCTANTS:
        raise ValueError("the tied side must give a jet at every seed")
    last = [(reference_side(rng, rows, halo_map), reference_side(rng, rows, halo_map))]
    case.events(setup, last, rng, pauses=[(1, 30, 1300)])
    return case


def case_rowcount(rows, rng):
    case = Case("rowcount", rows)
    halo_map = natural_halo_map()

    def with_first_seed(count):
        sides = []
        for _ in range(count):
            towers_a = reference_side(rng, rows, halo_map)
            towers_b = reference_side(rng, rows, halo_map)
            add_jet(towers_a, rng, rows, halo_map, rng.randrange(8), 0, 120.0)
            sides.append((towers_a, towers_b))
        return sides

    # Threshold 0 against seed sums of 0: every compare slot of row 0 is empty with its tie bit
    # set, so each octant's row 0 is a jet only if the empty slots are ignored.
    zero_first = [([0] * fm.STREAM_TOWERS, reference_side(rng, rows, halo_map))] + with_first_seed(1)
    case.events(config(0, 1, halo_map), zero_first, rng, boundary=IDLE, check=jets_in_last_event)
    case.events(config(REFERENCE_THRESHOLD, 23, halo_map), with_first_seed(2), rng, boundary=TRIGGER,
                check=jets_in_last_event)
    case.events(config(REFERENCE_THRESHOLD, ENTRIES, halo_map), with_first_seed(1), rng, boundary=DRAIN)
    return case


# Reset sweep: settings before the write of a trial, written by it, and after a register reset
SWEEP_HALO_SETTINGS = (12, 8)              # threshold and row count of the halo-map event
SWEEP_THRESHOLDS = (12, 20, 10)
SWEEP_ROW_COUNTS = (8, 14, ENTRIES)
SWEEP_HALO_SLOTS = (20, 21, 28, 29, 37)    # register 0 of the written map
SWEEP_TRAIN = 32                           # skipped events in one train, each a word with a last flag


def sweep_alternative(case, towers, tag, setup, rng, words):
    """One segment of the sweep: an event under one set of settings, numbered 0."""
    output = fm.run_event(*towers, 0, case.rows, setup, ENTRIES)[0]
    stream = [case.side_words(side, tag, rng) for side in towers] if words else [[], []]
    case.segments.append(dict(
        config=setup, boundary=KEEP, trigger=0, words_a=len(stream[0]), words_b=len(stream[1]),
        expected=len(output), events=0, jets=0, malformed=0, skipped_a=0, skipped_b=0, out_of_step=0, drift=0,
        step_clear=0,
        pause_a=0xFFFFFFFF, pause_b=0xFFFFFFFF,
        pause_cycles=[0, 0], last_event_first_jet=0))
    case.words_a.extend(stream[0])
    case.words_b.extend(stream[1])
    case.expected.extend(output)
    return output


def case_reset_sweep(rows, rng):
    """Three events and every outcome that the sweep may see for them.

    Segment 0 is the halo-map event under the written map and segment 1 under the map
    before it. Segments 2 to 10 are the event that starts while threshold and row count
    are written, under each pair of values that the registers hold in a trial. Segment 11
    is an event without jets, whose trailer waits at the jet port.
    """
    case = Case("reset_sweep", rows)
    old_map = natural_halo_map()
    new_map = list(SWEEP_HALO_SLOTS) + old_map[len(SWEEP_HALO_SLOTS):]
    threshold, row_count = SWEEP_HALO_SETTINGS

    # Rows 0 to 7 gather halo slots 0 to 4, so the written map must change the jets
    while True:
        towers = (reference_side(rng, rows, old_map, 1.0), reference_side(rng, rows, old_map, 1.0))
        first = [fm.run_event(*towers, 0, rows, config(threshold, row_count, halo_map), ENTRIES)[0]
                 for halo_map in (new_map, old_map)]
        if first[0] != first[1] and len(first[0]) > 1 and len(first[1]) > 1:
            break
    for index, halo_map in enumerate((new_map, old_map)):
        sweep_alternative(case, towers, 0, config(threshold, row_count, halo_map), rng, index == 0)

    # Every pair of threshold and row count must give its own jets
    while True:
        towers = (reference_side(rng, rows, new_map, 1.0), reference_side(rng, rows, new_map, 1.0))
        outputs = [fm.run_event(*towers, 0, rows, config(value, count, new_map), ENTRIES)[0]
                   for value in SWEEP_THRESHOLDS for count in SWEEP_ROW_COUNTS]
        if len({tuple(output) for output in outputs}) == len(outputs):
            break
    for index, (value, count) in enumerate((value, count) for value in SWEEP_THRESHOLDS
                                           for count in SWEEP_ROW_COUNTS):
        sweep_alternative(case, towers, 1, config(value, count, new_map), rng, index == 0)

    quiet = ([0] * fm.STREAM_TOWERS, [0] * fm.STREAM_TOWERS)
    output = sweep_alternative(case, quiet, 2, config(SWEEP_THRESHOLDS[2], row_count, [0] * HALO), rng, True)
    if len(output) != 1:
        raise ValueError("the quiet event must give its trailer alone")

    # Skips and the sign: a quiet event followed by a train of skipped events on side A,
    # two quiet events four skips apart, and a train alone. The model runs each from a
    # core reset. Trains are a multiple of 16 long, so that a standing drift of 4 stays
    # a multiple of 4 and never reaches 0 modulo 64.
    quiet_words = [case.side_words(side, 3, rng) for side in quiet]
    train = [1 << fm.LAST_BIT] * SWEEP_TRAIN
    sweep_skips(case, quiet_words[0] + train, quiet_words[1], False)
    first = [case.side_words(side, 0, rng) for side in quiet]
    second = [case.side_words(side, 1, rng) for side in quiet]
    sweep_skips(case, first[0] + train[:4] + second[0], first[1] + second[1], True)
    sweep_skips(case, train, [], False)
    return case


def sweep_skips(case, words_a, words_b, out_of_step):
    block = fm.Block(ENTRIES)
    setup = config(SWEEP_THRESHOLDS[2], SWEEP_HALO_SETTINGS[1], [0] * HALO)
    output, _ = block.run(words_a, words_b, case.rows, setup)
    if block.counters.out_of_step != out_of_step:
        raise ValueError("sweep skip segment: wrong sign")
    case.segments.append(dict(
        config=setup, boundary=KEEP, trigger=0, words_a=len(words_a), words_b=len(words_b),
        expected=len(output), events=0, jets=0, malformed=0, skipped_a=block.counters.skipped_a,
        skipped_b=block.counters.skipped_b, out_of_step=int(block.counters.out_of_step),
        drift=block.counters.drift, step_clear=0,
        pause_a=0xFFFFFFFF, pause_b=0xFFFFFFFF, pause_cycles=[0, 0], last_event_first_jet=0))
    case.words_a.extend(words_a)
    case.words_b.extend(words_b)
    case.expected.extend(output)


def build(directory):
    rng = random.Random(20260101)
    rows = main_lists(rng)
    lower = lower_lists(rows, rng)
    cases = [
        case_workload(rows, random.Random(1)),
        case_nostall(lower, random.Random(2)),
        case_dense(rows, random.Random(3)),
        case_reset("reset_core", rows, random.Random(4)),
        case_reset("reset_cfg", rows, random.Random(5), threshold_pair=(10, 12)),
        case_reset("reset_both", rows, random.Random(6)),
        case_malformed(rows, random.Random(7)),
        case_registers(lower, random.Random(8)),
        case_empty_backpressure(rows, random.Random(9)),
        case_skew(random.Random(10)),
        case_rowcount(lower, random.Random(11)),
        case_reset_sweep(lower, random.Random(12)),
    ]
    for case in cases:
        case.write(directory / case.name)
    return cases


def main():
    parser = argparse.ArgumentParser(description="test cases for the testbench")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--check", action="store_true",
                        help="regenerate in a scratch folder and compare with --out")
    parser.add_argument("--summary", action="store_true")
    arguments = parser.parse_args()

    if not arguments.check:
        cases = build(arguments.out)
        if arguments.summary:
            for case in cases:
                print(f"{case.name:20s} segments {len(case.segments)} words {len(case.words_a)}/"
                      f"{len(case.words_b)} expected {len(case.expected)} "
                      f"events {case.block.counters.events} jets {case.block.counters.jets} "
                      f"malformed {case.block.counters.malformed}")
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        build(Path(scratch))
        compare = filecmp.dircmp(scratch, arguments.out)
        differences = []

        def walk(node, prefix):
            differences.extend(prefix + name for name in node.left_only + node.right_only)
            _, mismatch, errors = filecmp.cmpfiles(node.left, node.right, node.common_files,
                                                   shallow=False)
            differences.extend(prefix + name for name in mismatch + errors)
            for name, child in node.subdirs.items():
                walk(child, prefix + name + "/")

        walk(compare, "")
    for name in differences:
        print(f"differs: {name}")
    print("cases up to date" if not differences else "cases out of date")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
