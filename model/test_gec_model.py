import itertools
import random
import subprocess
import sys
from pathlib import Path

import pytest

import gec_model as model
from gec_model import Beat, BusError, GecEngine

MODEL_DIR = Path(__file__).resolve().parent
ALL_SHARDS = list(range(model.SHARDS))


def carryless_mul(a, b):
    product = 0
    for bit in range(8):
        if b >> bit & 1:
            product ^= a << bit
    for bit in range(15, 7, -1):
        if product >> bit & 1:
            product ^= model.FIELD_POLY << (bit - 8)
    return product


def random_bytes(generator, length):
    return bytes(generator.randrange(256) for _ in range(length))


def random_stripe(seed, length=16):
    generator = random.Random(seed)
    return [random_bytes(generator, length) for _ in range(model.DATA_SHARDS)]


def rebuild(lost, shards, npar=model.PARITY_ROWS):
    lost = sorted(lost)
    mask = model.shards_to_mask(lost)
    survivors = {s: v for s, v in shards.items() if s not in lost}
    rebuilt = {}
    for start in range(0, len(lost), model.DECODE_OUTPUTS):
        outputs = lost[start:start + model.DECODE_OUTPUTS]
        local, cross = model.decode_sets(mask, model.shards_to_mask(outputs), npar=npar)
        for k, shard in enumerate(outputs):
            row = local[k] if model.is_local_output(shard, mask) else cross[k]
            assert all(row[s] == 0 for s in lost)
            rebuilt[shard] = model.combine(dict(enumerate(row)), survivors)
    return rebuilt


# FIELD

def test_multiply_matches_carryless_reduction():
    for a in range(256):
        for b in range(0, 256, 7):
            assert model.gf_mul(a, b) == carryless_mul(a, b)


def test_field_axioms():
    generator = random.Random(1)
    for _ in range(2000):
        a, b, c = (generator.randrange(256) for _ in range(3))
        assert model.gf_mul(a, b) == model.gf_mul(b, a)
        assert model.gf_mul(a, model.gf_mul(b, c)) == model.gf_mul(model.gf_mul(a, b), c)
        assert model.gf_mul(a, b ^ c) == model.gf_mul(a, b) ^ model.gf_mul(a, c)
        assert model.gf_add(a, a) == 0
    for a in range(256):
        assert model.gf_mul(a, 1) == a
        assert model.gf_mul(a, 0) == 0
    for a in range(1, 256):
        assert model.gf_mul(a, model.gf_inv(a)) == 1
    with pytest.raises(ZeroDivisionError):
        model.gf_inv(0)


def test_two_is_primitive():
    assert len({model.gf_pow(2, n) for n in range(255)}) == 255


def test_matrix_inverse():
    generator = random.Random(2)
    inverted = 0
    while inverted < 20:
        matrix = [[generator.randrange(256) for _ in range(6)] for _ in range(6)]
        try:
            inverse = model.gf_matrix_invert(matrix)
        except ValueError:
            continue
        identity = [model.gf_vector_matrix(row, inverse) for row in matrix]
        assert identity == [[int(i == j) for j in range(6)] for i in range(6)]
        inverted += 1
    with pytest.raises(ValueError):
        model.gf_matrix_invert([[1, 2], [2, 4]])


def test_scale_and_xor():
    payload = bytes(range(256))
    assert model.gf_scale(0x53, payload) == bytes(model.gf_mul(0x53, b) for b in payload)
    assert model.xor_bytes(payload, payload) == bytes(256)


# CODE

def test_every_square_submatrix_of_the_encode_table_is_invertible():
    table = model.ENCODE_TABLE
    assert all(v for row in table for v in row)
    for size in range(2, model.PARITY_ROWS + 1):
        for rows in itertools.combinations(range(model.PARITY_ROWS), size):
            for columns in itertools.combinations(range(model.DATA_SHARDS), size):
                model.gf_matrix_invert([[table[r][c] for c in columns] for r in rows])


def test_locals_sum_to_parity_row_zero():
    shards = model.encode_stripe(random_stripe(3))
    total = bytes(16)
    for group in range(model.GROUPS):
        total = model.xor_bytes(total, shards[model.DATA_SHARDS + group])
    expected = model.combine(dict(enumerate(model.ENCODE_TABLE[0])), shards)
    assert total == expected


def test_every_loss_of_up_to_four_shards_is_recoverable():
    for count in range(1, 5):
        for lost in itertools.combinations(ALL_SHARDS, count):
            model.select_cross_sources(model.shards_to_mask(lost))


def test_five_losses_can_be_fatal():
    with pytest.raises(ValueError):
        model.select_cross_sources(model.shards_to_mask([0, 1, 2, 3, 16 + 0, 20]))


@pytest.mark.parametrize("count", [1, 2])
def test_round_trip_every_single_and_pair(count):
    shards = model.encode_stripe(random_stripe(count))
    for lost in itertools.combinations(ALL_SHARDS, count):
        rebuilt = rebuild(list(lost), shards)
        assert rebuilt == {s: shards[s] for s in lost}


def test_round_trip_triples():
    shards = model.encode_stripe(random_stripe(4))
    for lost in itertools.combinations(ALL_SHARDS, 3):
        rebuilt = rebuild(list(lost), shards)
        assert rebuilt == {s: shards[s] for s in lost}


QUADRUPLES = [
    [0, 1, 2, 3],
    [0, 5, 10, 15],
    [1, 6, 11, 18],
    [3, 16, 20, 22],
    [16, 17, 18, 19],
    [20, 21, 22, 7],
    [4, 5, 17, 21],
    [12, 13, 14, 19],
    [8, 18, 19, 20],
]


@pytest.mark.parametrize("lost", QUADRUPLES)
def test_round_trip_quadruples(lost):
    shards = model.encode_stripe(random_stripe(sum(lost)))
    assert rebuild(lost, shards) == {s: shards[s] for s in lost}


def test_random_quadruples():
    generator = random.Random(5)
    shards = model.encode_stripe(random_stripe(6))
    for _ in range(300):
        lost = sorted(generator.sample(ALL_SHARDS, 4))
        assert rebuild(lost, shards) == {s: shards[s] for s in lost}


def test_shorter_codes():
    for npar in range(1, model.PARITY_ROWS):
        shards = model.encode_stripe(random_stripe(npar), npar=npar)
        assert sorted(shards) == model.code_shards(npar)
        present = model.code_shards(npar)
        for count in range(1, npar + 1):
            for lost in itertools.combinations(present, count):
                assert rebuild(list(lost), shards, npar) == {s: shards[s] for s in lost}


def test_local_set_uses_only_its_group():
    for shard in range(model.DATA_SHARDS + model.GROUPS):
        mask = 1 << shard
        local, cross = model.decode_sets(mask, mask)
        group = model.shard_group(shard)
        used = {s for s, c in enumerate(local[0]) if c}
        assert used == set(model.group_members(group)) - {shard}
        assert cross[0] == [0] * model.SHARDS


def test_two_losses_in_a_group_go_cross():
    mask = model.shards_to_mask([0, 2])
    local, cross = model.decode_sets(mask, mask)
    assert local == [[0] * model.SHARDS] * 4
    assert cross[0][0] == cross[0][2] == 0
    assert any(cross[0][20:]) and any(cross[1][20:])


def test_decode_sets_refuses_a_shard_that_is_not_lost():
    with pytest.raises(ValueError):
        model.decode_sets(1 << 3, 1 << 4)


# ENGINE

def engine_with_tables(mac_columns=4):
    engine = GecEngine(mac_columns)
    engine.load_encode()
    return engine


def stripe_columns(seed):
    generator = random.Random(seed)
    return [[random_bytes(generator, model.BEAT_BYTES) for _ in range(model.COLUMNS)]
            for _ in range(model.DATA_SHARDS)]


def push_stripe(engine, slot, columns, op=model.UPDATE, shards=range(model.DATA_SHARDS)):
    for column in range(model.COLUMNS):
        for shard in shards:
            beat = Beat(columns[shard][column], slot, shard // 4, shard, column, op)
            assert engine.push(beat) == []


def expected_parity(columns, column, npar=model.PARITY_ROWS):
    return model.encode_stripe([columns[i][column] for i in range(model.DATA_SHARDS)], npar=npar)


def check_parity_close(beats, slot, columns, npar):
    per_column = model.GROUPS + npar - 1
    assert len(beats) == model.COLUMNS * per_column
    assert [b.last for b in beats] == [False] * (len(beats) - 1) + [True]
    for index, beat in enumerate(beats):
        column, position = divmod(index, per_column)
        shard = model.DATA_SHARDS + position
        assert (beat.slot, beat.column, beat.op, beat.shard) == (slot, column, model.CLOSE, shard)
        assert beat.group == model.shard_group(shard)
        assert beat.data == expected_parity(columns, column, npar)[shard]


def test_update_stripe_closes_to_the_encoded_parity():
    engine = engine_with_tables()
    columns = stripe_columns(10)
    push_stripe(engine, 5, columns)
    assert engine.slot_state[5] == model.STATE_OPEN
    assert engine.read(model.REG_SLOT_STATE) == model.STATE_OPEN << 10
    check_parity_close(engine.close(5), 5, columns, 4)
    assert engine.slot_state[5] == model.STATE_IDLE
    assert engine.read(model.REG_STATUS) == 0


@pytest.mark.parametrize("npar", [1, 2, 3])
def test_fewer_parity_rows(npar):
    engine = engine_with_tables()
    engine.write(model.REG_CONFIG, npar - 1)
    columns = stripe_columns(npar)
    push_stripe(engine, 0, columns)
    check_parity_close(engine.close(0), 0, columns, npar)


def test_interleaved_slots_and_partial_stripe():
    engine = engine_with_tables()
    first = stripe_columns(11)
    second = stripe_columns(12)
    second_shards = [0, 1, 9]
    for column in range(model.COLUMNS):
        for shard in range(model.DATA_SHARDS):
            engine.push(Beat(first[shard][column], 1, shard // 4, shard, column))
            if shard in second_shards and column < 2:
                engine.push(Beat(second[shard][column], 2, shard // 4, shard, column))

    zero = bytes(model.BEAT_BYTES)
    partial = [[second[i][c] if i in second_shards and c < 2 else zero for c in range(4)]
               for i in range(model.DATA_SHARDS)]
    check_parity_close(engine.close(2), 2, partial, 4)
    check_parity_close(engine.close(1), 1, first, 4)


def test_delta_stripe_closes_to_the_parity_change():
    engine = engine_with_tables()
    old = stripe_columns(20)
    new = [list(shard) for shard in old]
    generator = random.Random(21)
    changed = [2, 7, 13]
    for shard in changed:
        for column in range(model.COLUMNS):
            new[shard][column] = random_bytes(generator, model.BEAT_BYTES)

    delta = [[model.xor_bytes(old[i][c], new[i][c]) for c in range(4)] for i in range(16)]
    push_stripe(engine, 3, delta, model.DELTA, changed)
    beats = engine.close(3)
    for beat in beats:
        old_parity = expected_parity(old, beat.column)[beat.shard]
        new_parity = expected_parity(new, beat.column)[beat.shard]
        assert model.xor_bytes(old_parity, beat.data) == new_parity


def test_rows_are_fresh_after_close_and_reset():
    engine = engine_with_tables()
    columns = stripe_columns(30)
    push_stripe(engine, 4, columns)
    engine.close(4)

    # One beat only, so every other row must read as zero, not as the old stripe.
    zero = bytes(model.BEAT_BYTES)
    engine.push(Beat(columns[6][1], 4, 1, 6, 1))
    sparse = [[columns[6][1] if (i, c) == (6, 1) else zero for c in range(4)] for i in range(16)]
    check_parity_close(engine.close(4), 4, sparse, 4)

    push_stripe(engine, 4, columns)
    engine.reset()
    engine.load_encode()
    engine.push(Beat(columns[6][1], 4, 1, 6, 1))
    check_parity_close(engine.close(4), 4, sparse, 4)


MALFORMED_BEATS = [
    dict(op=4),
    dict(op=7),
    dict(reserved=1),
    dict(reserved=1 << 16),
    dict(op=model.UPDATE, shard=16, group=0),
    dict(op=model.DELTA, shard=5, group=0),
    dict(op=model.REPAIR, shard=23, group=0),
    dict(op=model.REPAIR, shard=5, group=0),
    dict(op=model.REPAIR, shard=18, group=0),
    dict(op=model.REPAIR, shard=21, group=1),
    dict(op=model.CLOSE, reserved=1 << 3),
]


@pytest.mark.parametrize("fields", MALFORMED_BEATS)
def test_malformed_beat_fails_the_slot(fields):
    engine = engine_with_tables()
    engine.write(model.REG_LOST_MASK, 1 << 5)
    engine.write(model.REG_REPAIR_MASK, 1 << 5)
    columns = stripe_columns(40)
    engine.push(Beat(columns[0][0], 6, 0, 0, 0))

    assert engine.push(Beat(bytes(model.BEAT_BYTES), slot=6, **fields)) == []
    assert engine.read(model.REG_STATUS) == model.MALFORMED
    assert engine.slot_state[6] == model.STATE_FAILED

    engine.push(Beat(columns[1][0], 6, 0, 1, 0))
    assert engine.read(model.REG_STATUS) == model.MALFORMED | model.FAILED_DROP
    assert engine.close(6) == []
    assert engine.read(model.REG_STATUS) & model.NULL_CLOSE
    assert engine.slot_state[6] == model.STATE_IDLE

    engine.write(model.REG_STATUS, 0x1F)
    assert engine.read(model.REG_STATUS) == 0
    push_stripe(engine, 6, columns)
    check_parity_close(engine.close(6), 6, columns, 4)


def test_well_formed_edge_beats_are_not_malformed():
    for shard in range(model.SHARDS):
        beat = Beat(bytes(model.BEAT_BYTES), shard=shard, group=model.shard_group(shard), op=model.REPAIR)
        assert not GecEngine.is_malformed(beat)
    close = Beat(bytes(model.BEAT_BYTES), group=3, shard=31, column=3, op=model.CLOSE)
    assert not GecEngine.is_malformed(close)


def test_null_close():
    engine = engine_with_tables()
    assert engine.close(0) == []
    assert engine.read(model.REG_STATUS) == model.NULL_CLOSE
    assert engine.slot_state == [model.STATE_IDLE] * 8


def test_config_write_is_ignored_while_a_slot_is_busy():
    engine = engine_with_tables()
    engine.push(Beat(bytes(model.BEAT_BYTES), 2, 0, 0, 0))
    engine.write(model.REG_CONFIG, 0)
    assert engine.read(model.REG_CONFIG) == 3
    engine.close(2)
    engine.write(model.REG_CONFIG, 1)
    assert engine.read(model.REG_CONFIG) == 1


# REPAIR

def repair_through_engine(engine, slot, lost, outputs, shards_by_column):
    mask = model.shards_to_mask(lost)
    local, cross = model.decode_sets(mask, model.shards_to_mask(outputs))
    engine.load_decode(local, cross)
    engine.write(model.REG_LOST_MASK, mask)
    engine.write(model.REG_REPAIR_MASK, model.shards_to_mask(outputs))
    for column in range(model.COLUMNS):
        for source in model.code_shards(engine.npar):
            if source not in lost:
                data = shards_by_column[column][source]
                engine.push(Beat(data, slot, model.shard_group(source), source, column, model.REPAIR))
    return engine.close(slot)


def encoded_columns(seed):
    columns = stripe_columns(seed)
    return [expected_parity(columns, column) for column in range(model.COLUMNS)]


@pytest.mark.parametrize("lost", [[5], [0, 2], [9, 19, 21], [1, 6, 11, 18], [0, 1, 2, 3]])
@pytest.mark.parametrize("mac_columns", [3, 4])
def test_engine_repair(lost, mac_columns):
    engine = engine_with_tables(mac_columns)
    shards = encoded_columns(sum(lost))
    beats = repair_through_engine(engine, 7, lost, lost, shards)

    repaired = lost[:mac_columns]
    assert len(beats) == model.COLUMNS * len(repaired)
    assert [b.last for b in beats] == [False] * (len(beats) - 1) + [True]
    for index, beat in enumerate(beats):
        column, k = divmod(index, len(repaired))
        shard = repaired[k]
        assert (beat.slot, beat.column, beat.op) == (7, column, model.REPAIR)
        assert (beat.shard, beat.group) == (shard, model.shard_group(shard))
        assert beat.data == shards[column][shard]

    overflow = model.OVERFLOW if len(lost) > mac_columns else 0
    assert engine.read(model.REG_STATUS) == overflow
    assert engine.slot_state[7] == model.STATE_IDLE


def test_repair_follows_the_latched_masks():
    engine = engine_with_tables()
    shards = encoded_columns(50)
    lost = [0, 2]
    local, cross = model.decode_sets(model.shards_to_mask(lost), model.shards_to_mask(lost))
    engine.load_decode(local, cross)
    engine.write(model.REG_LOST_MASK, model.shards_to_mask(lost))
    engine.write(model.REG_REPAIR_MASK, model.shards_to_mask(lost))

    engine.push(Beat(shards[0][1], 0, 0, 1, 0, model.REPAIR))
    engine.write(model.REG_LOST_MASK, 1 << 0)
    engine.write(model.REG_REPAIR_MASK, 1 << 0)
    assert engine.read(model.REG_STATUS) == model.REPAIR_OPEN
    for column in range(model.COLUMNS):
        for source in model.code_shards(4):
            if source not in lost and (column, source) != (0, 1):
                engine.push(Beat(shards[column][source], 0, model.shard_group(source), source, column,
                                 model.REPAIR))
    beats = engine.close(0)
    assert [b.data for b in beats] == [shards[c][s] for c in range(4) for s in lost]


def test_repair_conflicts():
    engine = engine_with_tables()
    shards = encoded_columns(60)
    lost = [9, 19, 21]
    mask = model.shards_to_mask(lost)
    engine.load_decode(*model.decode_sets(mask, mask))
    engine.write(model.REG_LOST_MASK, mask)
    engine.write(model.REG_REPAIR_MASK, mask)

    # Repair with an empty REPAIR_MASK
    engine.write(model.REG_REPAIR_MASK, 0)
    engine.push(Beat(shards[0][0], 1, 0, 0, 0, model.REPAIR))
    assert engine.slot_state[1] == model.STATE_FAILED
    assert engine.read(model.REG_STATUS) == model.CONFLICT
    engine.close(1)
    engine.write(model.REG_STATUS, model.CONFLICT | model.NULL_CLOSE)
    engine.write(model.REG_REPAIR_MASK, mask)

    # Repair into an open encode stripe
    engine.push(Beat(shards[0][0], 2, 0, 0, 0))
    engine.push(Beat(shards[0][0], 2, 0, 0, 0, model.REPAIR))
    assert engine.slot_state[2] == model.STATE_FAILED
    assert engine.close(2) == []
    engine.write(model.REG_STATUS, 0x1F)

    # Second repair while one is open, then an update into the open repair
    engine.push(Beat(shards[0][0], 3, 0, 0, 0, model.REPAIR))
    engine.push(Beat(shards[0][1], 4, 0, 1, 0, model.REPAIR))
    assert engine.slot_state[4] == model.STATE_FAILED
    assert engine.read(model.REG_STATUS) == model.CONFLICT | model.REPAIR_OPEN | 3 << 10
    engine.close(4)

    for column in range(model.COLUMNS):
        for source in model.code_shards(4):
            if source not in lost and (column, source) != (0, 0):
                engine.push(Beat(shards[column][source], 3, model.shard_group(source), source, column,
                                 model.REPAIR))
    beats = engine.close(3)
    assert [b.data for b in beats] == [shards[c][s] for c in range(4) for s in lost]
    assert not engine.read(model.REG_STATUS) & model.REPAIR_OPEN

    engine.push(Beat(shards[0][0], 5, 0, 0, 0, model.REPAIR))
    engine.push(Beat(shards[0][0], 5, 0, 0, 0))
    assert engine.slot_state[5] == model.STATE_FAILED
    engine.push(Beat(shards[0][0], 6, 0, 0, 0, model.REPAIR))
    assert engine.slot_state[6] == model.STATE_FAILED
    assert engine.read(model.REG_STATUS) & (model.REPAIR_OPEN | 7 << 10) == model.REPAIR_OPEN | 5 << 10
    assert engine.close(5) == []
    assert engine.read(model.REG_STATUS) & model.REPAIR_OPEN == 0


# REGISTERS

def test_register_map():
    engine = GecEngine()
    assert engine.read(model.REG_ID) == 0x4745_4303
    assert engine.read(model.REG_ID + 2, 2) == 0x4745
    assert engine.read(model.REG_CONFIG) == 3
    assert engine.read(model.REG_DROP_INFO) == 0
    for address, size in [(0x01C, 4), (0x01E, 2), (0x020, 4), (0x0FC, 4), (0x140, 1), (0x280, 1), (0x380, 4), (0x002, 4),
                          (0x101, 2), (0x000, 8), (0xFFC, 4)]:
        with pytest.raises(BusError):
            engine.read(address, size)
        with pytest.raises(BusError):
            engine.write(address, 0, size)

    engine.write(model.REG_ID, 0)
    assert engine.read(model.REG_ID) == 0x4745_4303
    engine.write(model.REG_LOST_MASK, 0xFFFF_FFFF)
    assert engine.read(model.REG_LOST_MASK) == 0x7F_FFFF
    engine.write(model.REG_LOST_MASK + 1, 0, 1)
    assert engine.read(model.REG_LOST_MASK) == 0x7F_00FF

    engine.write(model.LOCAL_BASE + 32 + 20, 0x0403_0201)
    assert engine.read(model.LOCAL_BASE + 32 + 20) == 0x0003_0201
    assert engine.read(model.LOCAL_BASE + 32 + 28) == 0
    engine.write(model.CROSS_BASE + 96 + 22, 0xAB, 1)
    assert engine.cross[3][22] == 0xAB
    engine.write(model.ENCODE_BASE + 0x3C, 0x1122_3344)
    assert engine.encode[3][12:16] == [0x44, 0x33, 0x22, 0x11]


def test_status_bits_clear_on_write_one():
    engine = GecEngine()
    engine.push(Beat(bytes(model.BEAT_BYTES), op=5))
    assert engine.read(model.REG_STATUS) == model.MALFORMED
    engine.close(0)
    assert engine.read(model.REG_STATUS) == model.MALFORMED | model.NULL_CLOSE
    engine.write(model.REG_STATUS, model.NULL_CLOSE)
    assert engine.read(model.REG_STATUS) == model.MALFORMED
    engine.write(model.REG_STATUS, 0xFFFF_FF00)
    assert engine.read(model.REG_STATUS) == model.MALFORMED


# DROPPED BEATS

def drop_word(beat, cause):
    reserved = model.DROP_TAG_RESERVED if beat.reserved else 0
    return model.DROP_VALID | reserved | cause << 15 | beat.tuser & 0x7FFF


def blank(slot=0, group=0, shard=0, column=0, op=model.UPDATE, reserved=0):
    return Beat(bytes(model.BEAT_BYTES), slot, group, shard, column, op, reserved)


@pytest.mark.parametrize("fields", MALFORMED_BEATS + [dict(op=7, slot=7, group=3, shard=31, column=3,
                                                           reserved=0x1FFFF)])
def test_drop_info_takes_a_malformed_beat(fields):
    engine = engine_with_tables()
    beat = blank(**({"slot": 3} | fields))
    engine.push(beat)
    assert engine.read(model.REG_DROP_INFO) == drop_word(beat, model.CAUSE_MALFORMED)
    assert engine.read(model.REG_DROP_INFO) & 0x7FFC_0000 == 0


def test_drop_info_of_every_conflict_and_of_a_failed_drop():
    engine = engine_with_tables()
    engine.write(model.REG_LOST_MASK, 1 << 5)
    engine.write(model.REG_REPAIR_MASK, 1 << 5)
    clear = 0xFFFF_FFFF

    engine.push(blank(1, 1, 6, 2))
    beat = blank(1, 0, 20, 1, model.REPAIR)
    engine.push(beat)
    assert engine.read(model.REG_DROP_INFO) == drop_word(beat, model.CAUSE_CONFLICT)
    engine.write(model.REG_DROP_INFO, clear)
    beat = blank(1, 2, 9, 3, model.DELTA)
    engine.push(beat)
    assert engine.read(model.REG_DROP_INFO) == drop_word(beat, model.CAUSE_FAILED_DROP)
    engine.write(model.REG_DROP_INFO, clear)

    engine.push(blank(2, 0, 1, 0, model.REPAIR))
    beat = blank(2, 3, 14, 2, model.UPDATE)
    engine.push(beat)
    assert engine.read(model.REG_DROP_INFO) == drop_word(beat, model.CAUSE_CONFLICT)
    engine.write(model.REG_DROP_INFO, clear)
    beat = blank(4, 1, 17, 1, model.REPAIR)
    engine.push(beat)
    assert engine.read(model.REG_DROP_INFO) == drop_word(beat, model.CAUSE_CONFLICT)
    engine.write(model.REG_DROP_INFO, clear)

    for slot in (1, 2, 4):
        engine.close(slot)
    engine.write(model.REG_REPAIR_MASK, 0)
    beat = blank(5, 0, 22, 3, model.REPAIR)
    engine.push(beat)
    assert engine.read(model.REG_DROP_INFO) == drop_word(beat, model.CAUSE_CONFLICT)
    assert engine.read(model.REG_STATUS) == model.CONFLICT | model.FAILED_DROP | model.NULL_CLOSE


def test_drop_info_holds_the_first_drop():
    engine = engine_with_tables()
    first = blank(6, 1, 5, 2, op=6)
    engine.push(first)
    engine.write(model.REG_STATUS, 0x1F)
    engine.push(blank(6, 0, 0, 0))
    engine.push(blank(0, 0, 0, 0))
    engine.push(blank(0, 0, 0, 0, model.REPAIR))
    assert engine.read(model.REG_STATUS) == model.FAILED_DROP | model.CONFLICT
    assert engine.read(model.REG_DROP_INFO) == drop_word(first, model.CAUSE_MALFORMED) | model.DROP_MULTIPLE

    engine.write(model.REG_DROP_INFO, model.DROP_VALID)
    assert engine.read(model.REG_DROP_INFO) == 0
    assert engine.read(model.REG_STATUS) == model.FAILED_DROP | model.CONFLICT
    later = blank(0, 1, 4, 1)
    engine.push(later)
    assert engine.read(model.REG_DROP_INFO) == drop_word(later, model.CAUSE_FAILED_DROP)


def test_drop_info_multiple_marks_later_drops():
    engine = engine_with_tables()
    first = blank(2, 1, 5, 0, reserved=1 << 3)
    engine.push(first)
    assert engine.read(model.REG_DROP_INFO) == drop_word(first, model.CAUSE_MALFORMED)
    engine.push(blank(3, op=7))
    assert engine.read(model.REG_DROP_INFO) == drop_word(first, model.CAUSE_MALFORMED) | model.DROP_MULTIPLE
    assert engine.read(model.REG_DROP_INFO + 2, 2) == (drop_word(first, model.CAUSE_MALFORMED) | model.DROP_MULTIPLE) >> 16

    engine.write(model.REG_DROP_INFO, model.DROP_VALID)
    assert engine.read(model.REG_DROP_INFO) == 0
    later = blank(2, 0, 1, 3)
    engine.push(later)
    assert engine.read(model.REG_DROP_INFO) == drop_word(later, model.CAUSE_FAILED_DROP)
    engine.write(model.REG_STATUS, model.STICKY_BITS)
    engine.push(blank(3, 3, 12, 1))
    assert engine.read(model.REG_STATUS) == model.FAILED_DROP
    assert engine.read(model.REG_DROP_INFO) == drop_word(later, model.CAUSE_FAILED_DROP) | model.DROP_MULTIPLE


def test_drop_info_ignores_null_close_and_overflow():
    engine = engine_with_tables()
    engine.close(3)
    engine.write(model.REG_LOST_MASK, 0x1F)
    engine.write(model.REG_REPAIR_MASK, 0x1F)
    engine.push(blank(2, 1, 6, 0, model.REPAIR))
    assert engine.read(model.REG_STATUS) & (model.NULL_CLOSE | model.OVERFLOW) == model.NULL_CLOSE | model.OVERFLOW
    assert engine.read(model.REG_DROP_INFO) == 0
    engine.push(Beat(bytes(model.BEAT_BYTES), slot=2, op=model.CLOSE, reserved=1 << 5))
    assert engine.read(model.REG_DROP_INFO) == model.DROP_VALID | model.DROP_TAG_RESERVED | 1 << 15 | 0x2002


@pytest.mark.parametrize("address, size, value, clears", [
    (0x018, 1, 0xFF, False),
    (0x019, 1, 0xFF, False),
    (0x01A, 1, 0xFF, False),
    (0x01B, 1, 0x7F, False),
    (0x01B, 1, 0x80, True),
    (0x018, 2, 0xFFFF, False),
    (0x01A, 2, 0x7FFF, False),
    (0x01A, 2, 0x8000, True),
    (0x018, 4, 0x7FFF_FFFF, False),
    (0x018, 4, 0x8000_0000, True),
])
def test_drop_info_clears_only_on_bit_31(address, size, value, clears):
    engine = engine_with_tables()
    beat = blank(5, 2, 9, 1, reserved=1 << 16)
    held = drop_word(beat, model.CAUSE_MALFORMED)
    engine.push(beat)
    engine.write(address, value, size)
    assert engine.read(model.REG_DROP_INFO) == (0 if clears else held)
    assert engine.read(model.REG_STATUS) == model.MALFORMED

    # MULTIPLE clears with the rest, and the next drop loads as a first drop
    engine.push(beat)
    engine.push(beat)
    assert engine.read(model.REG_DROP_INFO) & model.DROP_MULTIPLE
    engine.write(address, value, size)
    assert engine.read(model.REG_DROP_INFO) == (0 if clears else held | model.DROP_MULTIPLE)
    later = blank(6, op=4)
    engine.push(later)
    assert engine.read(model.REG_DROP_INFO) == (drop_word(later, model.CAUSE_MALFORMED) if clears
                                                else held | model.DROP_MULTIPLE)


def test_drop_info_is_cleared_by_reset():
    engine = engine_with_tables()
    engine.push(blank(1, op=4))
    engine.push(blank(1, op=5))
    assert engine.read(model.REG_DROP_INFO) & (model.DROP_VALID | model.DROP_MULTIPLE) == \
        model.DROP_VALID | model.DROP_MULTIPLE
    engine.reset()
    assert engine.read(model.REG_DROP_INFO) == 0
    beat = blank(1, op=6)
    engine.push(beat)
    assert engine.read(model.REG_DROP_INFO) == drop_word(beat, model.CAUSE_MALFORMED)


# CASE FILES

def test_case_files_are_current():
    result = subprocess.run([sys.executable, str(MODEL_DIR / "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_case_check_catches_an_edited_file(tmp_path):
    subprocess.run([sys.executable, str(MODEL_DIR / "gen_cases.py"), "--cases", str(tmp_path)], check=True)
    target = tmp_path / "repair_cross.hex"
    lines = target.read_text().splitlines(keepends=True)
    lines[10] = "ff\n" if lines[10] != "ff\n" else "00\n"
    target.write_text("".join(lines))
    result = subprocess.run([sys.executable, str(MODEL_DIR / "gen_cases.py"), "--check", "--cases", str(tmp_path)],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "repair_cross.hex" in result.stderr


def test_case_file_layout():
    cases = MODEL_DIR.parent / "tests" / "cases"
    encode = [int(line, 16) for line in (cases / "encode.hex").read_text().splitlines()[1:]]
    assert encode == [v for row in model.ENCODE_TABLE for v in row]

    for name, lost in [("local", [5]), ("cross", [0, 2]), ("mixed", [9, 19, 21]), ("four", [1, 6, 11, 18])]:
        lines = (cases / f"repair_{name}.hex").read_text().splitlines()
        assert lines[0].startswith("// Generated by python3 model/gen_cases.py")
        values = [int(line, 16) for line in lines[1:]]
        assert len(values) == 190
        mask = model.shards_to_mask(lost)
        assert int.from_bytes(bytes(values[0:3]), "little") == mask
        assert int.from_bytes(bytes(values[3:6]), "little") == mask
        local, cross = model.decode_sets(mask, mask)
        assert values[6:98] == [c for row in local for c in row]
        assert values[98:190] == [c for row in cross for c in row]
