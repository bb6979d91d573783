#!/usr/bin/env python3
"""Usage: python3 model/gen_cases.py [RUN ...]   (make model-cases: rewrites tests/cases/ byte for byte)"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lta_model as m  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/gen_cases.py"

CORE_PS = 888.8
GEN3_PS = 1551.5
GEN2_PS = 3103.0
PPM = [120, -260, 330, -140, 210, -380, 40, 290]
SCRAMBLER_SEED = 0x2F3A_5C71_9E0B_D4

# REGISTERS
LANE_CTRL, LANE_STATUS, ERRORED_COUNT, DROP_COUNT, WORD_COUNT = 0x00, 0x01, 0x02, 0x03, 0x04
ID, SEQ_CTRL, SEQ_STATUS, RECORD_CTRL, RECORD_DROPS = 0x000, 0x004, 0x008, 0x00C, 0x010
DESKEW_CTRL, DESKEW_STATUS, LINK_STATE, TIME_LO, TIME_HI = 0x014, 0x018, 0x01C, 0x020, 0x024
TRIG_CTRL = 0x028
EN_CAPTURE, EN_OS, EN_LINK, EN_ERRORED = 1, 2, 4, 8
FILTER_CTRL, VALUE_LO, VALUE_HI, MASK_LO, MASK_HI, HITS = range(6)
ID_VALUE = 0x4C544131

# EXPECTATION OPTIONS
OPTIONAL, DROPPABLE, ANY = 1, 2, 3


def lane_addr(lane, index):
    return 0x4000 + 0x400 * lane + 4 * index


def filter_addr(lane, number, offset):
    return lane_addr(lane, 0x10 + 8 * number + offset)


def table_addr(table, entry, high=0):
    return 0x1000 * (table + 1) + 8 * entry + 4 * high


def branch(filters, lanes, next_state, trigger=False, stop=False, valid=True):
    return filters | (lanes << 12) | (next_state << 20) | (int(trigger) << 28) | (int(stop) << 29) | (int(valid) << 30)


# PAYLOAD CONTENT
CLASS_CAPTURE = 0xC5
CLASS_PATTERN = 0x3C
CLASS_ALIGN = 0x96
CLASS_PARITY = 0xE1
OTHER_OS = 0x99
TRIGGER_SEQUENCE = 0xA5
RESERVED = {CLASS_CAPTURE, CLASS_PATTERN, CLASS_ALIGN, CLASS_PARITY, OTHER_OS, 0x2D, 0x33, 0x55, 0x66, 0x78, 0x1E}


def capture_filter():
    return m.Filter(True, 0b1000, True, False, CLASS_CAPTURE << 40, 0xFF << 40)


def os_start_filter(lane, sequence_low=None):
    value = OTHER_OS | ((0x10 | lane) << 8)
    mask = 0xFFFF
    if sequence_low is not None:
        value |= sequence_low << 16
        mask |= 0xFF << 16
    return m.Filter(True, 0b1000, False, False, value << 40, mask << 40)


def os_capture_filter():
    return m.Filter(True, 0b1000, True, False, OTHER_OS << 40, 0xFF << 40)


def pattern_filter():
    return m.Filter(True, 0b0011, False, False, CLASS_PATTERN, 0xFF)


def capture_all_filter():
    return m.Filter(True, 0b0001, True, False, 0, 0)


# Filters 2 and 4 to 11 of the workload. Each compares one byte of the window, made of a word's class byte,
# lane byte and counter, at its own byte alignments. Filters 7 to 10 capture on disjoint counter values, so
# capture records carry indices 7 to 10. Filter 5 keeps its upper mask word at the reset value.
SPREAD_FILTERS = {
    2: m.Filter(True, 0b0100, False, False, 0x02 << 8, 0x0F << 8),
    4: m.Filter(True, 0b0001, False, False, 0x03 << 48, 0x0F << 48),
    5: m.Filter(True, 0b0001, False, False, 0x05 << 16, 0x07 << 16),
    6: m.Filter(True, 0b1100, False, True, 0x0A << 8, 0x1F << 8),
    7: m.Filter(True, 0b0100, True, False, 0x21 << 32, 0x3F << 32),
    8: m.Filter(True, 0b1000, True, False, 0x0D << 56, 0x3F << 56),
    9: m.Filter(True, 0b0101, True, False, 0x5B, 0xFF),
    10: m.Filter(True, 0b1010, True, False, 0x77 << 8, 0xFF << 8),
    11: m.Filter(True, 0b1111, False, True, 0x06 << 24, 0x0F << 24),
}


class LaneBuilder:
    def __init__(self, lane, encoding, seed):
        self.lane = lane
        self.encoding = encoding
        self.stream = m.LaneStream(encoding, 0, SCRAMBLER_SEED)
        self.rng = random.Random(seed * 7919 + lane)
        self.counter = 0
        self.pwords = m.PAYLOAD_WORDS[encoding]
        self.written = 0

    def word(self, segment, cls=None):
        while cls is None:
            cls = self.rng.randrange(256)
            if cls in RESERVED:
                cls = None
        value = cls | ((0x40 | (self.lane << 3) | (segment & 7)) << 8) | ((self.counter & 0xFFFF) << 16)
        self.counter += 1
        return value

    def zeros(self, segment, count):
        for _ in range(count):
            self.stream.block("data", [0] * self.pwords, segment=segment)

    def data(self, segment, classes=None):
        classes = classes or {}
        words = [self.word(segment, classes.get(j)) for j in range(self.pwords)]
        self.stream.block("data", words, segment=segment)
        self.written += 1
        return self.stream.block_count - 1

    def ordered_set(self, segment, type_byte, sequence=0):
        first = type_byte | ((0x10 | self.lane) << 8) | ((sequence & 0xFFFF) << 16)
        words = [first] + [self.word(segment, 0x00) for _ in range(self.pwords - 1)]
        self.stream.block("os", words, segment=segment)
        self.written += 1

    def bad(self, segment, classes=None):
        classes = classes or {}
        header = (0,) * m.HEADER_BITS[self.encoding]
        words = [self.word(segment, classes.get(j)) for j in range(self.pwords)]
        self.stream.block("bad", words, header=header, segment=segment)
        self.written += 1


class Run:
    def __init__(self, name, encoding, limit_us, min_checks, seed, lanes=range(8), ppm=PPM):
        self.name = name
        self.encoding = encoding
        self.limit_us = limit_us
        self.min_checks = min_checks
        self.rng = random.Random(seed)
        base = GEN3_PS if encoding == 3 else GEN2_PS
        self.period = [base * (1 + ppm[lane] * 1e-6) for lane in range(8)]
        self.phase = [round(self.rng.uniform(0, base), 1) for _ in range(8)]
        self.start = [0.0] * 8
        self.active = list(lanes)
        self.lanes = {lane: LaneBuilder(lane, encoding, seed * 16 + lane + 1) for lane in self.active}
        self.offsets = [0] * 8
        self.configs = {lane: {} for lane in self.active}
        self.record_enables = {}
        self.deskew = {}
        self.restart = {}
        self.errors = {}
        self.steer = {}
        self.cuts = {}
        self.shifts = {}
        self.pauses = {}
        self.block_at = {}
        self.zones = {}
        self.record_windows = []
        self.epoch_of_segment = {}
        self.epoch_end_ns = {}
        self.droppable_segments = set()
        self.optional_segments = set()
        self.annotate = {}
        self.wildcards = []
        self.seqevents = []
        self.spreads = []
        self.trailing = {}
        self.actions = []
        self.finisher = finish

    def act(self, line):
        self.actions.append(line)

    def write(self, address, data):
        self.act("w %04x %08x" % (address, data & 0xFFFFFFFF))

    def write_error(self, address, data):
        self.act("we %04x %08x" % (address, data & 0xFFFFFFFF))

    def read(self, address, data, mask=0xFFFFFFFF):
        self.act("r %04x %08x %08x" % (address, data & 0xFFFFFFFF, mask & 0xFFFFFFFF))

    def read_error(self, address):
        self.act("re %04x" % address)

    def set_config(self, lanes, segments, config_of):
        for lane in lanes:
            for segment in segments:
                self.configs[lane][segment] = config_of(lane)

    def lane_ctrl_writes(self, lanes, config_of):
        for lane in lanes:
            self.write(lane_addr(lane, LANE_CTRL), config_of(lane).ctrl_word())

    def filter_writes(self, lane, config, numbers=None):
        for number, flt in enumerate(config.filters):
            if (numbers is not None and number not in numbers) or not flt.enable:
                continue
            for offset, value in ((VALUE_LO, flt.value), (VALUE_HI, flt.value >> 32),
                                  (MASK_LO, flt.mask), (MASK_HI, flt.mask >> 32)):
                if value & 0xFFFFFFFF:
                    self.write(filter_addr(lane, number, offset), value)
            self.write(filter_addr(lane, number, FILTER_CTRL), flt.ctrl_word())

    def table_writes(self, entries):
        for table, entry, value in entries:
            self.write(table_addr(table, entry, 0), value)
            self.write(table_addr(table, entry, 1), 0)

    def table_reads(self, entries):
        for table, entry, value in entries:
            self.read(table_addr(table, entry, 0), value)
            self.read(table_addr(table, entry, 1), 0)

    def wait_gap(self, number, offset, lanes=None):
        for lane in lanes if lanes is not None else self.active:
            self.act("@wait_gap %d %d %d" % (lane, number, offset))

    def guard_gap(self, number, gap, lanes=None):
        """The configuration written in a gap must land before the first word after it is written."""
        lock_words = m.LOCK_HEADERS * block_bits(self.encoding) // 32
        for lane in lanes if lanes is not None else self.active:
            self.act("@guard_gap %d %d %d" % (lane, number, gap + lock_words - 8))

    def stop_idle_clocks(self):
        for lane in range(8):
            if lane not in self.active:
                self.act("rx_clk %d 0" % lane)


# STREAM LAYOUT
def block_bits(encoding):
    return m.HEADER_BITS[encoding] + 32 * m.PAYLOAD_WORDS[encoding]


def word_unit(encoding):
    """Blocks after which a lane stream is back on a word boundary."""
    return 32 // math.gcd(32, block_bits(encoding))


def codeword_blocks(encoding):
    return m.CODEWORD_WORDS // m.PAYLOAD_WORDS[encoding]


PREAMBLE_CACHE = {}


def preamble_blocks(encoding, offset_bits):
    """Shortest zero-data preamble in which every hunting start and slip direction reaches lock."""
    key = (encoding, offset_bits)
    if key in PREAMBLE_CACHE:
        return PREAMBLE_CACHE[key]
    stream = m.LaneStream(encoding, offset_bits, SCRAMBLER_SEED)
    for _ in range(400):
        stream.block("data", [0] * m.PAYLOAD_WORDS[encoding])
    encoded = m.encode(stream)
    length = block_bits(encoding)
    worst = 0
    for start in range(offset_bits, offset_bits + length):
        for slip in (1, -1):
            position = m.hunt_lock_block(encoded, encoding, start, slip, len(encoded.bits))
            if position is None:
                raise ValueError("no lock within the preamble")
            worst = max(worst, (position - offset_bits) // length + 1)
    blocks = worst + 8
    while (offset_bits + blocks * length) % 32:
        blocks += 1
    PREAMBLE_CACHE[key] = blocks
    return blocks


def start_streams(run, gap):
    for lane in run.active:
        builder = run.lanes[lane]
        builder.stream.offset_bits = run.offsets[lane]
        builder.zeros(0, preamble_blocks(run.encoding, run.offsets[lane]))
        builder.stream.gap(gap)


def begin_body(run, segment, lanes=None):
    for lane in lanes if lanes is not None else run.active:
        builder = run.lanes[lane]
        builder.zeros(segment, m.LOCK_HEADERS)
        builder.written = 0


def end_body(run, segment, gap=None, lanes=None):
    unit = codeword_blocks(run.encoding)
    unit = unit * word_unit(run.encoding) // math.gcd(unit, word_unit(run.encoding))
    for lane in lanes if lanes is not None else run.active:
        builder = run.lanes[lane]
        while builder.written % unit:
            builder.data(segment)
        if gap:
            builder.stream.gap(gap)


def zeros_region(run, segment, blocks, gap, lanes=None):
    """Zero data in which a lane whose alignment is unknown locks again before the next gap."""
    unit = word_unit(run.encoding)
    for lane in lanes if lanes is not None else run.active:
        builder = run.lanes[lane]
        builder.zeros(segment, ((blocks + unit - 1) // unit) * unit)
        builder.stream.gap(gap)


def training(run, segment, spacing=3, lanes=None):
    for type_name in ("SLOS", "TS1", "TS2", "TS3", "TS4"):
        for lane in lanes if lanes is not None else run.active:
            builder = run.lanes[lane]
            builder.ordered_set(segment, m.OS_TYPE[type_name], 0)
            for _ in range(spacing):
                builder.data(segment)


def content(run, segment, blocks, lanes=None, other_every=64, skp_every=40, capture_rate=24,
            pattern_rate=30, trigger_every=None, classes_of=None, ordered_sets=None):
    """Data blocks with ordered sets and SKP at the same places on every lane, and filter patterns."""
    lanes = lanes if lanes is not None else run.active
    layout = random.Random("%s-%d" % (run.name, segment))
    plan = []
    for index in range(blocks):
        if ordered_sets is not None:
            if index in ordered_sets:
                plan.append(("os",) + ordered_sets[index])
            else:
                plan.append(("data", None, None))
        elif other_every and index % other_every == other_every // 2:
            number = index // other_every
            low = TRIGGER_SEQUENCE if trigger_every and number % trigger_every == 1 else 0x11
            plan.append(("os", OTHER_OS, (number << 8) | low))
        elif skp_every and index % skp_every == skp_every // 3:
            plan.append(("os", m.OS_TYPE["SKP"], 0))
        else:
            plan.append(("data", None, None))
    seeds = [layout.random() for _ in range(8)]
    for lane in lanes:
        builder = run.lanes[lane]
        rng = random.Random(seeds[lane])
        for index, (kind, type_byte, sequence) in enumerate(plan):
            if kind == "os":
                builder.ordered_set(segment, type_byte, sequence)
                continue
            classes = {}
            for j in range(builder.pwords):
                if capture_rate and rng.randrange(capture_rate) == 0:
                    classes[j] = CLASS_CAPTURE
                elif pattern_rate and rng.randrange(pattern_rate) == 0:
                    classes[j] = CLASS_PATTERN
            if classes_of:
                classes.update(classes_of(lane, index, rng))
            builder.data(segment, classes)
    return plan


def data_block_indices(run, lane, segment):
    return [i for i, b in enumerate(run.lanes[lane].stream.blocks()) if b.segment == segment and b.kind == "data"
            and any(b.words)]


# EXPECTED RESULTS
def finish(run, lanes=None):
    run.results = {}
    for lane in lanes if lanes is not None else run.active:
        stream = run.lanes[lane].stream
        configs = run.configs[lane]
        encoded = m.encode(stream)
        first = m.decode(stream, encoded, configs)
        m.apply_parity(stream, first.codewords)
        blocks = stream.blocks()
        for number, target in run.steer.get(lane, []):
            steer_parity(blocks, first.codewords[number], target)
        for block_index, word_index, bit in run.errors.get(lane, []):
            blocks[block_index].words[word_index] ^= 1 << bit
        encoded = m.encode(stream)
        result = m.decode(stream, encoded, configs)
        if result.partial_codewords > 1:
            raise ValueError("%s lane %d: a codeword is cut short by a loss of lock" % (run.name, lane))
        cut_words(run, lane, result)
        run.results[lane] = (encoded, result)


def steer_parity(blocks, positions, target):
    """Sets the low byte of a codeword's parity word by choosing the top byte of one of its data words."""
    filler_block, filler_word = positions[len(positions) - 8]
    last_block, last_word = positions[-1]
    base = blocks[filler_block].words[filler_word] & 0x00FFFFFF
    for value in range(256):
        blocks[filler_block].words[filler_word] = base | (value << 24)
        parity = m.rs_parity_word([blocks[b].words[w] for b, w in positions[:-1]])
        if parity & 0xFF == target:
            blocks[last_block].words[last_word] = parity
            return
    raise ValueError("no filler byte gives parity byte %02x" % target)


def cut_words(run, lane, result):
    """An rx reset loses the words behind it; the last few before it may or may not arrive. A reset that ends on
    the first word of a segment at which its pair restarts leaves the pairing after it as the model has it."""
    for cut in run.cuts.get(lane, []):
        start, stop, margin = cut[:3]
        realigned = len(cut) > 3 and cut[3]
        kept = []
        for word in result.words:
            if start <= word.rx_cycle < stop:
                continue
            if start - margin <= word.rx_cycle < start:
                word.optional = True
            if word.rx_cycle >= stop and not realigned:
                word.after_cut = True
            kept.append(word)
        result.words = kept
        result.lock_events = [e for e in result.lock_events if not start <= e[0] < stop] + [(start, False)]
        result.lock_events.sort()


def word_time_ns(run, lane, rx_cycle):
    """Arrival of a word at the lane pins, from the start of the streams."""
    extra = sum(ps for cycle, ps in run.shifts.get(lane, []) + run.pauses.get(lane, []) if cycle <= rx_cycle)
    return (run.start[lane] + run.phase[lane] + extra + (rx_cycle + 1) * run.period[lane]) / 1000.0


def segment_at(result, cycle):
    segment = None
    for word in result.words:
        if word.rx_cycle <= cycle:
            segment = word.segment
        elif segment is None:
            return word.segment
        else:
            break
    return segment or 0


def link_events(run, lane, result):
    events = []
    for cycle, locked in result.lock_events:
        events.append((word_time_ns(run, lane, cycle), "lock", locked, segment_at(result, cycle)))
    for cycle, idle in result.idle_events:
        events.append((word_time_ns(run, lane, cycle), "idle", idle, segment_at(result, cycle)))
    for word in result.words:
        time = word_time_ns(run, lane, word.rx_cycle)
        if word.os_code:
            events.append((time, "os", word.os_code, word.segment))
        elif word.kind in ("data", "bad"):
            events.append((time, "data", True, word.segment))
    return sorted(events, key=lambda e: e[0])


def pair_deskew(run, pair):
    """Pairing of a deskewed pair. Each end of a lock on either lane is a break at its place in the lane's words,
    after the last word written before it."""
    lanes = (2 * pair, 2 * pair + 1)
    words = [[w for w in run.results[lane][1].words if w.segment >= 1] for lane in lanes]
    breaks = []
    for lane, lane_words in zip(lanes, words):
        ends = [cycle for cycle, locked in run.results[lane][1].lock_events if not locked]
        breaks.append([(word_time_ns(run, lane, cycle), sum(1 for w in lane_words if w.rx_cycle < cycle))
                       for cycle in ends])
    times = [lambda w, lane=lane: word_time_ns(run, lane, w.rx_cycle) for lane in lanes]
    return m.deskew_pairs(words[0], words[1], run.restart.get(pair, ()), breaks, times)


def deskew_status(run, pairs, time_ns=math.inf, since_ns=-math.inf):
    """DESKEW_STATUS at a pin time, with error bits for the breaks from since_ns on."""
    status = 0
    for pair in pairs:
        result = pair_deskew(run, pair)
        for start, end in result.spans:
            if start + m.BREAK_AFTER_NS <= time_ns and (end is None or time_ns < end):
                status |= 1 << pair
        if any(since_ns <= moment < time_ns for moment in result.errors):
            status |= 0x10 << pair
    return status


def option_of(run, segment, time_ns=None, words=()):
    """Any ordinary record may be dropped with a count when its holding register is still full. A record
    that may be absent for another reason is optional, which is the weaker claim."""
    option = DROPPABLE
    if time_ns is not None:
        for start, stop, window_option in run.record_windows:
            if start <= time_ns < stop:
                option = weaker(option, window_option)
    if any(getattr(word, "optional", False) for word in words) or segment in run.optional_segments:
        option = OPTIONAL
    return option


def weaker(first, second):
    return OPTIONAL if OPTIONAL in (first, second) else max(first, second)


def record_lines(run):
    entries = []
    counts = {"capture": 0, "os": 0, "link": 0, "errored": 0}

    def enabled(segment, bit):
        return run.record_enables.get(segment, 0) & bit

    def epoch(segment):
        return run.epoch_of_segment.get(segment, 1)

    def rec(order, kind, source, segment, payload, option, note_lane=15, note=0, tie=0):
        entries.append((order, "rec %d %d %d %018x %d %d %03x %d" % (
            kind, source, epoch(segment), payload, option, note_lane, note, tie)))

    # A captured word of the trailing lane that also starts an ordered set is stamped twice with its arrival.
    ties = {}
    for pair, trailing in run.trailing.items():
        a, b = 2 * pair, 2 * pair + 1
        if not run.deskew.get(pair) or a not in run.active or b not in run.active:
            continue
        for wa, wb, _ in pair_deskew(run, pair).pairs:
            word = wa if trailing == a else wb
            if (wa.capture or wb.capture) and word.os_code and enabled(word.segment, EN_OS | EN_CAPTURE) == EN_OS | EN_CAPTURE:
                ties[(trailing, word.index)] = len(ties) + 1

    visible = {lane: set() for lane in run.active}
    for lane in run.active:
        _, result = run.results[lane]
        for word in result.words:
            if word.os_code and enabled(word.segment, EN_OS):
                time = word_time_ns(run, lane, word.rx_cycle)
                note = run.annotate.get(lane, 0) & word.flags
                option = option_of(run, word.segment, time, [word])
                rec(time, 2, lane, word.segment, m.os_payload(word), option, lane if note else 15, note,
                    ties.get((lane, word.index), 0))
                if note and option != OPTIONAL:
                    visible[lane].add(word.index)
                counts["os"] += 1
            if word.errored and enabled(word.segment, EN_ERRORED):
                time = word_time_ns(run, lane, word.rx_cycle)
                option = option_of(run, word.segment, time, [word])
                note = run.annotate.get(lane, 0) & word.flags
                rec(time, 5, lane, word.segment, 0, option, lane if note else 15, note)
                if note and option != OPTIONAL:
                    visible[lane].add(word.index)
                counts["errored"] += 1

    for pair in range(4):
        a, b = 2 * pair, 2 * pair + 1
        if not run.deskew.get(pair) or a not in run.active or b not in run.active:
            continue
        trailing = run.trailing.get(pair)
        for wa, wb, certain in pair_deskew(run, pair).pairs:
            if not (wa.capture or wb.capture):
                continue
            segment = max(wa.segment, wb.segment)
            if not enabled(segment, EN_CAPTURE):
                continue
            payload = m.capture_payload(wa, wb)
            late = max(word_time_ns(run, a, wa.rx_cycle), word_time_ns(run, b, wb.rx_cycle))
            option = option_of(run, segment, late, [wa, wb])
            if getattr(wa, "after_cut", False) or getattr(wb, "after_cut", False) or not certain:
                option = OPTIONAL
            note_lane, note, tie = 15, 0, 0
            if trailing is not None:
                word = wa if trailing == a else wb
                tie = ties.get((trailing, word.index), 0)
                note = run.annotate.get(trailing, 0) & word.flags
                if note:
                    note_lane = trailing
                    if option != OPTIONAL:
                        visible[trailing].add(word.index)
            rec(late, 1, pair, segment, payload, option, note_lane, note, tie)
            counts["capture"] += 1

    for lane, mask in run.annotate.items():
        _, result = run.results[lane]
        for word in result.words:
            if word.flags & mask and word.index not in visible[lane]:
                raise ValueError("%s: lane %d word %d raises a sequencer flag that no record shows"
                                 % (run.name, lane, word.index))

    # a pair with one lane streaming follows it alone, since the other never locks
    for pair in range(4):
        a, b = 2 * pair, 2 * pair + 1
        if a not in run.active and b not in run.active:
            continue
        epochs = sorted(set(run.epoch_of_segment.values()) | {1})
        for number in epochs:
            # a core reset ends the epoch and its link state, whatever segment the lanes are in
            inside = lambda e: run.epoch_of_segment.get(e[3], 1) == number \
                and e[0] < run.epoch_end_ns.get(number, math.inf)
            events_a = [e for e in link_events(run, a, run.results[a][1]) if inside(e)] if a in run.active else []
            events_b = [e for e in link_events(run, b, run.results[b][1]) if inside(e)] if b in run.active else []
            for time, new, old, segment in m.follow_link(events_a, events_b):
                if not enabled(segment, EN_LINK):
                    continue
                rec(time, 3, pair, segment, new | (old << 4), option_of(run, segment, time))
                counts["link"] += 1

    # ordered sets sent on both lanes of a pair: their arrival stamps differ by the skew at the pins
    for pair in range(4):
        a, b = 2 * pair, 2 * pair + 1
        if a not in run.active or b not in run.active:
            continue
        seen = {}
        for lane in (a, b):
            for word in run.results[lane][1].words:
                seen[(lane, word.word)] = seen.get((lane, word.word), 0) + 1
        starts_b = {}
        for word in run.results[b][1].words:
            if (word.word & 0xFF) == OTHER_OS and word.os_code and enabled(word.segment, EN_OS):
                starts_b[(word.word >> 16, word.segment)] = word
        shown = 0
        for word in run.results[a][1].words:
            other = starts_b.get((word.word >> 16, word.segment))
            if (word.word & 0xFF) != OTHER_OS or not word.os_code or other is None \
                    or not enabled(word.segment, EN_OS) or shown >= 40:
                continue
            if getattr(word, "optional", False) or getattr(other, "optional", False):
                continue
            if seen[(a, word.word)] > 1 or seen[(b, other.word)] > 1:
                continue
            cycles = (word_time_ns(run, b, other.rx_cycle) - word_time_ns(run, a, word.rx_cycle)) / (CORE_PS / 1000.0)
            run.spreads.append("spread %d %d %08x %08x %.2f" % (a, b, word.word, other.word, cycles))
            shown += 1

    for time, kind, source, segment, payload in run.wildcards:
        rec(time, kind, source, segment, payload, ANY)
    run.ties = len(ties)
    entries.sort(key=lambda e: e[0])
    return [line for _, line in entries], counts


# FILE OUTPUT
def stim_entries(cycles):
    entries = []
    idle = 0
    for valid, data in cycles:
        if valid:
            if idle:
                entries.append((0, idle))
                idle = 0
            entries.append((1, data))
        else:
            idle += 1
    if idle:
        entries.append((0, idle))
    entries.append((2, 0))
    return entries


def gap_cycle(encoded, number):
    """rx cycle at which idle gap number (0 = after the preamble) begins."""
    idle = 0
    found = -1
    for cycle, (valid, _) in enumerate(encoded.cycles):
        if valid:
            idle = 0
            continue
        idle += 1
        if idle == m.IDLE_CYCLES + 1:
            found += 1
            if found == number:
                return cycle - m.IDLE_CYCLES
    raise ValueError("gap %d not found" % number)


def segment_words(run, lane, segment):
    return [w for w in run.results[lane][1].words if w.segment == segment]


def counted_filters(run, lane):
    """Filters 0 to 3 and every filter that the lane enables at some time."""
    used = {number for config in run.configs[lane].values() for number, flt in enumerate(config.filters) if flt.enable}
    return sorted(used | {0, 1, 2, 3})


def resolve(run, line):
    if not line.startswith("@"):
        return [line]
    parts = line[1:].split()
    kind = parts[0]
    values = [int(p) for p in parts[1:]]
    if kind in ("wait_gap", "guard_gap"):
        lane, number, offset = values
        cycle = gap_cycle(run.results[lane][0], number) + offset
        return ["%s %d %d" % ("wait_cycle" if kind == "wait_gap" else "guard_cycle", lane, cycle)]
    if kind == "wait_word":
        lane, segment, position = values
        return ["wait_cycle %d %d" % (lane, segment_words(run, lane, segment)[position].rx_cycle)]
    if kind == "figure_from":
        return ["figure_from %d %d" % (lane, gap_cycle(run.results[lane][0], 0)) for lane in run.active]
    if kind == "counters":
        lines = []
        for lane in values[1:]:
            counted = [w for w in run.results[lane][1].words if w.segment >= 1]
            if values[0]:
                lines.append("r %04x %08x ffffffff" % (lane_addr(lane, WORD_COUNT), len(counted)))
                lines.append("r %04x %08x ffffffff" % (lane_addr(lane, DROP_COUNT), 0))
            lines.append("r %04x %08x ffffffff" % (lane_addr(lane, ERRORED_COUNT), sum(w.errored for w in counted)))
            for number in counted_filters(run, lane):
                hits = sum(1 for w in counted if w.flags & (1 << number))
                lines.append("r %04x %08x ffffffff" % (filter_addr(lane, number, HITS), hits))
        return lines
    if kind == "counters_from":
        lane, segment = values
        counted = [w for w in run.results[lane][1].words if w.segment >= segment]
        lines = ["r %04x %08x ffffffff" % (lane_addr(lane, WORD_COUNT), len(counted)),
                 "r %04x %08x ffffffff" % (lane_addr(lane, ERRORED_COUNT), sum(w.errored for w in counted))]
        for number in counted_filters(run, lane):
            hits = sum(1 for w in counted if w.flags & (1 << number))
            lines.append("r %04x %08x ffffffff" % (filter_addr(lane, number, HITS), hits))
        return lines
    raise ValueError(line)


def write_run(run):
    run.finisher(run)
    lines = ["# generated by %s" % GENERATOR]
    lines.append("test %s" % run.name)
    lines.append("limit_us %d" % run.limit_us)
    lines.append("min_checks %d" % run.min_checks)
    stim = [(2, 0)]
    for lane in range(8):
        base = 0
        if lane in run.active:
            base = len(stim)
            stim.extend(stim_entries(run.results[lane][0].cycles))
        lines.append("lane %d %.4f %.1f %.1f %d" % (lane, run.period[lane], run.phase[lane], run.start[lane], base))
    lines.append("stim %s.stim.hex" % run.name)
    for lane, shifts in sorted(run.shifts.items()):
        for cycle, extra_ps in shifts:
            lines.append("shift %d %d %.1f" % (lane, cycle, extra_ps))
    for lane in run.active:
        _, result = run.results[lane]
        lines.append("words %d %d %d %d %.4f %d %d" % (
            lane, result.sent_words, len(result.words), result.skp_stripped, result.header_words,
            result.hunting_words, result.errored_codewords))
    records, counts = record_lines(run)
    lines.extend(records)
    for lane, flags in run.seqevents:
        lines.append("seqev %d %03x" % (lane, flags))
    lines.extend(run.spreads)
    for line in run.actions:
        lines.extend(resolve(run, line))
    lines.append("end")

    os.makedirs(CASES, exist_ok=True)
    with open(os.path.join(CASES, run.name + ".cmd"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(CASES, run.name + ".stim.hex"), "w") as handle:
        handle.write("// generated by %s\n" % GENERATOR)
        for kind, data in stim:
            handle.write("%x%08x\n" % (kind, data & 0xFFFFFFFF))
    summary = ", ".join("%s %d" % item for item in counts.items())
    print("%-15s %6d stim entries, records: %s" % (run.name, len(stim), summary))


# COMMON STEPS
def lane_config(run, filters, strip_skp=True, enable=True):
    config = m.LaneConfig(enable=enable, encoding=run.encoding, strip_skp=strip_skp)
    for number, flt in filters.items():
        config.filters[number] = flt
    return config


def seqevents_from(run, lane, mask, segments=None):
    _, result = run.results[lane]
    return [(lane, w.flags & mask) for w in result.words
            if w.flags & mask and (segments is None or w.segment in segments)]


# RUNS
def quiet_config(run, lanes, config_of, record_enables, deskew):
    """Configuration written from reset while the rx clocks are stopped, before the streams start."""
    run.act("reset_all")
    for lane in range(8):
        run.act("rx_clk %d 0" % lane)
    run.lane_ctrl_writes(lanes, config_of)
    for lane in lanes:
        run.filter_writes(lane, config_of(lane))
    if deskew:
        run.write(DESKEW_CTRL, deskew)
    if record_enables:
        run.write(RECORD_CTRL, record_enables)


def idle_gates(run, lanes):
    """With every lane idle on a running rx_clk, every clock gate stays closed, and an rx root gate stays closed
    through writes that change no configuration level."""
    mask = sum(1 << lane for lane in lanes)
    run.act("gates_mark")
    run.act("wait_ns 200")
    run.act("gates_closed all %02x" % mask)
    run.act("gates_mark")
    for lane in lanes:
        run.write(lane_addr(lane, LANE_STATUS), 0xFFFFFFFF)
    run.act("gates_closed rx %02x" % mask)


def start_clocks_and_go(run):
    for lane in run.active:
        run.act("rx_clk %d 1" % lane)
    run.act("go")


def stop_clocks(run):
    for lane in range(8):
        run.act("rx_clk %d 0" % lane)


def run_workload():
    """All eight lanes streaming at once, with filters, captures, records and the sequencer."""
    run = Run("workload", 3, 40, 1500, seed=11)
    for lane in range(8):
        run.start[lane] = round(run.rng.uniform(0, 900), 1)

    # Lane 0 uses every filter, lanes 6 and 7 a few of them. Each configuration write costs about 30 ns of
    # simulated time. Lane 5 raises the sequencer flags on filters 7, 8, 10 and 11, all on the same
    # ordered-set starts.
    spread = {0: SPREAD_FILTERS.keys(), 6: (5, 7), 7: (11,)}

    def filters(lane):
        chosen = {0: capture_filter(), 1: pattern_filter()}
        chosen.update({number: SPREAD_FILTERS[number] for number in spread.get(lane, ())})
        if lane == 0:
            chosen[0].align_mask = 0b1010
        if lane == 5:
            for number in (7, 8, 10, 11):
                chosen[number] = os_start_filter(lane, TRIGGER_SEQUENCE)
                if number % 2 == 0:
                    chosen[number].mask &= ~(0xFF << 48)
        return chosen

    def overload(lane):
        chosen = filters(lane)
        if lane < 4:
            chosen[3] = capture_all_filter()
        return lane_config(run, chosen)

    run.set_config(run.active, [0, 1], lambda lane: lane_config(run, filters(lane)))
    run.set_config(run.active, [2], overload)
    run.record_enables = {1: 0xF, 2: 0xF}
    run.deskew = {pair: True for pair in range(4)}
    run.droppable_segments = {2}
    run.annotate = {5: 0xD80}

    start_streams(run, gap=400)
    begin_body(run, 1)
    training(run, 1)
    content(run, 1, 360, other_every=40, skp_every=36, trigger_every=2)
    end_body(run, 1, gap=200)
    begin_body(run, 2)
    training(run, 2)
    content(run, 2, 200, other_every=40, skp_every=36)
    end_body(run, 2)
    for lane in run.active:
        blocks = data_block_indices(run, lane, 1)
        run.errors[lane] = [(blocks[n], n % 4, (7 * lane + n) % 32) for n in (60, 160, 260)]
    finish(run)
    triggers = len([w for w in run.results[5][1].words if w.flags & 0xD80])

    # Each transition needs one of the flags 7, 8, 10 and 11 alone. Odd states take branch 1, behind a valid
    # branch 0 with an empty lane mask.
    quiet_config(run, run.active, lambda lane: run.configs[lane][1], 0x7, 0xF)
    entries = []
    for state in range(triggers):
        taken = branch(1 << (7, 10, 8, 11)[state % 4], 1 << 5, state + 1, trigger=True, stop=(state == triggers - 1))
        if state % 2 == 0:
            entries.append((0, state, taken))
            entries.append((1, state, 0))
        else:
            entries.append((0, state, branch(0xFFF, 0, 0)))
            entries.append((1, state, taken))
    run.table_writes(entries)
    run.write(SEQ_CTRL, 1)
    start_clocks_and_go(run)
    run.wait_gap(0, 40)
    for lane in run.active:
        run.write(lane_addr(lane, WORD_COUNT), 0)
    run.write(RECORD_CTRL, 0xF)
    run.guard_gap(0, 400)
    run.act("@figure_from")
    run.wait_gap(1, 40)
    for lane in range(4):
        run.filter_writes(lane, run.configs[lane][2], numbers=[3])
    run.guard_gap(1, 200)
    run.act("@wait_word 0 2 250")
    run.act("trace_window 1")
    for lane in run.active:
        run.read(lane_addr(lane, LANE_STATUS), 0x2, 0x7)
    run.act("@wait_word 0 2 700")
    run.act("trace_window 0")
    run.act("wait_streams")
    run.act("drain 300")
    idle_gates(run, run.active)
    stop_clocks(run)
    # A filter's control write leaves its count, and a write of the count clears it.
    for number in range(m.NUM_FILTERS):
        run.write(filter_addr(0, number, FILTER_CTRL), 0)
    run.act("@counters 0 " + " ".join(str(lane) for lane in run.active))
    for number in range(m.NUM_FILTERS):
        run.write(filter_addr(0, number, HITS), 0xFFFFFFFF)
    for number in range(m.NUM_FILTERS):
        run.read(filter_addr(0, number, HITS), 0)
    for lane in run.active:
        run.read(lane_addr(lane, LANE_STATUS), 0xC, 0xF)
    run.read(DESKEW_STATUS, deskew_status(run, range(4)))
    run.act("check_records")
    run.act("check_spread")
    run.act("check_sequencer 0 0")
    run.act("check_drops 0")
    run.act("check_overflow_level")
    run.act("figure_lanes")
    run.act("figure_trace")
    return run


def run_idle():
    """One lane trains and goes idle with the sequencer disarmed, and its last records must leave before the top
    gates close, stamped when they were made. Then every lane is in electrical idle with rx_clk running, no APB
    traffic and nothing on the outputs. Then core_clk stops while the lane streams again, which overflows its
    elastic buffer, and last an rx reset among ordered sets turns the lane idle while its words are still on
    their way to the trace FIFO."""
    run = Run("idle", 3, 20, 120, seed=12, lanes=[0])
    run.start[0] = 300.0
    match_all = m.Filter(True, 0b0001, False, False, 0, 0)
    run.set_config(run.active, [0, 1, 2, 3], lambda lane: lane_config(run, {0: match_all}))
    run.record_enables = {1: EN_OS | EN_LINK, 2: EN_OS | EN_LINK, 3: EN_OS | EN_LINK}

    # The tail ends on a codeword and word boundary, and its last block is an ordered set.
    idle_gap = 1400
    start_streams(run, gap=40)
    begin_body(run, 1)
    training(run, 1)
    content(run, 1, 28, capture_rate=0, pattern_rate=0,
            ordered_sets={10: (OTHER_OS, 0x10), 27: (m.OS_TYPE["TS2"], 0x27)})
    end_body(run, 1, gap=idle_gap)
    if run.lanes[0].stream.blocks()[-1].kind != "os":
        raise ValueError("idle: the tail does not end on an ordered set")
    begin_body(run, 2)
    content(run, 2, 64, other_every=6, skp_every=30, capture_rate=0, pattern_rate=0)
    end_body(run, 2, gap=300)
    begin_body(run, 3)
    training(run, 3)
    content(run, 3, 16, capture_rate=0, pattern_rate=0,
            ordered_sets={index: (OTHER_OS, 0x300 + index) for index in range(16)})
    end_body(run, 3)
    finish(run)

    # core_clk is held while words stop_word to stop_word + held_words of the second body reach the pins. The
    # buffer has room for at most 64 of them. Up to 4 more are dropped while the writer learns of the first
    # reads, and up to 8 for the occupancy it saw when core_clk stopped.
    stop_word, held_words = 60, 150
    words = segment_words(run, 0, 2)
    stop_cycle, restart_cycle = words[stop_word].rx_cycle, words[stop_word + held_words].rx_cycle
    run.record_windows.append((word_time_ns(run, 0, stop_cycle), word_time_ns(run, 0, restart_cycle + 16), OPTIONAL))
    # the rx reset falls in the middle of the ordered sets of the third body and lasts past the end of the stream
    reset_word = [w for w in segment_words(run, 0, 3) if w.os_code and w.word >> 16 == 0x308][0]
    run.cuts[0] = [(reset_word.rx_cycle, 1 << 30, 40)]
    finish(run)
    delivered = len([w for w in run.results[0][1].words if w.segment in (1, 2)])

    run.act("reset_all")
    for lane in range(8):
        run.write(lane_addr(lane, LANE_CTRL), 0x7)
    run.filter_writes(0, run.configs[0][1])
    run.write(RECORD_CTRL, EN_OS | EN_LINK)
    run.act("go")
    run.wait_gap(0, 20)
    run.write(lane_addr(0, WORD_COUNT), 0)
    run.write(filter_addr(0, 0, HITS), 0)
    run.guard_gap(0, 40)

    # A lone lane ends on an ordered set with the sequencer disarmed. Its records must reach the port before the
    # top gates close. The ordered set is stamped at the spacing it had from the one before at the pins, and
    # the link's fall to DOWN at most 8 cycles later than the lane's idle entry at the pins.
    words = segment_words(run, 0, 1)
    last_os = [w for w in words if w.os_code][-1]
    other_os = [w for w in words if w.os_code and w.word & 0xFF == OTHER_OS][-1]
    down_time, down_new, down_old, _ = [c for c in m.follow_link(link_events(run, 0, run.results[0][1]), [])
                                        if c[3] == 1][-1]
    last_time = word_time_ns(run, 0, last_os.rx_cycle)
    spacing = (last_time - word_time_ns(run, 0, other_os.rx_cycle)) / (CORE_PS / 1000.0)
    down_after = (down_time - last_time) / (CORE_PS / 1000.0)
    run.wait_gap(1, 200)
    run.act("records_so_far %d" % tail_count(run))

    # full idle
    run.act("idle_window 1")
    run.act("gates_mark")
    run.act("wait_ns 1500")
    run.act("idle_window 0")
    run.act("gates_closed all ff")
    run.act("check_quiet")
    run.act("@guard_gap 0 1 %d" % idle_gap)
    for lane in range(8):
        run.read(lane_addr(lane, LANE_STATUS), 0xC, 0xF)
    for lane in range(1, 8):
        run.read(lane_addr(lane, WORD_COUNT), 0)
    run.read(SEQ_STATUS, 0)
    run.read(RECORD_DROPS, 0)
    run.read(LINK_STATE, 0)
    run.read(DESKEW_STATUS, 0)
    run.act("check_quiet")

    # The stamps are judged after these reads have woken the top, so that a record held back until then shows
    # its late stamp.
    run.act("stamp_step 2 0 %018x 2 0 %018x %d %d" % (m.os_payload(other_os), m.os_payload(last_os),
                                                       round(spacing) - 2, round(spacing) + 2))
    run.act("stamp_step 2 0 %018x 3 0 %018x 1 %d" % (m.os_payload(last_os), down_new | (down_old << 4),
                                                      round(down_after) + 8))

    # An access with core_clk stopped ends with an error, and one behind it at once.
    run.act("@wait_word 0 2 %d" % stop_word)
    run.act("core_clk 0")
    run.read_error(ID)
    run.read_error(RECORD_CTRL)
    run.act("@wait_word 0 2 %d" % (stop_word + held_words))
    run.act("core_clk 1")
    run.act("wait_ns 100")
    run.read(ID, ID_VALUE)
    run.wait_gap(2, 10)
    run.read(lane_addr(0, DROP_COUNT), 1)
    run.write(lane_addr(0, DROP_COUNT), 0xFFFFFFFF)
    run.read(lane_addr(0, DROP_COUNT), 0)
    run.read(lane_addr(0, ERRORED_COUNT), 0)
    run.act("rrange %04x %d %d" % (lane_addr(0, WORD_COUNT), delivered - (held_words - 64 + 12),
                                   delivered - (held_words - 64)))
    run.act("rsave %04x 0" % lane_addr(0, WORD_COUNT))
    run.act("rsame %04x 0" % filter_addr(0, 0, HITS))
    run.act("@guard_gap 0 2 300")

    # rx reset with words in flight, then a wake-up that must find no record left behind
    run.act("wait_cycle 0 %d" % reset_word.rx_cycle)
    run.act("rx_rst 0 0")
    run.act("wait_streams")
    run.act("wait_ns 50")
    run.act("rx_rst 0 1")
    run.act("wait_ns 300")
    run.act("records_mark")
    run.read(ID, ID_VALUE)
    run.act("wait_ns 200")
    run.act("records_unchanged")

    run.act("drain 300")
    stop_clocks(run)
    run.read(lane_addr(0, DROP_COUNT), 0)
    run.act("rsave %04x 1" % lane_addr(0, WORD_COUNT))
    run.act("rsame %04x 1" % filter_addr(0, 0, HITS))
    run.read(RECORD_DROPS, 0)
    run.read(LINK_STATE, 0)
    run.act("check_records")
    return run


def tail_count(run):
    """Records of the first body alone."""
    enables, spreads = run.record_enables, list(run.spreads)
    run.record_enables = {1: enables[1]}
    count = len(record_lines(run)[0])
    run.record_enables, run.spreads = enables, spreads
    return count


def run_trigger():
    """Sequencer tables written from full idle, a one-cycle arm pulse, then transition flags that arrive 0, 1
    and 2 cycles apart on one lane and across pairs. Each flag's arrival is stamped by a record of its own
    lane: an ordered-set record for the start of an ordered set, and an errored-block record for the parity
    word of an errored codeword that ends just before one."""
    run = Run("trigger", 3, 30, 400, seed=13, lanes=[0, 1, 2, 3], ppm=[120, -260, -140, 330, 0, 0, 0, 0])
    run.start = [900.0, 0.0, 400.0, 1300.0, 0, 0, 0, 0]
    run.annotate = {lane: 0x183 for lane in range(4)}
    parity_class = CLASS_PARITY

    # Filters 7 and 8 repeat filter 1, so that some branches depend on flags 7 and 8 alone.
    def config_of(lane):
        parity = m.Filter(True, 0b1000, False, False, parity_class << 40, 0xFF << 40)
        return lane_config(run, {0: parity, 1: os_start_filter(lane), 2: capture_filter(), 7: os_start_filter(lane),
                                 8: os_start_filter(lane)})

    run.set_config(run.active, [0, 1], config_of)
    # Capture records stay off. A capture that finds its holding register full opens a gap, and the gap
    # may take a record that stamps a flag with it.
    run.record_enables = {1: EN_OS | EN_ERRORED}
    run.deskew = {0: True, 1: True}

    # Ordered sets close every third codeword on every lane; on lanes 0 and 2 the codeword before it is
    # errored and its parity word raises filter 0, one word ahead of the ordered-set start.
    blocks_per_codeword = codeword_blocks(3)
    codeword_count = 16
    ordered = {}
    errored = []
    for number in range(1, codeword_count):
        start = blocks_per_codeword * number
        ordered[start] = (OTHER_OS, start)
        if number % 2 == 1:
            errored.append(number - 1)
    for index in range(blocks_per_codeword * codeword_count):
        if index not in ordered and index % blocks_per_codeword == 5:
            ordered[index] = (OTHER_OS, index)
    start_streams(run, gap=40)
    begin_body(run, 1)
    content(run, 1, blocks_per_codeword * codeword_count, capture_rate=16, pattern_rate=0, ordered_sets=ordered)
    end_body(run, 1)
    finish(run)
    for lane in (0, 2):
        run.steer[lane] = [(number, parity_class) for number in errored]
        codewords = m.decode(run.lanes[lane].stream, m.encode(run.lanes[lane].stream), run.configs[lane]).codewords
        run.errors[lane] = [(codewords[number][10][0], codewords[number][10][1], 3 + number % 20)
                            for number in errored]

    table = []
    for state in range(8):
        if state % 2 == 0:
            table.append((0, state, branch(0b0001, 0b1001, (state + 1) % 8, trigger=True)))
            table.append((1, state, branch(1 << 7, 0b1111, (state + 2) % 8, trigger=True)))
        else:
            table.append((0, state, branch(0b0001 | 1 << 8, 0b1111, (state + 1) % 8, trigger=True)))
            table.append((1, state, branch(0b0010, 0b0010, (state + 3) % 8)))

    run.act("reset_all")
    for lane in range(4, 8):
        run.act("rx_clk %d 0" % lane)
    run.act("wait_ns 100")
    run.table_writes(table)
    run.table_reads(table)
    run.act("arm_pulse")
    run.read(SEQ_STATUS, 0x100, 0x1FF)
    run.read_error(table_addr(0, 3))
    run.write_error(table_addr(1, 3, 1), 0)
    run.act("arm_pulse")
    run.read(SEQ_STATUS, 0x100, 0x1FF)
    run.lane_ctrl_writes(run.active, config_of)
    for lane in run.active:
        run.filter_writes(lane, config_of(lane))
    run.write(DESKEW_CTRL, 0x3)
    run.write(RECORD_CTRL, EN_OS | EN_ERRORED)
    run.act("go")
    run.act("wait_streams")
    run.act("drain 300")
    stop_clocks(run)
    run.read(DESKEW_STATUS, deskew_status(run, [0, 1]))
    run.act("check_records")
    run.act("check_spread")
    run.act("check_drops 0")
    run.act("check_sequencer 0 0")
    run.write(SEQ_CTRL, 0)
    run.read(SEQ_STATUS, 0, 0x100)
    run.table_reads([entry for entry in table if entry[1] == 3])
    return run


def run_registers():
    """Every APB window at its first and last address, and every lane's registers in idle, with its
    rx clock stopped, while its rx reset is low and in the first cycle after that reset ends."""
    run = Run("registers", 3, 40, 450, seed=14, lanes=[])
    run.act("reset_all")
    stop_clocks(run)
    run.act("rx_rst 0 0")
    run.act("rx_rst 6 0")
    run.act("wait_ns 100")

    # top registers
    run.read(ID, ID_VALUE)
    run.write(ID, 0x12345678)
    run.read(ID, ID_VALUE)
    run.read(0x0003, ID_VALUE)
    run.read_error(0x0FFC)
    run.write_error(0x0FFC, 1)
    run.read_error(TRIG_CTRL + 4)
    run.write(SEQ_CTRL, 0xFFFFAB00)
    run.read(SEQ_CTRL, 0x0000AB00)
    run.write(SEQ_CTRL, 0)
    run.write(RECORD_CTRL, 0xFFFFFFFF)
    run.read(RECORD_CTRL, 0xF)
    run.write(RECORD_CTRL, 0)
    run.write(DESKEW_CTRL, 0xFFFFFFFF)
    run.read(DESKEW_CTRL, 0xF)
    run.write(DESKEW_CTRL, 0)
    run.read(RECORD_DROPS, 0)
    run.write(RECORD_DROPS, 0xFFFFFFFF)
    run.read(RECORD_DROPS, 0)
    run.read(DESKEW_STATUS, 0)
    run.write(DESKEW_STATUS, 0xFF)
    run.read(DESKEW_STATUS, 0)
    run.read(LINK_STATE, 0)
    run.read(SEQ_STATUS, 0)
    for address in (SEQ_STATUS, LINK_STATE, TIME_LO, TIME_HI):
        run.write(address, 0xFFFFFFFF)
    run.read(SEQ_STATUS, 0)
    run.read(LINK_STATE, 0)
    run.act("time_check")

    # sequencer tables: first and last entry of each, the held low word, and refusals while armed
    for table in (0, 1):
        for entry, low in ((0, 0x4ABCDE01 + table), (255, 0x2F0F0F0F - table)):
            run.write(table_addr(table, entry, 0), low)
            run.write(table_addr(table, entry, 1), 0)
            run.read(table_addr(table, entry, 0), low)
            run.read(table_addr(table, entry, 1), 0)
        for address in (0x1000 * (table + 1) + 0x800, 0x1000 * (table + 1) + 0xFFC):
            run.read_error(address)
            run.write_error(address, 1)
    run.write(table_addr(1, 5, 0), 0xFFFFFFFF)
    run.write(table_addr(1, 5, 1), 0xFFFFFFFF)
    run.read(table_addr(1, 5, 0), 0x7FFFFFFF)
    run.read(table_addr(1, 5, 1), 0)
    run.write(table_addr(0, 7, 0), 0x11111111)
    run.write(table_addr(1, 9, 1), 0)
    run.read(table_addr(1, 9, 0), 0x11111111)
    run.read(table_addr(1, 9, 1), 0)
    run.write(SEQ_CTRL, 1)
    run.read(SEQ_CTRL, 1, 0x1)
    run.read_error(table_addr(1, 9, 0))
    run.write_error(table_addr(1, 9, 0), 0x22222222)
    run.write_error(table_addr(1, 9, 1), 0)
    run.write(SEQ_CTRL, 0)
    run.read(table_addr(1, 9, 0), 0x11111111)
    for address in (0x3000, 0x3FFC, 0x6000, 0x8000, 0xFFFC):
        run.read_error(address)
        run.write_error(address, 1)

    # lane windows: first and last address, with lane 3 idle and lane 0 in rx reset on running clocks
    run.act("rx_clk 0 1")
    run.act("rx_clk 3 1")
    run.act("wait_ns 60")
    for lane in range(8):
        run.write(lane_addr(lane, LANE_CTRL), 0x6)
        run.read(lane_addr(lane, LANE_CTRL), 0x6)
        run.read_error(lane_addr(lane, 0xFF))
        run.write_error(lane_addr(lane, 0xFF), 1)

    # rx domain state seen in LANE_STATUS, which ignores writes
    run.read(lane_addr(3, LANE_STATUS), 0xC, 0xF)
    run.write(lane_addr(3, LANE_STATUS), 0xFFFFFFFF)
    run.read(lane_addr(3, LANE_STATUS), 0xC, 0xFFFFFFFF)
    run.read(lane_addr(2, LANE_STATUS), 0xC, 0xF)
    run.read(lane_addr(0, LANE_STATUS), 0x1, 0x3)
    run.read(lane_addr(6, LANE_STATUS), 0x1, 0x3)

    # every lane's registers
    # the filters alternate between the lane with rx_clk stopped and the lane in rx reset
    run.act("regsweep 2 0 2")
    run.act("regsweep 0 1 2")
    for lane in (1, 3, 4, 5, 6, 7):
        run.act("regshort %d" % lane)
    run.act("refusals 3")
    run.act("refusals 5")

    # first cycle after the rx reset ends, and after the rx clock starts again
    run.write(lane_addr(0, LANE_CTRL), 0x5)
    run.act("rx_rst 0 1")
    run.read(lane_addr(0, LANE_CTRL), 0x5)
    run.write(lane_addr(0, LANE_CTRL), 0x4)
    run.act("rx_clk 2 1")
    run.read(lane_addr(2, LANE_CTRL), 0x4)
    run.act("rx_rst 6 1")
    run.read(lane_addr(6, LANE_CTRL), 0x6)
    run.act("wait_ns 100")
    run.read(lane_addr(0, LANE_STATUS), 0xC, 0xF)
    run.read(lane_addr(2, LANE_STATUS), 0xC, 0xF)

    # an access in the first core_clk cycle after its reset ends
    stop_clocks(run)
    run.act("core_release_sweep 22 2000 2200")
    return run


def skew_starts(run, targets_ps):
    """Start delays that put lane 2k+1's word k targets_ps[k] after lane 2k's."""
    for pair, target in enumerate(targets_ps):
        a, b = 2 * pair, 2 * pair + 1
        run.start[a] = max(0.0, -target) + 4000.0
        run.start[b] = round(run.start[a] + run.phase[a] - run.phase[b] + target, 1)


def settle_skews(run, targets_ps):
    """Moves lane 2k+1's start so that the pair skew is on target where the first body begins."""
    for pair, target in enumerate(targets_ps):
        a, b = 2 * pair, 2 * pair + 1
        if a not in run.active:
            continue
        first_a = run.results[a][1].words[0].rx_cycle
        first_b = run.results[b][1].words[0].rx_cycle
        now = word_time_ns(run, b, first_b) - word_time_ns(run, a, first_a)
        run.start[b] = round(run.start[b] + target - now * 1000.0, 1)
    lowest = min(run.start[lane] for lane in run.active)
    if lowest < 0:
        for lane in run.active:
            run.start[lane] = round(run.start[lane] - lowest + 100.0, 1)


def pair_skew_ns(run, pair, cycle):
    a, b = 2 * pair, 2 * pair + 1
    return word_time_ns(run, b, cycle) - word_time_ns(run, a, cycle)


def run_deskew_gen3():
    """Pair skews of 0, +0.3, -0.3 and 1 ns, then +24, -24, 0 and -1 ns, with phases sweeping."""
    run = Run("deskew_g3", 3, 30, 400, seed=15, ppm=[120, -260, -140, 330, 210, -380, 40, 290])
    skew_starts(run, [0.0, 300.0, -300.0, 1000.0])
    run.set_config(run.active, [0, 1, 2], lambda lane: lane_config(run, {0: capture_filter()}))
    run.record_enables = {1: EN_CAPTURE | EN_OS, 2: EN_CAPTURE | EN_OS}
    run.deskew = {pair: True for pair in range(4)}
    run.restart = {pair: [2] for pair in range(4)}
    start_streams(run, gap=40)
    begin_body(run, 1)
    content(run, 1, 160, other_every=20, skp_every=30, capture_rate=10, pattern_rate=0)
    end_body(run, 1, gap=120)
    begin_body(run, 2)
    content(run, 2, 160, other_every=20, skp_every=30, capture_rate=10, pattern_rate=0)
    end_body(run, 2)
    finish(run)
    settle_skews(run, [0.0, 300.0, -300.0, 1000.0])
    shift_at = gap_cycle(run.results[0][0], 1) + 20
    for pair, target in enumerate([24000.0, -24000.0, 0.0, -1000.0]):
        now = pair_skew_ns(run, pair, shift_at) * 1000.0
        delta = target - now
        lane = 2 * pair + 1 if delta > 0 else 2 * pair
        run.shifts[lane] = [(shift_at, round(abs(delta), 1))]
    finish(run)
    for pair in range(4):
        first = gap_cycle(run.results[0][0], 0) + 40
        print("  pair %d skew %.2f ns, then %.2f ns" % (
            pair, pair_skew_ns(run, pair, first), pair_skew_ns(run, pair, shift_at + 10)))

    quiet_config(run, run.active, lambda lane: run.configs[lane][1], EN_CAPTURE | EN_OS, 0xF)
    start_clocks_and_go(run)
    run.wait_gap(1, 30)
    run.write(DESKEW_CTRL, 0)
    run.read(DESKEW_STATUS, 0x00, 0x0F)
    run.write(DESKEW_CTRL, 0xF)
    run.guard_gap(1, 120)
    run.act("wait_streams")
    run.act("drain 300")
    stop_clocks(run)
    run.read(DESKEW_STATUS, deskew_status(run, range(4)))
    run.act("check_records")
    run.act("check_spread")
    run.act("check_drops 0")
    return run


def run_deskew_gen2():
    """Gen2 pairs whose lanes have different block alignment, with skews of +0.3, +24, -1 and -24 ns."""
    run = Run("deskew_g2", 2, 30, 300, seed=16, ppm=[120, -260, 330, -140, 210, -380, 40, 290])
    run.offsets = [0, 18, 0, 34, 10, 0, 0, 50]
    skew_starts(run, [300.0, 24000.0, -1000.0, -24000.0])
    run.set_config(run.active, [0, 1], lambda lane: lane_config(run, {0: capture_filter(), 1: os_capture_filter()}))
    run.record_enables = {1: EN_CAPTURE | EN_OS}
    run.deskew = {pair: True for pair in range(4)}
    # at 24 ns the trailing lane is certain, and its ordered-set starts stamp the capture records
    run.trailing = {1: 3, 3: 6}
    start_streams(run, gap=40)
    begin_body(run, 1)
    content(run, 1, 240, other_every=24, skp_every=30, capture_rate=8, pattern_rate=0)
    end_body(run, 1)
    finish(run)
    settle_skews(run, [300.0, 24000.0, -1000.0, -24000.0])
    for pair in range(4):
        a, b = 2 * pair, 2 * pair + 1
        print("  pair %d skew %.2f ns" % (pair, word_time_ns(run, b, run.results[b][1].words[0].rx_cycle)
                                          - word_time_ns(run, a, run.results[a][1].words[0].rx_cycle)))
    quiet_config(run, run.active, lambda lane: run.configs[lane][1], EN_CAPTURE | EN_OS, 0xF)
    start_clocks_and_go(run)
    run.act("wait_streams")
    run.act("drain 300")
    stop_clocks(run)
    run.read(DESKEW_STATUS, deskew_status(run, range(4)))
    run.act("check_records")
    run.act("check_spread")
    run.act("check_ties")
    run.act("check_drops 0")
    return run


def run_deskew_idle():
    """Four aligned Gen3 pairs go idle together and lose lock. After 500 ns lane 2k+1 comes back one block
    behind lane 2k and delivers one block more, so the word counts of the two lanes no longer match."""
    run = Run("deskew_idle", 3, 10, 150, seed=22, ppm=[120, -260, -140, 330, 210, -380, 40, 290])
    skew_starts(run, [3000.0] * 4)
    run.set_config(run.active, [0, 1, 2], lambda lane: lane_config(run, {0: capture_filter()}))
    run.record_enables = {1: EN_CAPTURE, 2: EN_CAPTURE}
    run.deskew = {pair: True for pair in range(4)}
    idle_gap = round(500.0 / (GEN3_PS / 1000.0))
    start_streams(run, gap=40)
    begin_body(run, 1)
    content(run, 1, 60, other_every=20, skp_every=0, capture_rate=6, pattern_rate=0)
    end_body(run, 1, gap=idle_gap)
    begin_body(run, 2)
    for lane in range(1, 8, 2):
        run.lanes[lane].zeros(2, 1)
    content(run, 2, 60, other_every=20, skp_every=0, capture_rate=6, pattern_rate=0)
    end_body(run, 2)
    finish(run)
    settle_skews(run, [3000.0] * 4)
    finish(run)
    for pair in range(4):
        a, b = 2 * pair, 2 * pair + 1
        first = [segment_words(run, lane, 2)[0] for lane in (a, b)]
        print("  pair %d skew %.2f ns, after the idle %.2f ns" % (
            pair, pair_skew_ns(run, pair, run.results[a][1].words[0].rx_cycle),
            word_time_ns(run, b, first[1].rx_cycle) - word_time_ns(run, a, first[0].rx_cycle)))

    # aligned on the first markers, then the error bits cleared
    quiet_config(run, run.active, lambda lane: run.configs[lane][1], EN_CAPTURE, 0xF)
    start_clocks_and_go(run)
    run.act("@wait_word 0 1 120")
    run.write(DESKEW_STATUS, 0xF0)
    run.read(DESKEW_STATUS, 0x0F)

    # realigned on the markers after the idle
    position = 4 * 50
    run.act("@wait_word 1 2 %d" % position)
    status_time = word_time_ns(run, 1, segment_words(run, 1, 2)[position].rx_cycle)
    run.read(DESKEW_STATUS, deskew_status(run, range(4), status_time))
    run.act("wait_streams")
    run.act("drain 300")
    stop_clocks(run)
    run.act("check_records")
    run.act("check_drops 0")
    return run


# BLOCK-INDEXED STREAMS
# Each word carries its block's index in bits 31:16 and, in byte 1, its lane, the index's low bit and its
# place in the block, so that the two words of a capture record show whether they come from one block.
INDEX_CLASS = 0x5A
MARKER_EVERY = 10


def indexed_word(lane, block, place, low=INDEX_CLASS):
    return low | (((lane << 4) | ((block & 1) << 2) | place) << 8) | ((block & 0xFFFF) << 16)


def eighth_filter():
    """Matches the first word of every even block: one word in eight at Gen3, one in four at Gen2."""
    return m.Filter(True, 0b1000, True, False, 0, 0x7 << 48)


def indexed_blocks(run, lanes, first, last, segment=1, bad=None):
    """Blocks first to last, with a marker at every index that is 0 mod MARKER_EVERY unless bad lists it."""
    bad = bad or {}
    for lane in lanes:
        builder = run.lanes[lane]
        for block in range(first, last + 1):
            words = [indexed_word(lane, block, j) for j in range(builder.pwords)]
            if block in bad.get(lane, ()):
                header = (0,) * m.HEADER_BITS[builder.encoding]
                builder.stream.block("bad", words, header=header, segment=segment)
            elif block % MARKER_EVERY == 0:
                words[0] = indexed_word(lane, block, 0, OTHER_OS)
                builder.stream.block("os", words, segment=segment)
            else:
                builder.stream.block("data", words, segment=segment)
            run.block_at[(lane, block)] = builder.stream.block_count - 1


def finish_indexed(run):
    """Like finish, but a lane may lose lock with a codeword open, and words in a lane's zones may or may not
    be written. No parity is written, so that every word keeps its block index and every codeword is
    errored."""
    run.results = {}
    for lane in run.active:
        stream = run.lanes[lane].stream
        encoded = m.encode(stream)
        result = m.decode(stream, encoded, run.configs[lane])
        for low, high in run.zones.get(lane, []):
            for word in result.words:
                if low <= word.rx_cycle < high:
                    word.optional = True
        run.results[lane] = (encoded, result)


def header_cycle(run, lane, block):
    encoded = run.results[lane][0]
    bit = encoded.block_start_bit[run.block_at[(lane, block)]] + m.HEADER_BITS[run.lanes[lane].encoding] - 1
    return encoded.bit_cycle[bit // 32]


def cycle_at(run, lane, time_ns):
    """First rx cycle whose word reaches the pins at or after time_ns."""
    cycle = max(0, math.ceil((time_ns * 1000.0 - run.start[lane] - run.phase[lane]) / run.period[lane]) - 1)
    while word_time_ns(run, lane, cycle) < time_ns:
        cycle += 1
    return cycle


def block_after(run, lane, cycle):
    """First body block whose header ends at or after cycle."""
    blocks = sorted(block for key_lane, block in run.block_at if key_lane == lane)
    return next(block for block in blocks if header_cycle(run, lane, block) >= cycle)


# A LANE_CTRL write made once a lane reaches rx cycle c changes the lane's lock at about c + LANE_CTRL_CYCLES,
# give or take the APB, core_clk and rx_clk phases.
LANE_CTRL_CYCLES = 7
LANE_CTRL_SLACK = 6
PAIR_SKEW_PS = 3500.0


def run_deskew_disable():
    """Four aligned Gen3 pairs: LANE_CTRL disables each lane in turn and enables it again 100 to 600 ns later,
    and each lane locks again at a block of its own. The first lane of each pair to be disabled trails its
    partner and loses lock a few words after a marker, while the marker is still on its way to the top. No
    capture record may pair words of two blocks."""
    run = Run("deskew_disable", 3, 20, 200, seed=26, ppm=[120, -260, -140, 330, 210, -380, 40, 290])
    blocks = 340
    order = list(run.active)
    run.rng.shuffle(order)
    first_of_pair = {}
    for lane in order:
        first_of_pair.setdefault(lane // 2, lane)
    skews = [PAIR_SKEW_PS if first_of_pair[pair] % 2 else -PAIR_SKEW_PS for pair in range(4)]
    skew_starts(run, skews)
    enabled = lane_config(run, {0: eighth_filter()}, strip_skp=False)
    disabled = lane_config(run, {0: eighth_filter()}, strip_skp=False, enable=False)
    for lane in run.active:
        run.configs[lane] = {0: enabled, 1: enabled, 2: disabled, 3: enabled}
    run.record_enables = {1: EN_CAPTURE | EN_OS, 2: EN_CAPTURE | EN_OS, 3: EN_CAPTURE | EN_OS}
    run.deskew = {pair: True for pair in range(4)}
    run.finisher = finish_indexed
    start_streams(run, gap=40)
    begin_body(run, 1)
    indexed_blocks(run, run.active, 1, blocks)
    finish_indexed(run)
    settle_skews(run, skews)
    finish_indexed(run)

    def plan():
        """Write times for every lane, and the model's segments and open words that follow from them."""
        for lane in run.active:
            for block in run.lanes[lane].stream.blocks():
                block.segment = min(block.segment, 1)
        run.zones = {}
        # disables in order, the first of each pair a few words after one of its markers
        spacing_ns = 45.0
        writes = []
        ends = {}
        last_ns = word_time_ns(run, 0, header_cycle(run, 0, 60))
        for lane in order:
            partner = lane ^ 1
            earliest = last_ns + spacing_ns
            if partner in ends:
                earliest = max(earliest, word_time_ns(run, partner, ends[partner]) + 80.0)
            if first_of_pair[lane // 2] == lane:
                marker = MARKER_EVERY * math.ceil(block_after(run, lane, cycle_at(run, lane, earliest)) / MARKER_EVERY)
                while True:
                    end = header_cycle(run, lane, marker) + 4
                    if word_time_ns(run, lane, end - LANE_CTRL_CYCLES) >= earliest:
                        break
                    marker += MARKER_EVERY
            else:
                end = cycle_at(run, lane, earliest) + LANE_CTRL_CYCLES
            ends[lane] = end
            wait = end - LANE_CTRL_CYCLES
            last_ns = word_time_ns(run, lane, wait)
            writes.append((last_ns, lane, wait, enabled.ctrl_word() & ~1))

        # enables, each so that the lane locks again midway between two markers
        relocks = {}
        for lane in order:
            end = ends[lane]
            low = word_time_ns(run, lane, end) + 100.0
            for _ in range(200):
                target = low + run.rng.uniform(0.0, 430.0)
                hunt = block_after(run, lane, cycle_at(run, lane, target))
                while hunt % MARKER_EVERY not in (2, 3, 4):
                    hunt += 1
                start = header_cycle(run, lane, hunt - 1) + 2
                moment = word_time_ns(run, lane, start - LANE_CTRL_CYCLES)
                if moment - word_time_ns(run, lane, end - LANE_CTRL_CYCLES) > 600.0:
                    continue
                if all(abs(moment - other[0]) >= spacing_ns for other in writes):
                    break
            else:
                raise ValueError("deskew_disable: no free time for the enable of lane %d" % lane)
            writes.append((moment, lane, start - LANE_CTRL_CYCLES, enabled.ctrl_word()))
            relocks[lane] = hunt

        # the model's segments and the words that the slack leaves open
        for lane in run.active:
            stream_blocks = run.lanes[lane].stream.blocks()
            first_off = block_after(run, lane, ends[lane] + LANE_CTRL_SLACK)
            for block in range(first_off, blocks + 1):
                stream_blocks[run.block_at[(lane, block)]].segment = 2 if block < relocks[lane] else 3
            run.zones[lane] = [(ends[lane] - LANE_CTRL_SLACK, ends[lane] + LANE_CTRL_SLACK + 8)]
        finish_indexed(run)
        for pair in range(4):
            pair_deskew(run, pair)
        return writes, ends, relocks

    # Enable times that leave a marker racing a break on the other lane are drawn again.
    for attempt in range(20):
        try:
            writes, ends, relocks = plan()
            break
        except ValueError as error:
            print("  drawn again: %s" % error)
    else:
        raise ValueError("deskew_disable: no write times found")
    for pair in range(4):
        a, b = 2 * pair, 2 * pair + 1
        print("  pair %d skew %.2f ns, lane %d disabled first" % (
            pair, pair_skew_ns(run, pair, run.results[a][1].words[0].rx_cycle), first_of_pair[pair]))
    for lane in order:
        print("  lane %d off at block %d, locks again at block %d" % (
            lane, block_after(run, lane, ends[lane]), relocks[lane] + 31))

    quiet_config(run, run.active, lambda lane: enabled, EN_CAPTURE | EN_OS, 0xF)
    start_clocks_and_go(run)
    check_cycle = header_cycle(run, 0, 50)
    run.act("wait_cycle 0 %d" % check_cycle)
    run.read(DESKEW_STATUS, deskew_status(run, range(4), word_time_ns(run, 0, check_cycle)))
    for _, lane, wait, value in sorted(writes):
        run.act("wait_cycle %d %d" % (lane, wait))
        run.write(lane_addr(lane, LANE_CTRL), value)
    check_cycle = header_cycle(run, 0, blocks - 15)
    run.act("wait_cycle 0 %d" % check_cycle)
    run.read(DESKEW_STATUS, deskew_status(run, range(4), word_time_ns(run, 0, check_cycle)))
    run.act("wait_streams")
    run.act("drain 300")
    stop_clocks(run)
    run.act("check_records")
    run.act("check_capture_blocks 40")
    run.act("check_drops 0")
    return run


def run_deskew_headers():
    """Four aligned Gen3 pairs, lane 2k+1 leading by 4 ns. Lane 2k sends blocks W to W+14 and W+16 with
    invalid headers in one loss window, with a marker on both lanes at W+15, so that it loses lock at W+16's
    header while W+15 is on its way to the top. It locks again and does the same once more. No capture record
    may pair lane 2k's W+15 with another block of lane 2k+1."""
    run = Run("deskew_headers", 3, 12, 150, seed=27, ppm=[120, -260, -140, 330, 210, -380, 40, 290])
    blocks = 230
    skews = [-4000.0] * 4
    skew_starts(run, skews)
    config = lane_config(run, {0: eighth_filter()})
    run.set_config(run.active, [0, 1], lambda lane: config)
    run.record_enables = {1: EN_CAPTURE | EN_OS}
    run.deskew = {pair: True for pair in range(4)}
    run.finisher = finish_indexed
    bad = {}
    markers = {}
    for pair in range(4):
        first = 30 + 10 * pair
        # lock comes back on the 32 headers after W+16, and the next window starts with the block after them
        second = first + 60
        markers[pair] = (first, second)
        bad[2 * pair] = set(range(first - 15, first)) | {first + 1} | set(range(second - 15, second)) | {second + 1}
    start_streams(run, gap=40)
    begin_body(run, 1)
    indexed_blocks(run, run.active, 1, blocks, bad=bad)
    finish_indexed(run)
    settle_skews(run, skews)
    finish_indexed(run)
    for pair in range(4):
        print("  pair %d skew %.2f ns, markers before the losses at blocks %d and %d" % (
            pair, pair_skew_ns(run, pair, run.results[2 * pair][1].words[0].rx_cycle), *markers[pair]))

    quiet_config(run, run.active, lambda lane: config, EN_CAPTURE | EN_OS, 0xF)
    start_clocks_and_go(run)
    check_cycle = header_cycle(run, 0, 25)
    run.act("wait_cycle 0 %d" % check_cycle)
    run.read(DESKEW_STATUS, deskew_status(run, range(4), word_time_ns(run, 0, check_cycle)))
    check_cycle = header_cycle(run, 0, blocks - 15)
    run.act("wait_cycle 0 %d" % check_cycle)
    run.read(DESKEW_STATUS, deskew_status(run, range(4), word_time_ns(run, 0, check_cycle)))
    run.act("wait_streams")
    run.act("drain 300")
    stop_clocks(run)
    run.act("check_records")
    run.act("check_capture_blocks 40")
    run.act("check_drops 0")
    return run


def run_deskew_rx_resets():
    """Pair 0 aligned at Gen3, then rx reset pulses on lane 0 about 1 us apart. The first pulse is a break.
    After it both lanes send their words with rx_valid bubbles, so that lane 0 needs over 3 us to lock again
    and delivers no word between the pulses, and each marker of lane 1 keeps the pair waiting for lane 0's
    for about 800 ns. Every later pulse falls into such a wait, and none of them is a break. The pulses differ
    in length by one core_clk cycle."""
    run = Run("deskew_rx_resets", 3, 12, 12, seed=30, lanes=[0, 1])
    skews = [2000.0]
    skew_starts(run, skews)
    config = lane_config(run, {})
    run.set_config(run.active, [0, 1], lambda lane: config)
    run.finisher = finish_indexed
    first_reset_block, slow_block, last_block = 40, 46, 110
    waits = list(range(60, last_block - 9, MARKER_EVERY))
    lengths_ns = [round(20.0 + CORE_PS / 1000.0 * number, 2) for number in range(len(waits) + 1)]
    start_streams(run, gap=40)
    begin_body(run, 1)
    indexed_blocks(run, run.active, 1, last_block)
    finish_indexed(run)
    settle_skews(run, skews)
    finish_indexed(run)
    for lane in run.active:
        encoded = run.results[lane][0]
        first_slow = encoded.block_start_bit[run.block_at[(lane, slow_block)]] // 32
        for word in range(first_slow, len(encoded.bit_cycle)):
            run.lanes[lane].stream.bubbles[word] = m.IDLE_CYCLES - 1
    finish_indexed(run)
    print("  pair 0 skew %.2f ns, rx reset pulses of %s ns" % (
        pair_skew_ns(run, 0, run.results[0][1].words[0].rx_cycle), ", ".join("%.2f" % x for x in lengths_ns)))

    quiet_config(run, run.active, lambda lane: config, 0, 0x1)
    start_clocks_and_go(run)
    run.act("wait_cycle 0 %d" % header_cycle(run, 0, first_reset_block - 5))
    run.read(DESKEW_STATUS, 0x01, 0x11)

    # BREAK WHILE ALIGNED
    run.act("wait_cycle 0 %d" % header_cycle(run, 0, first_reset_block))
    run.act("pulse_rx_rst 0 %.2f" % lengths_ns[0])
    run.act("wait_ns 40")
    run.read(DESKEW_STATUS, 0x10, 0x11)

    # NO BREAK WHILE WAITING FOR LANE 0
    for marker, length in zip(waits, lengths_ns[1:]):
        run.act("wait_cycle 1 %d" % header_cycle(run, 1, marker + 1))
        run.write(DESKEW_STATUS, 0xF0)
        run.read(DESKEW_STATUS, 0x00, 0x11)
        run.act("pulse_rx_rst 0 %.2f" % length)
        run.act("wait_ns 40")
        run.read(DESKEW_STATUS, 0x00, 0x11)
    return run


def sequencer_ring(states, filters, lanes):
    table = []
    for state in range(states):
        table.append((0, state, branch(filters, lanes, (state + 1) % states, trigger=True)))
        table.append((1, state, 0))
    return table


def run_overload():
    """Two capture-all pairs against a trace port that takes one record per cycle, with triggers inside, then
    a long stall of the port that drops more than 4,096 records."""
    run = Run("overload", 3, 30, 300, seed=17, lanes=[0, 1, 2, 3, 4])

    def config_of(lane):
        if lane == 4:
            return lane_config(run, {1: os_start_filter(4)})
        return lane_config(run, {0: capture_filter(), 3: capture_all_filter()})

    def quiet(lane):
        config = config_of(lane)
        config.filters[3] = m.Filter()
        return config

    run.set_config(run.active, [0], quiet)
    run.set_config(run.active, [1], config_of)
    run.record_enables = {1: EN_CAPTURE}
    run.deskew = {0: True, 1: True}
    run.droppable_segments = {1}
    start_streams(run, gap=200)
    begin_body(run, 1)
    content(run, 1, 300, other_every=20, skp_every=36)
    # no trigger during the stall, whose records would be lost
    content(run, 1, 470, lanes=[0, 1, 2, 3], other_every=20, skp_every=36)
    content(run, 1, 470, lanes=[4], ordered_sets={}, capture_rate=0, pattern_rate=0)
    end_body(run, 1)
    finish(run)
    run.seqevents = seqevents_from(run, 4, 0b0010)

    quiet_config(run, run.active, quiet, EN_CAPTURE, 0x3)
    run.table_writes(sequencer_ring(4, 0b0010, 1 << 4))
    run.write(SEQ_CTRL, 1)
    start_clocks_and_go(run)
    run.wait_gap(0, 40)
    for lane in range(4):
        run.filter_writes(lane, config_of(lane), numbers=[3])
    run.guard_gap(0, 200)
    run.act("@wait_word 0 1 300")
    run.act("trace_window 1")
    run.act("@wait_word 0 1 1000")
    run.act("trace_window 0")
    run.act("@wait_word 0 1 1260")
    run.act("ready 0 0")
    run.act("@wait_word 0 1 2900")
    run.act("ready 1 100")
    run.act("wait_streams")
    run.act("drain 300")
    stop_clocks(run)
    run.read(DESKEW_STATUS, deskew_status(run, [0, 1]))
    run.act("check_records")
    run.act("check_spread")
    run.act("check_sequencer 1 0")
    run.act("check_drops 0")
    run.act("check_overflow_level")
    run.act("figure_trace")
    return run


def run_overload_stall():
    """A capture-all pair while trace_ready is low, with five triggers into a full FIFO, then a throttled port."""
    run = Run("overload_stall", 3, 30, 200, seed=18, lanes=[0, 1, 4])

    def config_of(lane):
        if lane == 4:
            return lane_config(run, {1: os_start_filter(4)})
        return lane_config(run, {3: capture_all_filter()})

    def quiet(lane):
        config = config_of(lane)
        config.filters[3] = m.Filter()
        return config

    run.set_config(run.active, [0], quiet)
    run.set_config(run.active, [1], config_of)
    run.record_enables = {1: EN_CAPTURE}
    run.deskew = {0: True}
    run.droppable_segments = {1}
    start_streams(run, gap=200)
    begin_body(run, 1)
    content(run, 1, 400, lanes=[0, 1], other_every=50, skp_every=36)
    triggers = {index: (OTHER_OS, index) for index in (100, 106, 112, 118, 124, 290, 330)}
    content(run, 1, 400, lanes=[4], ordered_sets=triggers, capture_rate=0, pattern_rate=0)
    end_body(run, 1)
    finish(run)
    run.seqevents = seqevents_from(run, 4, 0b0010)

    quiet_config(run, run.active, quiet, EN_CAPTURE, 0x1)
    run.table_writes(sequencer_ring(8, 0b0010, 1 << 4))
    run.write(SEQ_CTRL, 1)
    start_clocks_and_go(run)
    run.wait_gap(0, 40)
    for lane in (0, 1):
        run.filter_writes(lane, config_of(lane), numbers=[3])
    run.guard_gap(0, 200)
    run.act("@wait_word 0 1 150")
    run.act("ready 0 0")
    run.act("@wait_word 0 1 800")
    run.act("ready 2 50")
    run.act("wait_streams")
    run.act("ready 1 100")
    run.act("drain 300")
    stop_clocks(run)
    run.read(DESKEW_STATUS, deskew_status(run, [0]))
    run.act("check_records")
    run.act("check_spread")
    run.act("check_sequencer 1 1")
    run.act("check_drops 0")
    run.act("check_gaps 1 0 1")
    run.act("check_overflow_level")
    return run


def run_gen2():
    """Gen2 on every lane: RS errors, SKP kept and stripped, loss of lock and lock again, data_only and
    every byte alignment, and short rx_valid bubbles."""
    run = Run("gen2", 2, 30, 750, seed=19)
    for lane in range(8):
        run.start[lane] = round(run.rng.uniform(0, 1500), 1)

    def filters(lane):
        chosen = {0: capture_filter(),
                  1: m.Filter(True, 0b1000, False, True, 0x33 << 40, 0xFF << 40),
                  2: m.Filter(True, 0b0110, False, False, CLASS_ALIGN << 16, 0xFF << 16),
                  3: m.Filter(True, 0b0001, False, False, (0x40 | (lane << 3) | 1) << 8, 0xFF00)}
        # on lane 0 one counter value of the word before, two bytes at alignment 1
        if lane == 0:
            chosen[3] = m.Filter(True, 0b0010, False, False, 0x0123 << 40, 0xFFFF << 40)
        return chosen

    run.set_config(run.active, [0, 1], lambda lane: lane_config(run, filters(lane), strip_skp=lane not in (0, 2, 3)))
    run.record_enables = {1: 0xF}
    # Lanes 0 and 2 lose lock without their partners, so pairs 0 and 1 are not deskewed.
    run.deskew = {2: True, 3: True}
    relock = (0, 2, 6, 7)

    def classes_of(lane, index, rng):
        chosen = {}
        if rng.randrange(9) == 0:
            chosen[rng.randrange(2)] = 0x33
        if rng.randrange(11) == 0:
            chosen[rng.randrange(2)] = CLASS_ALIGN
        return chosen

    ordered = {}
    for index in range(300):
        if index % 50 == 25:
            ordered[index] = (OTHER_OS, index)
        elif index % 30 == 10 or index == 103:
            ordered[index] = (m.OS_TYPE["SKP"], 0)
    start_streams(run, gap=150)
    begin_body(run, 1)
    training(run, 1, spacing=7)
    # ten invalid headers in the first window after lock, which keeps lock
    for lane in run.active:
        for _ in range(10):
            run.lanes[lane].bad(1)
    content(run, 1, 112, capture_rate=20, pattern_rate=0, classes_of=classes_of,
            ordered_sets={i: v for i, v in ordered.items() if i < 112})
    # written invalid-header blocks carry the data_only pattern and a capture
    for lane in relock:
        for number in range(16):
            run.lanes[lane].bad(1, {0: 0x33} if number % 2 == 0 else {1: CLASS_CAPTURE})
        run.lanes[lane].zeros(1, m.LOCK_HEADERS)
        run.lanes[lane].written = 0
    training(run, 1, spacing=5, lanes=relock)
    rest = {i - 112: v for i, v in ordered.items() if i >= 112}
    steady = [lane for lane in run.active if lane not in relock]
    content(run, 1, 188, lanes=steady, capture_rate=20, pattern_rate=0, classes_of=classes_of,
            ordered_sets=rest)
    content(run, 1, 160, lanes=relock, capture_rate=20, pattern_rate=0, classes_of=classes_of,
            ordered_sets={i: v for i, v in rest.items() if i < 160})
    end_body(run, 1)
    for lane in (0, 4, 5):
        stream = run.lanes[lane].stream
        bubble_rng = random.Random(77)
        for word in range(300, 1000, 41):
            stream.bubbles[word] = 1 + bubble_rng.randrange(3) if lane == 4 else 2
    for lane in run.active:
        blocks = data_block_indices(run, lane, 1)
        run.errors[lane] = [(blocks[n], n % 2, (5 * lane + n) % 32) for n in (30, 70, 75, 120)]
    finish(run)

    quiet_config(run, run.active, lambda lane: run.configs[lane][1], 0x7, 0xC)
    start_clocks_and_go(run)
    run.wait_gap(0, 30)
    for lane in run.active:
        run.write(lane_addr(lane, WORD_COUNT), 0)
    run.write(RECORD_CTRL, 0xF)
    run.guard_gap(0, 150)
    run.act("wait_streams")
    run.act("drain 300")
    stop_clocks(run)
    run.act("@counters 1 " + " ".join(str(lane) for lane in run.active))
    for lane in run.active:
        run.read(lane_addr(lane, LANE_STATUS), 0xC, 0xF)
    run.read(DESKEW_STATUS, deskew_status(run, [2, 3]))
    run.act("check_records")
    run.act("check_spread")
    run.act("check_drops 0")
    return run


def first_word_after_gap(run, lane, number):
    """rx cycle of the first valid word after idle gap number."""
    cycles = run.results[lane][0].cycles
    cycle = gap_cycle(run.results[lane][0], number)
    while not cycles[cycle][0]:
        cycle += 1
    return cycle


def link_state_at(run, pair, since_ns, time_ns):
    """State of a link direction at a time, from the changes after since_ns (a core reset's end)."""
    a, b = 2 * pair, 2 * pair + 1
    events = [[e for e in link_events(run, lane, run.results[lane][1]) if since_ns <= e[0] < time_ns]
              for lane in (a, b)]
    changes = m.follow_link(events[0], events[1])
    return changes[-1][1] if changes else m.LINK_DOWN


def run_resets():
    """Each reset alone in mid-traffic, each followed by an access in its first cycle. Every streaming lane takes
    an rx reset in turn, released so that the first word of its next segment is the first it samples."""
    run = Run("resets", 3, 40, 650, seed=20, lanes=[0, 1, 2, 3])
    config_of = lambda lane: lane_config(run, {0: capture_filter(), 1: pattern_filter()})
    run.set_config(run.active, [0, 1, 2, 3, 4], config_of)
    run.record_enables = {1: 0xF, 2: 0xF, 3: 0xF, 4: 0xF}
    run.epoch_of_segment = {1: 1, 2: 1, 3: 2, 4: 2}
    run.deskew = {0: True, 1: True}
    run.restart = {0: [3, 4], 1: [2, 4]}

    start_streams(run, gap=300)
    begin_body(run, 1)
    training(run, 1)
    content(run, 1, 200, other_every=20, skp_every=36, capture_rate=12)
    end_body(run, 1)
    zeros_region(run, 1, 240, 60)
    begin_body(run, 2)
    training(run, 2)
    content(run, 2, 120, other_every=20, skp_every=36, capture_rate=12)
    end_body(run, 2)
    zeros_region(run, 2, 260, 300)
    begin_body(run, 3)
    training(run, 3)
    content(run, 3, 100, other_every=20, skp_every=36, capture_rate=12)
    end_body(run, 3)
    # Pair 1 streams zeros for 32 blocks more than pair 0 here, so that the rx resets of lanes 0 and 2 in these
    # zeros follow one another.
    zeros_region(run, 3, 32, 60, lanes=[0, 1])
    zeros_region(run, 3, 64, 60, lanes=[2, 3])
    begin_body(run, 4)
    training(run, 4)
    content(run, 4, 24, other_every=20, skp_every=36, capture_rate=12)
    end_body(run, 4)
    finish(run)

    def word_cycle(lane, segment, position):
        return segment_words(run, lane, segment)[position].rx_cycle

    def zeros_cycle(lane, gap, blocks_before):
        """rx cycle of a word in the zeros that end before idle gap number gap."""
        return gap_cycle(run.results[lane][0], gap) - round(blocks_before * block_bits(3) / 32)

    # rx resets, each from a word in traffic to the first word after the next gap
    resets = {3: (word_cycle(3, 1, 4 * (20 + 150) - 24), first_word_after_gap(run, 3, 1)),
              1: (zeros_cycle(1, 2, 60), first_word_after_gap(run, 1, 2)),
              0: (zeros_cycle(0, 3, 16), first_word_after_gap(run, 0, 3)),
              2: (zeros_cycle(2, 3, 12), first_word_after_gap(run, 2, 3))}
    for lane, (fall, first) in resets.items():
        run.cuts[lane] = [(fall, first, 40, True)]
    if word_time_ns(run, 2, resets[2][0]) < word_time_ns(run, 0, resets[0][1]) + 30:
        raise ValueError("resets: the rx resets of lanes 0 and 2 overlap")
    rx_reset_time = word_time_ns(run, 3, resets[3][0])
    run.wildcards.append((rx_reset_time, 5, 3, 1, 0))
    # Records still in the trace FIFO when trace_rst_n falls are lost without a count, and those made while it
    # is low are dropped with one. A core reset loses the records on their way and makes none until the record
    # enables are written again, after the second segment.
    trace_position = 4 * (20 + 30)
    trace_time = word_time_ns(run, 0, word_cycle(0, 2, trace_position))
    run.record_windows.append((trace_time - 150, trace_time + 50, OPTIONAL))
    apb_position = 4 * (20 + 60)
    core_position = 4 * (20 + 100)
    core_time = word_time_ns(run, 0, word_cycle(0, 2, core_position))
    run.record_windows.append((core_time - 150, word_time_ns(run, 0, gap_cycle(run.results[0][0], 2)), OPTIONAL))
    run.epoch_end_ns = {1: core_time}
    finish(run)

    # Each lane's link direction after its own rx reset and the training that follows, read once the training
    # is some way behind.
    def link_check(lane, segment, since_ns):
        pair = lane // 2
        position = 4 * (20 + 12)
        time = word_time_ns(run, lane, word_cycle(lane, segment, position))
        state = link_state_at(run, pair, since_ns, time)
        if state != m.LINK_ACTIVE:
            raise ValueError("resets: link %d is in state %d after lane %d trains again" % (pair, state, lane))
        run.act("@wait_word %d %d %d" % (lane, segment, position))
        run.read(LINK_STATE, state << (4 * pair), 0xF << (4 * pair))

    # Entry 0 of both tables is written invalid, so that the sequencer armed in the first core_clk cycle after a
    # core reset stays in state 0. The tables keep it through the reset.
    entries = [(0, 0, branch(0x5A5, 0x3C, 0x81, valid=False)), (1, 0, branch(0xA5A, 0xC3, 0x18, valid=False))]
    quiet_config(run, run.active, config_of, 0x7, 0x3)
    run.table_writes(entries)
    start_clocks_and_go(run)
    run.wait_gap(0, 40)
    for lane in run.active:
        run.write(lane_addr(lane, WORD_COUNT), 0)
    run.write(RECORD_CTRL, 0xF)
    run.guard_gap(0, 300)

    # rx reset of lane 3 alone
    run.act("guard_cycle 3 %d" % resets[3][0])
    run.act("wait_cycle 3 %d" % resets[3][0])
    run.act("rx_rst 3 0")
    run.read(lane_addr(3, LANE_STATUS), 0x1, 0x3)
    run.act("rsave %04x 0" % lane_addr(3, WORD_COUNT))
    run.act("rx_release 3 %d" % resets[3][1])
    run.act("rsame %04x 0" % lane_addr(3, WORD_COUNT))
    run.read(lane_addr(3, LANE_CTRL), config_of(3).ctrl_word())
    run.read(filter_addr(3, 0, MASK_HI), 0xFF << 8)
    # Read well inside lane 0's gap, after its loss of lock has reached the deskew and before it locks again.
    run.wait_gap(1, 40, lanes=[0])
    status_time = max(word_time_ns(run, 3, resets[3][1]), word_time_ns(run, 0, gap_cycle(run.results[0][0], 1) + 40))
    status = deskew_status(run, [0, 1], status_time)
    run.read(DESKEW_STATUS, status, 0xF3)
    run.write(DESKEW_STATUS, 0x20)
    run.read(DESKEW_STATUS, status & ~0x20, 0xF3)
    link_check(3, 2, 0.0)

    # trace reset alone, then presetn alone during a transfer
    run.act("@wait_word 0 2 %d" % trace_position)
    run.act("pulse_rst trace 250")
    run.read(ID, ID_VALUE)
    run.act("@wait_word 0 2 %d" % apb_position)
    run.act("apb_rst_in_flight %04x 100" % RECORD_CTRL)
    run.read(ID, ID_VALUE)
    run.read(RECORD_CTRL, 0xF)
    run.read(DESKEW_CTRL, 0x3)
    run.act("check_trace_release")

    # core reset alone, with an arm request in the first cycle after it
    run.act("@wait_word 0 2 %d" % core_position)
    run.act("core_rst 0")
    run.act("wait_ns 20")
    run.read_error(ID)
    run.read_error(lane_addr(0, WORD_COUNT))
    run.act("core_release_arm 0")
    run.read(SEQ_STATUS, 0x100)
    run.write(SEQ_CTRL, 0)
    run.read(SEQ_STATUS, 0)
    run.table_reads(entries)
    run.read(lane_addr(0, LANE_CTRL), 0x4)
    run.read(lane_addr(1, WORD_COUNT), 0)
    run.read(RECORD_CTRL, 0)
    run.read(RECORD_DROPS, 0)
    run.read(DESKEW_CTRL, 0)
    run.act("time_check")
    run.lane_ctrl_writes(run.active, config_of)
    for lane in run.active:
        run.filter_writes(lane, config_of(lane))
    run.write(DESKEW_CTRL, 0x3)
    run.write(RECORD_CTRL, 0x7)

    # rx reset of lane 1 alone
    run.act("guard_cycle 1 %d" % resets[1][0])
    run.act("wait_cycle 1 %d" % resets[1][0])
    run.act("rx_rst 1 0")
    run.read(lane_addr(1, LANE_STATUS), 0x1, 0x3)
    run.act("rx_release 1 %d" % resets[1][1])
    run.wait_gap(2, 40)
    for lane in run.active:
        run.write(lane_addr(lane, WORD_COUNT), 0)
    run.write(RECORD_CTRL, 0xF)
    run.guard_gap(2, 300)
    link_check(1, 3, core_time)

    # rx resets of lanes 0 and 2, one after the other; their word counts restart in the reset
    for lane in (0, 2):
        run.act("guard_cycle %d %d" % (lane, resets[lane][0]))
        run.act("wait_cycle %d %d" % (lane, resets[lane][0]))
        run.act("rx_rst %d 0" % lane)
        run.read(lane_addr(lane, LANE_STATUS), 0x1, 0x3)
        run.write(lane_addr(lane, WORD_COUNT), 0)
        run.act("rx_release %d %d" % (lane, resets[lane][1]))
    link_check(0, 4, core_time)
    link_check(2, 4, core_time)

    run.act("wait_streams")
    run.act("drain 300")
    stop_clocks(run)
    for lane in (1, 3):
        run.act("@counters_from %d 3" % lane)
    for lane in (0, 2):
        words = run.results[lane][1].words
        run.read(lane_addr(lane, WORD_COUNT), len([w for w in words if w.segment >= 4]))
        run.read(lane_addr(lane, ERRORED_COUNT), sum(w.errored for w in words if w.segment >= 3))
        for number in counted_filters(run, lane):
            hits = sum(1 for w in words if w.segment >= 3 and w.flags & (1 << number))
            run.read(filter_addr(lane, number, HITS), hits)
    run.read(DESKEW_STATUS, deskew_status(run, [0, 1], since_ns=core_time))
    run.act("check_records")
    run.act("check_spread")
    run.act("check_drops 0")

    # A core reset pulse shorter than an rx_clk cycle, with every lane idle on a running rx_clk after its
    # traffic. It must empty both sides of each elastic buffer, so no lane delivers a word after it.
    for lane in run.active:
        run.act("rx_clk %d 1" % lane)
    run.act("wait_ns 100")
    run.act("pulse_rst core 0.5")
    run.act("wait_ns 300")
    for lane in run.active:
        run.read(lane_addr(lane, WORD_COUNT), 0)
        run.read(lane_addr(lane, LANE_STATUS), 0xC, 0xF)
    return run


def run_apb_stop():
    """APB writes while core_clk is stopped end with pslverr and must write nothing once it runs again. Then
    accesses to a top and a lane register start with core_clk stopped, and core_clk runs again 25 ns later, long
    before the time-out, so each must complete normally. Last, lane 0 takes an rx reset while core_clk is
    stopped and streams again: its elastic buffer's read side stays in reset until core_clk runs, so every
    word is dropped and only the first word after core_clk starts again carries the drop bit. Both lanes then
    idle with every clock gate closed."""
    run = Run("apb_stop", 3, 12, 30, seed=21, lanes=[0, 7])
    run.set_config(run.active, [0, 1, 2], lambda lane: lane_config(run, {}))

    # Lane 7 streams only its preamble, so that both lanes have delivered words before the idle check.
    reset_gap, restart_gap = 120, 300
    start_streams(run, gap=reset_gap)
    for segment, gap in ((1, restart_gap), (2, None)):
        begin_body(run, segment, lanes=[0])
        content(run, segment, codeword_blocks(3), lanes=[0], other_every=0, skp_every=0, capture_rate=0,
                pattern_rate=0)
        end_body(run, segment, gap=gap, lanes=[0])
    finish(run)

    run.act("reset_all")
    stop_clocks(run)
    run.read(RECORD_CTRL, 0)
    run.act("core_clk 0")
    run.act("wait_ns 20")
    run.write_error(RECORD_CTRL, 0xF)
    run.write_error(lane_addr(0, LANE_CTRL), 0x7)
    run.act("core_clk 1")
    run.act("wait_ns 200")
    run.read(RECORD_CTRL, 0)
    run.read(lane_addr(0, LANE_CTRL), 0x4)

    # brief stops
    for address, value in ((RECORD_CTRL, 0x5), (lane_addr(0, LANE_CTRL), 0x6)):
        for access in (run.write, run.read):
            run.act("core_clk 0")
            run.act("core_clk 1 25")
            access(address, value)

    # rx reset with core_clk stopped
    run.lane_ctrl_writes(run.active, lambda lane: run.configs[lane][1])
    start_clocks_and_go(run)
    run.wait_gap(0, 20, lanes=[0])
    run.write(lane_addr(0, WORD_COUNT), 0)
    run.act("core_clk 0")
    run.act("pulse_rx_rst 0 20")
    run.act("@guard_gap 0 0 %d" % reset_gap)
    run.wait_gap(1, 20, lanes=[0])
    run.act("core_clk 1")
    run.act("wait_ns 100")
    run.read(lane_addr(0, WORD_COUNT), 0)
    run.read(lane_addr(0, DROP_COUNT), 0)
    run.read(lane_addr(0, LANE_STATUS), 0xC, 0xF)
    run.act("@guard_gap 0 1 %d" % restart_gap)
    run.act("wait_streams")
    run.act("wait_ns 100")
    run.read(lane_addr(0, WORD_COUNT), len(segment_words(run, 0, 2)))
    run.read(lane_addr(0, DROP_COUNT), 1)
    run.act("wait_ns 100")
    idle_gates(run, run.active)
    return run


def encoding_phase(lane, encoding, seed, gap, body_blocks):
    """One encoding's stream: a preamble to lock on from any alignment, a gap, the lock headers and a body of
    data, other ordered sets and SKP, padded to whole codewords."""
    builder = LaneBuilder(lane, encoding, seed)
    builder.zeros(0, preamble_blocks(encoding, 0))
    builder.stream.gap(gap)
    builder.zeros(1, m.LOCK_HEADERS)
    builder.written = 0
    rng = random.Random(seed)
    for index in range(body_blocks):
        if index % 12 == 5:
            builder.ordered_set(1, OTHER_OS, index)
        elif index % 12 == 9:
            builder.ordered_set(1, m.OS_TYPE["SKP"])
        else:
            builder.data(1, {j: CLASS_PATTERN for j in range(builder.pwords) if rng.randrange(5) == 0})
    unit = codeword_blocks(encoding) * word_unit(encoding) // math.gcd(codeword_blocks(encoding), word_unit(encoding))
    while builder.written % unit:
        builder.data(1)
    return builder


def finish_phases(run):
    """Each phase is encoded and decoded on its own, and the lane's stimulus is the first phase, its idle and
    the second phase. The counters and filters are judged on the second phase."""
    run.results = {}
    run.phase_results = {}
    for lane in run.active:
        parts = []
        for builder, config in run.phases[lane]:
            configs = {0: config, 1: config}
            encoded = m.encode(builder.stream)
            m.apply_parity(builder.stream, m.decode(builder.stream, encoded, configs).codewords)
            encoded = m.encode(builder.stream)
            parts.append((encoded, m.decode(builder.stream, encoded, configs)))
        cycles = parts[0][0].cycles + [(0, 0)] * run.idle_cycles[lane] + parts[1][0].cycles
        run.results[lane] = (m.Encoded([], [], cycles, [], []), parts[1][1])
        run.phase_results[lane] = parts
        run.configs[lane] = {0: run.phases[lane][1][1], 1: run.phases[lane][1][1]}


def run_lane_encoding_stopped():
    """LANE_CTRL changes the encoding, and filter 0 is rewritten, while the lane's rx_clk is stopped after
    electrical idle. Lane 0 goes from Gen2 to Gen3 and lane 5 from Gen3 to Gen2, and strip_skp and every
    field of the filter change with them. After its clock runs again at the new rate, each lane must lock on
    the new encoding and deliver, count and match the second stream's words as the model does."""
    run = Run("lane_encoding_stopped", 2, 12, 40, seed=23, lanes=[0, 5])
    encodings = {0: (2, 3), 5: (3, 2)}
    old_filter = m.Filter(True, 0b0001, False, True, CLASS_PATTERN, 0xFF)
    new_filter = m.Filter(True, 0b1000, True, False, OTHER_OS << 40, 0xFF << 40)
    gap = 150
    idle_ns, resume_cycles = 500.0, 64
    run.start[5] = 400.0
    run.phases = {}
    run.idle_cycles = {}
    for lane, (first, second) in encodings.items():
        run.period[lane] = (GEN3_PS if first == 3 else GEN2_PS) * (1 + PPM[lane] * 1e-6)
        configs = []
        for encoding, strip_skp, flt in ((first, True, old_filter), (second, False, new_filter)):
            config = m.LaneConfig(enable=True, encoding=encoding, strip_skp=strip_skp)
            config.filters[0] = flt
            configs.append(config)
        run.phases[lane] = [(encoding_phase(lane, first, 40 + lane, gap, 60), configs[0]),
                            (encoding_phase(lane, second, 50 + lane, gap, 60), configs[1])]
        run.idle_cycles[lane] = math.ceil(idle_ns * 1000.0 / run.period[lane]) + resume_cycles
    run.finisher = finish_phases
    finish_phases(run)

    def time_ns(lane, cycle):
        return (run.start[lane] + run.phase[lane] + (cycle + 1) * run.period[lane]) / 1000.0

    def in_order(events):
        """Each event waits for its lane's cycle, in the order in which the cycles come."""
        for _, lane, cycle, lines in sorted(events):
            run.act("wait_cycle %d %d" % (lane, cycle))
            for line in lines:
                run.act(line)

    def clear_lines(lane):
        return ["w %04x 00000000" % lane_addr(lane, index) for index in (WORD_COUNT, ERRORED_COUNT)] + \
               ["w %04x 00000000" % filter_addr(lane, 0, HITS)]

    def lock_window(lane, encoded, encoding, offset):
        """The clear lands in the gap after the preamble's words have left and before the body's first word."""
        start = offset + gap_cycle(encoded, 0)
        lock_words = m.LOCK_HEADERS * block_bits(encoding) // 32
        return start + 30, start + gap + lock_words - 8

    run.act("reset_all")
    stop_clocks(run)
    for lane in run.active:
        run.write(lane_addr(lane, LANE_CTRL), run.phases[lane][0][1].ctrl_word())
        run.filter_writes(lane, run.phases[lane][0][1], numbers=[0])
    start_clocks_and_go(run)

    # first encoding
    events = []
    for lane in run.active:
        encoded, result = run.phase_results[lane][0]
        clear, guard = lock_window(lane, encoded, encodings[lane][0], 0)
        events.append((time_ns(lane, clear), lane, clear, clear_lines(lane) + ["guard_cycle %d %d" % (lane, guard)]))
        middle = result.words[len(result.words) // 2].rx_cycle
        events.append((time_ns(lane, middle), lane, middle, ["r %04x 00000002 00000007" % lane_addr(lane, LANE_STATUS)]))
        stop = len(encoded.cycles) + run.idle_cycles[lane] - resume_cycles
        events.append((time_ns(lane, stop), lane, stop, ["rx_clk %d 0" % lane]))
    in_order(events)

    # rewritten with rx_clk stopped
    for lane in run.active:
        _, result = run.phase_results[lane][0]
        run.read(lane_addr(lane, LANE_STATUS), 0x4, 0x7)
        run.read(lane_addr(lane, WORD_COUNT), len(result.words))
        run.read(filter_addr(lane, 0, HITS), sum(1 for w in result.words if w.flags & 1))
        run.read(lane_addr(lane, ERRORED_COUNT), 0)
        second = run.phases[lane][1][1]
        run.write(lane_addr(lane, LANE_CTRL), second.ctrl_word() & ~1)
        run.write(lane_addr(lane, LANE_CTRL), second.ctrl_word())
        flt = second.filters[0]
        run.write(filter_addr(lane, 0, FILTER_CTRL), flt.ctrl_word() & ~1)
        for offset, value in ((VALUE_LO, flt.value), (VALUE_HI, flt.value >> 32),
                              (MASK_LO, flt.mask), (MASK_HI, flt.mask >> 32)):
            run.write(filter_addr(lane, 0, offset), value)
        run.write(filter_addr(lane, 0, FILTER_CTRL), flt.ctrl_word())
        run.read(lane_addr(lane, LANE_CTRL), second.ctrl_word())
    for lane in run.active:
        period = (GEN3_PS if encodings[lane][1] == 3 else GEN2_PS) * (1 + PPM[lane] * 1e-6)
        run.act("rx_period %d %.4f" % (lane, period))
        run.act("rx_clk %d 1" % lane)

    # second encoding, timed from the restart
    events = []
    for lane in run.active:
        first_cycles = len(run.phase_results[lane][0][0].cycles) + run.idle_cycles[lane]
        encoded, result = run.phase_results[lane][1]
        period = (GEN3_PS if encodings[lane][1] == 3 else GEN2_PS) / 1000.0
        clear, guard = lock_window(lane, encoded, encodings[lane][1], first_cycles)
        events.append(((clear - first_cycles) * period, lane, clear,
                       clear_lines(lane) + ["guard_cycle %d %d" % (lane, guard)]))
        middle = first_cycles + result.words[len(result.words) // 2].rx_cycle
        events.append(((middle - first_cycles) * period, lane, middle,
                       ["r %04x 00000002 00000007" % lane_addr(lane, LANE_STATUS)]))
    in_order(events)
    run.act("wait_streams")
    run.act("wait_ns 200")
    run.act("@counters 1 0 5")
    for lane in run.active:
        run.read(lane_addr(lane, LANE_STATUS), 0x4, 0x7)
    return run


# Five lane register writes back to back, as the bench's APB master makes them.
FIVE_WRITES_NS = 152.5


def run_filter_stopped_idle():
    """Every lane is locked with filter 0 enabled, capturing and never matching. The lane goes to electrical
    idle and its rx_clk stops; filter 0 is disabled and its value and mask written 0, so that it would match
    every word, and rx_clk runs again 1 to 30 ns after the last write. Filter 0 must count no hit and capture
    nothing, while filter 1 goes on capturing. Pairs 0 and 1 run at Gen3, pairs 2 and 3 at Gen2. While one
    lane of a pair is stopped its partner idles for as long with rx_clk running, so that the pair aligns
    again."""
    run = Run("filter_stopped_idle", 3, 20, 120, seed=28)
    encodings = {lane: 3 if lane < 4 else 2 for lane in run.active}
    for lane in run.active:
        base = GEN3_PS if encodings[lane] == 3 else GEN2_PS
        run.period[lane] = base * (1 + PPM[lane] * 1e-6)
        run.phase[lane] = round(run.rng.uniform(0, base), 1)
        run.lanes[lane] = LaneBuilder(lane, encodings[lane], 28 * 16 + lane + 1)
    for pair in range(4):
        run.start[2 * pair] = 4000.0
        run.start[2 * pair + 1] = round(4000.0 + run.phase[2 * pair] - run.phase[2 * pair + 1] + 1000.0, 1)

    def configs(lane):
        never = m.Filter(True, 0b1111, True, False, run.rng.getrandbits(64), m.MASK64)
        captures = m.Filter(True, 0b1000, True, False, INDEX_CLASS << 40, (0xFF << 40) | (0x7 << 48))
        before = m.LaneConfig(enable=True, encoding=encodings[lane], strip_skp=True)
        before.filters[0] = never
        before.filters[1] = captures
        after = m.LaneConfig(enable=True, encoding=encodings[lane], strip_skp=True)
        after.filters[0] = m.Filter()
        after.filters[1] = captures
        return {0: before, 1: before, 2: after}

    for lane in run.active:
        run.configs[lane] = configs(lane)
    run.record_enables = {1: EN_CAPTURE, 2: EN_CAPTURE}
    run.deskew = {pair: True for pair in range(4)}
    run.finisher = finish_indexed

    # Window w stops lane 2k (w = k) or lane 2k+1 (w = k + 4), about 400 ns after the window before it.
    spacing_ns = 400.0
    block_ns = 6.4
    stops = {lane: run.rng.randint(18, 30) for lane in run.active}
    delays = {lane: round(run.rng.uniform(1.0, 30.0), 1) for lane in run.active}
    for lane in run.active:
        builder = run.lanes[lane]
        builder.stream.offset_bits = 0
        builder.zeros(0, preamble_blocks(encodings[lane], 0))
        builder.stream.gap(40)
        begin_body(run, 1, lanes=[lane])
    unit = 16
    for pair in range(4):
        lanes = (2 * pair, 2 * pair + 1)
        first = math.ceil((100 + pair * spacing_ns / block_ns) / unit) * unit
        second = math.ceil((first + 4 * spacing_ns / block_ns) / unit) * unit
        last = second + 160
        for lane in lanes:
            builder = run.lanes[lane]
            indexed_blocks(run, [lane], 1, first, segment=1)
            pause = FIVE_WRITES_NS + delays[lanes[0]]
            gap = stops[lanes[0]] + 2
            if lane == lanes[1]:
                gap += round(pause * 1000.0 / run.period[lane])
            builder.stream.gap(gap)
            indexed_blocks(run, [lane], first + 1, second, segment=2 if lane == lanes[0] else 1)
            pause = FIVE_WRITES_NS + delays[lanes[1]]
            gap = stops[lanes[1]] + 2
            if lane == lanes[0]:
                gap += round(pause * 1000.0 / run.period[lane])
            builder.stream.gap(gap)
            indexed_blocks(run, [lane], second + 1, last, segment=2)
    finish_indexed(run)

    # the stopped lane's words after its window reach the pins later by the stop
    stop_cycles = {}
    for lane in run.active:
        encoded = run.results[lane][0]
        number = 1 if lane % 2 == 0 else 2
        stop_cycles[lane] = gap_cycle(encoded, number) + stops[lane]
        run.pauses[lane] = [(stop_cycles[lane], (FIVE_WRITES_NS + delays[lane]) * 1000.0)]
    finish_indexed(run)
    order = sorted((word_time_ns(run, lane, stop_cycles[lane]), lane) for lane in run.active)
    for (earlier, _), (later, lane) in zip(order, order[1:]):
        if later - earlier < FIVE_WRITES_NS + 100.0:
            raise ValueError("filter_stopped_idle: the window of lane %d comes too soon" % lane)
    for lane in run.active:
        if any(w.flags & 1 for w in run.results[lane][1].words):
            raise ValueError("filter_stopped_idle: filter 0 of lane %d matches a word" % lane)
    for pair in range(4):
        a, b = 2 * pair, 2 * pair + 1
        print("  pair %d skew %.2f ns, %d capture records" % (
            pair, pair_skew_ns(run, pair, run.results[a][1].words[0].rx_cycle),
            sum(1 for wa, wb, _ in pair_deskew(run, pair).pairs if wa.capture or wb.capture)))

    quiet_config(run, run.active, lambda lane: run.configs[lane][1], EN_CAPTURE, 0xF)
    start_clocks_and_go(run)
    for _, lane in order:
        encoded = run.results[lane][0]
        gap_end = gap_cycle(encoded, 1 if lane % 2 == 0 else 2) + stops[lane] + 2
        run.act("wait_cycle %d %d" % (lane, stop_cycles[lane]))
        run.act("guard_cycle %d %d" % (lane, gap_end))
        run.act("rx_clk %d 0" % lane)
        run.read(lane_addr(lane, LANE_STATUS), 0x4, 0x6)
        for offset in (FILTER_CTRL, VALUE_LO, VALUE_HI, MASK_LO, MASK_HI):
            run.write(filter_addr(lane, 0, offset), 0)
        run.act("wait_ns %.1f" % delays[lane])
        run.act("rx_clk %d 1" % lane)
    run.act("wait_streams")
    run.act("drain 300")
    stop_clocks(run)
    for lane in run.active:
        words = run.results[lane][1].words
        run.read(filter_addr(lane, 0, HITS), 0)
        run.read(filter_addr(lane, 1, HITS), sum(1 for w in words if w.flags & 2))
        run.read(filter_addr(lane, 0, FILTER_CTRL), 0)
    run.act("check_records")
    run.act("check_capture_blocks 40")
    run.act("check_drops 0")
    return run


CLASS_PLAIN = 0x00
CLASS_HELD = 0x4B


def run_filter_disable(name="filter_disable", relock_hits=False):
    """Lane 0 with SKP stripped and short rx_valid bubbles, and lane 1 driven with the same words, bubbles,
    rx_clk edges, rx resets and register writes. Filters 0 and 5 match every written word (mask 0). Filter 0 is
    disabled in the first idle gap by a FILTER_CTRL write that keeps its align_mask, and must count no word
    after it. Filter 5 must count exactly one hit per delivered word up to the second gap. In the third body
    core_clk stops, an rx reset pulse relocks the lane while core_clk is still stopped, and core_clk runs
    again: the words written after the relock found the read side in reset and must be dropped. Filter 2
    matches only those words, so it must count none, and WORD_COUNT must leave them out. With relock_hits,
    filter 5 must also have matched every word delivered after the restart. In the last idle gap WORD_COUNT
    and filter 5 are cleared and core_clk stops. The lane locks on a fourth stream and fills its buffer, then
    goes idle, and an rx reset flushes those words before core_clk runs again. Only the words of the fifth
    stream may be counted, exactly. Wherever lane 0's counters are read, WORD_COUNT, DROP_COUNT and the hits
    of filters 0, 2 and 5 must be equal on both lanes, which pins down the count after the restart that the
    model gives only as a range."""
    run = Run(name, 3, 20, 10, seed=29, lanes=[0])
    run.start[0] = 300.0
    match_all = m.Filter(True, 0b0001, False, False, 0, 0)
    match_any_align = m.Filter(True, 0b1111, False, False, 0, 0)
    # class byte and lane byte of a third-body word, so that no parity word matches
    held = m.Filter(True, 0b0001, False, False, CLASS_HELD | (0x43 << 8), 0xFFFF)
    disabled = m.Filter(False, 0b0001, False, False, 0, 0)
    before = lane_config(run, {0: match_all, 2: held, 5: match_any_align})
    after = lane_config(run, {0: disabled, 2: held, 5: match_any_align})
    run.configs[0] = {0: before, 1: before, 2: after, 3: after, 4: after, 5: after}
    pwords = m.PAYLOAD_WORDS[run.encoding]
    unit = codeword_blocks(run.encoding) * word_unit(run.encoding) // math.gcd(codeword_blocks(run.encoding),
                                                                                 word_unit(run.encoding))

    # BODIES
    lead_blocks, held_blocks, tail_blocks, after_blocks = 60, 330, 30, 90
    flushed_blocks, last_blocks = 8, 48
    drain_gap, flush_gap = 800, 400

    def plain(lane, index, rng):
        return {j: CLASS_PLAIN for j in range(pwords)}

    def window(lane, index, rng):
        cls = CLASS_HELD if lead_blocks <= index < lead_blocks + held_blocks else CLASS_PLAIN
        return {j: cls for j in range(pwords)}

    start_streams(run, gap=40)
    for segment, blocks, classes_of in ((1, 120, plain), (2, 120, plain),
                                        (3, lead_blocks + held_blocks + tail_blocks + after_blocks, window)):
        begin_body(run, segment)
        content(run, segment, blocks, other_every=32, skp_every=10, capture_rate=0, pattern_rate=0,
                classes_of=classes_of)
        while run.lanes[0].written % unit:
            run.lanes[0].data(segment, plain(0, 0, None))
        end_body(run, segment, gap=300 if segment < 3 else drain_gap)

    # A short fourth stream stays within the 64 buffer entries, so none of its words is dropped at the write
    # side. It ends on a word boundary but not on a codeword.
    begin_body(run, 4)
    for _ in range(flushed_blocks):
        run.lanes[0].data(4, plain(0, 0, None))
    run.lanes[0].stream.gap(flush_gap)
    begin_body(run, 5)
    for _ in range(last_blocks):
        run.lanes[0].data(5, plain(0, 0, None))
    end_body(run, 5)
    stream = run.lanes[0].stream
    bubble_rng = random.Random(29)
    for word in range(200, 3200, 23):
        stream.bubbles[word] = 1 + bubble_rng.randrange(12)
    finish(run)
    run.active = [0, 1]
    run.lanes[1] = run.lanes[0]
    run.configs[1] = run.configs[0]
    run.period[1], run.phase[1], run.start[1] = run.period[0], run.phase[0], run.start[0]
    run.finisher = finish_twin

    words = [w for w in run.results[0][1].words if w.segment >= 1]
    held_words = [w for w in words if w.flags & (1 << 2)]
    first_held = min(w.rx_cycle for w in held_words)
    last_held = max(w.rx_cycle for w in held_words)
    if any(w.segment != 3 for w in held_words) or len(held_words) < 3 * held_blocks:
        raise ValueError("%s: filter 2 matches a word outside the held window" % name)
    if any(w.flags & 1 for w in words if w.segment > 1) or any(w.flags & 0x21 != 0x21 for w in words
                                                                 if w.segment == 1):
        raise ValueError("%s: filter 0 does not follow its enable" % name)
    if any(not w.flags & 0x20 for w in words):
        raise ValueError("%s: filter 5 misses a word" % name)
    tail = [w for w in words if w.rx_cycle > last_held]
    reset_cycle = first_held - 100
    stop_cycle = reset_cycle - 40
    restart_cycle = tail[pwords * tail_blocks - 8].rx_cycle
    first_body = sum(1 for w in words if w.segment == 1)
    first_bodies = sum(1 for w in words if w.segment <= 2)
    third = [w for w in words if w.segment <= 3]
    lowest = sum(1 for w in third if w.rx_cycle < stop_cycle - 20) \
        + sum(1 for w in third if w.rx_cycle > restart_cycle + 25)
    highest = sum(1 for w in third if w.rx_cycle < stop_cycle + 5) \
        + sum(1 for w in third if w.rx_cycle >= restart_cycle - 5)
    flushed = sum(1 for w in words if w.segment == 4)
    last = sum(1 for w in words if w.segment == 5)
    if not 20 <= flushed < 64 or flushed_blocks * pwords != flushed:
        raise ValueError("%s: %d words of the fourth stream do not fit the buffer" % (name, flushed))
    print("  %d and %d words in the first bodies, %d held, delivered %d to %d, %d flushed, %d last" % (
        first_body, first_bodies, len(held_words), lowest, highest, flushed, last))

    def clear_counters(lane, numbers=(0, 2, 5)):
        run.write(lane_addr(lane, WORD_COUNT), 0)
        for number in numbers:
            run.write(filter_addr(lane, number, HITS), 0)

    def compare_lanes():
        for address in [lane_addr(0, WORD_COUNT), lane_addr(0, DROP_COUNT)] + \
                [filter_addr(0, number, HITS) for number in (0, 2, 5)]:
            run.act("rdiff %04x %04x 0" % (address, address + lane_addr(1, 0) - lane_addr(0, 0)))

    # Both rx resets fall and rise on the same time step.
    def pulse_rx_resets():
        run.act("rx_rst 0 0")
        run.act("rx_rst 1 0")
        run.act("wait_ns 20.0")
        run.act("rx_rst 0 1")
        run.act("rx_rst 1 1")

    # SETUP
    run.act("reset_all")
    for lane in (0, 1):
        run.write(lane_addr(lane, LANE_CTRL), before.ctrl_word())
        run.filter_writes(lane, before)
    # Filter 2 cannot match the zero preamble, and eight clears do not fit in the first gap.
    run.write(filter_addr(1, 2, HITS), 0)
    run.act("go")
    run.wait_gap(0, 20, lanes=[0])
    clear_counters(0)
    clear_counters(1, numbers=(0, 5))
    run.guard_gap(0, 40)

    # DISABLE KEEPING ALIGN_MASK
    run.wait_gap(1, 20, lanes=[0])
    for lane in (0, 1):
        run.write(filter_addr(lane, 0, FILTER_CTRL), disabled.ctrl_word())
        run.read(filter_addr(lane, 0, FILTER_CTRL), disabled.ctrl_word())
    run.guard_gap(1, 300)

    run.wait_gap(2, 40, lanes=[0])
    run.read(filter_addr(0, 0, HITS), first_body)
    run.read(filter_addr(0, 5, HITS), first_bodies)
    run.read(lane_addr(0, WORD_COUNT), first_bodies)
    compare_lanes()
    run.guard_gap(2, 300)

    # RX RESET WITH CORE_CLK STOPPED
    run.act("wait_cycle 0 %d" % stop_cycle)
    run.act("core_clk 0")
    run.act("wait_cycle 0 %d" % reset_cycle)
    pulse_rx_resets()
    run.act("wait_cycle 0 %d" % restart_cycle)
    run.act("core_clk 1")

    # COUNTS
    run.wait_gap(3, 60, lanes=[0])
    run.act("wait_ns 300")
    run.read(filter_addr(0, 0, HITS), first_body)
    run.read(filter_addr(0, 2, HITS), 0)
    run.read(lane_addr(0, DROP_COUNT), 1)
    run.act("rrange %04x %d %d" % (lane_addr(0, WORD_COUNT), lowest, highest))
    if relock_hits:
        run.act("rdiff %04x %04x 0" % (lane_addr(0, WORD_COUNT), filter_addr(0, 5, HITS)))
    run.read(lane_addr(0, LANE_STATUS), 0x4, 0x7)
    compare_lanes()

    # FLUSH WITH CORE_CLK STOPPED
    for lane in (0, 1):
        run.write(lane_addr(lane, WORD_COUNT), 0)
        run.write(filter_addr(lane, 5, HITS), 0)
    run.act("core_clk 0")
    run.guard_gap(3, drain_gap)
    run.wait_gap(4, 20, lanes=[0])
    pulse_rx_resets()
    run.act("wait_ns 50")
    run.act("core_clk 1")
    run.act("guard_cycle 0 %d" % (gap_cycle(run.results[0][0], 4) + flush_gap))
    run.act("wait_ns 300")
    run.guard_gap(4, flush_gap)

    # EXACT COUNTS
    run.act("wait_streams")
    run.act("wait_ns 300")
    run.read(lane_addr(0, WORD_COUNT), last)
    run.read(filter_addr(0, 5, HITS), last)
    run.read(filter_addr(0, 0, HITS), first_body)
    run.read(filter_addr(0, 2, HITS), 0)
    run.read(lane_addr(0, DROP_COUNT), 1)
    run.read(lane_addr(0, LANE_STATUS), 0x4, 0x7)
    compare_lanes()
    return run


def finish_twin(run):
    """Lane 1 replays lane 0's stream."""
    finish(run, lanes=[0])
    run.results[1] = run.results[0]


def run_filter_relock_stopped():
    return run_filter_disable("filter_relock_stopped", relock_hits=True)


# Budget of one APB access of the bench's master, which takes 30 ns when the lane answers at once.
APB_ACCESS_NS = 35.0


def lone_stream(lane, encoding, config, seed, data_blocks):
    """Lock headers and data blocks that a lane meets after electrical idle or a reset, encoded and decoded on
    their own. The idle cycles that the model needs ahead of a stream are cut off again."""
    builder = LaneBuilder(lane, encoding, seed)
    builder.stream.gap(m.IDLE_CYCLES)
    builder.zeros(1, m.LOCK_HEADERS)
    for _ in range(data_blocks):
        builder.data(1)
    encoded = m.encode(builder.stream)
    result = m.decode(builder.stream, encoded, {1: config})
    for word in result.words:
        word.rx_cycle -= m.IDLE_CYCLES
    lock = result.lock_events[0][0] - m.IDLE_CYCLES
    return encoded.cycles[m.IDLE_CYCLES:], result.words, lock


def finish_pieces(run):
    """The lanes' streams are laid out piece by piece when the run is planned."""
    run.results = {}
    for lane in run.active:
        cycles = run.cycles[lane]
        words = run.words[lane]
        for index, word in enumerate(words):
            word.index = index
        encoding = run.configs[lane][1].encoding
        sent = sum(1 for valid, _ in cycles if valid)
        result = m.LaneResult(words=words, lock_events=[], idle_events=[], skp_stripped=0,
                              hunting_words=run.hunting[lane] * m.PAYLOAD_WORDS[encoding],
                              header_words=sent * m.HEADER_BITS[encoding] / block_bits(encoding),
                              errored_codewords=0, codewords=[], sent_words=sent, partial_codewords=0)
        run.results[lane] = (m.Encoded([], [], cycles, [], []), result)


def run_filter_rx_reset_core_stopped():
    """Filter 0 of every lane matches every word (mask 0) and is written once. In each round every lane locks on
    a new stream, core_clk stops and an rx reset ends the stream. A new stream starts after the release and the
    lane locks on it while core_clk is still stopped, so its words are dropped until core_clk runs again. After
    the round FILTER_HITS 0 must equal WORD_COUNT. Lanes 0 to 3 run at Gen3, lanes 4 to 7 at Gen2."""
    rounds = 16
    run = Run("filter_rx_reset_core_stopped", 3, 80, rounds * 8 * 5, seed=31)
    rng = run.rng
    encodings = {lane: 3 if lane < 4 else 2 for lane in run.active}
    for lane in run.active:
        base = GEN3_PS if encodings[lane] == 3 else GEN2_PS
        run.period[lane] = round(base * (1 + PPM[lane] * 1e-6), 4)
        run.phase[lane] = round(rng.uniform(0, base), 1)
        config = m.LaneConfig(enable=True, encoding=encodings[lane], strip_skp=True)
        config.filters[0] = m.Filter(True, rng.randrange(1, 16), False, False, rng.getrandbits(64), 0)
        run.configs[lane] = {1: config}
    run.finisher = finish_pieces
    run.cycles = {}
    run.words = {lane: [] for lane in run.active}
    run.hunting = {lane: 0 for lane in run.active}

    def period_ns(lane):
        return run.period[lane] / 1000.0

    def driven(lane, cycle):
        """Falling rx_clk edge on which the lane driver puts the word of an rx cycle on the pins."""
        return (run.phase[lane] + run.period[lane] / 2 + cycle * run.period[lane]) / 1000.0

    def first_driven(lane, time_ns):
        cycle = max(0, math.floor((time_ns - driven(lane, 0)) / period_ns(lane)))
        while driven(lane, cycle) < time_ns:
            cycle += 1
        return cycle

    def idle_from(lane):
        return word_time_ns(run, lane, len(run.cycles[lane]) + m.IDLE_CYCLES)

    # FIRST LOCK
    for lane in run.active:
        builder = LaneBuilder(lane, encodings[lane], 3100 + lane)
        builder.zeros(1, preamble_blocks(encodings[lane], 0))
        run.cycles[lane] = m.encode(builder.stream).cycles

    quiet_config(run, run.active, lambda lane: run.configs[lane][1], 0, 0)
    start_clocks_and_go(run)

    # ROUNDS
    # A lane's latency from the pins into its buffer is left open by the interface. WORD_COUNT is bounded with
    # an allowance for it, and the exact check is FILTER_HITS 0 against WORD_COUNT.
    spans = {"lock to stop": [], "stop to fall": [], "reset": [], "release to stream": [], "stop to restart": [],
             "restart to end": []}
    bounds = {}
    apb_at = max(idle_from(lane) for lane in run.active) + 150.0
    for number in range(rounds + 1):
        last = number == rounds
        accesses = 8 * ((3 if number else 0) + 1 + (0 if last else 2))
        ready = apb_at + accesses * APB_ACCESS_NS + 50.0

        # streams that lock ahead of the stop
        starts, pieces, plan = {}, {}, {}
        if not last:
            lead = {}
            for lane in run.active:
                pieces[lane] = lone_stream(lane, encodings[lane], run.configs[lane][1], 3200 + 20 * number + lane, 72)
                starts[lane] = first_driven(lane, ready)
                lead[lane] = rng.uniform(100.0, 400.0 - period_ns(lane))
            stop = max(word_time_ns(run, lane, starts[lane] + pieces[lane][2]) + lead[lane] for lane in run.active)
            restart = stop + rng.uniform(600.0, 1200.0)
            for lane in run.active:
                lock = pieces[lane][2]
                start = starts[lane] + math.floor(
                    (stop - lead[lane] - word_time_ns(run, lane, starts[lane] + lock)) / period_ns(lane))
                fall = stop + rng.uniform(1.0, 20.0)
                release = fall + rng.uniform(30.0, 50.0)
                cut = first_driven(lane, fall)
                # The rx domain leaves reset four rx_clk edges after the release. The new stream starts one word
                # after the first one sampled out of reset, so that the lane hunts from its first header.
                sampled_first = math.floor((release * 1000.0 - run.phase[lane]) / run.period[lane]) + 4
                again = rng.choice([cycle for cycle in range(sampled_first + 1, sampled_first + 20)
                                    if driven(lane, cycle) - release <= 20.0])
                starts[lane] = start
                plan[lane] = (start, cut, fall, release, again)
                spans["lock to stop"].append(stop - word_time_ns(run, lane, start + lock))
                spans["stop to fall"].append(fall - stop)
                spans["reset"].append(release - fall)
                spans["release to stream"].append(driven(lane, again) - release)
            spans["stop to restart"].append(restart - stop)

        # READS AND CLEARS, EVERY LANE IN ELECTRICAL IDLE
        run.act("at_ns %.3f" % apb_at)
        for lane in run.active:
            if number:
                run.act("rdiff %04x %04x 0" % (lane_addr(lane, WORD_COUNT), filter_addr(lane, 0, HITS)))
                run.act("rrange %04x %d %d" % ((lane_addr(lane, WORD_COUNT),) + bounds[lane]))
            run.read(lane_addr(lane, LANE_STATUS), 0xC, 0xF)
            if not last:
                run.write(lane_addr(lane, WORD_COUNT), 0)
                run.write(filter_addr(lane, 0, HITS), 0)
                run.act("guard_cycle %d %d" % (lane, plan[lane][0]))
        if last:
            break

        # STOP, RX RESETS AND RESTART
        events = [(stop, "core_clk 0"), (restart, "core_clk 1")]
        for lane in run.active:
            _, _, fall, release, _ = plan[lane]
            events += [(fall, "rx_rst %d 0" % lane), (release, "rx_rst %d 1" % lane)]
        for moment, line in sorted(events):
            run.act("at_ns %.3f" % moment)
            run.act(line)

        # STREAM LAYOUT AND COUNTS
        for lane in run.active:
            start, cut, _, _, again = plan[lane]
            cycles, words, lock = pieces[lane]
            if start + len(cycles) < cut:
                raise ValueError("filter_rx_reset_core_stopped: lane %d runs out of words before its reset" % lane)
            # the new stream ends on a block and word boundary, so the next one locks on its own headers
            unit = word_unit(encodings[lane])
            lengths = []
            for blocks in range(unit, 1200, unit):
                end = again + (m.LOCK_HEADERS + blocks) * block_bits(encodings[lane]) // 32 - 1
                if 500.0 <= word_time_ns(run, lane, end) - restart <= 1000.0:
                    lengths.append(blocks)
            second, second_words, second_lock = lone_stream(lane, encodings[lane], run.configs[lane][1],
                                                            3210 + 20 * number + lane, rng.choice(lengths))
            allowance = 40 * period_ns(lane) + 10.0
            if word_time_ns(run, lane, again + second_lock) > restart - allowance - 50.0:
                raise ValueError("filter_rx_reset_core_stopped: lane %d locks too close to the restart" % lane)
            kept = [w for w in words if start + w.rx_cycle < cut]
            if any(not w.flags & 1 for w in kept + second_words):
                raise ValueError("filter_rx_reset_core_stopped: filter 0 of lane %d misses a word" % lane)
            for word in kept:
                word.rx_cycle += start
            for word in second_words:
                word.rx_cycle += again
            times = [word_time_ns(run, lane, w.rx_cycle) for w in kept]
            later = [word_time_ns(run, lane, w.rx_cycle) for w in second_words]
            bounds[lane] = (sum(1 for t in times if t < stop - allowance)
                            + sum(1 for t in later if t >= restart + 8 * period_ns(lane) + 10.0),
                            sum(1 for t in times if t < stop) + sum(1 for t in later if t >= restart - allowance))
            run.cycles[lane] = run.cycles[lane] + [(0, 0)] * (start - len(run.cycles[lane])) \
                + cycles[:cut - start] + [(0, 0)] * (again - cut) + second
            run.words[lane] += kept + second_words
            run.hunting[lane] += 2 * m.LOCK_HEADERS
            spans["restart to end"].append(word_time_ns(run, lane, len(run.cycles[lane]) - 1) - restart)
        apb_at = max(idle_from(lane) for lane in run.active) + 150.0

    run.limit_us = math.ceil(apb_at / 1000.0) + 10
    for name, values in spans.items():
        print("  %s %.1f to %.1f ns" % (name, min(values), max(values)))
    return run


def spread(rng, count, low, high):
    """count values from low to high, one in each of count equal bins, in random order."""
    values = [round(low + (high - low) * (k + rng.random()) / count, 1) for k in range(count)]
    rng.shuffle(values)
    return values


def run_apb_core_reset():
    """Reads of ID set up in the first pclk cycle after the core_clk domain leaves reset, after core resets of 3
    to 23 cycles, must be handled normally. Then core_rst_n alone while the APB master idles with its last write's
    address, write and data on the bus, after an odd or an even number of accesses since the bridge's last reset.
    The write is SEQ_CTRL = 0x501 or lane 3's LANE_CTRL = 0x5, and the reset must clear it and carry out nothing,
    also with pclk stopped through it. presetn alone in the same way, after a write that disarms and an arm_in
    pulse that arms, must leave the sequencer armed."""
    run = Run("apb_core_reset", 3, 40, 500, seed=25, lanes=[])
    rng = run.rng
    lane_ctrl = lane_addr(3, LANE_CTRL)
    run.act("reset_all")
    stop_clocks(run)
    run.table_writes([(0, 5, 0), (1, 5, 0)])
    accesses = 4

    # Reads of ID make the access that follows an odd or an even one since the last reset.
    def pad(odd):
        for _ in range((odd - accesses - 1) % 2 + rng.choice((0, 2))):
            run.read(ID, ID_VALUE)

    # reads in the first cycle after a core reset
    # 20 of the 28 resets last 3 to 8 cycles, less than two pclk cycles, so that either side of the bridge can
    # leave reset first.
    reads = [(1, low) for low in spread(rng, 17, 3 * CORE_PS, 8 * CORE_PS)]
    reads += [(0, low) for low in spread(rng, 3, 3 * CORE_PS, 8 * CORE_PS)]
    reads += [(n % 2, low) for n, low in enumerate(spread(rng, 8, 8 * CORE_PS, 23 * CORE_PS))]
    rng.shuffle(reads)
    falls = spread(rng, len(reads), 100, 4900)
    for n, ((odd, low), fall) in enumerate(zip(reads, falls)):
        pad(odd)
        if n % 2:
            run.read(ID, ID_VALUE)
        else:
            run.write(SEQ_CTRL, 0x501)
        run.act("release_read %04x %08x %d %.1f %.1f" % (ID, ID_VALUE, rng.randint(1, 4), fall, low))
        run.read(SEQ_CTRL, 0)
        run.read(SEQ_STATUS, 0)
        accesses = 3
    run.act("release_reads 4 2.0")

    # resets with the bus idle: (reset, last write, odd, pclk stopped, count)
    plan = [("core", "seq", 1, 0, 11), ("core", "seq", 0, 0, 5), ("core", "seq", 1, 1, 3), ("core", "seq", 0, 1, 1),
            ("core", "lane", 1, 0, 4), ("core", "lane", 0, 0, 2), ("core", "lane", 1, 1, 2), ("core", "lane", 0, 1, 1),
            ("apb", "seq", 1, 0, 4), ("apb", "seq", 0, 0, 1), ("apb", "seq", 1, 1, 1)]
    cases = [entry[:4] for entry in plan for _ in range(entry[4])]
    rng.shuffle(cases)
    falls = spread(rng, len(cases), 100, 4900)
    lows = spread(rng, len(cases), 3 * CORE_PS, 11 * CORE_PS)
    for (reset, write, odd, stopped), fall, low in zip(cases, falls, lows):
        pad(odd)
        if reset == "apb":
            run.write(SEQ_CTRL, 0x500)
            run.act("arm_pulse")
        elif write == "seq":
            run.write(SEQ_CTRL, 0x501)
        else:
            run.write(lane_ctrl, 0x5)
        run.act("idle_reset %s %d %.1f %.1f %d" % (reset, rng.randint(1, 4), fall, low, stopped))
        run.read(SEQ_CTRL, 0x501 if reset == "apb" else 0)
        run.read(SEQ_STATUS, 0x105 if reset == "apb" else 0)
        run.read(lane_ctrl, 0x4)
        accesses = 3
    return run


# Release 1.1 places trig_out this many bench cycles after the trigger record's timestamp. A lead is the
# number of lane 0 rx cycles before a step's first flag at which its swept write waits, negative when it
# waits past the flag. The leads were set from a first run, so that each sweep straddles its case.
TRIG_OFFSET = 4
WRITE_LEAD = -7
DISARM_LEAD = -8
ARM_LEAD = -7


def spread_steps(first_block, count, lengths, period_ps):
    """Block positions of the first flag of each step, chosen so that the flags' rx phases against the 5 ns
    pclk grid are spread evenly. A write's start snaps to the next pclk edge, so the step-to-step spread of
    that phase is what moves each write against its trigger, in whatever phase the streams start."""
    def phase(block):
        return ((132 * block + 35) // 32) * period_ps % 5000.0

    blocks = [first_block]
    base = phase(first_block)
    for step in range(1, count):
        target = (base + step * 5000.0 / count) % 5000.0
        choices = [blocks[-1] + length for length in lengths]
        blocks.append(min(choices, key=lambda b: min(abs(phase(b) - target), 5000.0 - abs(phase(b) - target))))
    return blocks


def run_trigger_width():
    """trig_out stretched by TRIG_CTRL: lone triggers at widths 0, 1 and 15, a trigger during a pulse, presetn
    during a pulse, TRIG_CTRL writes swept across the launch edges of two triggers in a row, SEQ_CTRL disarms and
    armings swept across a pulse, arm_in during a pulse, a stop branch ahead of idle with the column gates left
    to close, one trigger with the trace FIFO two entries from full, and core_rst_n during a pulse. Every
    flag is the start of an ordered set on lane 0, stamped by its own record."""
    run = Run("trigger_width", 3, 30, 1000, seed=22, lanes=[0])
    run.start[0] = 200.0
    period = run.period[0]
    flag_low, plain_low = 0xF1, 0x11
    pattern = m.Filter(True, 0b0011, False, True, CLASS_PATTERN, 0xFF)
    config = lane_config(run, {1: os_start_filter(0, flag_low), 4: pattern})
    run.set_config(run.active, [1, 2, 3, 4], lambda lane: config)
    run.record_enables = {1: EN_OS, 2: EN_OS, 4: EN_OS}
    run.epoch_of_segment = {4: 2}
    builder = run.lanes[0]
    flags = []

    def data(segment, count):
        for _ in range(count):
            builder.data(segment)

    def flag(segment):
        builder.ordered_set(segment, OTHER_OS, (len(flags) << 8) | flag_low)
        flags.append((len(builder.stream.blocks()) - 1, segment))
        return len(flags) - 1

    def pad_to(block):
        data(1, block - (len(builder.stream.blocks()) - begin))

    # Ring 0 to 7 triggers on every flag, ring 8 to 15 also stops.
    flag_mask = (1 << 1) | (1 << 4)
    table = []
    for state in range(16):
        ring = state & 8
        next_state = ring | ((state + 1) & 7)
        table.append((0, state, branch(flag_mask, 0b1, next_state, trigger=True, stop=bool(ring))))
        table.append((1, state, 0))

    # STREAMS
    start_streams(run, gap=40)
    begin_body(run, 1)
    begin = len(builder.stream.blocks()) - m.LOCK_HEADERS
    lone = []
    for position in (40, 60, 80):
        pad_to(position)
        lone.append(flag(1))
    pad_to(100)
    retrigger = [flag(1), flag(1)]
    pad_to(120)
    flag(1)

    write_steps = spread_steps(150, 14, range(20, 30), period)
    write_steps += spread_steps(write_steps[-1] + 22, 2, range(20, 30), period)
    write_flags = []
    for block in write_steps:
        pad_to(block)
        step = [flag(1), flag(1)]
        pad_to(block + 10)
        write_flags.append(step + [flag(1)])
    disarm_steps = spread_steps(write_steps[-1] + 40, 6, range(18, 28), period)
    disarm_flags = []
    for block in disarm_steps:
        pad_to(block)
        disarm_flags.append([flag(1), flag(1)])
    arm_steps = spread_steps(disarm_steps[-1] + 30, 6, range(18, 28), period)
    arm_flags = []
    for block in arm_steps:
        pad_to(block)
        arm_flags.append([flag(1), flag(1)])
    pad_to(arm_steps[-1] + 30)
    arm_in_flags = [flag(1)]
    pad_to(arm_steps[-1] + 50)
    arm_in_flags.append(flag(1))

    # The stop branch is the segment's last block, so that lane 0 goes idle behind it.
    unit = 24
    pad_to(arm_steps[-1] + 70)
    while (builder.written + 1) % unit:
        builder.data(1)
    gate_flag = flag(1)
    builder.stream.gap(1000)

    # FIFO fill: ordered sets that raise no flag, then one data word that does
    fill = 126
    begin_body(run, 2)
    data(2, 4)
    for number in range(fill):
        builder.ordered_set(2, OTHER_OS, (number << 8) | plain_low)
    data(2, 6)
    builder.data(2, {1: CLASS_PATTERN})
    end_body(run, 2, gap=800)

    # After the core reset the lane's alignment is lost, and it locks again in the zeros.
    relock = 260
    begin_body(run, 3)
    data(3, 4)
    reset_flag = flag(3)
    end_body(run, 3)
    zeros_start = len(builder.stream.blocks())
    zeros_region(run, 3, relock, 300)

    begin_body(run, 4)
    data(4, 4)
    after_reset = [flag(4)]
    data(4, 19)
    after_reset.append(flag(4))
    end_body(run, 4)
    finish(run)

    # Only the flag words and the word after the pattern raise the sequencer's flags.
    words = run.results[0][1].words
    flagged = [w for w in words if w.flags & flag_mask]
    starts = [w for w in flagged if w.os_code and (w.word >> 16) & 0xFF == flag_low]
    patterns = [w for w in flagged if not w.os_word and w.segment == 2]
    if len(starts) != len(flags) or len(patterns) != 1 or len(flagged) != len(flags) + 1:
        raise ValueError("trigger_width: %d flagged words for %d flags" % (len(flagged), len(flags)))
    cycle = [w.rx_cycle for w in starts]
    relock_blocks = zeros_start - flags[reset_flag][0] + relock - preamble_blocks(3, 0)
    relock_by = cycle[reset_flag] + round(4.125 * relock_blocks)
    pattern_cycle = patterns[0].rx_cycle

    def blocks_later(ident, blocks):
        return cycle[ident] + round(blocks * 4.125)

    # SETUP
    run.act("trig_offset %d" % TRIG_OFFSET)
    run.act("reset_all")
    for lane in range(1, 8):
        run.act("rx_clk %d 0" % lane)
    run.table_writes(table)

    # TRIG_CTRL from reset, its reserved bits, and SEQ_CTRL, presetn and trace_rst_n leaving it alone
    run.read(TRIG_CTRL, 0)
    run.write(TRIG_CTRL, 0xFFFFFFFF)
    run.read(TRIG_CTRL, 0xF)
    run.write(TRIG_CTRL, 0xA5A5A5A6)
    run.read(TRIG_CTRL, 0x6)
    run.write(TRIG_CTRL, 0x9)
    run.read(TRIG_CTRL, 0x9)
    run.write(SEQ_CTRL, 0xFFFF0500)
    run.read(TRIG_CTRL, 0x9)
    run.write(SEQ_CTRL, 0x00000501)
    run.read(SEQ_CTRL, 0x0501)
    run.read(TRIG_CTRL, 0x9)
    run.write(SEQ_CTRL, 0)
    run.read(TRIG_CTRL, 0x9)
    run.act("pulse_rst apb 20")
    run.read(TRIG_CTRL, 0x9)
    run.act("pulse_rst trace 20")
    run.read(TRIG_CTRL, 0x9)
    run.read_error(TRIG_CTRL + 4)
    run.write(TRIG_CTRL, 0)
    run.read(TRIG_CTRL, 0)

    run.lane_ctrl_writes(run.active, lambda lane: config)
    run.filter_writes(0, config)
    run.write(RECORD_CTRL, EN_OS)
    run.write(SEQ_CTRL, 0x0001)

    # LONE TRIGGERS, A TRIGGER DURING A PULSE, PRESETN DURING A PULSE
    state = 0
    run.act("pulse_window fixed %d 0" % state)
    run.act("go")
    state += 1
    for ident, width in ((lone[0], 1), (lone[1], 15)):
        run.act("wait_cycle 0 %d" % blocks_later(ident, 6))
        run.act("pulse_window fixed %d %d" % (state, width))
        run.write(TRIG_CTRL, width)
        state += 1
        run.act("guard_cycle 0 %d" % (cycle[ident + 1] - 20))
    run.act("wait_cycle 0 %d" % blocks_later(lone[2], 6))
    run.act("pulse_window fixed %d 15 15" % state)
    state += 2
    run.act("wait_cycle 0 %d" % blocks_later(retrigger[1], 6))
    run.act("pulse_window fixed %d 15" % state)
    state += 1
    run.act("in_pulse apb 2 20")
    run.read(TRIG_CTRL, 0xF)

    # TRIG_CTRL SWEEP
    # Each step's write moves against the launch of its first trigger. The first two triggers are about
    # 7 cycles apart, and the third shows the new width.
    # The last two steps write after the launch of the second trigger.
    old = 15
    for number, step in enumerate(write_flags):
        new = 2 if old == 15 else 15
        lead = WRITE_LEAD if number < 14 else WRITE_LEAD - 6
        run.act("guard_cycle 0 %d" % (cycle[step[0]] - 20))
        run.act("wait_cycle 0 %d" % (cycle[step[0]] - 20))
        run.act("pulse_window write %d %d %d" % (state & 7, old, new))
        run.act("guard_cycle 0 %d" % (cycle[step[0]] - lead))
        run.act("wait_cycle 0 %d" % (cycle[step[0]] - lead))
        run.write(TRIG_CTRL, new)
        state += 3
        old = new

    # SEQ_CTRL DISARM SWEEP
    run.act("wait_cycle 0 %d" % blocks_later(write_flags[-1][2], 6))
    run.write(SEQ_CTRL, 0)
    run.write(TRIG_CTRL, 15)
    for step in disarm_flags:
        run.act("guard_cycle 0 %d" % (cycle[step[0]] - DISARM_LEAD - 40))
        run.act("wait_cycle 0 %d" % (cycle[step[0]] - DISARM_LEAD - 40))
        run.act("pulse_window disarm 0 15")
        run.write(SEQ_CTRL, 0x0001)
        run.act("guard_cycle 0 %d" % (cycle[step[0]] - DISARM_LEAD))
        run.act("wait_cycle 0 %d" % (cycle[step[0]] - DISARM_LEAD))
        run.write(SEQ_CTRL, 0)

    # SEQ_CTRL ARMING SWEEP, on the stop ring
    for step in arm_flags:
        run.act("guard_cycle 0 %d" % (cycle[step[0]] - ARM_LEAD - 40))
        run.act("wait_cycle 0 %d" % (cycle[step[0]] - ARM_LEAD - 40))
        run.act("pulse_window arm 8 15")
        run.write(SEQ_CTRL, 0x0801)
        run.act("guard_cycle 0 %d" % (cycle[step[0]] - ARM_LEAD))
        run.act("wait_cycle 0 %d" % (cycle[step[0]] - ARM_LEAD))
        run.write(SEQ_CTRL, 0x0801)

    # ARM_IN DURING A PULSE
    run.act("wait_cycle 0 %d" % (cycle[arm_in_flags[0]] - 60))
    run.act("pulse_window rearm 8 15 15")
    run.write(SEQ_CTRL, 0x0801)
    run.act("in_pulse arm 3")

    # STOP BRANCH AHEAD OF IDLE
    # The column gates may close only after the pulse has ended, and then they must.
    run.act("wait_cycle 0 %d" % blocks_later(arm_in_flags[1], 6))
    run.act("pulse_window fixed 8 15")
    run.write(SEQ_CTRL, 0x0801)
    run.act("guard_cycle 0 %d" % (cycle[gate_flag] - 20))
    run.act("wait_cycle 0 %d" % (cycle[gate_flag] + 20))
    run.act("drain 300")
    run.act("gates_mark")
    run.act("wait_ns 150")
    run.act("gates_closed column 00")

    # TRACE FIFO TWO ENTRIES FROM FULL
    run.write(TRIG_CTRL, 3)
    run.write(SEQ_CTRL, 0x0001)
    run.act("ready 0 0")
    run.act("wait_ns 20")
    run.act("pulse_window fifo 0 3 %d" % fill)
    run.act("@guard_gap 0 1 1000")
    run.act("wait_cycle 0 %d" % (pattern_cycle + 80))
    run.act("ready 1 100")
    run.act("drain 300")
    run.read(RECORD_DROPS, 0)
    run.act("kind_count 6 0")
    run.write(RECORD_CTRL, 0)
    run.act("check_pulses")
    run.act("pulse_cases write_before,write_at_launch,write_between_lowered,write_between_raised,write_after,"
            "disarm_inside,arm_inside,fifo")

    # CORE_RST_N DURING A PULSE
    run.write(TRIG_CTRL, 15)
    run.write(SEQ_CTRL, 0)
    run.write(SEQ_CTRL, 0x0001)
    run.act("guard_cycle 0 %d" % (cycle[reset_flag] - 20))
    run.act("in_pulse core 3 40")
    run.act("wait_ns 20")
    run.read(TRIG_CTRL, 0)
    run.read(SEQ_STATUS, 0)
    run.read(RECORD_CTRL, 0)
    run.lane_ctrl_writes(run.active, lambda lane: config)
    run.act("guard_cycle 0 %d" % relock_by)
    run.filter_writes(0, config)
    run.write(RECORD_CTRL, EN_OS)
    run.write(TRIG_CTRL, 1)
    run.write(SEQ_CTRL, 0x0001)
    run.act("pulse_window fixed 0 1 1")
    run.act("@guard_gap 0 3 300")
    run.act("wait_streams")
    run.act("wait_ns 200")
    run.act("check_pulses")
    run.act("check_records")
    run.act("check_drops 0")
    return run


RUNS = [run_workload, run_idle, run_resets, run_trigger, run_registers, run_deskew_gen3, run_deskew_gen2,
        run_deskew_idle, run_overload, run_overload_stall, run_gen2, run_apb_stop, run_trigger_width,
        run_lane_encoding_stopped, run_apb_core_reset, run_deskew_disable, run_deskew_headers,
        run_deskew_rx_resets, run_filter_stopped_idle, run_filter_disable,
        run_filter_relock_stopped, run_filter_rx_reset_core_stopped]


def main():
    selected = sys.argv[1:]
    for build in RUNS:
        name = build.__name__[len("run_"):].replace("deskew_gen", "deskew_g")
        if selected and name not in selected:
            continue
        write_run(build())


if __name__ == "__main__":
    main()
