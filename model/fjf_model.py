import re
from dataclasses import dataclass, field
from pathlib import Path

# SIZES
CORE = 64
OCTANTS = 8
STREAM_WORDS = 86
STREAM_TOWERS = CORE * OCTANTS
GATHER = 14
SEED_SLOTS = 6
COMPARE = 6
EMPTY = 127
SATURATED = 1023
SUM_MASK = (1 << 13) - 1

# TOWER WORD FLAGS
START_BIT = 60
LAST_BIT = 61
TAG_SHIFT = 62


def package_entries(root):
    """ENTRIES as the RTL package sets it."""
    text = (Path(root) / "rtl" / "fjf_pkg.sv").read_text()
    match = re.search(r"ENTRIES\s*=\s*(\d+)", text)
    if not match:
        raise ValueError("no ENTRIES in fjf_pkg.sv")
    return int(match.group(1))


def halo_size(entries):
    return entries - CORE


def buffer_words(entries):
    return (entries + 5) // 6


# LIST ROWS

@dataclass
class ListRow:
    gather: list                 # 14 bank entries, EMPTY for none
    compare: list                # 6 seed indices, EMPTY for none
    tie: list                    # 6 bits, 1 = strict
    core: bool

    def pack(self):
        value = 0
        for slot, index in enumerate(self.gather):
            value |= (index & 0x7F) << (7 * slot)
        for slot, index in enumerate(self.compare):
            value |= (index & 0x7F) << (98 + 7 * slot)
        for slot, bit in enumerate(self.tie):
            value |= (bit & 1) << (140 + slot)
        value |= int(self.core) << 146
        return value

    @classmethod
    def unpack(cls, value):
        gather = [(value >> (7 * slot)) & 0x7F for slot in range(GATHER)]
        compare = [(value >> (98 + 7 * slot)) & 0x7F for slot in range(COMPARE)]
        tie = [(value >> (140 + slot)) & 1 for slot in range(COMPARE)]
        return cls(gather, compare, tie, bool((value >> 146) & 1))


def sram_words(rows):
    """The three list SRAM images, each a list of 64-bit row words."""
    packed = [row.pack() for row in rows]
    return [[(value >> (64 * sram)) & ((1 << 64) - 1) for value in packed] for sram in range(3)]


# HALO MAP

def halo_registers(halo_map):
    """HALO_MAP register values, five 6-bit slots a register."""
    registers = [0] * ((len(halo_map) + 4) // 5)
    for slot, tower in enumerate(halo_map):
        registers[slot // 5] |= (tower & 0x3F) << (6 * (slot % 5))
    return registers


# TOWER STREAM

def stream_words(towers, tag, tail=None):
    """The 86 words of one side of one event; tail fills word 85 slots 2 to 5."""
    words = []
    for index in range(STREAM_WORDS):
        word = (tag & 3) << TAG_SHIFT
        if index == 0:
            word |= 1 << START_BIT
        if index == STREAM_WORDS - 1:
            word |= 1 << LAST_BIT
        for slot in range(6):
            tower = 6 * index + slot
            if tower < STREAM_TOWERS:
                value = towers[tower]
            elif tail is not None:
                value = tail[tower - STREAM_TOWERS]
            else:
                value = 0
            word |= (value & 0x3FF) << (10 * slot)
        words.append(word)
    return words


def word_towers(words):
    towers = []
    for word in words:
        towers.extend((word >> (10 * slot)) & 0x3FF for slot in range(6))
    return towers[:STREAM_TOWERS]


# TILE

def octant_bank(towers, octant, halo_map, entries):
    """Tower-bank contents of one tile for one side."""
    halo = halo_size(entries)
    bank = towers[CORE * octant:CORE * (octant + 1)]
    for slot in range(halo):
        neighbour = (octant - 1) % OCTANTS if slot < halo // 2 else (octant + 1) % OCTANTS
        bank.append(towers[CORE * neighbour + halo_map[slot]])
    return bank


def is_empty(index, entries):
    return index == EMPTY or index >= entries


def gathered_sum(bank, indices, entries):
    total = 0
    flag = False
    for index in indices:
        if is_empty(index, entries):
            continue
        total += bank[index]
        flag |= bank[index] == SATURATED
    if total > SUM_MASK:
        raise ValueError("sum over 13 bits")
    return total, flag


@dataclass
class PassOne:
    seed: dict = field(default_factory=dict)     # row -> (sum, flag)
    ring: dict = field(default_factory=dict)     # row -> (sum, flag)


def pass_one(bank, rows, row_count, entries):
    result = PassOne()
    for row in range(row_count):
        gather = rows[row].gather
        result.seed[row] = gathered_sum(bank, gather[:SEED_SLOTS], entries)
        result.ring[row] = gathered_sum(bank, gather[SEED_SLOTS:], entries)
    return result


def is_candidate(first, rows, row, threshold, entries):
    """Pass-2 decision; a compare slot must name a seed that pass 1 of the side wrote."""
    list_row = rows[row]
    own = first.seed[row][0]
    if not list_row.core or own < threshold:
        return False
    for index, tie in zip(list_row.compare, list_row.tie):
        if is_empty(index, entries):
            continue
        if index not in first.seed:
            raise ValueError(f"row {row} compares with seed {index}, not summed in pass 1")
        other = first.seed[index][0]
        if other > own or (tie and other == own):
            return False
    return True


@dataclass
class Jet:
    event: int
    side: int
    octant: int
    seed: int
    seed_sum: int
    seed_flag: bool
    ring_sum: int
    ring_flag: bool

    def word(self):
        return ((self.event & 0xFFFF) << 39 | self.side << 38 | self.octant << 35
                | self.seed << 28 | int(self.seed_flag) << 27 | self.seed_sum << 14
                | int(self.ring_flag) << 13 | self.ring_sum)


def trailer_word(event, jets):
    return 1 << 63 | (event & 0xFFFF) << 39 | (jets & 0x7FF)


@dataclass
class Config:
    threshold: int
    row_count: int
    halo_map: list


@dataclass
class SideResult:
    banks: list                  # per octant
    first: list                  # per octant, PassOne
    candidates: list             # per octant, rows
    jets: list                   # in output order


def run_side(towers, side, event, rows, config, entries):
    banks = [octant_bank(towers, octant, config.halo_map, entries) for octant in range(OCTANTS)]
    first = [pass_one(bank, rows, config.row_count, entries) for bank in banks]
    candidates = [[row for row in range(config.row_count)
                   if is_candidate(first[octant], rows, row, config.threshold, entries)]
                  for octant in range(OCTANTS)]
    jets = []
    for row in range(config.row_count):
        for octant in range(OCTANTS):
            if row in candidates[octant]:
                seed_sum, seed_flag = first[octant].seed[row]
                ring_sum, ring_flag = first[octant].ring[row]
                jets.append(Jet(event, side, octant, row, seed_sum, seed_flag, ring_sum, ring_flag))
    return SideResult(banks, first, candidates, jets)


def run_event(towers_a, towers_b, event, rows, config, entries):
    """Jet and trailer words of one accepted event, and both sides' details."""
    side_a = run_side(towers_a, 0, event, rows, config, entries)
    side_b = run_side(towers_b, 1, event, rows, config, entries)
    jets = side_a.jets + side_b.jets
    words = [jet.word() for jet in jets] + [trailer_word(event, len(jets))]
    return words, (side_a, side_b)


# FEEDERS

@dataclass
class SideEvent:
    tag: int
    towers: list
    halo_map: list


def flags(word):
    return (word >> START_BIT) & 1, (word >> LAST_BIT) & 1


def error_offset(words, start):
    """Offset of the first word that breaks the side event at start, or None if it is whole."""
    for offset in range(1, STREAM_WORDS):
        first, last = flags(words[start + offset])
        if first or last != (offset == STREAM_WORDS - 1):
            return offset
    return None


SKIP_LIMIT = 0xFFFF
DRIFT_MASK = 63


@dataclass
class Side:
    position: int = 0
    owes: bool = True            # a last flag is owed from a core reset or a drop
    skipped: int = 0
    passed: int = 0
    start_while_owing: bool = False

    def hunt(self, words):
        """Discards words up to the next start word; each last flag that is not owed is a skipped event."""
        while self.position < len(words) and not flags(words[self.position])[0]:
            if flags(words[self.position])[1]:
                if self.owes:
                    self.owes = False
                else:
                    self.skipped += 1
                    self.passed += 1
            self.position += 1
        if self.position < len(words):
            self.start_while_owing |= self.owes
            self.owes = False
        return self.position


class Feeders:
    """Both sides start an event together once their start words wait with equal tags.

    A framing error on either side drops the event on both, and each side then hunts
    for its next start word. On unequal tags the older side drops its event. Every
    drop counts once. The streams of later segments continue those of earlier ones.

    The skip counts and the out-of-step sign depend only on the order of words within
    each side. A side that the other side's error stops in the middle of a whole event
    owes the last flag of that event and finds it before any other, so it leaves the
    event in the same state as a side that finished it first.
    """

    def __init__(self):
        self.accepted = 0
        self.dropped = 0
        self.words = ([], [])
        self.sides = (Side(), Side())
        self.reference_due = True
        self.out_of_step = False

    @property
    def skipped(self):
        return tuple(side.skipped for side in self.sides)

    @property
    def drift(self):
        """Events passed by side A less those passed by side B since the reference, modulo 64."""
        return (self.sides[0].passed - self.sides[1].passed) & DRIFT_MASK

    def pairing(self):
        if any(side.start_while_owing for side in self.sides):
            self.reference_due = True
            for side in self.sides:
                side.start_while_owing = False
        if self.reference_due:
            self.reference_due = False
            self.reference_at_pairing()
            return
        if self.drift == 0:
            return
        if self.drift % 4 == 0:
            self.out_of_step = True
        else:
            # Lost start flags can't give this drift, since equal tags mean a drift of a
            # multiple of 4, so the pairing becomes the new reference.
            self.reference_at_pairing()

    def reference_at_pairing(self):
        for side in self.sides:
            side.passed = 0

    def run(self, words_a, words_b, halo_map):
        self.words[0].extend(words_a)
        self.words[1].extend(words_b)
        words = self.words
        side_a, side_b = self.sides
        pairs = []
        while True:
            position_a = side_a.hunt(words[0])
            position_b = side_b.hunt(words[1])
            if position_a >= len(words[0]) or position_b >= len(words[1]):
                break
            tag_a = (words[0][position_a] >> TAG_SHIFT) & 3
            tag_b = (words[1][position_b] >> TAG_SHIFT) & 3
            if tag_a != tag_b:
                self.dropped += 1
                older = side_b if (tag_a - tag_b) % 4 in (1, 2) else side_a
                older.passed += 1
                older.owes = True
                older.position += 1
                continue
            if position_a + STREAM_WORDS > len(words[0]) or position_b + STREAM_WORDS > len(words[1]):
                break
            self.pairing()
            error_a = error_offset(words[0], position_a)
            error_b = error_offset(words[1], position_b)
            if error_a is not None or error_b is not None:
                self.dropped += 1
                for side, start, error in ((side_a, position_a, error_a), (side_b, position_b, error_b)):
                    if error is None:
                        side.position = start + STREAM_WORDS
                        side.owes = False
                    else:
                        # The word that broke the event is not hunted: a start flag there
                        # opens the next event, and any other word is discarded.
                        opens = flags(words[side is side_b][start + error])[0]
                        side.position = start + error + (0 if opens else 1)
                        side.owes = error != STREAM_WORDS - 1
                continue
            pairs.append((self.accepted,
                          SideEvent(tag_a, word_towers(words[0][position_a:position_a + STREAM_WORDS]),
                                    list(halo_map)),
                          SideEvent(tag_b, word_towers(words[1][position_b:position_b + STREAM_WORDS]),
                                    list(halo_map))))
            self.accepted += 1
            side_a.position = position_a + STREAM_WORDS
            side_b.position = position_b + STREAM_WORDS
            side_a.owes = False
            side_b.owes = False
        return pairs


# WHOLE BLOCK

@dataclass
class Counters:
    events: int = 0
    jets: int = 0
    malformed: int = 0
    skipped_a: int = 0
    skipped_b: int = 0
    out_of_step: bool = False
    drift: int = 0               # STATUS bits 13:8, as the feeders hold it


class Block:
    """The core state carried between segments of a case; a core reset is a new Block."""

    def __init__(self, entries):
        self.entries = entries
        self.feeders = Feeders()
        self.counters = Counters()

    def step_clear(self, value):
        """STEP_CLEAR: bit 0 clears the skip counts and the sign, bit 1 makes the next pairing a reference."""
        if value & 1:
            self.counters.skipped_a = 0
            self.counters.skipped_b = 0
            self.counters.out_of_step = False
        if value & 2:
            self.feeders.reference_due = True

    def run(self, words_a, words_b, rows, config):
        """Events of one segment. Start words left waiting pair with the next segment's words."""
        dropped = self.feeders.dropped
        skipped = self.feeders.skipped
        self.feeders.out_of_step = False
        pairs = self.feeders.run(words_a, words_b, config.halo_map)
        self.counters.malformed += self.feeders.dropped - dropped
        skips = [now - before for now, before in zip(self.feeders.skipped, skipped)]
        self.counters.skipped_a = min(SKIP_LIMIT, self.counters.skipped_a + skips[0])
        self.counters.skipped_b = min(SKIP_LIMIT, self.counters.skipped_b + skips[1])
        self.counters.out_of_step |= self.feeders.out_of_step
        self.counters.drift = self.feeders.drift
        output = []
        details = []
        for number, event_a, event_b in pairs:
            if event_a.halo_map != event_b.halo_map:
                raise ValueError("the two sides of an event were taken under different halo maps")
            event_config = Config(config.threshold, config.row_count, event_a.halo_map)
            words, sides = run_event(event_a.towers, event_b.towers, number, rows, event_config,
                                     self.entries)
            output.extend(words)
            details.append(sides)
            self.counters.events += 1
            self.counters.jets += len(words) - 1
        return output, details
