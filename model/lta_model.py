from dataclasses import dataclass, field

# FIELD CONSTANTS
HEADERS = {
    2: {"data": (0, 1), "os": (1, 0)},
    3: {"data": (0, 1, 0, 1), "os": (1, 0, 1, 0)},
}
HEADER_BITS = {2: 2, 3: 4}
PAYLOAD_WORDS = {2: 2, 3: 4}

OS_TYPE = {"SLOS": 0x2D, "TS1": 0x33, "TS2": 0x55, "TS3": 0x66, "TS4": 0x78, "SKP": 0x1E}
OS_CODE_OF_TYPE = {0x2D: 1, 0x33: 2, 0x55: 3, 0x66: 4, 0x78: 5}
OS_OTHER = 6

REC_CAPTURE = 1
REC_OS = 2
REC_LINK = 3
REC_TRIGGER = 4
REC_ERRORED = 5
REC_OVERFLOW = 6

NUM_FILTERS = 12
LOCK_HEADERS = 32
LOSS_WINDOW = 64
LOSS_LIMIT = 16
IDLE_CYCLES = 16
CODEWORD_WORDS = 48

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1


# GF(2^8) AND RS(192,188)
GF_EXP = [0] * 512
GF_LOG = [0] * 256
_value = 1
for _index in range(255):
    GF_EXP[_index] = _value
    GF_LOG[_value] = _index
    _value <<= 1
    if _value & 0x100:
        _value ^= 0x11D
for _index in range(255, 512):
    GF_EXP[_index] = GF_EXP[_index - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def _generator():
    poly = [1]
    for j in range(4):
        root = GF_EXP[j]
        result = poly + [0]
        for i in range(len(poly)):
            result[i + 1] ^= gf_mul(poly[i], root)
        poly = result
    return poly


RS_GENERATOR = _generator()


def word_bytes(words):
    out = []
    for word in words:
        for b in range(4):
            out.append((word >> (8 * b)) & 0xFF)
    return out


def rs_parity_word(words47):
    remainder = [0, 0, 0, 0]
    for byte in word_bytes(words47):
        feedback = byte ^ remainder[0]
        remainder = [
            remainder[1] ^ gf_mul(feedback, RS_GENERATOR[1]),
            remainder[2] ^ gf_mul(feedback, RS_GENERATOR[2]),
            remainder[3] ^ gf_mul(feedback, RS_GENERATOR[3]),
            gf_mul(feedback, RS_GENERATOR[4]),
        ]
    return remainder[0] | (remainder[1] << 8) | (remainder[2] << 16) | (remainder[3] << 24)


def rs_errored(words48):
    data = word_bytes(words48)
    for j in range(4):
        root = GF_EXP[j]
        syndrome = 0
        for byte in data:
            syndrome = gf_mul(syndrome, root) ^ byte
        if syndrome:
            return True
    return False


# SCRAMBLER 1 + x^39 + x^58
MASK39 = (1 << 39) - 1
MASK58 = (1 << 58) - 1


SCRAMBLE_SPAN = 39 * 1024


def scramble_bits(data, nbits, state):
    """Scramble nbits of data (bit 0 first); state holds s(n-58)..s(n-1) in bits 0..57."""
    # 39-bit steps inside spans of 1,024 steps, so that no step shifts the whole stream (linear time).
    out = 0
    base = 0
    history = state
    while base < nbits:
        span_bits = min(SCRAMBLE_SPAN, nbits - base)
        span = (data >> base) & ((1 << span_bits) - 1)
        span_out = 0
        position = 0
        while position < span_bits:
            chunk = min(39, span_bits - position)
            mask = (1 << chunk) - 1
            piece = (span >> position) & mask
            piece ^= (history >> 19) & mask
            piece ^= history & mask
            span_out |= piece << position
            history = ((history >> chunk) | (piece << (58 - chunk))) & MASK58
            position += chunk
        out |= span_out << base
        base += span_bits
    return out, history


def descramble_bits(stream, nbits, state):
    full = (stream << 58) | state
    plain = full ^ (full << 39) ^ (full << 58)
    return (plain >> 58) & ((1 << nbits) - 1)


# LANE CONFIGURATION
@dataclass
class Filter:
    enable: bool = False
    align_mask: int = 0
    capture: bool = False
    data_only: bool = False
    value: int = 0
    mask: int = 0

    def ctrl_word(self):
        return int(self.enable) | (self.align_mask << 1) | (int(self.capture) << 5) | (int(self.data_only) << 6)


@dataclass
class LaneConfig:
    enable: bool = True
    encoding: int = 3
    strip_skp: bool = True
    filters: list = field(default_factory=lambda: [Filter() for _ in range(NUM_FILTERS)])

    def ctrl_word(self):
        return int(self.enable) | ((1 if self.encoding == 3 else 0) << 1) | (int(self.strip_skp) << 2)


# LANE STREAM BUILDER
@dataclass
class Block:
    kind: str                 # "data", "os" or "bad"
    words: list               # descrambled payload words
    header: tuple = None      # header bits of a "bad" block
    segment: int = 0


class LaneStream:
    """A lane's blocks in order, with idle gaps placed at block boundaries."""

    def __init__(self, encoding, offset_bits=0, seed=1):
        self.encoding = encoding
        self.offset_bits = offset_bits
        self.items = []          # ("block", Block) or ("gap", cycles)
        self.bubbles = {}        # valid-word index -> rx_valid low cycles before it
        self.seed = (seed & MASK58) or 1
        self.block_count = 0

    def block(self, kind, words, header=None, segment=0):
        assert len(words) == PAYLOAD_WORDS[self.encoding]
        self.items.append(("block", Block(kind, list(words), header, segment)))
        self.block_count += 1

    def gap(self, cycles):
        self.items.append(("gap", cycles))

    def blocks(self):
        return [item[1] for item in self.items if item[0] == "block"]


def header_bits(encoding, block):
    if block.kind == "bad":
        return block.header
    return HEADERS[encoding][block.kind]


@dataclass
class Encoded:
    bits: list
    block_start_bit: list
    cycles: list              # (valid, data) per rx cycle
    bit_cycle: list           # rx cycle of each valid word
    gap_bits: list            # bit positions at which idle gaps sit


def encode(stream):
    encoding = stream.encoding
    pwords = PAYLOAD_WORDS[encoding]
    payload_bits = 32 * pwords
    blocks = stream.blocks()

    # words packed bit 0 first, through bytes so that the time stays linear in the stream's length
    plain = int.from_bytes(b"".join((word & MASK32).to_bytes(4, "little") for blk in blocks for word in blk.words),
                           "little")
    scrambled, _ = scramble_bits(plain, len(blocks) * payload_bits, stream.seed)
    scrambled_bytes = scrambled.to_bytes(len(blocks) * payload_bits // 8, "little")

    bits = [(0x2B5 >> (i % 10)) & 1 for i in range(stream.offset_bits)]
    block_start_bit = []
    gaps_at_bit = {}
    index = 0
    for kind, item in stream.items:
        if kind == "gap":
            gaps_at_bit.setdefault(len(bits), 0)
            gaps_at_bit[len(bits)] += item
            continue
        block_start_bit.append(len(bits))
        bits.extend(header_bits(encoding, item))
        chunk = int.from_bytes(scrambled_bytes[index * payload_bits // 8:(index + 1) * payload_bits // 8], "little")
        bits.extend((chunk >> i) & 1 for i in range(payload_bits))
        index += 1
    while len(bits) % 32:
        bits.append(0)

    cycles = []
    bit_cycle = []
    for word_index in range(len(bits) // 32):
        position = 32 * word_index
        if position in gaps_at_bit:
            cycles.extend([(0, 0)] * gaps_at_bit.pop(position))
        if word_index in stream.bubbles:
            cycles.extend([(0, 0)] * stream.bubbles[word_index])
        word = 0
        for i in range(32):
            word |= bits[position + i] << i
        bit_cycle.append(len(cycles))
        cycles.append((1, word))
    for position, count in gaps_at_bit.items():
        if position != len(bits):
            raise ValueError("gap at bit %d is not on a word boundary" % position)
        cycles.extend([(0, 0)] * count)
    return Encoded(bits, block_start_bit, cycles, bit_cycle, sorted(gaps_at_bit))


# BLOCK-LOCK HUNT AT BIT LEVEL
def hunt_lock_block(encoded, encoding, start_offset, slip, limit_bit):
    """Index of the block at whose header the lane locks, hunting from start_offset, else None."""
    hbits = HEADER_BITS[encoding]
    block_len = hbits + 32 * PAYLOAD_WORDS[encoding]
    valid = (HEADERS[encoding]["data"], HEADERS[encoding]["os"])
    bits = encoded.bits
    position = start_offset
    count = 0
    while position + hbits <= limit_bit:
        header = tuple(bits[position:position + hbits])
        if header in valid:
            count += 1
            if count == LOCK_HEADERS:
                return position
            position += block_len
        else:
            count = 0
            position += block_len + slip
    return None


# LANE DECODER
@dataclass
class LaneWord:
    word: int
    segment: int
    block_start: bool
    os_word: bool
    os_code: int
    kind: str
    errored: bool = False
    flags: int = 0
    capture: bool = False
    capture_index: int = 0
    index: int = 0            # delivered-word index in the lane
    rx_cycle: int = 0         # rx cycle that carries the word's last bit


@dataclass
class LaneResult:
    words: list
    lock_events: list         # (rx_cycle, locked)
    idle_events: list         # (rx_cycle, idle)
    skp_stripped: int
    hunting_words: int        # payload words of blocks that were not written
    header_words: float
    errored_codewords: int
    codewords: list           # (block, word) positions of every complete codeword
    sent_words: int           # valid words from the first idle gap on
    partial_codewords: int    # codewords cut short by a loss of lock


def decode(stream, encoded, configs):
    """Decodes from the first idle gap on; configs maps a segment number to its LaneConfig."""
    encoding = stream.encoding
    hbits = HEADER_BITS[encoding]
    pwords = PAYLOAD_WORDS[encoding]
    valid_headers = (HEADERS[encoding]["data"], HEADERS[encoding]["os"])
    bits = encoded.bits
    blocks = stream.blocks()
    cycles = encoded.cycles

    def cycle_of_bit(position):
        return encoded.bit_cycle[position // 32]

    # descrambled payload at the true alignment
    payloads = []
    for index, start in enumerate(encoded.block_start_bit):
        value = 0
        for i in range(32 * pwords):
            value |= bits[start + hbits + i] << i
        payloads.append(value.to_bytes(4 * pwords, "little"))
    scrambled = int.from_bytes(b"".join(payloads), "little")
    plain = descramble_bits(scrambled, len(blocks) * 32 * pwords, stream.seed)
    plain_bytes = plain.to_bytes(len(blocks) * 4 * pwords, "little")

    def payload_word(block_index, j):
        offset = 4 * (block_index * pwords + j)
        return int.from_bytes(plain_bytes[offset:offset + 4], "little")

    # electrical idle: (bit position, entry cycle, exit cycle)
    idles = []
    run = 0
    position = 0
    for cycle, (valid, _) in enumerate(cycles):
        if valid:
            if run >= IDLE_CYCLES:
                idles.append((position, cycle - run + IDLE_CYCLES - 1, cycle))
            run = 0
            position += 32
        else:
            run += 1
    # after its stream a lane is held in electrical idle
    idles.append((position, len(cycles) - run + IDLE_CYCLES - 1, None))
    if not idles:
        raise ValueError("a lane stream needs an idle gap after its preamble")
    first_gap_bit = idles[0][0]
    first_gap_cycle = idles[0][1]
    sent_words = sum(1 for c, (valid, _) in enumerate(cycles) if valid and c > first_gap_cycle)

    words = []
    lock_events = []
    idle_events = []
    for _, enter, leave in idles:
        idle_events.append((enter, True))
        if leave is not None:
            idle_events.append((leave, False))

    locked = False
    count = 0
    window_blocks = 0
    window_bad = 0
    codeword = []
    codewords = []
    errored_pending = False
    errored_codewords = 0
    skp_stripped = 0
    hunting_words = 0
    idle_pointer = 0
    history = []
    body_blocks = 0
    partial_codewords = 0

    for index, start in enumerate(encoded.block_start_bit):
        if start < first_gap_bit:
            continue
        body_blocks += 1
        while idle_pointer < len(idles) and idles[idle_pointer][0] <= start:
            if locked:
                lock_events.append((idles[idle_pointer][1], False))
                partial_codewords += 1 if codeword else 0
            locked = False
            count = 0
            codeword = []
            idle_pointer += 1
        blk = blocks[index]
        header = tuple(bits[start:start + hbits])
        valid = header in valid_headers
        header_cycle = cycle_of_bit(start + hbits - 1)
        config = configs[blk.segment]
        if not config.enable:
            # a disable ends the lock before this block, and the lane hunts without locking
            if locked:
                lock_events.append((header_cycle, False))
                partial_codewords += 1 if codeword else 0
            locked = False
            count = 0
            codeword = []
            hunting_words += pwords
            continue
        if not locked:
            hunting_words += pwords
            if not valid:
                raise ValueError("block %d: invalid header while hunting would slip the alignment" % index)
            count += 1
            if count == LOCK_HEADERS:
                locked = True
                lock_events.append((header_cycle, True))
                window_blocks = 0
                window_bad = 0
                codeword = []
                history = []
            continue
        window_blocks += 1
        if not valid:
            window_bad += 1
            if window_bad == LOSS_LIMIT:
                locked = False
                count = 0
                lock_events.append((header_cycle, False))
                partial_codewords += 1 if codeword else 0
                codeword = []
                hunting_words += pwords
                continue
        if window_blocks == LOSS_WINDOW:
            window_blocks = 0
            window_bad = 0

        if header == HEADERS[encoding]["os"]:
            kind = "os"
        elif header == HEADERS[encoding]["data"]:
            kind = "data"
        else:
            kind = "bad"
        type_byte = payload_word(index, 0) & 0xFF
        is_skp = kind == "os" and type_byte == OS_TYPE["SKP"]
        for j in range(pwords):
            value = payload_word(index, j)
            codeword.append((index, j, value))
            if len(codeword) == CODEWORD_WORDS:
                codewords.append([(b, w) for b, w, _ in codeword])
                if rs_errored([v for _, _, v in codeword]):
                    errored_pending = True
                    errored_codewords += 1
                codeword = []
            if is_skp and config.strip_skp:
                skp_stripped += 1
                continue
            os_code = 0
            if kind == "os" and j == 0:
                os_code = OS_CODE_OF_TYPE.get(type_byte, OS_OTHER)
            lane_word = LaneWord(
                word=value,
                segment=blk.segment,
                block_start=(j == 0),
                os_word=(kind == "os"),
                os_code=os_code,
                kind=kind,
                errored=errored_pending,
                index=len(words),
                rx_cycle=cycle_of_bit(start + hbits + 32 * j + 31),
            )
            errored_pending = False
            evaluate_filters(lane_word, history, config)
            history.append(value)
            if len(history) > 2:
                history.pop(0)
            words.append(lane_word)

    # the idle that ends the stream takes the lock with it
    if locked and idle_pointer < len(idles):
        lock_events.append((idles[idle_pointer][1], False))

    header_words = body_blocks * hbits / 32.0
    return LaneResult(
        words=words,
        lock_events=lock_events,
        idle_events=idle_events,
        skp_stripped=skp_stripped,
        hunting_words=hunting_words,
        header_words=header_words,
        errored_codewords=errored_codewords,
        codewords=codewords,
        sent_words=sent_words,
        partial_codewords=partial_codewords + (1 if codeword else 0),
    )


def apply_parity(stream, codewords):
    blocks = stream.blocks()
    for positions in codewords:
        message = [blocks[b].words[j] for b, j in positions[:-1]]
        last_block, last_word = positions[-1]
        blocks[last_block].words[last_word] = rs_parity_word(message)


def evaluate_filters(lane_word, history, config):
    previous = history[-1] if len(history) >= 1 else 0
    older = history[-2] if len(history) >= 2 else 0
    window = (lane_word.word << 64) | (previous << 32) | older
    flags = 0
    capture_index = None
    for i, flt in enumerate(config.filters):
        if not flt.enable:
            continue
        if flt.data_only and lane_word.kind != "data":
            continue
        hit = False
        for a in range(4):
            if flt.align_mask & (1 << a):
                compared = (window >> (8 * a)) & MASK64
                if ((compared ^ flt.value) & flt.mask) == 0:
                    hit = True
                    break
        if hit:
            flags |= 1 << i
            if flt.capture and capture_index is None:
                capture_index = i
    lane_word.flags = flags
    lane_word.capture = capture_index is not None
    lane_word.capture_index = capture_index or 0


# TOP LEVEL
# A lane writes the end of a lock into its elastic buffer among its words, so a break reaches the deskew after
# every word of its lane written before it and ahead of every word written after it. Only the other lane's
# words race it: pairs whose later word reaches the pins from BREAK_BEFORE_NS before a break to BREAK_AFTER_NS
# after it may or may not come out before the flush.
BREAK_BEFORE_NS = 40.0
BREAK_AFTER_NS = 20.0
MARKER_WAIT_WORDS = 32


@dataclass
class Deskew:
    pairs: list               # (word of lane 2k, word of lane 2k+1, certain)
    errors: list              # pin time of each break or marker time-out that flags a pairing error
    aligned: bool             # aligned after the last word
    spans: list               # (later marker, end) pin times of each alignment, end None if it lasts


def deskew_pairs(words_a, words_b, restart_segments=(), breaks=((), ()), times=None):
    """Pairs word k of both lanes from their markers. Pairing restarts at the listed segments. A break on a lane
    is (pin time, index of the lane's first word after it), or a bare pin time; while a marker has been seen it
    ends the pairing with a pairing error, and so does a leading marker that waits too long for its partner."""
    times = times or (lambda w: 0.0, lambda w: 0.0)
    lanes = (words_a, words_b)
    cuts = []
    for lane in (0, 1):
        for entry in breaks[lane]:
            if isinstance(entry, tuple):
                moment, position = entry
            else:
                moment = entry
                position = next((i for i, w in enumerate(lanes[lane]) if times[lane](w) >= moment), len(lanes[lane]))
            cuts.append((moment, lane, position))
    cuts.sort()
    segments = sorted(set([None] + list(restart_segments)), key=lambda s: -1 if s is None else s)
    pairs = []
    errors = []
    spans = []
    aligned = False
    start = [0, 0]
    after = [-1.0e30, -1.0e30]

    def marker(lane, segment):
        for position in range(start[lane], len(lanes[lane])):
            w = lanes[lane][position]
            if segment is not None and w.segment < segment:
                continue
            if times[lane](w) < after[lane]:
                continue
            if w.block_start and w.os_word:
                return position
        return None

    def take_break(cut, low):
        """Its own lane looks for markers from its place on, the other lane from when it is surely at the top."""
        moment, lane, position = cut
        other = 1 - lane
        errors.append(moment)
        start[lane] = max(start[lane], position)
        after[other] = max(after[other], moment + BREAK_AFTER_NS)
        # A marker of the other lane that races the break matters only if this lane's next marker comes
        # before that one would have timed out.
        own = next((w for w in lanes[lane][position:] if w.block_start and w.os_word), None)
        for index in range(start[other], len(lanes[other])):
            w = lanes[other][index]
            if not (low <= times[other](w) < moment + BREAK_AFTER_NS and w.block_start and w.os_word):
                continue
            limit = index + MARKER_WAIT_WORDS
            if own is not None and (limit >= len(lanes[other]) or times[lane](own) < times[other](lanes[other][limit])):
                raise ValueError("lane %d: a marker at %.1f ns races a break at %.1f ns on the other lane"
                                 % (other, times[other](w), moment))

    def restart():
        start[0] = start[1] = 0
        after[0] = after[1] = -1.0e30

    number = 0
    while number < len(segments):
        segment = segments[number]
        next_segment = segments[number + 1] if number + 1 < len(segments) else None
        found = (marker(0, segment), marker(1, segment))
        if None in found or (next_segment is not None and any(
                lanes[lane][found[lane]].segment >= next_segment for lane in (0, 1))):
            aligned = False
            number += 1
            restart()
            continue
        stamp = [times[lane](lanes[lane][found[lane]]) for lane in (0, 1)]
        lead = 0 if stamp[0] <= stamp[1] else 1
        trail = 1 - lead
        first, last = stamp[lead], stamp[trail]

        # WAITING FOR THE TRAILING MARKER
        events = []
        timeout = found[lead] + MARKER_WAIT_WORDS
        if timeout < len(lanes[lead]):
            moment = times[lead](lanes[lead][timeout])
            if abs(moment - last) < BREAK_AFTER_NS / 4:
                raise ValueError("a marker at %.1f ns comes as its partner times out" % last)
            if moment < last:
                events.append((moment, "timeout", None))
        for cut in cuts:
            moment, lane, position = cut
            if lane == lead and position > found[lead] and moment < last + BREAK_AFTER_NS:
                if moment > last - BREAK_AFTER_NS and not events:
                    raise ValueError("a marker at %.1f ns is too close to a break at %.1f ns" % (last, moment))
                events.append((moment, "break", cut))
            elif lane == trail and position <= found[trail] and first - BREAK_AFTER_NS < moment < last:
                if moment < first + BREAK_AFTER_NS:
                    # either way the leading marker is lost if it times out first
                    if any(kind == "timeout" for _, kind, _ in events):
                        continue
                    raise ValueError("a marker at %.1f ns is too close to a break at %.1f ns" % (first, moment))
                events.append((moment, "break", cut))
        if events:
            moment, kind, cut = min(events, key=lambda e: e[0])
            start[lead] = found[lead] + 1
            if kind == "timeout":
                errors.append(moment)
            else:
                take_break(cut, moment - BREAK_AFTER_NS)
            continue

        # ALIGNED
        aligned = True
        spans.append([last, None])
        ahead = [c for c in cuts if c[2] > found[c[1]] and c[0] >= last]
        cut = ahead[0] if ahead else None
        k = 0
        reached = None
        while found[0] + k < len(words_a) and found[1] + k < len(words_b):
            wa = words_a[found[0] + k]
            wb = words_b[found[1] + k]
            if next_segment is not None and (wa.segment >= next_segment or wb.segment >= next_segment):
                reached = min(times[0](wa), times[1](wb))
                break
            late = max(times[0](wa), times[1](wb))
            if cut is not None and (late >= cut[0] + BREAK_AFTER_NS or found[cut[1]] + k >= cut[2]):
                break
            pairs.append((wa, wb, cut is None or late < cut[0] - BREAK_BEFORE_NS))
            k += 1
        start[0] = found[0] + k
        start[1] = found[1] + k

        # the next segment's restart counts only if no break came first
        if cut is not None and (reached is None or cut[0] < reached):
            spans[-1][1] = cut[0]
            aligned = False
            take_break(cut, cut[0])
            continue
        spans[-1][1] = reached
        number += 1
        restart()
    return Deskew(pairs, errors, aligned, spans)


def capture_payload(wa, wb):
    index = wa.capture_index if wa.capture else wb.capture_index
    return wa.word | (wb.word << 32) | (index << 64) | (int(wa.capture) << 68) | (int(wb.capture) << 69)


def os_payload(word):
    return word.os_code | (word.word << 3)


LINK_DOWN, LINK_SLOS, LINK_TRAINING, LINK_TS2, LINK_BONDING, LINK_BONDED, LINK_ACTIVE, LINK_LOW_POWER = range(8)


def follow_link(events_a, events_b):
    """Link-state changes of a pair from both lanes' events, each (time_ns, kind, value, segment)."""
    merged = sorted([(e[0], 0) + tuple(e[1:]) for e in events_a] + [(e[0], 1) + tuple(e[1:]) for e in events_b],
                    key=lambda e: (e[0], e[1]))
    state = LINK_DOWN
    shown = [set(), set()]
    idle = [False, False]
    changes = []

    def change(new, time, segment):
        nonlocal state, shown
        if new != state:
            changes.append((time, new, state, segment))
            state = new
            shown = [set(), set()]

    entering_idle = {(e[0], e[1]) for e in merged if e[2] == "idle" and e[3]}
    for time, lane, kind, value, segment in merged:
        if kind == "lock" and not value:
            # a lock loss that comes with electrical idle is the CL entry itself
            if state in (LINK_ACTIVE, LINK_LOW_POWER) and (time, lane) in entering_idle:
                idle[lane] = True
            else:
                change(LINK_DOWN, time, segment)
                continue
        if kind == "idle":
            idle[lane] = value
        elif kind == "os":
            shown[lane].add(value)
        elif kind == "data":
            shown[lane].add("data")
        # of conditions met together the furthest state wins
        candidates = [
            (state == LINK_ACTIVE and idle[0] and idle[1], LINK_LOW_POWER),
            (state in (LINK_BONDED, LINK_LOW_POWER) and "data" in shown[0] and "data" in shown[1], LINK_ACTIVE),
            (5 in shown[0] and 5 in shown[1], LINK_BONDED),
            (4 in shown[0] and 4 in shown[1], LINK_BONDING),
            (3 in shown[0] and 3 in shown[1], LINK_TS2),
            (2 in shown[0] and 2 in shown[1], LINK_TRAINING),
            (1 in shown[0] or 1 in shown[1], LINK_SLOS),
        ]
        for holds, target in candidates:
            if holds and target != state:
                change(target, time, segment)
                break
    return changes


# TRIGGER OUTPUT
TRIG_WIDTH_MAX = 15


def trig_out_cycles(triggers, clears=()):
    """Cycles in which trig_out is high, from (t, w) of each trigger and the cycles cleared by core_clk reset.

    t is the cycle after the trigger's launch edge and w the trig_width sampled at that edge. The latest
    trigger sets the end of the pulse, so a trigger during a pulse starts the count again with its own width.
    """
    width_of = {}
    for cycle, width in triggers:
        if not 0 <= width <= TRIG_WIDTH_MAX:
            raise ValueError("trig_width %d at cycle %d" % (width, cycle))
        width_of[cycle] = width
    cleared = set(clears)
    if not width_of:
        return []
    high = []
    count = 0
    for cycle in range(min(width_of), max(width_of) + TRIG_WIDTH_MAX + 1):
        if cycle in cleared:
            count = 0
        elif cycle in width_of:
            high.append(cycle)
            count = width_of[cycle]
        elif count:
            high.append(cycle)
            count -= 1
    return high
