import math

MASK32 = 0xFFFFFFFF
TILE_SIDE = 44
TILE_PIXELS = TILE_SIDE * TILE_SIDE
TILE_BEATS = TILE_PIXELS // 8
HALO = 18
CHUNK_GROUPS = 14
PIXELS = 64
TAPS = 9
CENTRE_TAP = 4
BANKS = 16
ROW_PITCH = 46
SLOT_WORDS = 128

TILE_KEY = 0x54494C45
WEIGHT_KEY = 0x57474854


# pseudo-random stimulus shared with the testbench

def mix(value):
    """Bijective 32-bit hash (lowbias32); the testbench computes the same function."""
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def shape(word, pattern):
    """Pattern 1 pushes every byte to -128 or 127, for the extreme products."""
    if pattern == 0:
        return word
    shaped = 0
    for lane in range(4):
        byte = (word >> (8 * lane)) & 0xFF
        shaped |= (0x80 if byte & 0x80 else 0x7F) << (8 * lane)
    return shaped


def tile_key(seed, image, tile, pass_index, group):
    key = mix(seed ^ TILE_KEY)
    key = mix(key ^ image)
    key = mix(key ^ tile)
    return mix(key ^ ((pass_index << 8) | group))


def weight_key(seed, image, tile, pass_index, branch, group):
    key = mix(seed ^ WEIGHT_KEY)
    key = mix(key ^ image)
    key = mix(key ^ tile)
    key = mix(key ^ pass_index)
    return mix(key ^ ((branch << 8) | group))


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def lanes(word):
    return [signed8(word >> (8 * lane)) for lane in range(4)]


# job settings

class Job:
    def __init__(self, groups, passes=1, tiles=1, images=1, rates=(1, 6, 12, 18), modes=0,
                 pool_recip=None, seed=1, pattern=0, columns=8):
        self.groups = groups
        self.passes = passes
        self.tiles = tiles
        self.images = images
        self.rates = list(rates)
        self.modes = modes
        if pool_recip is None:
            pool_recip = round((1 << 24) / (64 * tiles))
        self.pool_recip = pool_recip & 0xFFFFFF
        self.seed = seed & MASK32
        self.pattern = pattern
        self.columns = columns

    def mode_1x1(self, branch):
        return (self.modes >> branch) & 1

    def rates_register(self):
        register = 0
        for branch, rate in enumerate(self.rates):
            register |= (rate & 0x1F) << (8 * branch)
        return register

    def valid(self):
        if not 1 <= self.groups <= 128:
            return False
        if self.passes < 1 or self.tiles < 1 or self.images < 1:
            return False
        return all(1 <= rate <= 18 for rate in self.rates)


def chunk_sizes(groups):
    chunks = math.ceil(groups / CHUNK_GROUPS)
    base = groups // chunks
    extra = groups % chunks
    return [base + 1 if chunk < extra else base for chunk in range(chunks)]


# tile stream

def tile_pixels(job, image, tile, pass_index, group):
    key = tile_key(job.seed, image, tile, pass_index, group)
    return [shape(mix(key ^ n), job.pattern) for n in range(TILE_PIXELS)]


def tile_beats(pixels):
    beats = []
    for beat in range(TILE_BEATS):
        data = 0
        for k in range(8):
            data |= pixels[8 * beat + k] << (32 * k)
        beats.append((data, 1 if beat == TILE_BEATS - 1 else 0))
    return beats


def bank_and_word(row, col, slot=0):
    padded = ROW_PITCH * row + col
    return padded % BANKS, SLOT_WORDS * slot + padded // BANKS


# weight stream

def weight_word(job, image, tile, pass_index, branch, group, tap):
    key = weight_key(job.seed, image, tile, pass_index, branch, group)
    word = 0
    for column in range(8):
        word |= shape(mix(key ^ ((tap << 4) | column)), job.pattern) << (32 * column)
    return word


def weight_taps(job, branch):
    return [CENTRE_TAP] if job.mode_1x1(branch) else list(range(TAPS))


def header_word(fields):
    word = 0
    for column, (scale, shift, relu) in enumerate(fields):
        word |= ((scale & 0xFFFF) | ((shift & 0x3F) << 16) | ((relu & 1) << 24)) << (32 * column)
    return word


def header_fields(word):
    fields = []
    for column in range(8):
        bits = (word >> (32 * column)) & MASK32
        fields.append((bits & 0xFFFF, (bits >> 16) & 0x3F, (bits >> 24) & 1))
    return fields


def weight_stream(job, image, tile, pass_index, headers):
    """Beats (data, dest, last) of one pass: chunk by chunk, branches 0 to 3 within a chunk."""
    beats = []
    sizes = chunk_sizes(job.groups)
    first_group = 0
    for chunk, size in enumerate(sizes):
        for branch in range(4):
            segment = []
            if chunk == len(sizes) - 1:
                segment.append(headers[branch])
            for group in range(first_group, first_group + size):
                for tap in weight_taps(job, branch):
                    segment.append(weight_word(job, image, tile, pass_index, branch, group, tap))
            for index, data in enumerate(segment):
                beats.append((data, branch, 1 if index == len(segment) - 1 else 0))
        first_group += size
    return beats


# branch datapath

def tap_offsets(job, branch):
    rate = job.rates[branch]
    offsets = []
    for tap in weight_taps(job, branch):
        dy = tap // 3 - 1
        dx = tap % 3 - 1
        offsets.append((tap, rate * dy, rate * dx))
    return offsets


def accumulate(job, image, tile, pass_index, branch, group_pixels):
    """32-bit wrapping sums of COLUMNS columns for the 64 pixels of one pass."""
    sums = [[0] * job.columns for _ in range(PIXELS)]
    offsets = tap_offsets(job, branch)
    for group, pixels in enumerate(group_pixels):
        for tap, row_offset, col_offset in offsets:
            word = weight_word(job, image, tile, pass_index, branch, group, tap)
            weights = [lanes(word >> (32 * column)) for column in range(job.columns)]
            for pixel in range(PIXELS):
                y, x = divmod(pixel, 8)
                row = HALO + y + row_offset
                col = HALO + x + col_offset
                data = lanes(pixels[TILE_SIDE * row + col])
                total = sums[pixel]
                for column in range(job.columns):
                    w = weights[column]
                    total[column] += data[0] * w[0] + data[1] * w[1] + data[2] * w[2] + data[3] * w[3]
    return [[signed32(value) for value in row] for row in sums]


def requantize(acc, scale, shift, relu):
    product = acc * scale
    rounding = (1 << (shift - 1)) if shift > 0 else 0
    rounded = (product + rounding) >> shift
    if relu and rounded < 0:
        rounded = 0
    return min(max(rounded, -127), 127)


def choose_header(sums, columns, rng):
    """Scale and shift that spread each column's results over the INT8 range, with some saturation.

    About one column in twenty takes any shift from 0 to 63 instead, so that fully saturated and
    all-zero columns (every shift of 48 or more) occur too.
    """
    fields = []
    for column in range(8):
        scale = rng.randrange(1, 65536)
        jitter = rng.choice((-1, 0, 0, 1))
        relu = 1 if rng.random() < 0.3 else 0
        spare_shift = rng.randrange(64)
        wild = rng.random() < 0.05
        if column >= columns or wild:
            fields.append((scale, spare_shift, relu))
            continue
        peak = max(abs(row[column]) for row in sums) or 1
        shift = max(0, min(48, (peak * scale).bit_length() - 7 + jitter))
        fields.append((scale, shift, relu))
    return fields


# pooling

def pool_means(job, sums):
    means = []
    for value in sums:
        value = signed32(value)
        means.append(min(max((value * job.pool_recip + (1 << 23)) >> 24, -127), 127))
    return means


# results stream

def result_beats(job, outputs):
    """128 beats of one pass from the INT8 outputs[branch][pixel][column]."""
    beats = []
    for pixel in range(PIXELS):
        for pair in ((0, 1), (2, 3)):
            data = 0
            for half, branch in enumerate(pair):
                for column in range(job.columns):
                    data |= (outputs[branch][pixel][column] & 0xFF) << (64 * half + 8 * column)
            beats.append((data, 1 if pixel == PIXELS - 1 and pair[0] == 2 else 0, 0))
    return beats


def pool_beats(job, means):
    channels = 4 * job.groups
    count = math.ceil(channels / 16)
    beats = []
    for beat in range(count):
        data = 0
        for i in range(16):
            channel = 16 * beat + i
            if channel < channels:
                data |= (means[channel] & 0xFF) << (8 * i)
        beats.append((data, 1 if beat == count - 1 else 0, 1))
    return beats


def run_job(job, rng, choose=choose_header):
    """Headers in stream order (image, tile, pass, branch) and every results beat of the job."""
    headers = []
    beats = []
    if not job.valid():
        return headers, beats
    for image in range(job.images):
        pool_sums = [0] * (4 * job.groups)
        for tile in range(job.tiles):
            for pass_index in range(job.passes):
                group_pixels = [tile_pixels(job, image, tile, pass_index, group)
                                for group in range(job.groups)]
                if pass_index == 0:
                    for group, pixels in enumerate(group_pixels):
                        for y in range(8):
                            for x in range(8):
                                data = lanes(pixels[TILE_SIDE * (HALO + y) + HALO + x])
                                for lane in range(4):
                                    channel = 4 * group + lane
                                    pool_sums[channel] = signed32(pool_sums[channel] + data[lane])
                outputs = []
                for branch in range(4):
                    sums = accumulate(job, image, tile, pass_index, branch, group_pixels)
                    fields = choose(sums, job.columns, rng)
                    headers.append(header_word(fields))
                    outputs.append([[requantize(sums[pixel][column], *fields[column])
                                     for column in range(job.columns)] for pixel in range(PIXELS)])
                beats.extend(result_beats(job, outputs))
        beats.extend(pool_beats(job, pool_means(job, pool_sums)))
    return headers, beats


def job_stimulus(job, headers):
    """Every tile beat and weight beat of the job, in stream order (for small jobs and checks)."""
    tile = []
    weight = []
    index = 0
    for image in range(job.images):
        for tile_index in range(job.tiles):
            for pass_index in range(job.passes):
                for group in range(job.groups):
                    tile.extend(tile_beats(tile_pixels(job, image, tile_index, pass_index, group)))
                weight.extend(weight_stream(job, image, tile_index, pass_index,
                                            headers[index:index + 4]))
                index += 4
    return tile, weight


# bank arbiter, one group with the branches starting in step

def tap_requests(rate, mode_1x1):
    requests = []
    if mode_1x1:
        for pixel in range(PIXELS):
            y, x = divmod(pixel, 8)
            requests.append(bank_and_word(HALO + y, HALO + x))
        return requests
    for pair in range(PIXELS // 2):
        for tap in range(TAPS):
            dy = tap // 3 - 1
            dx = tap % 3 - 1
            for half in range(2):
                y, x = divmod(2 * pair + half, 8)
                requests.append(bank_and_word(HALO + y + rate * dy, HALO + x + rate * dx))
    return requests


def arbiter_cycles(rates, modes):
    """Cycles to issue one group's taps, and cycles in which at least one request lost."""
    requests = [tap_requests(rates[branch], (modes >> branch) & 1) for branch in range(4)]
    issued = [0] * 4
    next_cycle = [0] * 4
    pointer = 0
    cycle = 0
    conflicts = 0
    while any(issued[branch] < len(requests[branch]) for branch in range(4)):
        asking = {}
        for branch in range(4):
            if issued[branch] < len(requests[branch]) and next_cycle[branch] <= cycle:
                asking[branch] = requests[branch][issued[branch]]
        by_bank = {}
        for branch, (bank, word) in asking.items():
            by_bank.setdefault(bank, []).append(branch)
        lost = False
        for bank, branches in by_bank.items():
            winner = min(branches, key=lambda branch: (branch - pointer) % 4)
            word = asking[winner][1]
            for branch in branches:
                if asking[branch][1] == word:
                    issued[branch] += 1
                    if (modes >> branch) & 1:
                        next_cycle[branch] = cycle + 2
                else:
                    lost = True
        if lost:
            conflicts += 1
            pointer = (pointer + 1) % 4
        cycle += 1
    return cycle, conflicts


CONFLICT_TABLE = [
    ((1, 6, 12, 18), 0b0000, 576, 0),
    ((1, 2, 3, 4), 0b0000, 576, 0),
    ((3, 6, 9, 12), 0b0000, 576, 0),
    ((4, 8, 12, 16), 0b0000, 577, 1),
    ((1, 6, 12, 18), 0b0001, 589, 46),
]


def main():
    print("rates            modes  cycles  conflict stalls")
    failed = False
    for rates, modes, cycles, conflicts in CONFLICT_TABLE:
        seen = arbiter_cycles(rates, modes)
        mark = "" if seen == (cycles, conflicts) else "  differs from the specification"
        failed = failed or bool(mark)
        print(f"{str(rates):16} {modes:04b}   {seen[0]:6}  {seen[1]:15}{mark}")
    return 1 if failed else 0


if __name__ == "__main__":
    raise SystemExit(main())
