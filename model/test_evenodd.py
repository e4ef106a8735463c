import itertools
import random

import pytest

import evenodd
import gen_cases
from evenodd import ADJUSTER, DRIVE_P, DRIVE_Q, ROWS, ZERO, Error

DATA_DRIVE_COUNTS = [2, 3, 4, 5]
ORDERS = ["drive_major", "row_major", "shuffled"]


def random_symbol(generator):
    return tuple(generator.getrandbits(evenodd.BEAT_BITS) for _ in range(evenodd.BEATS))


def random_data(generator, data_drives):
    data = [[ZERO] * ROWS for _ in range(evenodd.MAX_DATA_DRIVES)]
    for drive in range(data_drives):
        for row in range(ROWS):
            data[drive][row] = random_symbol(generator)
    return data


def random_stripe(generator, data_drives=evenodd.MAX_DATA_DRIVES):
    return evenodd.encode(random_data(generator, data_drives), data_drives)


def present_symbols(data_drives):
    return [(row, drive) for drive in range(data_drives) for row in range(ROWS)]


def write_order(symbols, order, generator):
    if order == "drive_major":
        return sorted(symbols, key=lambda symbol: (symbol[1], symbol[0]))
    if order == "row_major":
        return sorted(symbols)
    shuffled = list(symbols)
    generator.shuffle(shuffled)
    return shuffled


def reference_parity(data, data_drives):
    """Parity straight from the definitions, one output symbol at a time."""
    symbols = present_symbols(data_drives)
    adjuster = evenodd.xor(*(data[d][r] for r, d in symbols if (r + d) % 5 == 4))
    p_rows = [evenodd.xor(*(data[d][r] for r, d in symbols if r == row)) for row in range(ROWS)]
    q_rows = [
        evenodd.xor(adjuster, *(data[d][r] for r, d in symbols if (r + d) % 5 == index))
        for index in range(ROWS)
    ]
    return p_rows, q_rows


def full_changes(stripe, data_drives):
    return {(row, drive): stripe[drive][row] for row, drive in present_symbols(data_drives)}


# encoding

@pytest.mark.parametrize("row, drive", present_symbols(5))
def test_single_symbol_parity(row, drive):
    data = [[ZERO] * ROWS for _ in range(5)]
    value = (1 << 127 | 0x55, 0xAA << 64, 3, 1 << 100)
    data[drive][row] = value
    stripe = evenodd.encode(data, 5)

    assert stripe[DRIVE_P] == [value if index == row else ZERO for index in range(ROWS)]
    if row + drive == ADJUSTER:
        assert stripe[DRIVE_Q] == [value] * ROWS
    else:
        expected = [value if index == (row + drive) % 5 else ZERO for index in range(ROWS)]
        assert stripe[DRIVE_Q] == expected


@pytest.mark.parametrize("data_drives", DATA_DRIVE_COUNTS)
def test_encode_matches_definition(data_drives):
    generator = random.Random(100 + data_drives)
    for _ in range(16):
        data = random_data(generator, data_drives)
        stripe = evenodd.encode(data, data_drives)
        p_rows, q_rows = reference_parity(data, data_drives)
        assert stripe[DRIVE_P] == p_rows
        assert stripe[DRIVE_Q] == q_rows


def test_encode_rejects_data_on_absent_drive():
    data = [[ZERO] * ROWS for _ in range(5)]
    data[3][0] = (1, 0, 0, 0)
    with pytest.raises(ValueError):
        evenodd.encode(data, 3)


# block accumulator against direct encoding

@pytest.mark.parametrize("order", ORDERS)
@pytest.mark.parametrize("data_drives", DATA_DRIVE_COUNTS)
def test_full_update_accumulator_matches_encode(data_drives, order):
    generator = random.Random(200 + data_drives * 10 + ORDERS.index(order))
    for _ in range(16):
        stripe = random_stripe(generator, data_drives)
        changes = full_changes(stripe, data_drives)
        sequence = write_order(changes, order, generator)
        error, p_rows, q_rows = evenodd.run_update(
            evenodd.empty_stripe(), changes, data_drives, full=True, order=sequence
        )
        assert error == Error.NONE
        assert p_rows == dict(enumerate(stripe[DRIVE_P]))
        assert q_rows == dict(enumerate(stripe[DRIVE_Q]))


# recovery of any two drives

LOST_PAIRS = list(itertools.combinations(range(evenodd.DRIVES), 2))


def test_lost_pair_count():
    assert len(LOST_PAIRS) == 21


@pytest.mark.parametrize("lost", LOST_PAIRS, ids=lambda pair: f"{pair[0]}-{pair[1]}")
def test_recover_two_drives(lost):
    generator = random.Random(300 + lost[0] * 7 + lost[1])
    for _ in range(16):
        stripe = random_stripe(generator)
        damaged = evenodd.copy_stripe(stripe)
        for drive in lost:
            damaged[drive] = [random_symbol(generator) for _ in range(ROWS)]
        assert evenodd.recover(damaged, lost) == stripe


@pytest.mark.parametrize("lost", range(evenodd.DRIVES))
def test_recover_one_drive(lost):
    generator = random.Random(400 + lost)
    for _ in range(16):
        stripe = random_stripe(generator)
        damaged = evenodd.copy_stripe(stripe)
        damaged[lost] = [ZERO] * ROWS
        assert evenodd.recover(damaged, [lost]) == stripe


def test_recover_fails_on_corrupt_survivor():
    generator = random.Random(450)
    stripe = random_stripe(generator)
    damaged = evenodd.copy_stripe(stripe)
    damaged[DRIVE_Q][2] = evenodd.xor(damaged[DRIVE_Q][2], (1, 0, 0, 0))
    assert evenodd.recover(damaged, [0, 1]) != stripe


# partial updates

def check_partial_update(stripe, changes, data_drives, generator):
    footprint = evenodd.Footprint(changes)
    new_stripe = evenodd.apply_changes(stripe, changes, data_drives)
    expected_p = {row: new_stripe[DRIVE_P][row] for row in footprint.rows}
    expected_q = {index: new_stripe[DRIVE_Q][index] for index in footprint.q_rows}

    # rows outside the footprint keep their old parity
    for row in set(range(ROWS)) - footprint.rows:
        assert new_stripe[DRIVE_P][row] == stripe[DRIVE_P][row]
    for index in set(range(ROWS)) - footprint.q_rows:
        assert new_stripe[DRIVE_Q][index] == stripe[DRIVE_Q][index]

    assert evenodd.delta_rule(stripe, changes) == (expected_p, expected_q)

    order = write_order(changes, "shuffled", generator)
    error, p_rows, q_rows = evenodd.run_update(stripe, changes, data_drives, full=False, order=order)
    assert error == Error.NONE
    assert p_rows == expected_p
    assert q_rows == expected_q
    return new_stripe


@pytest.mark.parametrize("row, drive", present_symbols(5))
def test_partial_single_symbol(row, drive):
    generator = random.Random(500 + row * 5 + drive)
    stripe = random_stripe(generator)
    changes = {(row, drive): random_symbol(generator)}
    check_partial_update(stripe, changes, 5, generator)
    footprint = evenodd.Footprint(changes)
    if row + drive == ADJUSTER:
        assert footprint.q_rows == frozenset(range(ROWS))
    else:
        assert footprint.q_rows == frozenset([(row + drive) % 5])


def test_partial_every_symbol_pair():
    generator = random.Random(600)
    pairs = list(itertools.combinations(present_symbols(5), 2))
    touching = 0
    for pair in pairs:
        stripe = random_stripe(generator)
        changes = {symbol: random_symbol(generator) for symbol in pair}
        check_partial_update(stripe, changes, 5, generator)
        touching += evenodd.Footprint(changes).whole_stripe
    assert len(pairs) == 190
    assert 0 < touching < len(pairs)


@pytest.mark.parametrize("data_drives", DATA_DRIVE_COUNTS)
def test_partial_random_masks(data_drives):
    generator = random.Random(700 + data_drives)
    symbols = present_symbols(data_drives)
    for _ in range(64):
        stripe = random_stripe(generator, data_drives)
        count = 1 + generator.randrange(len(symbols))
        chosen = generator.sample(symbols, count)
        changes = {symbol: random_symbol(generator) for symbol in chosen}
        check_partial_update(stripe, changes, data_drives, generator)


def test_partial_update_chain():
    generator = random.Random(800)
    symbols = present_symbols(5)
    stripe = random_stripe(generator)
    for _ in range(50):
        chosen = generator.sample(symbols, 1 + generator.randrange(6))
        changes = {symbol: random_symbol(generator) for symbol in chosen}
        error, p_rows, q_rows = evenodd.run_update(stripe, changes, 5, full=False)
        assert error == Error.NONE
        tracked = evenodd.copy_stripe(stripe)
        for (row, drive), symbol in changes.items():
            tracked[drive][row] = symbol
        for row, symbol in p_rows.items():
            tracked[DRIVE_P][row] = symbol
        for index, symbol in q_rows.items():
            tracked[DRIVE_Q][index] = symbol
        stripe = tracked
    assert stripe == evenodd.encode(stripe[:5], 5)


def test_partial_deltas_in_any_order():
    generator = random.Random(850)
    stripe = random_stripe(generator)
    changes = {(0, 4): random_symbol(generator), (2, 1): random_symbol(generator)}
    entry = evenodd.UpdateEntry(5, full=False)
    for (row, drive), symbol in changes.items():
        assert entry.write(row, drive, symbol) == Error.NONE
    assert entry.close() == Error.NONE
    deltas = evenodd.expected_deltas(stripe, entry.footprint)
    assert len(deltas) == 2 + 2 + 4
    for row, drive, symbol in reversed(deltas):
        assert entry.delta(row, drive, symbol) == Error.NONE
    error, p_rows, q_rows = entry.flush()
    assert error == Error.NONE
    assert (p_rows, q_rows) == evenodd.delta_rule(stripe, changes)


# errors

def open_partial(generator, stripe, symbols):
    entry = evenodd.UpdateEntry(5, full=False)
    for row, drive in symbols:
        assert entry.write(row, drive, random_symbol(generator)) == Error.NONE
    return entry


def assert_no_parity(entry, code):
    assert entry.error == code
    assert entry.flush() == (code, None, None)


@pytest.mark.parametrize("full", [False, True])
def test_error_overwrite(full):
    generator = random.Random(900)
    entry = evenodd.UpdateEntry(5, full=full)
    assert entry.write(1, 2, random_symbol(generator)) == Error.NONE
    assert entry.write(1, 2, random_symbol(generator)) == Error.OVERWRITE
    assert entry.write(0, 0, random_symbol(generator)) == Error.OVERWRITE
    assert entry.close() == Error.OVERWRITE
    assert_no_parity(entry, Error.OVERWRITE)


@pytest.mark.parametrize("data_drives", DATA_DRIVE_COUNTS)
def test_error_incomplete(data_drives):
    generator = random.Random(1000 + data_drives)
    symbols = present_symbols(data_drives)
    for missing in symbols:
        entry = evenodd.UpdateEntry(data_drives, full=True)
        for row, drive in symbols:
            if (row, drive) != missing:
                assert entry.write(row, drive, random_symbol(generator)) == Error.NONE
        assert entry.close() == Error.INCOMPLETE
        assert_no_parity(entry, Error.INCOMPLETE)


def test_full_update_complete_without_deltas():
    generator = random.Random(1050)
    entry = evenodd.UpdateEntry(2, full=True)
    for row, drive in present_symbols(2):
        assert entry.write(row, drive, random_symbol(generator)) == Error.NONE
    assert entry.close() == Error.NONE
    assert entry.complete
    error, p_rows, q_rows = entry.flush()
    assert error == Error.NONE
    assert sorted(p_rows) == [0, 1, 2, 3]
    assert sorted(q_rows) == [0, 1, 2, 3]


def stray_cases():
    # update writes (0,0) and (1,1): rows {0,1}, diagonals {0,2}, off diagonal 4
    return {
        "data_not_written": (2, 0),
        "p_row_outside": (3, DRIVE_P),
        "q_row_outside": (1, DRIVE_Q),
        "q_row_adjuster": (3, DRIVE_Q),
    }


@pytest.mark.parametrize("case", sorted(stray_cases()))
def test_error_stray_outside_footprint(case):
    generator = random.Random(1100)
    stripe = random_stripe(generator)
    entry = open_partial(generator, stripe, [(0, 0), (1, 1)])
    assert entry.close() == Error.NONE
    assert entry.footprint.q_rows == frozenset([0, 2])
    row, drive = stray_cases()[case]
    assert entry.delta(row, drive, stripe[drive][row]) == Error.STRAY
    assert_no_parity(entry, Error.STRAY)


def test_error_stray_duplicate():
    generator = random.Random(1200)
    stripe = random_stripe(generator)
    entry = open_partial(generator, stripe, [(2, 2)])
    assert entry.close() == Error.NONE
    assert entry.delta(2, DRIVE_P, stripe[DRIVE_P][2]) == Error.NONE
    assert entry.delta(2, DRIVE_P, stripe[DRIVE_P][2]) == Error.STRAY
    assert_no_parity(entry, Error.STRAY)


def test_error_stray_to_full_update():
    generator = random.Random(1300)
    entry = evenodd.UpdateEntry(3, full=True)
    for row, drive in present_symbols(3):
        entry.write(row, drive, random_symbol(generator))
    assert entry.close() == Error.NONE
    assert entry.delta(0, 0, random_symbol(generator)) == Error.STRAY
    assert_no_parity(entry, Error.STRAY)


def test_error_stray_before_close():
    generator = random.Random(1400)
    stripe = random_stripe(generator)
    entry = open_partial(generator, stripe, [(0, 0)])
    assert entry.delta(0, 0, stripe[0][0]) == Error.STRAY
    assert entry.close() == Error.STRAY
    assert_no_parity(entry, Error.STRAY)


def test_flush_waits_for_deltas():
    generator = random.Random(1500)
    stripe = random_stripe(generator)
    entry = open_partial(generator, stripe, [(3, 1)])
    assert entry.close() == Error.NONE
    deltas = evenodd.expected_deltas(stripe, entry.footprint)
    for row, drive, symbol in deltas[:-1]:
        assert entry.delta(row, drive, symbol) == Error.NONE
        assert not entry.complete
    with pytest.raises(ValueError):
        entry.flush()
    row, drive, symbol = deltas[-1]
    assert entry.delta(row, drive, symbol) == Error.NONE
    assert entry.complete
    assert entry.flush()[0] == Error.NONE


def test_write_to_absent_drive_rejected():
    entry = evenodd.UpdateEntry(3, full=False)
    with pytest.raises(ValueError):
        entry.write(0, 3, ZERO)


# vector files

def committed_records():
    records = {}
    for name in gen_cases.SEEDS:
        text = (gen_cases.DEFAULT_DIRECTORY / name).read_text()
        records[name] = gen_cases.parse_text(text)
    return records


def test_committed_files_match_generator():
    assert gen_cases.differing_files(gen_cases.DEFAULT_DIRECTORY) == []


def test_file_first_line():
    for name in gen_cases.SEEDS:
        with open(gen_cases.DEFAULT_DIRECTORY / name) as handle:
            assert handle.readline() == "// generated by model/gen_cases.py\n"


def check_record(record):
    data_drives = record.data_drives
    footprint = evenodd.Footprint.from_mask(record.mask)
    assert footprint.mask == record.mask
    assert all(drive < data_drives for _, drive in footprint.symbols)

    # both images are valid stripes with absent drives zero
    for image in (record.old, record.new):
        assert image == evenodd.encode(image[:5], data_drives)

    changes = {}
    for row, drive in present_symbols(5):
        if (row, drive) in footprint.symbols:
            changes[(row, drive)] = record.new[drive][row]
        else:
            assert record.new[drive][row] == record.old[drive][row]

    full = record.mask == evenodd.full_mask(data_drives)
    if full:
        assert record.old == evenodd.empty_stripe()

    new_p = {row: record.new[DRIVE_P][row] for row in footprint.rows}
    new_q = {index: record.new[DRIVE_Q][index] for index in footprint.q_rows}
    assert evenodd.delta_rule(record.old, changes) == (new_p, new_q)
    assert evenodd.run_update(record.old, changes, data_drives, full=full) == (Error.NONE, new_p, new_q)
    return full, footprint


@pytest.mark.parametrize("data_drives", DATA_DRIVE_COUNTS)
def test_full_file(data_drives):
    records = committed_records()[f"full_dd{data_drives}.hex"]
    assert len(records) == 16
    assert len({record.stripe & 0xFF for record in records}) == 16
    for record in records:
        assert record.data_drives == data_drives
        full, _ = check_record(record)
        assert full


def test_partial_file():
    records = committed_records()["partial.hex"]
    assert len(records) == 32
    assert len({record.stripe & 0xFF for record in records}) == 32
    sizes = set()
    touching = 0
    for record in records:
        assert record.data_drives == 5
        full, footprint = check_record(record)
        assert not full
        assert 1 <= len(footprint.symbols) <= 6
        sizes.add(len(footprint.symbols))
        touching += footprint.whole_stripe
    assert sizes == {1, 2, 3, 4, 5, 6}
    assert 0 < touching < len(records)


def test_same_set_file():
    records = committed_records()["same_set.hex"]
    assert len(records) == 8
    assert len({record.stripe & 0xFF for record in records}) == 1
    assert len({record.stripe >> 8 for record in records}) == 8
    for record in records:
        assert record.data_drives == 5
        full, _ = check_record(record)
        assert full


def test_record_layout():
    record = committed_records()["partial.hex"][0]
    words = gen_cases.record_words(record)
    assert len(words) == 225
    assert words[0] & 0xF_FFFF == record.mask
    assert words[0] >> 32 & 0xF == 5
    assert words[0] >> 96 == record.stripe
    # data (r,d) word w at 1 + (d*4 + r)*4 + w, P at 81, Q at 97, new image 112 later
    assert words[1 + (3 * 4 + 2) * 4 + 1] == record.old[3][2][1]
    assert words[81 + 2 * 4 + 3] == record.old[DRIVE_P][2][3]
    assert words[97 + 1 * 4 + 0] == record.old[DRIVE_Q][1][0]
    assert words[113 + (4 * 4 + 3) * 4 + 2] == record.new[4][3][2]
    assert words[193 + 3 * 4 + 3] == record.new[DRIVE_P][3][3]
    assert words[209 + 0 * 4 + 1] == record.new[DRIVE_Q][0][1]


def test_check_option(tmp_path):
    assert gen_cases.main(["--directory", str(tmp_path)]) == 0
    assert gen_cases.main(["--check", "--directory", str(tmp_path)]) == 0

    path = tmp_path / "partial.hex"
    text = path.read_text()
    digit = text[200]
    path.write_text(text[:200] + ("0" if digit != "0" else "1") + text[201:])
    assert gen_cases.main(["--check", "--directory", str(tmp_path)]) == 1

    (tmp_path / "partial.hex").unlink()
    assert gen_cases.main(["--check", "--directory", str(tmp_path)]) == 1


@pytest.mark.parametrize("damage", ["header", "short_line", "upper_case", "partial_record"])
def test_parse_rejects_damaged_text(damage):
    text = gen_cases.format_records(gen_cases.build_records("same_set.hex"))
    lines = text.split("\n")
    if damage == "header":
        lines[0] = "// edited"
    elif damage == "short_line":
        lines[5] = lines[5][:-1]
    elif damage == "upper_case":
        lines[5] = lines[5].upper().replace("0", "A")
    else:
        del lines[10]
    with pytest.raises(ValueError):
        gen_cases.parse_text("\n".join(lines))
