import math
from dataclasses import dataclass, field

WINDOW_CELLS = 32
PATTERN_ROW_COUNT = 16
SLOTS_PER_ROW = 4
EVENT_HIT_LIMIT = 128
CANDIDATES = 4
PASSES = 3

PARTICLE_NO_MATCH = 0xE
PARTICLE_NO_RING = 0xF

FLAG_HIT_OVERFLOW = 1 << 0
FLAG_SEED_LENGTH = 1 << 1
FLAG_EMPTY_EVENT = 1 << 2
FLAG_NO_RING = 1 << 3

# register addresses
ADDRESS_ID = 0x000
ADDRESS_CONTROL = 0x004
ADDRESS_STATUS = 0x008
ADDRESS_BRIDGE_STATUS = 0x00C
ADDRESS_COUNTS = 0x010
ADDRESS_MIN_HITS = 0x014
ADDRESS_HYP_LOW = 0x040
ADDRESS_HYP_HIGH = 0x044
ADDRESS_MASS_TABLE = 0x080
ADDRESS_ENGINE = 0x400

# engine word addresses
WORD_PATTERN_ROWS = 0x40
WORD_BAND_CUT = 0x41
WORD_DET_FLOOR = 0x42
WORD_WEIGHTS = 0x43
WORD_RADIUS_INIT = 0x44


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def divide_truncate(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def pattern_address(row, slot):
    return ADDRESS_ENGINE + 4 * (SLOTS_PER_ROW * row + slot)


def engine_address(word):
    return ADDRESS_ENGINE + 4 * word


def pattern_word(dx, dy, radius_bin, enable=True):
    return (int(enable) << 31) | ((radius_bin & 3) << 16) | ((dy & 0x3F) << 8) | (dx & 0x3F)


def weights_word(weight_in, weight_out, time_window):
    return ((time_window & 0xFFF) << 8) | ((weight_out & 0xF) << 4) | (weight_in & 0xF)


@dataclass
class Slot:
    enable: bool
    dx: int
    dy: int
    radius_bin: int


class Configuration:

    def __init__(self):
        self.run = 0
        self.min_hits = 4
        self.hyp_low = [0] * 4
        self.hyp_high = [0] * 4
        self.mass_table = [0] * 32
        self.engine_words = [0] * 256
        self.engine_words[WORD_BAND_CUT] = 0x18
        self.engine_words[WORD_WEIGHTS] = 0xFFF11

    def write(self, address, data):
        address &= 0xFFC
        data &= 0xFFFFFFFF

        if address == ADDRESS_CONTROL:
            self.run = data & 1
        elif address == ADDRESS_MIN_HITS:
            self.min_hits = data & 0xFF
        elif 0x040 <= address < 0x060:
            hypothesis = (address - 0x040) >> 3
            if address & 4:
                self.hyp_high[hypothesis] = signed(data, 32)
            else:
                self.hyp_low[hypothesis] = signed(data, 32)
        elif 0x080 <= address < 0x100:
            self.mass_table[(address - 0x080) >> 2] = signed(data, 16)
        elif address >= ADDRESS_ENGINE:
            self.write_engine_word((address - ADDRESS_ENGINE) >> 2, data)

    def write_engine_word(self, word, data):
        if word < WORD_PATTERN_ROWS:
            slot = word & 3
            data &= 0x80033F3F
            data = (data & ~0x101) | (slot & 1) | ((slot >> 1) << 8)
        elif word == WORD_PATTERN_ROWS:
            data &= 0xF
        elif word == WORD_BAND_CUT:
            data &= 0x7FF
        elif word == WORD_DET_FLOOR:
            pass
        elif word == WORD_WEIGHTS:
            data &= 0xFFFFF
        elif WORD_RADIUS_INIT <= word < WORD_RADIUS_INIT + 4:
            data &= 0x7FF
        else:
            return
        self.engine_words[word] = data

    def apply(self, writes):
        for address, data in writes:
            self.write(address, data)
        return self

    def slot(self, row, slot):
        word = self.engine_words[SLOTS_PER_ROW * row + slot]
        return Slot(bool(word >> 31), signed(word, 6), signed(word >> 8, 6), (word >> 16) & 3)

    @property
    def pattern_rows(self):
        return (self.engine_words[WORD_PATTERN_ROWS] & 0xF) + 1

    @property
    def band_cut(self):
        return self.engine_words[WORD_BAND_CUT]

    @property
    def det_floor(self):
        return self.engine_words[WORD_DET_FLOOR]

    @property
    def weight_in(self):
        return self.engine_words[WORD_WEIGHTS] & 0xF

    @property
    def weight_out(self):
        return (self.engine_words[WORD_WEIGHTS] >> 4) & 0xF

    @property
    def time_window(self):
        return (self.engine_words[WORD_WEIGHTS] >> 8) & 0xFFF

    def radius_init(self, radius_bin):
        return self.engine_words[WORD_RADIUS_INIT + radius_bin]


@dataclass
class Hit:
    x: int
    y: int
    time: int

    def word(self):
        return ((self.time & 0xFFF) << 16) | ((self.y & 0xFF) << 8) | (self.x & 0xFF)

    @staticmethod
    def from_word(word):
        return Hit(word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0xFFF)


@dataclass
class Seed:
    word0: int = 0
    word1: int = 0
    length_flag: bool = False

    @property
    def center_x(self):
        return self.word0 & 0xFF

    @property
    def center_y(self):
        return (self.word0 >> 8) & 0xFF

    @property
    def track_time(self):
        return (self.word0 >> 16) & 0xFFF

    @property
    def momentum(self):
        return self.word1 & 0xFFFF

    @property
    def track(self):
        return (self.word1 >> 16) & 0xFFFF


@dataclass
class Event:
    hits: list
    overflow: bool


@dataclass
class Ring:
    valid: bool = False
    skipped: bool = False
    passes: int = 0
    hits: int = 0
    peak_count: int = 0
    radius_bin: int = 0
    center_x: int = 0
    center_y: int = 0
    radius: int = 0
    skip_reason: str = ""
    pass_hits: list = field(default_factory=list)

    def word(self):
        if not self.valid:
            return 0
        return (1
                | (int(self.skipped) << 1)
                | (self.passes << 2)
                | (self.hits << 4)
                | (self.peak_count << 12)
                | (self.radius_bin << 20)
                | ((self.center_x & 0x3FFF) << 22)
                | ((self.center_y & 0x3FFF) << 36)
                | (self.radius << 50))


@dataclass
class Result:
    sequence: int
    seed: Seed
    flags: int
    stored_hits: int
    rings: list
    particle: int = PARTICLE_NO_RING
    ring_index: int = 0
    ring_found: bool = False
    mass_squared: int = 0

    def beats(self):
        reported = self.rings[self.ring_index] if self.ring_found else Ring()

        beat0 = (self.sequence & 0xFFFF) | (self.seed.track << 16) | (self.seed.momentum << 32)
        beat0 |= (self.flags << 48) | (self.stored_hits << 56)

        beat1 = self.particle | (self.ring_index << 4) | (int(self.ring_found) << 6)
        beat1 |= (reported.hits << 8) | ((self.mass_squared & 0xFFFFFFFF) << 16)

        beat2 = 0
        if self.ring_found:
            beat2 = (reported.center_x & 0x3FFF) | ((reported.center_y & 0x3FFF) << 14)
            beat2 |= (reported.radius << 28) | (reported.peak_count << 39)
            beat2 |= (reported.radius_bin << 47) | (reported.passes << 49)
            beat2 |= int(reported.skipped) << 51

        beat3 = 0
        for index, ring in enumerate(self.rings):
            if ring.valid:
                beat3 |= ring.hits << (8 * index)
                beat3 |= 1 << (32 + index)
                beat3 |= int(ring.skipped) << (36 + index)
                beat3 |= ring.passes << (40 + 2 * index)

        return [beat0, beat1, beat2, beat3]


# stream framing

def parse_hit_stream(beats):
    events = []
    words = []
    carried = 0
    for data, keep, last in beats:
        if last:
            count = 0 if not keep & 1 else (2 if keep & 0x10 else 1)
        else:
            count = 2
        for index in range(count):
            if carried < EVENT_HIT_LIMIT:
                words.append((data >> (32 * index)) & 0xFFFFFFFF)
            carried += 1
        if last:
            events.append(Event([Hit.from_word(word) for word in words], carried > EVENT_HIT_LIMIT))
            words = []
            carried = 0
    return events


def parse_seed_stream(beats):
    seeds = []
    words = []
    for data, last in beats:
        words.append(data & 0xFFFFFFFF)
        if last:
            seeds.append(Seed(words[0], words[1] if len(words) > 1 else 0, len(words) != 2))
            words = []
    return seeds


def hit_beats(hits):
    words = [hit.word() for hit in hits]
    if not words:
        return [(0, 0x00, 1)]
    beats = []
    for index in range(0, len(words), 2):
        pair = words[index:index + 2]
        last = int(index + 2 >= len(words))
        if len(pair) == 2:
            beats.append((pair[0] | (pair[1] << 32), 0xFF, last))
        else:
            beats.append((pair[0], 0x0F, last))
    return beats


def seed_beats(seed_words):
    return [(word, int(index == len(seed_words) - 1)) for index, word in enumerate(seed_words)]


# ring finding

def window_origin(seed):
    return (seed.center_x >> 2) - 16, (seed.center_y >> 2) - 16


def vote(configuration, seed, hits):
    origin_x, origin_y = window_origin(seed)
    counters = [0] * (WINDOW_CELLS * WINDOW_CELLS * 4)
    slots = [configuration.slot(row, slot)
             for row in range(configuration.pattern_rows)
             for slot in range(SLOTS_PER_ROW)]
    slots = [slot for slot in slots if slot.enable]

    for hit in hits:
        cell_x = hit.x >> 2
        cell_y = hit.y >> 2
        for slot in slots:
            window_x = cell_x + slot.dx - origin_x
            window_y = cell_y + slot.dy - origin_y
            if 0 <= window_x < WINDOW_CELLS and 0 <= window_y < WINDOW_CELLS:
                index = (window_y * WINDOW_CELLS + window_x) * 4 + slot.radius_bin
                counters[index] = min(counters[index] + 1, 255)
    return counters


def find_peaks(counters):
    scored = [(-count, index) for index, count in enumerate(counters) if count]
    scored.sort()
    return [(index, -score) for score, index in scored[:CANDIDATES]]


# refit

def hit_weight(configuration, hit, track_time):
    if abs(hit.time - track_time) <= configuration.time_window:
        return configuration.weight_in
    return configuration.weight_out


def refit_pass(configuration, hits, weights, reference_x, reference_y, ring):
    a, b, r = ring
    cut = configuration.band_cut
    low = max(r - cut, 0) ** 2
    high = (r + cut) ** 2

    kept = 0
    n = su = sv = suu = svv = suv = sz = suz = svz = 0
    for hit, weight in zip(hits, weights):
        u = hit.x - reference_x
        v = hit.y - reference_y
        du = 16 * hit.x - a
        dv = 16 * hit.y - b
        distance = du * du + dv * dv
        if weight <= 0 or abs(u) > 127 or abs(v) > 127 or not low <= distance <= high:
            continue
        z = u * u + v * v
        kept += 1
        n += weight
        su += weight * u
        sv += weight * v
        suu += weight * u * u
        svv += weight * v * v
        suv += weight * u * v
        sz += weight * z
        suz += weight * u * z
        svz += weight * v * z

    if kept < 3:
        return None, kept, "hits"

    cuu = n * suu - su * su
    cvv = n * svv - sv * sv
    cuv = n * suv - su * sv
    cuz = n * suz - su * sz
    cvz = n * svz - sv * sz

    # a zero determinant always skips, since the quotients below are undefined
    determinant = cuu * cvv - cuv * cuv
    if determinant <= 0 or determinant < configuration.det_floor << 32:
        return None, kept, "determinant"

    p = cuz * cvv - cvz * cuv
    q = cvz * cuu - cuz * cuv
    da = divide_truncate(8 * p, determinant)
    db = divide_truncate(8 * q, determinant)
    if abs(da) > 2047 or abs(db) > 2047:
        return None, kept, "center"

    t = 256 * sz - 32 * (da * su + db * sv)
    s = divide_truncate(t, n) + da * da + db * db
    if s < 0:
        return None, kept, "negative"

    radius = math.isqrt(s)
    if radius > 2047:
        return None, kept, "radius"

    return (16 * reference_x + da, 16 * reference_y + db, radius), kept, ""


def refit(configuration, seed, hits, index, peak_count):
    origin_x, origin_y = window_origin(seed)
    cell = index >> 2
    radius_bin = index & 3
    reference_x = 4 * (origin_x + cell % WINDOW_CELLS) + 2
    reference_y = 4 * (origin_y + cell // WINDOW_CELLS) + 2

    ring = Ring(valid=True, peak_count=peak_count, radius_bin=radius_bin)
    circle = (16 * reference_x, 16 * reference_y, configuration.radius_init(radius_bin))
    weights = [hit_weight(configuration, hit, seed.track_time) for hit in hits]

    for _ in range(PASSES):
        result, kept, reason = refit_pass(configuration, hits, weights, reference_x, reference_y, circle)
        ring.pass_hits.append(kept)
        if result is None:
            ring.skipped = True
            ring.skip_reason = reason
            break
        circle = result
        ring.passes += 1
        ring.hits = kept

    ring.center_x, ring.center_y, ring.radius = circle
    return ring


def fit_event(configuration, seed, hits):
    counters = vote(configuration, seed, hits)
    rings = [refit(configuration, seed, hits, index, count) for index, count in find_peaks(counters)]
    return rings + [Ring() for _ in range(CANDIDATES - len(rings))]


# identification

def identify(configuration, result):
    valid = [index for index, ring in enumerate(result.rings) if ring.valid]
    if not valid:
        return

    best = max(valid, key=lambda index: (result.rings[index].hits, -index))
    result.ring_index = best
    result.ring_found = True
    ring = result.rings[best]
    if ring.hits < configuration.min_hits:
        return

    factor = configuration.mass_table[ring.radius >> 6]
    momentum = result.seed.momentum
    result.mass_squared = (momentum * momentum * factor) >> 16
    result.particle = PARTICLE_NO_MATCH
    for hypothesis in range(4):
        if configuration.hyp_low[hypothesis] <= result.mass_squared <= configuration.hyp_high[hypothesis]:
            result.particle = hypothesis
            break


def process_event(configuration, sequence, event, seed):
    flags = 0
    if event.overflow:
        flags |= FLAG_HIT_OVERFLOW
    if seed.length_flag:
        flags |= FLAG_SEED_LENGTH
    if not event.hits:
        flags |= FLAG_EMPTY_EVENT
        rings = [Ring() for _ in range(CANDIDATES)]
    else:
        rings = fit_event(configuration, seed, event.hits)

    result = Result(sequence & 0xFFFF, seed, flags, len(event.hits), rings)
    identify(configuration, result)
    if result.particle == PARTICLE_NO_RING:
        result.flags |= FLAG_NO_RING
    return result


def run(configuration_writes, hit_stream, seed_stream):
    configuration = Configuration().apply(configuration_writes)
    if not configuration.run:
        raise ValueError("the configuration does not set CONTROL.run")

    events = parse_hit_stream(hit_stream)
    seeds = parse_seed_stream(seed_stream)
    return [process_event(configuration, sequence, event, seed)
            for sequence, (event, seed) in enumerate(zip(events, seeds))]
