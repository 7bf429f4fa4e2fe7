# Occupancy grid filter reference model

import collections
import dataclasses

SECTOR = 32
COLUMNS = 2 * SECTOR
BEATS_PER_TILE = 512
VELOCITY_LIMIT = 512
HEADER_MARKER = 0x800
ERROR_COUNT_MAX = 0xFFFF

KIND_MEASUREMENT = 0
KIND_FRAME_START = 1
KIND_CONFIG = 2
KIND_RESERVED = 3

MASK_64 = (1 << 64) - 1
MASK_128 = (1 << 128) - 1

# Accumulator fields are 17 bits, the contribution fields 12 bits
UNSIGNED_FIELD_LIMIT = 1 << 17
SIGNED_FIELD_LIMIT = 1 << 16
CONTRIBUTION_LIMIT = 1 << 12
SIGNED_CONTRIBUTION_LIMIT = 1 << 11
SIGNED_FIELDS = (2, 3, 6)

RECIPROCAL_TABLE = tuple((1 << 31) // ((1 << 15) + 512 * i + 256) for i in range(64))


def sat(value, low, high):
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def reciprocal(x):
    assert 1 <= x < (1 << 17), x
    n = x.bit_length() - 1
    m = (x << 15) >> n
    y0 = RECIPROCAL_TABLE[(m >> 9) & 63]
    d = (1 << 31) - m * y0
    y = y0 + ((y0 * (d >> 9)) >> 22)
    return y, n


def quotient(a, x, k):
    y, n = reciprocal(x)
    shift = 16 + n - k
    assert shift >= 1, (a, x, k)
    return (a * y + (1 << (shift - 1))) >> shift


@dataclasses.dataclass(frozen=True)
class Config:
    decay: int = 250
    q: int = 2
    r: int = 32
    gate: int = 144
    p_init: int = 128

    @classmethod
    def from_beat(cls, beat):
        return cls(beat & 0xFF, (beat >> 8) & 0xFF, (beat >> 16) & 0xFF, (beat >> 24) & 0xFF, (beat >> 32) & 0xFF)

    def beat(self):
        fields = (self.decay, self.q, self.r, self.gate, self.p_init)
        assert all(0 <= value <= 255 for value in fields), fields
        word = KIND_CONFIG << 126
        for position, value in enumerate(fields):
            word |= value << (8 * position)
        return word


RESET_CONFIG = Config()


@dataclasses.dataclass(frozen=True)
class Measurement:
    zo: int = 0
    zf: int = 0
    z: int = 0
    hx: int = 0
    hy: int = 0
    zvalid: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFF, (word >> 8) & 0xFF, signed(word >> 16, 12), signed(word >> 28, 8),
                   signed(word >> 36, 8), (word >> 44) & 1)

    def word(self):
        assert 0 <= self.zo <= 255 and 0 <= self.zf <= 255, self
        assert -2048 <= self.z <= 2047 and -128 <= self.hx <= 127 and -128 <= self.hy <= 127, self
        return (self.zo | self.zf << 8 | (self.z & 0xFFF) << 16 | (self.hx & 0xFF) << 28
                | (self.hy & 0xFF) << 36 | (self.zvalid & 1) << 44)


NO_MEASUREMENT = Measurement()


def pack_state(state):
    o, f, vx, vy, pxx, pyy, pxy = state
    return o | f << 8 | (vx & 0xFFF) << 16 | (vy & 0xFFF) << 28 | pxx << 40 | pyy << 48 | (pxy & 0xFF) << 56


def unpack_state(word):
    return (word & 0xFF, (word >> 8) & 0xFF, signed(word >> 16, 12), signed(word >> 28, 12),
            (word >> 40) & 0xFF, (word >> 48) & 0xFF, signed(word >> 56, 8))


def cleared_state(config):
    return (0, 0, 0, 0, config.p_init, config.p_init, 0)


def measurement_beat(cell0, cell1):
    return (cell0 & MASK_64) | (cell1 & MASK_64) << 64


def frame_start_beat(number):
    return KIND_FRAME_START << 126 | (number & 0xFFFF)


def reserved_beat(payload=0):
    return KIND_RESERVED << 126 | (payload & ((1 << 126) - 1))


def beat_kind(beat):
    return (beat >> 126) & 3


def header_fields(beat):
    return {
        "frame": beat & 0xFFFF,
        "marker": (beat >> 16) & 0xFFF,
        "malformed": (beat >> 31) & 1,
        "stray": (beat >> 30) & 1,
        "short": (beat >> 29) & 1,
        "errors": (beat >> 32) & 0xFFFF,
        "tiles": (beat >> 48) & 0xF,
        "rest": beat >> 52 | (beat >> 28) & 1,
    }


def contributions(state, decay):
    o, f, vx, vy, pxx, pyy, pxy = state
    assert -VELOCITY_LIMIT <= vx <= VELOCITY_LIMIT and -VELOCITY_LIMIT <= vy <= VELOCITY_LIMIT, state

    # decay and displacement
    o_decayed = (o * decay) >> 8
    f_decayed = (f * decay) >> 8
    ix = vx >> 8
    iy = vy >> 8
    fx = (vx >> 4) & 15
    fy = (vy >> 4) & 15

    # bilinear targets, zero weights dropped
    targets = []
    for b, wy in ((0, 16 - fy), (1, fy)):
        for a, wx in ((0, 16 - fx), (1, fx)):
            w = wx * wy
            if w == 0:
                continue
            co = (w * o_decayed) >> 4
            fields = (co, (w * f_decayed) >> 4, (co * vx) >> 10, (co * vy) >> 10,
                      (co * pxx) >> 8, (co * pyy) >> 8, (co * pxy) >> 8)
            targets.append((iy + b, ix + a, fields))
    return targets


def check_contribution(fields):
    for index, value in enumerate(fields):
        if index in SIGNED_FIELDS:
            assert -SIGNED_CONTRIBUTION_LIMIT <= value < SIGNED_CONTRIBUTION_LIMIT, fields
        else:
            assert 0 <= value < CONTRIBUTION_LIMIT, fields


def route(tile_row, tile_col, rows, target_row, target_col):
    """Return (class, tile row, tile column, sector row, sector column) or (class,) when dropped."""
    row_inside = 0 <= target_row < SECTOR
    col_inside = 0 <= target_col < SECTOR
    if row_inside and col_inside:
        return ("local", tile_row, tile_col, target_row, target_col)

    # cross link and diagonal relay
    if not col_inside:
        outer = target_col < 0 if tile_col == 0 else target_col >= SECTOR
        if outer:
            return ("drop_outer",)
        cross_col = 1 - tile_col
        sector_col = target_col - SECTOR if tile_col == 0 else target_col + SECTOR
        if row_inside:
            return ("cross", tile_row, cross_col, target_row, sector_col)
        if target_row >= SECTOR:
            if tile_row + 1 < rows:
                return ("relay_north", tile_row + 1, cross_col, target_row - SECTOR, sector_col)
            return ("drop_relay",)
        if tile_row > 0:
            return ("relay_south", tile_row - 1, cross_col, target_row + SECTOR, sector_col)
        return ("drop_relay",)

    # north and south links
    if target_row >= SECTOR:
        if tile_row + 1 < rows:
            return ("north", tile_row + 1, tile_col, target_row - SECTOR, target_col)
        return ("drop_north",)
    if tile_row > 0:
        return ("south", tile_row - 1, tile_col, target_row + SECTOR, target_col)
    return ("drop_south",)


@dataclasses.dataclass
class Prior:
    so: int
    op: int
    fp: int
    vx: int
    vy: int
    pxx: int
    pyy: int
    pxy: int


def bound(pxx, pyy, pxy, q, events):
    raw = (pxx + q, pyy + q)
    pxx = sat(raw[0], 2, 255)
    pyy = sat(raw[1], 2, 255)
    if max(raw) > 255:
        events["variance_ceiling"] += 1
    if min(raw) < 2:
        events["variance_floor"] += 1

    # Keep the lower covariance bound at -128 as well, because -lim alone can
    # fall outside the 8-bit field when both variances exceed 128.
    lim = min(pxx, pyy)
    limited = sat(pxy, max(-lim, -128), min(lim, 127))
    if limited != pxy:
        events["covariance_limited"] += 1
    return pxx, pyy, limited


def predicted(entry, config, events):
    so, sf, sx, sy, sxx, syy, sxy = entry

    # predicted masses
    op = min(so >> 4, 255)
    fp = min(sf >> 4, 255 - op)
    if (so >> 4) + (sf >> 4) > 255:
        events["mass_limited"] += 1

    # predicted motion
    if so < 16:
        if so > 0:
            events["so_below_16"] += 1
        vx = vy = 0
        pxx = pyy = config.p_init
        pxy = 0
    else:
        raw = (quotient(sx, so, 10), quotient(sy, so, 10))
        vx = sat(raw[0], -VELOCITY_LIMIT, VELOCITY_LIMIT)
        vy = sat(raw[1], -VELOCITY_LIMIT, VELOCITY_LIMIT)
        if (vx, vy) != raw:
            events["mean_clamped"] += 1
        pxx = min(quotient(sxx, so, 8), 255)
        pyy = min(quotient(syy, so, 8), 255)
        pxy = sat(quotient(sxy, so, 8), -128, 127)

    pxx, pyy, pxy = bound(pxx, pyy, pxy, config.q, events)
    return Prior(so, op, fp, vx, vy, pxx, pyy, pxy)


def doppler(prior, measurement, config, events):
    """Return (passed, vx, vy, pxx, pyy, pxy) after the gated Doppler update."""
    vx, vy, pxx, pyy, pxy = prior.vx, prior.vy, prior.pxx, prior.pyy, prior.pxy
    z, hx, hy = measurement.z, measurement.hx, measurement.hy

    # innovation and its variance
    zp = (hx * vx + hy * vy) >> 7
    e = sat(z - zp, -2048, 2047)
    phx = hx * pxx + hy * pxy
    phy = hx * pxy + hy * pyy
    s = max(((hx * phx + hy * phy) >> 14) + config.r, 1)

    # gate
    if e * e > (config.gate * s) << 5:
        events["gate_fail"] += 1
        return False, vx, vy, pxx, pyy, pxy
    events["gate_pass"] += 1

    # gain and covariance
    px = phx >> 7
    py = phy >> 7
    raw = (vx + quotient(px * e, s, 0), vy + quotient(py * e, s, 0))
    vx = sat(raw[0], -VELOCITY_LIMIT, VELOCITY_LIMIT)
    vy = sat(raw[1], -VELOCITY_LIMIT, VELOCITY_LIMIT)
    if (vx, vy) != raw:
        events["velocity_clamped"] += 1
    pxx = pxx - quotient(px * px, s, 0)
    pyy = pyy - quotient(py * py, s, 0)
    pxy = pxy - quotient(px * py, s, 0)
    pxx, pyy, pxy = bound(pxx, pyy, pxy, 0, events)
    return True, vx, vy, pxx, pyy, pxy


def fuse(op, fp, zo, zf, events):
    zf = min(zf, 255 - zo)
    zu = 256 - zo - zf
    up = 256 - op - fp
    kc = op * zf + fp * zo
    events["conflict_max"] = max(events["conflict_max"], kc)

    # Keep the prediction when the conflict exceeds 63/64. Full masses are not
    # representable, so the largest conflict is 255 * 255 and a threshold of
    # exactly one could never be reached.
    dn = 65536 - kc
    if dn < 1024:
        events["total_conflict"] = events.get("total_conflict", 0) + 1
        return op, fp

    on = op * (zo + zu) + up * zo
    fn = fp * (zf + zu) + up * zf
    o = min(quotient(on, dn, 8), 255)
    f = min(quotient(fn, dn, 8), 255 - o)
    return o, f


def update_cell(entry, measurement, config, events):
    prior = predicted(entry, config, events)
    vx, vy, pxx, pyy, pxy = prior.vx, prior.vy, prior.pxx, prior.pyy, prior.pxy
    if measurement.zvalid:
        _, vx, vy, pxx, pyy, pxy = doppler(prior, measurement, config, events)
    o, f = fuse(prior.op, prior.fp, measurement.zo, measurement.zf, events)

    # check the stored ranges
    assert 0 <= o and 0 <= f and o + f <= 255, (o, f)
    assert -VELOCITY_LIMIT <= vx <= VELOCITY_LIMIT and -VELOCITY_LIMIT <= vy <= VELOCITY_LIMIT, (vx, vy)
    assert 2 <= pxx <= 255 and 2 <= pyy <= 255, (pxx, pyy)
    assert -128 <= pxy <= 127 and abs(pxy) <= min(pxx, pyy), (pxx, pyy, pxy)
    return (o, f, vx, vy, pxx, pyy, pxy)


class FrameRecord:
    def __init__(self, number, config):
        self.number = number
        self.config = config
        self.header = None
        self.filled_beats = 0
        self.fragments = collections.Counter()
        self.relays = collections.Counter()
        self.events = collections.Counter()
        self.max_entry_contributions = 0
        self.max_bank_slots = 0
        self.max_so = 0
        self.max_sf = 0


class DogModel:
    def __init__(self, n_tiles=8):
        assert n_tiles in (6, 8), n_tiles
        self.n_tiles = n_tiles
        self.tile_rows = n_tiles // 2
        self.rows = SECTOR * self.tile_rows
        self.beats = BEATS_PER_TILE * n_tiles
        self.pending = RESET_CONFIG
        self.active = RESET_CONFIG
        self.state = [cleared_state(RESET_CONFIG)] * (self.rows * COLUMNS)
        self.accumulators = None
        self.mode = "idle"
        self.sticky = {"malformed": 0, "stray": 0, "short": 0}
        self.errors = 0
        self.count = 0
        self.measurements = []
        self.frames = []

    # position of a beat in the grid
    def beat_cells(self, k):
        tile = k % self.n_tiles
        j = k // self.n_tiles
        row = SECTOR * (tile // 2) + j // 16
        col = SECTOR * (tile % 2) + 2 * (j % 16)
        return row, col

    def index(self, row, col):
        return row * COLUMNS + col

    def feed(self, beat):
        assert 0 <= beat <= MASK_128, beat
        kind = beat_kind(beat)
        if kind == KIND_CONFIG:
            self.pending = Config.from_beat(beat)
            return []
        if kind == KIND_RESERVED:
            self._error("malformed")
            return []

        if self.mode == "idle":
            if kind == KIND_MEASUREMENT:
                self._error("stray")
                return []
            return [self._start_frame(beat)]

        if kind == KIND_MEASUREMENT:
            self.measurements.append(beat)
            if len(self.measurements) == self.beats:
                return self._finish_frame()
            return []

        # A frame start before the count completes closes the frame with
        # no-measurement cells and is then taken as the next frame's start.
        self._error("short")
        self.frames[-1].filled_beats = self.beats - len(self.measurements)
        self.measurements.extend([0] * self.frames[-1].filled_beats)
        outputs = self._finish_frame()
        return outputs + self.feed(beat)

    def run(self, stimulus):
        outputs = []
        for beat in stimulus:
            outputs.extend(self.feed(beat))
        return outputs

    def _error(self, name):
        self.sticky[name] = 1
        self.errors = min(self.errors + 1, ERROR_COUNT_MAX)

    def _start_frame(self, beat):
        self.active = self.pending
        record = FrameRecord(beat & 0xFFFF, self.active)
        self.frames.append(record)
        self._predict(record)

        # The header takes the status at the end of prediction and clears it
        # there, so events from beats after the frame start count into the next header.
        record.header = (record.number | HEADER_MARKER << 16
                         | (self.sticky["malformed"] << 3 | self.sticky["stray"] << 2 | self.sticky["short"] << 1) << 28
                         | self.errors << 32 | self.n_tiles << 48)
        self.sticky = dict.fromkeys(self.sticky, 0)
        self.errors = 0

        self.mode = "update"
        self.measurements = []
        return record.header

    def _predict(self, record):
        cells = self.rows * COLUMNS
        sums = [[0] * 7 for _ in range(cells)]
        magnitudes = [[0, 0, 0] for _ in range(cells)]
        counts = [0] * cells
        bank_slots = collections.Counter()
        decay = self.active.decay

        for row in range(self.rows):
            tile_row, sector_row = divmod(row, SECTOR)
            for col in range(COLUMNS):
                tile_col, sector_col = divmod(col, SECTOR)
                local_banks = set()
                for row_offset, col_offset, fields in contributions(self.state[self.index(row, col)], decay):
                    check_contribution(fields)
                    target = route(tile_row, tile_col, self.tile_rows, sector_row + row_offset,
                                   sector_col + col_offset)
                    kind = target[0]
                    record.fragments[kind] += 1
                    if kind.startswith("drop"):
                        continue
                    if kind.startswith("relay"):
                        record.relays[(kind, tile_col)] += 1
                    _, to_row, to_col, to_sector_row, to_sector_col = target
                    bank = (to_row, to_col, to_sector_row & 1, to_sector_col & 1)
                    if kind == "local":
                        local_banks.add(bank)
                    else:
                        bank_slots[bank] += 1

                    # accumulate exactly, the order of adds is free
                    entry = self.index(SECTOR * to_row + to_sector_row, SECTOR * to_col + to_sector_col)
                    total = sums[entry]
                    for field, value in enumerate(fields):
                        total[field] += value
                    magnitude = magnitudes[entry]
                    for slot, field in enumerate(SIGNED_FIELDS):
                        magnitude[slot] += abs(fields[field])
                    counts[entry] += 1
                for bank in local_banks:
                    bank_slots[bank] += 1

        # Bounding the sum of magnitudes keeps every partial sum of a signed
        # field inside 17 bits, whatever order the adds come in.
        for entry in range(cells):
            total = sums[entry]
            for field, value in enumerate(total):
                if field not in SIGNED_FIELDS:
                    assert 0 <= value < UNSIGNED_FIELD_LIMIT, (entry, total)
            assert max(magnitudes[entry]) < SIGNED_FIELD_LIMIT, (entry, magnitudes[entry])

        self.accumulators = sums
        record.max_entry_contributions = max(counts)
        record.max_bank_slots = max(bank_slots.values(), default=0)
        record.max_so = max(total[0] for total in sums)
        record.max_sf = max(total[1] for total in sums)

    def prior(self, row, col):
        """Predicted cell (steps 1 to 3 of the update) during the current frame."""
        assert self.mode == "update"
        return predicted(self.accumulators[self.index(row, col)], self.active, collections.Counter())

    def _finish_frame(self):
        record = self.frames[-1]
        outputs = []
        for k, beat in enumerate(self.measurements):
            row, col = self.beat_cells(k)
            words = []
            for half in range(2):
                entry = self.index(row, col + half)
                measurement = Measurement.from_word(beat >> (64 * half))
                self.state[entry] = update_cell(self.accumulators[entry], measurement, self.active, record.events)
                words.append(pack_state(self.state[entry]))
            outputs.append(measurement_beat(words[0], words[1]))
        self.accumulators = None
        self.measurements = []
        self.mode = "idle"
        return outputs
