import math

# SIZES
PARTS = 4
SOURCES = 8
FEEDS = 16
PAIRS = 256
SLOTS = 512
DELAY_SAMPLES = 2048
USED_PAIRS = 231
QUEUE_DEPTH = 12
BATCH_IMAGES = 78
PASS_UPDATES = USED_PAIRS * SOURCES
PASS_GAP_FRAMES = 18
WALLS = 6

# PATH WORD
DELAY_LSB = 46
GAIN_LSB = 36
POLE_LSB = 29
PAN_LSB = 21
FADE_LSB = 16
PATH_BITS = 43

SILENT_DELAY = 128
MAX_DELAY = 261759
SILENT_PATH = SILENT_DELAY << 25
CLEARED_SLOT = 0x0020_0000_000F_0000
FADE_ACTIVE = 0x10
FADE_NEW = 0x10

# PAN TABLES AND CORDIC ANGLES
COS = [4096, 4076, 4017, 3920, 3784, 3612, 3406, 3166, 2896, 2598, 2276, 1931, 1567, 1189, 799, 401]
SIN = [0, 401, 799, 1189, 1567, 1931, 2276, 2598, 2896, 3166, 3406, 3612, 3784, 3920, 4017, 4076]
ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]

# APB MAP
ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_COMMIT = 0x008
ADDR_MIX = 0x00C
ADDR_ROOM = 0x010
ADDR_LISTENER = 0x020
ADDR_SOURCE = 0x040
ADDR_WALL = 0x0C0
BLOCK_ID = 0x4552_4701
MIX_SHIFT_RESET = 4


# NUMBER FORMATS

def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def stored_sample(data):
    return sat((wrap(data, 24) + 128) >> 8, 16)


# PATH WORD FIELDS

def make_path(delay, gain, pole, pan):
    return (delay << 25) | (gain << 15) | (pole << 8) | pan


def split_path(path):
    return (path >> 25, (path >> 15) & 0x3FF, (path >> 8) & 0x7F, path & 0xFF)


def make_word(path, fade, state):
    return (path << PAN_LSB) | (fade << FADE_LSB) | (state & 0xFFFF)


def word_path(word):
    return word >> PAN_LSB


def word_fade(word):
    return (word >> FADE_LSB) & 0x1F


def word_state(word):
    return wrap(word, 16)


def fade_active(fade):
    return fade >> 4


def fade_ramp(fade):
    return fade & 0xF


# ENGINE DATAPATH

def interpolate(ym1, y0, y1, y2, d):
    c0 = y0
    c1 = y1 - (((2 * ym1 + y2) * 10923) >> 16) - (y0 >> 1)
    c2 = ((ym1 + y1) >> 1) - y0
    c3 = (((y2 - ym1) * 10923) >> 16) + ((y0 - y1) >> 1)
    v3 = (c3 * d) >> 7
    v2 = ((v3 + c2) * d) >> 7
    v1 = ((v2 + c1) * d) >> 7
    return v1 + c0


def wall_filter(state, xi, pole):
    return sat(state + (((xi - state) * (128 - pole)) >> 7), 16)


def resolve_pair(fade_a, fade_b):
    if fade_active(fade_a) and fade_active(fade_b):
        if fade_ramp(fade_a) < fade_ramp(fade_b):
            return fade_a, 0
        return 0, fade_b
    return fade_a, fade_b


def level(fade):
    if fade_active(fade):
        return fade_ramp(fade) + 1
    return 15 - fade_ramp(fade)


def advance_fade(fade):
    return (fade & FADE_ACTIVE) | min(15, fade_ramp(fade) + 1)


def apply_gain(state, gain, lv):
    ge = (gain * lv) >> 4
    return (state * ge) >> 8


def pan_products(yg, pan):
    fa = pan >> 4
    fb = (fa + 1) % FEEDS
    q = pan & 0xF
    return fa, (yg * COS[q]) >> 12, fb, (yg * SIN[q]) >> 12


def delay_taps(samples, write_index, delay):
    start = (write_index - (delay >> 7) - 2) % DELAY_SAMPLES
    first = start >> 2
    second = (first + 1) % (DELAY_SAMPLES // 4)
    lanes = samples[4 * first:4 * first + 4] + samples[4 * second:4 * second + 4]
    offset = start & 3
    return lanes[offset + 3], lanes[offset + 2], lanes[offset + 1], lanes[offset]


def mix_output(total, mix_shift):
    return sat((total * 64) >> mix_shift, 24)


def pair_fading(word_a, word_b):
    fade_a = word_fade(word_a)
    fade_b = word_fade(word_b)
    if fade_ramp(fade_a) < 15 or fade_ramp(fade_b) < 15:
        return True
    return bool(fade_active(fade_a) and fade_active(fade_b))


# IMAGE-SOURCE ARITHMETIC

def enumerate_images():
    images = []
    for i in range(-5, 6):
        rest_i = 5 - abs(i)
        for j in range(-rest_i, rest_i + 1):
            rest_j = rest_i - abs(j)
            for l in range(-rest_j, rest_j + 1):
                images.append((i, j, l))
    return images


IMAGES = enumerate_images()


def isqrt(value):
    return math.isqrt(value)


def reciprocal(delay):
    return (1 << 24) // delay


def arctangent(dx, dy):
    if dx < 0:
        x, y, z = -dx, -dy, 32768
    else:
        x, y, z = dx, dy, 0
    for i in range(14):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
    return ((z + 128) >> 8) % 256


def axis_image(n, size, source, listener):
    if n % 2 == 0:
        image = n * size + source
    else:
        image = (n + 1) * size - source
    offset = wrap(image - listener, 20)
    if n > 0:
        low, high = n >> 1, (n + 1) >> 1
    elif n < 0:
        low, high = (-n + 1) >> 1, (-n) >> 1
    else:
        low, high = 0, 0
    return offset, low, high


def image_path(geometry, k, s):
    offsets = []
    counts = [0] * WALLS
    for axis, n in enumerate(IMAGES[k]):
        offset, low, high = axis_image(n, geometry.room[axis], geometry.source[s][axis], geometry.listener[axis])
        offsets.append(offset)
        counts[2 * axis] = low
        counts[2 * axis + 1] = high
    dx, dy, dz = offsets
    square = dx * dx + dy * dy + dz * dz
    delay = isqrt(16 * square)
    if delay < SILENT_DELAY or delay > MAX_DELAY:
        return SILENT_PATH
    b = 256
    for wall in range(WALLS):
        for _ in range(counts[wall]):
            b = (b * geometry.beta[wall]) >> 8
    gain = min(1023, (b * reciprocal(delay)) >> 8)
    pole = min(127, sum(counts[wall] * geometry.damp[wall] for wall in range(WALLS)))
    pan = arctangent(dx, dy)
    return make_path(delay, gain, pole, pan)


# GEOMETRY

class Geometry:
    def __init__(self, room=(0, 0, 0), listener=(0, 0, 0), source=None, beta=None, damp=None,
                 mix_shift=MIX_SHIFT_RESET):
        self.room = list(room)
        self.listener = list(listener)
        self.source = [list(position) for position in (source or [(0, 0, 0)] * SOURCES)]
        self.beta = list(beta or [0] * WALLS)
        self.damp = list(damp or [0] * WALLS)
        self.mix_shift = mix_shift

    def copy(self):
        return Geometry(self.room, self.listener, self.source, self.beta, self.damp, self.mix_shift)

    def registers(self):
        """Staged register contents as (address, value), in address order."""
        values = [(ADDR_MIX, self.mix_shift)]
        values += [(ADDR_ROOM + 4 * axis, self.room[axis]) for axis in range(3)]
        values += [(ADDR_LISTENER + 4 * axis, self.listener[axis]) for axis in range(3)]
        for s in range(SOURCES):
            values += [(ADDR_SOURCE + 16 * s + 4 * axis, self.source[s][axis]) for axis in range(3)]
        values += [(ADDR_WALL + 4 * wall, self.beta[wall] | (self.damp[wall] << 8)) for wall in range(WALLS)]
        return values

    def __eq__(self, other):
        return self.registers() == other.registers()


def register_field(address):
    """Staged field at a word address as (kind, index, axis), or None when unmapped."""
    if address == ADDR_MIX:
        return ("mix", 0, 0)
    if ADDR_ROOM <= address < ADDR_ROOM + 12:
        return ("room", 0, (address - ADDR_ROOM) >> 2)
    if ADDR_LISTENER <= address < ADDR_LISTENER + 12:
        return ("listener", 0, (address - ADDR_LISTENER) >> 2)
    if ADDR_SOURCE <= address < ADDR_SOURCE + 16 * SOURCES and (address & 0xF) < 12:
        return ("source", (address - ADDR_SOURCE) >> 4, (address & 0xF) >> 2)
    if ADDR_WALL <= address < ADDR_WALL + 4 * WALLS:
        return ("wall", (address - ADDR_WALL) >> 2, 0)
    return None


# ENGINE

class Engine:
    def __init__(self):
        self.write_index = DELAY_SAMPLES - 1
        self.clear()

    def clear(self):
        self.slots = [CLEARED_SLOT] * SLOTS
        self.samples = [0] * DELAY_SAMPLES
        self.queue = []

    def update_window(self):
        """Apply the updates queued before frame_start; return (applied pairs, waiting count)."""
        started = []
        present = len(self.queue)
        for _ in range(present):
            pair, path = self.queue[0]
            word_a = self.slots[2 * pair]
            word_b = self.slots[2 * pair + 1]
            if pair_fading(word_a, word_b):
                break
            self.queue.pop(0)
            if fade_active(word_fade(word_a)):
                reference, other = 2 * pair, 2 * pair + 1
            else:
                reference, other = 2 * pair + 1, 2 * pair
            if path == word_path(self.slots[reference]):
                continue
            self.slots[other] = make_word(path, FADE_NEW, word_state(self.slots[reference]))
            started.append(pair)
        return started, len(self.queue)

    def start_frame(self, sample):
        self.write_index = (self.write_index + 1) % DELAY_SAMPLES
        self.samples[self.write_index] = sample
        return self.update_window()

    def sweep(self):
        """Render every slot; return (fa, pa, fb, pb) per slot in slot order."""
        products = []
        for pair in range(PAIRS):
            words = (self.slots[2 * pair], self.slots[2 * pair + 1])
            fades = resolve_pair(word_fade(words[0]), word_fade(words[1]))
            for half in range(2):
                word = words[half]
                fade = fades[half]
                delay, gain, pole, pan = split_path(word_path(word))
                taps = delay_taps(self.samples, self.write_index, delay)
                xi = interpolate(*taps, delay & 0x7F)
                state = wall_filter(word_state(word), xi, pole)
                yg = apply_gain(state, gain, level(fade))
                products.append(pan_products(yg, pan))
                self.slots[2 * pair + half] = make_word(word_path(word), advance_fade(fade), state)
        return products


# IMAGE-SOURCE UNIT

class ImageSourceUnit:
    def __init__(self):
        self.reset()

    def reset(self):
        self.running = False
        self.geometry = None
        self.next_update = 0
        self.starts_since_pass = None
        self.event_since_pass = False
        self.waived = False

    def fetch_done(self):
        self.event_since_pass = True

    def clearing_done(self):
        self.running = False
        self.event_since_pass = True
        self.waived = True

    def frame_start(self, fetched):
        """Return (pass started, updates of this frame's batch as (source, pair, path))."""
        if self.starts_since_pass is not None:
            self.starts_since_pass += 1
        gap_met = self.waived or self.starts_since_pass is None or self.starts_since_pass >= PASS_GAP_FRAMES
        started = False
        if not self.running and self.event_since_pass and gap_met:
            self.running = True
            self.geometry = fetched.copy()
            self.next_update = 0
            self.starts_since_pass = 0
            self.event_since_pass = False
            self.waived = False
            started = True
        batch = []
        if self.running:
            end = min(PASS_UPDATES, self.next_update + BATCH_IMAGES)
            for index in range(self.next_update, end):
                k, s = divmod(index, SOURCES)
                batch.append((s, k, image_path(self.geometry, k, s)))
            self.next_update = end
            self.running = end < PASS_UPDATES
        return started, batch


# BLOCK

class Block:
    def __init__(self, engines_per_part=2):
        self.engines_per_part = engines_per_part
        self.engines = [Engine() if s % 2 < engines_per_part else None for s in range(SOURCES)]
        self.isu = ImageSourceUnit()
        self.outputs = []
        self.frame_number = 0
        self.pass_starts = []
        self.crossfades = []  # (frame, source, pair)
        self.waits = []       # (frame, source, entries left in the queue)
        self.hazards = []     # (frame, part, slot, shared feeds) for engine 0 and 1 of one slot
        self.saturations = 0
        self.max_queue = 0
        self.apb_reset()
        self.fetched = Geometry()
        self.core_reset()

    # APB side

    def apb_reset(self):
        self.staged = Geometry()
        self.committed = Geometry()
        self.pending = False

    def apb_write(self, address, data):
        """Return pslverr."""
        address &= 0xFFF
        if address & 3:
            return True
        if address in (ADDR_ID, ADDR_STATUS):
            return True
        if address == ADDR_COMMIT:
            if data & 1:
                self.committed = self.staged.copy()
                self.pending = True
            return False
        field = register_field(address)
        if field is None:
            return True
        kind, index, axis = field
        if kind == "mix":
            self.staged.mix_shift = data & 0xF
        elif kind == "room":
            self.staged.room[axis] = data & 0xFFFF
        elif kind == "listener":
            self.staged.listener[axis] = data & 0xFFFF
        elif kind == "source":
            self.staged.source[index][axis] = data & 0xFFFF
        else:
            self.staged.beta[index] = data & 0xFF
            self.staged.damp[index] = (data >> 8) & 0x7F
        return False

    def apb_read(self, address):
        """Return (prdata, pslverr)."""
        address &= 0xFFF
        if address & 3:
            return 0, True
        if address == ADDR_ID:
            return BLOCK_ID, False
        if address == ADDR_STATUS:
            return int(self.pending) | (int(self.isu.running) << 2), False
        if address == ADDR_COMMIT:
            return 0, False
        field = register_field(address)
        if field is None:
            return 0, True
        kind, index, axis = field
        if kind == "mix":
            return self.staged.mix_shift, False
        if kind == "room":
            return self.staged.room[axis], False
        if kind == "listener":
            return self.staged.listener[axis], False
        if kind == "source":
            return self.staged.source[index][axis], False
        return self.staged.beta[index] | (self.staged.damp[index] << 8), False

    def fetch(self):
        if self.pending:
            self.fetched = self.committed.copy()
            self.pending = False
            self.isu.fetch_done()

    # core side

    def clear_memories(self):
        for engine in self.engines:
            if engine is not None:
                engine.clear()
        self.isu.clearing_done()

    def core_reset(self):
        for engine in self.engines:
            if engine is not None:
                engine.write_index = DELAY_SAMPLES - 1
        self.isu.reset()
        self.clear_memories()
        self.fetched = self.committed.copy()
        self.pending = False
        self.isu.fetch_done()

    def mbist(self):
        self.clear_memories()

    def frame(self, samples):
        """Render one frame from (index, data) pairs in order of arrival; return its 16 output words."""
        self.fetch()
        inputs = [0] * SOURCES
        for index, data in samples:
            inputs[index] = data
        stored = [stored_sample(data) for data in inputs]

        started, batch = self.isu.frame_start(self.fetched)
        if started:
            self.pass_starts.append(self.frame_number)

        for s, engine in enumerate(self.engines):
            if engine is None:
                continue
            applied, left = engine.start_frame(stored[s])
            self.crossfades += [(self.frame_number, s, pair) for pair in applied]
            if left:
                self.waits.append((self.frame_number, s, left))

        for s, pair, path in batch:
            engine = self.engines[s]
            if engine is not None:
                engine.queue.append((pair, path))
                self.max_queue = max(self.max_queue, len(engine.queue))

        totals = [0] * FEEDS
        for part in range(PARTS):
            sums = self.accumulate(part, [self.engines[2 * part + e] for e in range(2)])
            for feed in range(FEEDS):
                totals[feed] += sums[feed]

        words = []
        for feed in range(FEEDS):
            out = mix_output(totals[feed], self.fetched.mix_shift)
            if abs(out) >= (1 << 23) - 1:
                self.saturations += 1
            words.append((feed << 24) | (out & 0xFFFFFF))
        self.outputs += words
        self.frame_number += 1
        return words

    def accumulate(self, part, engines):
        sums = [0] * FEEDS
        sweeps = [engine.sweep() if engine is not None else None for engine in engines]
        for slot in range(SLOTS):
            for sweep in sweeps:
                if sweep is None:
                    continue
                fa, pa, fb, pb = sweep[slot]
                sums[fa] = wrap(sums[fa] + pa, 32)
                sums[fb] = wrap(sums[fb] + pb, 32)
            if sweeps[1] is not None:
                self.note_hazard(part, slot, sweeps[0][slot], sweeps[1][slot])
        return sums

    def note_hazard(self, part, slot, first, second):
        hits_first = {first[0]: first[1], first[2]: first[3]}
        hits_second = {second[0]: second[1], second[2]: second[3]}
        shared = [feed for feed in hits_first if feed in hits_second and hits_first[feed] and hits_second[feed]]
        if shared:
            self.hazards.append((self.frame_number, part, slot, len(shared)))
