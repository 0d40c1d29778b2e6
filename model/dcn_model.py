import bisect

SLICES = 4
SLICE_CHANNELS = 8
CHANNELS = SLICES * SLICE_CHANNELS
WINDOW_ROWS = 8
WINDOW_SLOTS = 128
CACHE_ENTRIES = 16
TAPS = 9
MAC_WIDTH = 19
SLICE_SUM_WIDTH = 21
MODULATED_WIDTH = 21
TAP_SUM_WIDTH = 25
PSUM_WIDTH = 32

REGISTER_CTRL = 0x000
REGISTER_STATUS = 0x004
REGISTER_SHAPE = 0x008
REGISTER_REQUANT = 0x00C
REGISTER_BIAS = (0x010, 0x014, 0x018, 0x01C)

SHAPE_RESET = 0x00000100
SHAPE_MASK = 0x0FFF077F
REQUANT_MASK = 0xFF1FFFFF

# a pixel may touch columns up to this far away; the gates add one column for the
# zero-weight right neighbour
REACH = 8
GATE_MARGIN = 9
DESCRIPTOR_SPACING = 9
READ_AGE = 16
WRITE_DELAY = 3
FIRST_READ_DELAY = 9


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def saturate(value, bits=PSUM_WIDTH):
    return clamp(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def check_width(value, bits, name):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError("%s = %d does not fit %d bits" % (name, value, bits))
    return value


def unpack_channels(beat):
    return [signed(beat >> (8 * channel), 8) for channel in range(CHANNELS)]


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


# configuration

class Config:
    def __init__(self, shape=SHAPE_RESET, requant=0, biases=(0, 0, 0, 0)):
        self.shape = shape & SHAPE_MASK
        self.requant = requant & REQUANT_MASK
        self.width = (shape & 0x7F) + 1
        self.passes = (shape >> 8) & 0x7
        self.rows = ((shape >> 16) & 0xFFF) + 1
        self.scale = requant & 0xFFFF
        self.shift = (requant >> 16) & 0x1F
        self.zero_point = signed(requant >> 24, 8)
        self.biases = [signed(bias, 32) for bias in biases]
        if self.passes == 0:
            raise ValueError("PASSES must be 1..7")

    def weight_beats(self):
        return 36 * self.passes

    def window_beats(self):
        return self.rows * self.passes * 8 * self.width

    def descriptors(self):
        return self.rows * self.passes * self.width

    def results(self):
        return self.rows * self.width


def make_shape(width, passes, rows):
    return ((rows - 1) << 16) | (passes << 8) | (width - 1)


def make_requant(scale, shift, zero_point):
    return ((zero_point & 0xFF) << 24) | ((shift & 0x1F) << 16) | (scale & 0xFFFF)


class Registers:
    """AHB-Lite register file as seen by the fabric, with the static error cases."""

    def __init__(self):
        self.joint_clear()

    def joint_clear(self):
        self.shape = SHAPE_RESET
        self.requant = 0
        self.biases = [0, 0, 0, 0]
        self.held = None
        self.command_pending = False
        self.clear_pending = False
        self.group_active = False
        self.load_active = False

    def write(self, address, value, size=2):
        value &= 0xFFFFFFFF
        if size != 2 or address & 3:
            return False

        if address == REGISTER_CTRL:
            command = value & 0x3
            if command == 0:
                return True
            if self.command_pending or self.clear_pending:
                return False
            self.held = {
                "commit": bool(command & 1),
                "load": bool(command & 2),
                "config": self.config() if command & 1 else None,
            }
            self.command_pending = True
            return True

        if address == REGISTER_SHAPE:
            if (value >> 8) & 0x7 == 0:
                return False
            self.shape = value & SHAPE_MASK
            return True

        if address == REGISTER_REQUANT:
            self.requant = value & REQUANT_MASK
            return True

        if address in REGISTER_BIAS:
            self.biases[REGISTER_BIAS.index(address)] = value
            return True

        return False

    def read(self, address, size=2):
        if size != 2 or address & 3:
            return False, 0
        if address == REGISTER_CTRL:
            return True, 0
        if address == REGISTER_STATUS:
            status = (int(self.command_pending) | (int(self.clear_pending) << 1)
                      | (int(self.group_active) << 2) | (int(self.load_active) << 3))
            return True, status
        if address == REGISTER_SHAPE:
            return True, self.shape
        if address == REGISTER_REQUANT:
            return True, self.requant
        if address in REGISTER_BIAS:
            return True, self.biases[REGISTER_BIAS.index(address)]
        return False, 0

    def acknowledge(self):
        held = self.held
        self.held = None
        self.command_pending = False
        return held

    def config(self):
        return Config(self.shape, self.requant, self.biases)


# quantize and tags

def decode_descriptor(beat):
    taps = []
    for tap in range(TAPS):
        field = beat >> (28 * tap)
        taps.append((signed(field, 10), signed(field >> 10, 10), (field >> 20) & 0xFF))
    return taps


def encode_descriptor(taps):
    beat = 0
    for tap, (dy, dx, m) in enumerate(taps):
        field = (dy & 0x3FF) | ((dx & 0x3FF) << 10) | ((m & 0xFF) << 20)
        beat |= field << (28 * tap)
    return beat


def quantize(tap, dy, dx, x, width):
    ky, kx = divmod(tap, 3)
    row_position = clamp(4 * (ky + 2) + dy, 0, 4 * (WINDOW_ROWS - 1))
    low = max(0, 4 * (x - REACH))
    high = min(4 * (width - 1), 4 * (x + REACH))
    column_position = clamp(4 * (x + kx - 1) + dx, low, high)
    return row_position >> 2, column_position >> 2, row_position & 3, column_position & 3


def make_tag(row, column, frac_row, frac_column):
    return (row << 11) | (column << 4) | (frac_row << 2) | frac_column


class TagCache:
    def __init__(self, entries=CACHE_ENTRIES):
        self.entries = entries
        self.hits = 0
        self.misses = 0
        self.clear()

    def clear(self):
        self.valid = [False] * self.entries
        self.tags = [0] * self.entries
        self.pointer = 0

    def lookup(self, tag):
        # search from the allocation pointer, which is the oldest entry, so the
        # first match found is the oldest one
        for age in range(self.entries):
            index = (self.pointer + age) % self.entries
            if self.valid[index] and self.tags[index] == tag:
                self.hits += 1
                return True, index

        index = self.pointer
        self.valid[index] = True
        self.tags[index] = tag
        self.pointer = (index + 1) % self.entries
        self.misses += 1
        return False, index


# interpolation and arithmetic

def bilinear_weights(frac_row, frac_column):
    return ((4 - frac_row) * (4 - frac_column), (4 - frac_row) * frac_column,
            frac_row * (4 - frac_column), frac_row * frac_column)


def interpolate(p00, p01, p10, p11, frac_row, frac_column):
    w00, w01, w10, w11 = bilinear_weights(frac_row, frac_column)
    return (w00 * p00 + w01 * p01 + w10 * p10 + w11 * p11 + 8) >> 4


def modulate(slice_sum, m):
    return (slice_sum * m + 128) >> 8


def requantize(total, scale, shift, zero_point):
    product = total * scale
    rounding = 0 if shift == 0 else 1 << (shift - 1)
    return clamp(((product + rounding) >> shift) + zero_point, -128, 127)


def weight_byte(word, output, channel):
    return signed(word >> (8 * (8 * output + channel)), 8)


def pack_weight_word(weights):
    """weights[output][channel] -> 256-bit word of one slice"""
    word = 0
    for output, row in enumerate(weights):
        for channel, value in enumerate(row):
            word |= (value & 0xFF) << (8 * (8 * output + channel))
    return word


def weight_words_to_beats(words):
    """words[slice][address] -> weight beats in stream order"""
    beats = []
    for address in range(len(words[0])):
        for quarter in range(4):
            beat = 0
            for slice_index in range(SLICES):
                lane = (words[slice_index][address] >> (64 * quarter)) & ((1 << 64) - 1)
                beat |= lane << (64 * slice_index)
            beats.append(beat)
    return beats


# engine

class DcnEngine:
    def __init__(self, config, out_channels=4):
        if out_channels not in (3, 4):
            raise ValueError("out_channels must be 3 or 4")
        self.config = config
        self.out_channels = out_channels
        self.cache = TagCache()
        self.shared_taps = 0
        self.saturations = 0
        self.window = [[[0] * CHANNELS for _ in range(WINDOW_SLOTS)] for _ in range(WINDOW_ROWS)]
        self.store = [[0] * CHANNELS for _ in range(CACHE_ENTRIES)]
        self.weights = [[0] * 64 for _ in range(SLICES)]

    def load_weights(self, beats):
        for beat_index, beat in enumerate(beats):
            address, quarter = divmod(beat_index, 4)
            for slice_index in range(SLICES):
                lane = (beat >> (64 * slice_index)) & ((1 << 64) - 1)
                mask = ((1 << 64) - 1) << (64 * quarter)
                word = self.weights[slice_index][address] & ~mask
                self.weights[slice_index][address] = word | (lane << (64 * quarter))

    def write_column(self, column, beats):
        slot = column % WINDOW_SLOTS
        for row, beat in enumerate(beats):
            self.window[row][slot] = unpack_channels(beat)

    def sample(self, row, slot, frac_row, frac_column):
        next_row = (row + 1) % WINDOW_ROWS
        next_slot = (slot + 1) % WINDOW_SLOTS
        p00 = self.window[row][slot]
        p01 = self.window[row][next_slot]
        p10 = self.window[next_row][slot]
        p11 = self.window[next_row][next_slot]
        return [interpolate(p00[c], p01[c], p10[c], p11[c], frac_row, frac_column)
                for c in range(CHANNELS)]

    def tap_sum(self, vector, address, m):
        modulated = []
        for output in range(self.out_channels):
            slice_sum = 0
            for slice_index in range(SLICES):
                word = self.weights[slice_index][address]
                mac = 0
                for channel in range(SLICE_CHANNELS):
                    mac += vector[8 * slice_index + channel] * weight_byte(word, output, channel)
                slice_sum += check_width(mac, MAC_WIDTH, "mac")
            check_width(slice_sum, SLICE_SUM_WIDTH, "slice sum")
            modulated.append(check_width(modulate(slice_sum, m), MODULATED_WIDTH, "modulated"))
        return modulated

    def pixel(self, descriptor, x, pass_index, base):
        width = self.config.width
        taps = []
        for tap, (dy, dx, m) in enumerate(decode_descriptor(descriptor)):
            row, column, frac_row, frac_column = quantize(tap, dy, dx, x, width)
            taps.append((make_tag(row, column, frac_row, frac_column), tap, row, column,
                         frac_row, frac_column, m))

        # equal tags keep descriptor order here, any order gives the same sums
        taps.sort(key=lambda record: record[0])

        if x == 0:
            self.cache.clear()

        accumulated = [0] * self.out_channels
        previous_tag = None
        entry = 0
        hit = False
        for tag, tap, row, column, frac_row, frac_column, m in taps:
            if tag != previous_tag:
                hit, entry = self.cache.lookup(tag)
            else:
                hit = True
                self.shared_taps += 1
            previous_tag = tag

            slot = (base + column) % WINDOW_SLOTS
            sampled = self.sample(row, slot, frac_row, frac_column)
            if hit:
                vector = self.store[entry]
                if vector != sampled:
                    raise AssertionError("vector store entry %d does not hold tag %#x" % (entry, tag))
            else:
                vector = sampled
                self.store[entry] = sampled

            modulated = self.tap_sum(vector, 9 * pass_index + tap, m)
            for output in range(self.out_channels):
                accumulated[output] += modulated[output]

        for value in accumulated:
            check_width(value, TAP_SUM_WIDTH, "tap sum")
        return accumulated

    def pass_add(self, accumulated, previous):
        totals = []
        for output in range(self.out_channels):
            exact = accumulated[output] + previous[output]
            total = saturate(exact)
            if total != exact:
                self.saturations += 1
            totals.append(total)
        return totals

    def result_word(self, totals):
        config = self.config
        word = 0
        for output, total in enumerate(totals):
            value = requantize(total, config.scale, config.shift, config.zero_point)
            word |= (value & 0xFF) << (8 * output)
        return word

    def run_group(self, feature_beats, descriptor_beats):
        config = self.config
        width = config.width
        feature_beats = list(feature_beats)
        descriptor_beats = list(descriptor_beats)
        if len(feature_beats) != config.weight_beats() + config.window_beats():
            raise ValueError("expected %d feature beats, got %d"
                             % (config.weight_beats() + config.window_beats(), len(feature_beats)))
        if len(descriptor_beats) != config.descriptors():
            raise ValueError("expected %d descriptors, got %d"
                             % (config.descriptors(), len(descriptor_beats)))

        self.load_weights(feature_beats[:config.weight_beats()])
        window_beats = feature_beats[config.weight_beats():]

        results = []
        column = 0
        pixel_index = 0
        for tile in range(config.rows):
            partial = [[0] * self.out_channels for _ in range(width)]
            for pass_index in range(config.passes):
                base = column % WINDOW_SLOTS
                for _ in range(width):
                    self.write_column(column, window_beats[8 * column:8 * column + 8])
                    column += 1

                first_pass = pass_index == 0
                last_pass = pass_index == config.passes - 1
                for x in range(width):
                    accumulated = self.pixel(descriptor_beats[pixel_index], x, pass_index, base)
                    pixel_index += 1
                    previous = config.biases[:self.out_channels] if first_pass else partial[x]
                    totals = self.pass_add(accumulated, previous)
                    if last_pass:
                        results.append(self.result_word(totals))
                    else:
                        partial[x] = totals
        return results


def run_group(config, feature_beats, descriptor_beats, out_channels=4):
    engine = DcnEngine(config, out_channels)
    return engine.run_group(feature_beats, descriptor_beats), engine


# window flow control

class WindowFlow:
    """Acceptance gates of the feature and descriptor streams in the RUN state.

    Edges are counted from the first RUN cycle. Both gates look only at
    acceptances of earlier edges, as registered readys do.
    """

    def __init__(self, width, passes, rows, read_age=READ_AGE, margin=GATE_MARGIN,
                 spacing=DESCRIPTOR_SPACING):
        self.width = width
        self.total_columns = rows * passes * width
        self.read_age = read_age
        self.margin = margin
        self.spacing = spacing
        self.beat_edges = []
        self.pixel_edges = []

    def written_columns(self):
        return len(self.beat_edges) // 8

    def read_done(self, edge):
        return bisect.bisect_right(self.pixel_edges, edge - self.read_age)

    def last_needed(self, column):
        # last pixel (global index) that may read a column, or that must see it written
        pass_number, local = divmod(column, self.width)
        return pass_number * self.width + min(local + self.margin, self.width - 1)

    def beat_allowed(self, edge):
        if len(self.beat_edges) >= 8 * self.total_columns:
            return False
        column = len(self.beat_edges) // 8
        if column < WINDOW_SLOTS:
            return True
        return self.read_done(edge) > self.last_needed(column - WINDOW_SLOTS)

    def descriptor_allowed(self, edge):
        pixel = len(self.pixel_edges)
        if pixel >= self.total_columns:
            return False
        if self.pixel_edges and edge - self.pixel_edges[-1] < self.spacing:
            return False
        return self.written_columns() > self.last_needed(pixel)

    def step(self, edge, feature_valid, descriptor_valid):
        take_beat = feature_valid and self.beat_allowed(edge)
        take_descriptor = descriptor_valid and self.descriptor_allowed(edge)
        if take_beat:
            self.beat_edges.append(edge)
        if take_descriptor:
            self.pixel_edges.append(edge)
        return take_beat, take_descriptor

    def done(self):
        return len(self.pixel_edges) == self.total_columns

    def run(self, feature_valid, descriptor_valid, limit=1000000):
        edge = 0
        while not self.done():
            if edge >= limit:
                raise RuntimeError("window flow stalled at edge %d" % edge)
            self.step(edge, feature_valid(edge), descriptor_valid(edge))
            edge += 1
        return edge

    def check(self):
        """Replay the window writes and tap reads against each other.

        Returns (faults, zero_weight_collisions). A fault is a read with a
        nonzero weight of a column that is not yet written or already
        overwritten. A zero-weight collision is a read of the right neighbour
        beyond the reach in the edge at which that slot's row is written.
        """
        width = self.width
        write_edges = {}
        writes_at = {}
        for beat, accepted in enumerate(self.beat_edges):
            column, row = divmod(beat, 8)
            edge = accepted + WRITE_DELAY
            write_edges[(column, row)] = edge
            writes_at.setdefault(edge, set()).add((column % WINDOW_SLOTS, row))

        faults = []
        collisions = 0
        for pixel, accepted in enumerate(self.pixel_edges):
            pass_number, x = divmod(pixel, width)
            first_read = accepted + FIRST_READ_DELAY
            last_read = first_read + TAPS - 1

            # columns with a nonzero weight, and the one beyond them that the 2x2 read touches
            low = max(0, x - REACH)
            high = min(width - 1, x + REACH)
            for local in range(low, high + 2):
                column = pass_number * width + local
                zero_weight = local == high + 1
                if zero_weight and local > width - 1:
                    slot = (pass_number * width + local) % WINDOW_SLOTS
                    for edge in range(first_read, last_read + 1):
                        for row in range(WINDOW_ROWS):
                            if (slot, row) in writes_at.get(edge, ()):
                                collisions += 1
                    continue

                for row in range(WINDOW_ROWS):
                    written = write_edges.get((column, row))
                    if written is None or written >= first_read:
                        faults.append(("unwritten", pixel, column, row))
                    successor = write_edges.get((column + WINDOW_SLOTS, row))
                    if successor is not None and successor <= last_read:
                        faults.append(("overwritten", pixel, column, row))
        return faults, collisions
