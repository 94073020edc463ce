PLANES = 16
SIZE = 8
LANES = 2
VOXELS = LANES * PLANES * SIZE * SIZE
BEATS = 512

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1

ERROR_SATURATED = 1 << 3         # ERRORS bit 3


# BIT HELPERS

def to_signed(word, width):
    word &= (1 << width) - 1
    return word - (1 << width) if word >> (width - 1) else word


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


# DESCRIPTOR

FIELDS = (                       # name, lsb, width
    ("u0", 0, 24),
    ("v0", 24, 24),
    ("du", 48, 18),
    ("dv", 66, 18),
    ("w0", 84, 4),
    ("count", 88, 5),
    ("lane", 93, 1),
    ("mode", 94, 1),
    ("value", 96, 32),
)
SIGNED_FIELDS = ("u0", "v0", "du", "dv", "value")

FORWARD = 0
BACKPROJECTION = 1


def pack_descriptor(descriptor):
    word = 0
    for name, lsb, width in FIELDS:
        value = descriptor[name]
        if name in SIGNED_FIELDS:
            assert fits_signed(value, width), (name, value)
        else:
            assert 0 <= value < (1 << width), (name, value)
        word |= to_unsigned(value, width) << lsb
    return word


def unpack_descriptor(word):
    descriptor = {}
    for name, lsb, width in FIELDS:
        field = (word >> lsb) & ((1 << width) - 1)
        descriptor[name] = to_signed(field, width) if name in SIGNED_FIELDS else field
    return descriptor


def tag_of(descriptor):
    return descriptor["value"] & 0xFF


# STEPPER

def steps(descriptor):
    """Positions (u, v, w) of the steps that stay inside the lane's 16 planes."""
    u0 = to_signed(descriptor["u0"], 24)
    v0 = to_signed(descriptor["v0"], 24)
    du = to_signed(descriptor["du"], 18)
    dv = to_signed(descriptor["dv"], 18)
    w0 = descriptor["w0"]
    count = min(descriptor["count"], PLANES - w0)
    for k in range(count):
        yield to_signed(u0 + k * du, 32), to_signed(v0 + k * dv, 32), w0 + k


# WEIGHTS

def weights(u, v):
    """The four bilinear weights as (x, y, weight), in the order w00, w10, w01, w11."""
    fu = (u >> 4) & 0xFFF
    fv = (v >> 4) & 0xFFF
    gu = 4096 - fu
    gv = 4096 - fv
    x = u >> 16
    y = v >> 16
    return [
        (x, y, (gu * gv) >> 12),
        (x + 1, y, (fu * gv) >> 12),
        (x, y + 1, (gu * fv) >> 12),
        (x + 1, y + 1, (fu * fv) >> 12),
    ]


def footprint(u, v):
    return [(x, y, weight) for x, y, weight in weights(u, v)
            if 0 <= x < SIZE and 0 <= y < SIZE]


# BRICK

def voxel_index(lane, w, v, u):
    return ((lane * PLANES + w) * SIZE + v) * SIZE + u


def empty_brick(fill=0):
    return [fill] * VOXELS


# FORWARD PROJECTION

def forward_sum(brick, descriptor):
    lane = descriptor["lane"]
    total = 0
    for u, v, w in steps(descriptor):
        for x, y, weight in footprint(u, v):
            total += weight * brick[voxel_index(lane, w, y, x)]
    assert fits_signed(total, 56)
    return total


def sum_word(descriptor, total):
    return (tag_of(descriptor) << 56) | to_unsigned(total, 56)


def forward_word(brick, descriptor):
    return sum_word(descriptor, forward_sum(brick, descriptor))


# BACKPROJECTION

def rounded_product(value, weight):
    return (value * weight + 2048) >> 12


def saturate(value):
    return max(INT32_MIN, min(INT32_MAX, value))


def backproject(brick, descriptor):
    """Apply one backprojection descriptor. Returns True if an update was clamped."""
    # Saturation makes the result depend on the order of the updates to one
    # voxel. The model applies them step by step in the order the descriptors
    # are given, which is not the engine's interleaved issue order, so the
    # testbench keeps voxels that receive updates of both signs away from the
    # limits.
    lane = descriptor["lane"]
    value = to_signed(descriptor["value"], 32)
    clamped = False
    for u, v, w in steps(descriptor):
        for x, y, weight in footprint(u, v):
            index = voxel_index(lane, w, y, x)
            total = brick[index] + rounded_product(value, weight)
            brick[index] = saturate(total)
            clamped |= brick[index] != total
    return clamped


def update_totals(descriptors):
    """Sums of the positive and of the negative backprojection updates of every voxel touched."""
    rises = {}
    falls = {}
    for descriptor in descriptors:
        if descriptor["mode"] != BACKPROJECTION:
            continue
        lane = descriptor["lane"]
        value = to_signed(descriptor["value"], 32)
        for u, v, w in steps(descriptor):
            for x, y, weight in footprint(u, v):
                index = voxel_index(lane, w, y, x)
                update = rounded_product(value, weight)
                if update > 0:
                    rises[index] = rises.get(index, 0) + update
                elif update < 0:
                    falls[index] = falls.get(index, 0) + update
    return rises, falls


def order_hazards(brick, descriptors):
    """Voxels whose backprojected value can depend on the order of their updates."""
    # updates of one sign saturate alike in any order
    rises, falls = update_totals(descriptors)
    return [index for index in sorted(set(rises) & set(falls))
            if brick[index] + rises[index] > INT32_MAX or brick[index] + falls[index] < INT32_MIN]


def run(brick, descriptors):
    """Apply a descriptor stream. Returns the forward sum words in stream order."""
    return run_with_errors(brick, descriptors)[0]


def run_with_errors(brick, descriptors, errors=0):
    """As run, and also returns ERRORS after the stream, starting from errors."""
    words = []
    for descriptor in descriptors:
        if descriptor["mode"] == BACKPROJECTION:
            if backproject(brick, descriptor):
                errors |= ERROR_SATURATED
        else:
            words.append(forward_word(brick, descriptor))
    return words, errors


# ERRORS

def write_errors(errors, data):
    """ERRORS after a register write of data: each 1 in bits 0 to 3 clears its bit."""
    return errors & ~(data & 0xF)


# BANKS

def bank_of(u, v, lane=0):
    return 4 * lane + 2 * (v & 1) + (u & 1)


def word_address(u, v, w):
    return ((w >> 1) * 4 + (v >> 1)) * 4 + (u >> 1)


def brick_to_banks(brick):
    banks = [[0] * 128 for _ in range(8)]
    for lane in range(LANES):
        for w in range(PLANES):
            for v in range(SIZE):
                for u in range(SIZE):
                    half = to_unsigned(brick[voxel_index(lane, w, v, u)], 32) << (32 * (w & 1))
                    banks[bank_of(u, v, lane)][word_address(u, v, w)] |= half
    return banks


def banks_to_brick(banks):
    brick = empty_brick()
    for lane in range(LANES):
        for w in range(PLANES):
            for v in range(SIZE):
                for u in range(SIZE):
                    word = banks[bank_of(u, v, lane)][word_address(u, v, w)]
                    brick[voxel_index(lane, w, v, u)] = to_signed(word >> (32 * (w & 1)), 32)
    return brick


# BRICK BEATS

def beat_index(lane, pair, v, upair):
    return ((lane * 8 + pair) * 8 + v) * 4 + upair


def banks_to_beats(banks):
    beats = [0] * BEATS
    for lane in range(LANES):
        for pair in range(PLANES // 2):
            for v in range(SIZE):
                for upair in range(SIZE // 2):
                    address = word_address(2 * upair, v, 2 * pair)
                    even = banks[bank_of(2 * upair, v, lane)][address]
                    odd = banks[bank_of(2 * upair + 1, v, lane)][address]
                    beats[beat_index(lane, pair, v, upair)] = (odd << 64) | even
    return beats


def beats_to_banks(beats):
    assert len(beats) == BEATS
    banks = [[0] * 128 for _ in range(8)]
    for lane in range(LANES):
        for pair in range(PLANES // 2):
            for v in range(SIZE):
                for upair in range(SIZE // 2):
                    beat = beats[beat_index(lane, pair, v, upair)]
                    address = word_address(2 * upair, v, 2 * pair)
                    banks[bank_of(2 * upair, v, lane)][address] = beat & ((1 << 64) - 1)
                    banks[bank_of(2 * upair + 1, v, lane)][address] = beat >> 64
    return banks


def brick_to_beats(brick):
    return banks_to_beats(brick_to_banks(brick))


def beats_to_brick(beats):
    return banks_to_brick(beats_to_banks(beats))
