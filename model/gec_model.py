from dataclasses import dataclass, replace

FIELD_POLY = 0x11D
DATA_SHARDS = 16
GROUPS = 4
PARITY_ROWS = 4
SHARDS = 23
DECODE_OUTPUTS = 4
BEAT_BYTES = 128
COLUMNS = 4
SLOTS = 8

# TUSER op codes
UPDATE = 0
DELTA = 1
CLOSE = 2
REPAIR = 3

# Slot states
STATE_IDLE = 0
STATE_OPEN = 1
STATE_REPAIR = 2
STATE_FAILED = 3

# STATUS bits
MALFORMED = 1 << 0
CONFLICT = 1 << 1
FAILED_DROP = 1 << 2
NULL_CLOSE = 1 << 3
OVERFLOW = 1 << 4
CLOSE_BUSY = 1 << 8
REPAIR_OPEN = 1 << 9
REPAIR_SLOT_SHIFT = 10
STICKY_BITS = 0x1F

# DROP_INFO fields and causes
DROP_TAG_MASK = 0x7FFF
DROP_CAUSE_SHIFT = 15
DROP_TAG_RESERVED = 1 << 17
DROP_MULTIPLE = 1 << 18
DROP_VALID = 1 << 31
CAUSE_MALFORMED = 1
CAUSE_CONFLICT = 2
CAUSE_FAILED_DROP = 3

# Register offsets
ID_VALUE = 0x4745_4303
REG_ID = 0x000
REG_CONFIG = 0x004
REG_STATUS = 0x008
REG_SLOT_STATE = 0x00C
REG_LOST_MASK = 0x010
REG_REPAIR_MASK = 0x014
REG_DROP_INFO = 0x018
CONTROL_END = 0x01C
ENCODE_BASE = 0x100
LOCAL_BASE = 0x200
CROSS_BASE = 0x300
DECODE_ROW_STRIDE = 32
SHARD_MASK = (1 << SHARDS) - 1


# GF(2^8) ARITHMETIC

def _build_log_tables():
    exp = [0] * 510
    log = [0] * 256
    value = 1
    for power in range(255):
        exp[power] = value
        log[value] = power
        value <<= 1
        if value & 0x100:
            value ^= FIELD_POLY
    for power in range(255, 510):
        exp[power] = exp[power - 255]
    return exp, log


EXP, LOG = _build_log_tables()


def gf_add(a, b):
    return a ^ b


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("zero has no inverse in GF(2^8)")
    return EXP[255 - LOG[a]]


def gf_pow(a, exponent):
    result = 1
    for _ in range(exponent):
        result = gf_mul(result, a)
    return result


MUL_TABLES = [bytes(gf_mul(coefficient, b) for b in range(256)) for coefficient in range(256)]


def gf_scale(coefficient, payload):
    return bytes(payload).translate(MUL_TABLES[coefficient])


def xor_bytes(a, b):
    if len(a) != len(b):
        raise ValueError("operands differ in length")
    value = int.from_bytes(a, "little") ^ int.from_bytes(b, "little")
    return value.to_bytes(len(a), "little")


def gf_matrix_invert(matrix):
    size = len(matrix)
    work = [list(row) + [int(i == j) for j in range(size)] for i, row in enumerate(matrix)]
    for column in range(size):
        pivot = next((r for r in range(column, size) if work[r][column]), None)
        if pivot is None:
            raise ValueError("matrix is singular")
        work[column], work[pivot] = work[pivot], work[column]

        scale = gf_inv(work[column][column])
        work[column] = [gf_mul(scale, v) for v in work[column]]

        for r in range(size):
            factor = work[r][column]
            if r != column and factor:
                work[r] = [v ^ gf_mul(factor, w) for v, w in zip(work[r], work[column])]
    return [row[size:] for row in work]


def gf_vector_matrix(vector, matrix):
    result = [0] * len(matrix[0])
    for coefficient, row in zip(vector, matrix):
        if coefficient:
            result = [r ^ gf_mul(coefficient, m) for r, m in zip(result, row)]
    return result


# CODE

CAUCHY_X = [gf_pow(2, p) for p in range(PARITY_ROWS)]
CAUCHY_Y = [gf_pow(2, PARITY_ROWS + i) for i in range(DATA_SHARDS)]


def cauchy_encode_table():
    """Encode table E[p][i] = 1 / (x_p + y_i), a 4 x 16 Cauchy matrix over GF(2^8).

    The points are x_p = a^p for p = 0 to 3 and y_i = a^(4 + i) for i = 0 to 15,
    with a = 0x02, the primitive element of 0x11D. All 20 points are distinct, so
    every square submatrix of E is invertible and [I; E] is an MDS code: any four
    lost data shards are recovered from G0 = L0 + L1 + L2 + L3 and G1 to G3.
    """
    return [[gf_inv(x ^ y) for y in CAUCHY_Y] for x in CAUCHY_X]


ENCODE_TABLE = cauchy_encode_table()


def shard_name(shard):
    if shard < DATA_SHARDS:
        return f"D{shard}"
    if shard < DATA_SHARDS + GROUPS:
        return f"L{shard - DATA_SHARDS}"
    return f"G{shard - DATA_SHARDS - GROUPS + 1}"


def shard_group(shard):
    if shard < DATA_SHARDS:
        return shard // 4
    if shard < DATA_SHARDS + GROUPS:
        return shard - DATA_SHARDS
    return 0


def group_members(group):
    return [4 * group + i for i in range(4)] + [DATA_SHARDS + group]


def mask_to_shards(mask):
    return [s for s in range(SHARDS) if mask >> s & 1]


def shards_to_mask(shards):
    mask = 0
    for shard in shards:
        mask |= 1 << shard
    return mask


def is_local_output(shard, lost_mask):
    if shard >= DATA_SHARDS + GROUPS:
        return False
    lost_in_group = [s for s in group_members(shard_group(shard)) if lost_mask >> s & 1]
    return len(lost_in_group) == 1


def generator_row(shard, encode=ENCODE_TABLE):
    if shard < DATA_SHARDS:
        return [int(i == shard) for i in range(DATA_SHARDS)]
    if shard < DATA_SHARDS + GROUPS:
        group = shard - DATA_SHARDS
        return [encode[0][i] if i // 4 == group else 0 for i in range(DATA_SHARDS)]
    return list(encode[shard - DATA_SHARDS - GROUPS + 1])


def code_shards(npar):
    return [s for s in range(SHARDS) if s < DATA_SHARDS + GROUPS or s - DATA_SHARDS - GROUPS + 1 < npar]


def encode_stripe(data, encode=ENCODE_TABLE, npar=PARITY_ROWS):
    """Return every shard of a stripe, keyed by shard index, from 16 data shards."""
    if len(data) != DATA_SHARDS:
        raise ValueError("a stripe has 16 data shards")
    length = len(data[0])
    shards = {i: bytes(data[i]) for i in range(DATA_SHARDS)}
    for shard in code_shards(npar)[DATA_SHARDS:]:
        shards[shard] = combine(dict(enumerate(generator_row(shard, encode))), shards, length)
    return shards


def combine(coefficients, shards, length=None):
    """Sum of coefficient x shard over the given sources."""
    if length is None:
        length = len(next(iter(shards.values())))
    total = bytes(length)
    for source, coefficient in coefficients.items():
        if coefficient:
            total = xor_bytes(total, gf_scale(coefficient, shards[source]))
    return total


# FIRMWARE DECODE SETS

def local_coefficients(shard, encode=ENCODE_TABLE):
    group = shard_group(shard)
    coefficients = [0] * SHARDS
    if shard >= DATA_SHARDS:
        for i in range(4 * group, 4 * group + 4):
            coefficients[i] = encode[0][i]
        return coefficients

    # D(shard) = (L(g) + sum of the other E[0][i] x D(i)) / E[0][shard]
    scale = gf_inv(encode[0][shard])
    coefficients[DATA_SHARDS + group] = scale
    for i in range(4 * group, 4 * group + 4):
        if i != shard:
            coefficients[i] = gf_mul(scale, encode[0][i])
    return coefficients


def select_cross_sources(lost_mask, encode=ENCODE_TABLE, npar=PARITY_ROWS):
    """Pick 16 independent survivors, data first, then local and global parities."""
    basis = {}
    sources = []
    for shard in code_shards(npar):
        if lost_mask >> shard & 1:
            continue
        vector = generator_row(shard, encode)
        for pivot, row in basis.items():
            if vector[pivot]:
                factor = vector[pivot]
                vector = [v ^ gf_mul(factor, r) for v, r in zip(vector, row)]
        pivot = next((i for i, v in enumerate(vector) if v), None)
        if pivot is None:
            continue
        scale = gf_inv(vector[pivot])
        vector = [gf_mul(scale, v) for v in vector]
        for other, row in basis.items():
            if row[pivot]:
                factor = row[pivot]
                basis[other] = [r ^ gf_mul(factor, v) for r, v in zip(row, vector)]
        basis[pivot] = vector
        sources.append(shard)
        if len(sources) == DATA_SHARDS:
            return sources
    lost = ", ".join(shard_name(s) for s in mask_to_shards(lost_mask))
    raise ValueError(f"loss of {lost} leaves only {len(sources)} independent shards")


def decode_sets(lost_mask, repair_mask, encode=ENCODE_TABLE, npar=PARITY_ROWS):
    """Return LOCAL[k][s] and CROSS[k][s] for the repair outputs of the two masks.

    Output k is the k-th lowest set bit of repair_mask, up to four. The engine
    uses LOCAL for an output whose group has exactly one loss and CROSS for the
    others, so only that table's row is filled and the other row stays zero.
    """
    local = [[0] * SHARDS for _ in range(DECODE_OUTPUTS)]
    cross = [[0] * SHARDS for _ in range(DECODE_OUTPUTS)]
    sources = None
    inverse = None
    for k, shard in enumerate(mask_to_shards(repair_mask)[:DECODE_OUTPUTS]):
        if not lost_mask >> shard & 1:
            raise ValueError(f"{shard_name(shard)} is to be repaired but is not lost")
        if shard not in code_shards(npar):
            raise ValueError(f"{shard_name(shard)} is not part of a code with P = {npar}")

        if is_local_output(shard, lost_mask):
            local[k] = local_coefficients(shard, encode)
            continue

        if sources is None:
            sources = select_cross_sources(lost_mask, encode, npar)
            inverse = gf_matrix_invert([generator_row(s, encode) for s in sources])
        solution = gf_vector_matrix(generator_row(shard, encode), inverse)
        for source, coefficient in zip(sources, solution):
            cross[k][source] = coefficient
    return local, cross


# ENGINE

class BusError(Exception):
    pass


@dataclass(frozen=True)
class Beat:
    data: bytes
    slot: int = 0
    group: int = 0
    shard: int = 0
    column: int = 0
    op: int = UPDATE
    reserved: int = 0  # TUSER[31:15]
    last: bool = False

    def __post_init__(self):
        widths = {"slot": 3, "group": 2, "shard": 5, "column": 2, "op": 3, "reserved": 17}
        for name, width in widths.items():
            if not 0 <= getattr(self, name) < 1 << width:
                raise ValueError(f"{name} does not fit in {width} bits")
        if len(self.data) != BEAT_BYTES:
            raise ValueError("a beat carries 128 bytes")

    @property
    def tuser(self):
        return (self.slot | self.group << 3 | self.shard << 5 | self.column << 10
                | self.op << 12 | self.reserved << 15)

    @classmethod
    def from_tuser(cls, data, tuser, last=False):
        return cls(bytes(data), slot=tuser & 7, group=tuser >> 3 & 3, shard=tuser >> 5 & 31,
                   column=tuser >> 10 & 3, op=tuser >> 12 & 7, reserved=tuser >> 15 & 0x1FFFF,
                   last=last)


def row_index(slot, group, column):
    return slot << 4 | group << 2 | column


class GecEngine:
    """Beat-level model of the engine as seen at its streams and registers.

    A CLOSE is carried out at once, so CLOSE_BUSY always reads 0 and the output
    beats of a close are returned by the call that takes it.
    """

    def __init__(self, mac_columns=4):
        if mac_columns not in (3, 4):
            raise ValueError("MAC_COLUMNS is 3 or 4")
        self.mac_columns = mac_columns
        self.sram = [[bytes(BEAT_BYTES) for _ in range(128)] for _ in range(PARITY_ROWS)]
        self.reset()

    def reset(self):
        self.npar_field = 3
        self.sticky = 0
        self.drop_info = 0
        self.lost_mask = 0
        self.repair_mask = 0
        self.encode = [[0] * DATA_SHARDS for _ in range(PARITY_ROWS)]
        self.local = [[0] * SHARDS for _ in range(DECODE_OUTPUTS)]
        self.cross = [[0] * SHARDS for _ in range(DECODE_OUTPUTS)]
        self.slot_state = [STATE_IDLE] * SLOTS
        self.fresh = [True] * 128
        self.repair_slot = None
        self.repair_outputs = []
        self.repair_local = []

    # REGISTER VIEW

    @property
    def npar(self):
        return self.npar_field + 1

    def status(self):
        value = self.sticky
        if self.repair_slot is not None:
            value |= REPAIR_OPEN | self.repair_slot << REPAIR_SLOT_SHIFT
        return value

    def slot_state_word(self):
        return sum(state << 2 * slot for slot, state in enumerate(self.slot_state))

    def _table_location(self, address):
        if ENCODE_BASE <= address < ENCODE_BASE + 64:
            offset = address - ENCODE_BASE
            return self.encode, offset // 16, offset % 16
        for base, table in ((LOCAL_BASE, self.local), (CROSS_BASE, self.cross)):
            if base <= address < base + DECODE_OUTPUTS * DECODE_ROW_STRIDE:
                offset = address - base
                row, column = divmod(offset, DECODE_ROW_STRIDE)
                return table, row, column if column < SHARDS else None
        return None

    def _read_byte(self, address):
        word_address = address & ~3
        words = {
            REG_ID: ID_VALUE,
            REG_CONFIG: self.npar_field,
            REG_STATUS: self.status(),
            REG_SLOT_STATE: self.slot_state_word(),
            REG_LOST_MASK: self.lost_mask,
            REG_REPAIR_MASK: self.repair_mask,
            REG_DROP_INFO: self.drop_info,
        }
        if word_address in words:
            return words[word_address] >> 8 * (address & 3) & 0xFF
        table, row, column = self._table_location(address)
        return 0 if column is None else table[row][column]

    def _check_access(self, address, size):
        if size not in (1, 2, 4) or address % size:
            raise BusError(f"access of {size} bytes at 0x{address:03x}")
        mapped = address < CONTROL_END or self._table_location(address) is not None
        if not mapped or address >= 0x1000:
            raise BusError(f"unmapped address 0x{address:03x}")

    def read(self, address, size=4):
        """Read a register. The value is right-aligned, not placed on its byte lanes."""
        self._check_access(address, size)
        return sum(self._read_byte(address + i) << 8 * i for i in range(size))

    def write(self, address, value, size=4):
        """Write a register. The value is right-aligned, not placed on its byte lanes."""
        self._check_access(address, size)
        word_address = address & ~3
        if word_address < CONTROL_END:
            shift = 8 * (address & 3)
            lanes = ((1 << 8 * size) - 1) << shift
            data = value << shift & lanes
            self._write_word(word_address, data, lanes)
            return
        for i in range(size):
            table, row, column = self._table_location(address + i)
            if column is not None:
                table[row][column] = value >> 8 * i & 0xFF

    def _write_word(self, address, data, lanes):
        if address == REG_CONFIG:
            if all(state == STATE_IDLE for state in self.slot_state) and lanes & 0xFF:
                self.npar_field = data & 3
        elif address == REG_STATUS:
            self.sticky &= ~(data & STICKY_BITS)
        elif address == REG_LOST_MASK:
            self.lost_mask = (self.lost_mask & ~lanes | data) & SHARD_MASK
        elif address == REG_REPAIR_MASK:
            self.repair_mask = (self.repair_mask & ~lanes | data) & SHARD_MASK
        elif address == REG_DROP_INFO:
            if data & lanes & DROP_VALID:
                self.drop_info = 0

    def load_encode(self, encode=ENCODE_TABLE):
        for p in range(PARITY_ROWS):
            for i in range(DATA_SHARDS):
                self.write(ENCODE_BASE + 16 * p + i, encode[p][i], 1)

    def load_decode(self, local, cross):
        for k in range(DECODE_OUTPUTS):
            for s in range(SHARDS):
                self.write(LOCAL_BASE + DECODE_ROW_STRIDE * k + s, local[k][s], 1)
                self.write(CROSS_BASE + DECODE_ROW_STRIDE * k + s, cross[k][s], 1)

    # INPUT STREAM

    @staticmethod
    def is_malformed(beat):
        if beat.op > REPAIR or beat.reserved:
            return True
        if beat.op in (UPDATE, DELTA):
            return beat.shard >= DATA_SHARDS or beat.group != beat.shard // 4
        if beat.op == REPAIR:
            return beat.shard >= SHARDS or beat.group != shard_group(beat.shard)
        return False

    def push(self, beat):
        """Take one input beat, and return the output beats that it causes."""
        slot = beat.slot
        state = self.slot_state[slot]

        if self.is_malformed(beat):
            self._drop(beat, CAUSE_MALFORMED)
            self.slot_state[slot] = STATE_FAILED
            return []

        if beat.op == CLOSE:
            return self._close(slot)

        if state == STATE_FAILED:
            self._drop(beat, CAUSE_FAILED_DROP)
            return []

        if beat.op in (UPDATE, DELTA):
            if state == STATE_REPAIR:
                self._conflict(beat)
                return []
            self.slot_state[slot] = STATE_OPEN
            coefficients = [self.encode[p][beat.shard] for p in range(self.npar)]
            self._accumulate(row_index(slot, beat.group, beat.column), coefficients, beat.data)
            return []

        if state == STATE_OPEN:
            self._conflict(beat)
            return []
        if state == STATE_IDLE:
            if self.repair_slot is not None or self.repair_mask == 0:
                self._conflict(beat)
                return []
            self._open_repair(slot)
        coefficients = []
        for k, local in enumerate(self.repair_local):
            table = self.local if local else self.cross
            coefficients.append(table[k][beat.shard])
        self._accumulate(row_index(slot, 0, beat.column), coefficients, beat.data)
        return []

    def close(self, slot):
        return self.push(Beat(bytes(BEAT_BYTES), slot=slot, op=CLOSE))

    def _conflict(self, beat):
        self._drop(beat, CAUSE_CONFLICT)
        self.slot_state[beat.slot] = STATE_FAILED

    def _drop(self, beat, cause):
        self.sticky |= 1 << (cause - 1)
        if self.drop_info & DROP_VALID:
            self.drop_info |= DROP_MULTIPLE
        else:
            tag = beat.tuser & DROP_TAG_MASK
            reserved = DROP_TAG_RESERVED if beat.reserved else 0
            self.drop_info = DROP_VALID | reserved | cause << DROP_CAUSE_SHIFT | tag

    def _open_repair(self, slot):
        lost_mask = self.lost_mask
        outputs = mask_to_shards(self.repair_mask)
        if len(outputs) > self.mac_columns:
            self.sticky |= OVERFLOW
        self.repair_outputs = outputs[:self.mac_columns]
        self.repair_local = [is_local_output(s, lost_mask) for s in self.repair_outputs]
        self.repair_slot = slot
        self.slot_state[slot] = STATE_REPAIR

    # ACCUMULATOR ROWS

    def _read_row(self, bank, row):
        return bytes(BEAT_BYTES) if self.fresh[row] else self.sram[bank][row]

    def _accumulate(self, row, coefficients, payload):
        # Banks without a coefficient are not written and keep their old words.
        for bank, coefficient in enumerate(coefficients):
            base = self._read_row(bank, row)
            self.sram[bank][row] = xor_bytes(base, gf_scale(coefficient, payload))
        self.fresh[row] = False

    # CLOSE

    def _close(self, slot):
        state = self.slot_state[slot]
        if state == STATE_OPEN:
            beats = self._parity_beats(slot)
        elif state == STATE_REPAIR:
            beats = self._repair_beats(slot)
        else:
            self.sticky |= NULL_CLOSE
            beats = []

        if self.repair_slot == slot:
            self.repair_slot = None
            self.repair_outputs = []
            self.repair_local = []
        self.slot_state[slot] = STATE_IDLE
        for group in range(GROUPS):
            for column in range(COLUMNS):
                self.fresh[row_index(slot, group, column)] = True

        if beats:
            beats[-1] = replace(beats[-1], last=True)
        return beats

    def _parity_beats(self, slot):
        beats = []
        for column in range(COLUMNS):
            for group in range(GROUPS):
                data = self._read_row(0, row_index(slot, group, column))
                beats.append(Beat(data, slot, group, DATA_SHARDS + group, column, CLOSE))
            for p in range(1, self.npar):
                data = bytes(BEAT_BYTES)
                for group in range(GROUPS):
                    data = xor_bytes(data, self._read_row(p, row_index(slot, group, column)))
                beats.append(Beat(data, slot, 0, DATA_SHARDS + GROUPS + p - 1, column, CLOSE))
        return beats

    def _repair_beats(self, slot):
        beats = []
        for column in range(COLUMNS):
            for k, shard in enumerate(self.repair_outputs):
                data = self._read_row(k, row_index(slot, 0, column))
                beats.append(Beat(data, slot, shard_group(shard), shard, column, REPAIR))
        return beats
