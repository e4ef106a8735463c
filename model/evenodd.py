import enum

PRIME = 5
ROWS = 4
MAX_DATA_DRIVES = 5
MIN_DATA_DRIVES = 2
BEATS = 4
BEAT_BITS = 128
DRIVE_P = 5
DRIVE_Q = 6
DRIVES = 7
ADJUSTER = PRIME - 1

ZERO = (0,) * BEATS


class Error(enum.IntEnum):
    NONE = 0
    OVERWRITE = 1
    INCOMPLETE = 2
    STRAY = 3


def xor(*symbols):
    result = [0] * BEATS
    for symbol in symbols:
        for word in range(BEATS):
            result[word] ^= symbol[word]
    return tuple(result)


def diagonal(row, drive):
    return (row + drive) % PRIME


def symbol_bit(row, drive):
    return drive * ROWS + row


def check_data_drives(data_drives):
    if not MIN_DATA_DRIVES <= data_drives <= MAX_DATA_DRIVES:
        raise ValueError(f"DATA_DRIVES {data_drives} outside 2..5")


def check_symbol(symbol):
    if len(symbol) != BEATS:
        raise ValueError("a symbol is four beats")
    for beat in symbol:
        if not 0 <= beat < 1 << BEAT_BITS:
            raise ValueError("a beat is a 128-bit unsigned value")


def empty_stripe():
    return [[ZERO] * ROWS for _ in range(DRIVES)]


def copy_stripe(stripe):
    return [list(column) for column in stripe]


def row_parity(data, data_drives):
    return [xor(*(data[drive][row] for drive in range(data_drives))) for row in range(ROWS)]


def diagonal_sums(data, data_drives):
    sums = [ZERO] * PRIME
    for drive in range(data_drives):
        for row in range(ROWS):
            index = diagonal(row, drive)
            sums[index] = xor(sums[index], data[drive][row])
    return sums


def encode(data, data_drives):
    """Return the seven columns (data drives, P, Q) for data[drive][row]."""
    check_data_drives(data_drives)
    stripe = empty_stripe()
    for drive in range(MAX_DATA_DRIVES):
        for row in range(ROWS):
            symbol = data[drive][row]
            check_symbol(symbol)
            if drive >= data_drives and symbol != ZERO:
                raise ValueError(f"absent drive {drive} holds data")
            stripe[drive][row] = symbol
    sums = diagonal_sums(data, data_drives)
    adjuster = sums[ADJUSTER]
    stripe[DRIVE_P] = row_parity(data, data_drives)
    stripe[DRIVE_Q] = [xor(sums[index], adjuster) for index in range(ROWS)]
    return stripe


def recover(stripe, lost):
    """Rebuild one or two lost drives (codes 0..6) of a five-data-drive stripe."""
    lost = sorted(set(lost))
    if not 1 <= len(lost) <= 2:
        raise ValueError("one or two drives can be rebuilt")
    for drive in lost:
        if not 0 <= drive < DRIVES:
            raise ValueError(f"drive code {drive} outside 0..6")
    columns = copy_stripe(stripe)
    for drive in lost:
        columns[drive] = None
    data_lost = [drive for drive in lost if drive < DRIVE_P]

    if len(data_lost) == 2:
        _recover_two_data(columns, data_lost[0], data_lost[1])
    elif len(data_lost) == 1 and DRIVE_P in lost:
        _recover_from_diagonals(columns, data_lost[0])
    elif len(data_lost) == 1:
        _recover_from_rows(columns, data_lost[0])

    rebuilt = encode(columns[:MAX_DATA_DRIVES], MAX_DATA_DRIVES)
    for drive in (DRIVE_P, DRIVE_Q):
        if drive in lost:
            columns[drive] = rebuilt[drive]
    return columns


def _other_drives(excluded):
    return [drive for drive in range(MAX_DATA_DRIVES) if drive not in excluded]


def _partial_diagonal_sums(columns, excluded):
    sums = [ZERO] * PRIME
    for drive in _other_drives(excluded):
        for row in range(ROWS):
            index = diagonal(row, drive)
            sums[index] = xor(sums[index], columns[drive][row])
    return sums


def _recover_from_rows(columns, lost_drive):
    others = _other_drives([lost_drive])
    columns[lost_drive] = [
        xor(columns[DRIVE_P][row], *(columns[drive][row] for drive in others))
        for row in range(ROWS)
    ]


def _recover_from_diagonals(columns, lost_drive):
    sums = _partial_diagonal_sums(columns, [lost_drive])

    # the diagonal that misses the lost drive gives S
    free_diagonal = (lost_drive - 1) % PRIME
    if free_diagonal == ADJUSTER:
        adjuster = sums[ADJUSTER]
    else:
        adjuster = xor(columns[DRIVE_Q][free_diagonal], sums[free_diagonal])

    rebuilt = []
    for row in range(ROWS):
        index = diagonal(row, lost_drive)
        if index == ADJUSTER:
            full_diagonal = adjuster
        else:
            full_diagonal = xor(columns[DRIVE_Q][index], adjuster)
        rebuilt.append(xor(full_diagonal, sums[index]))
    columns[lost_drive] = rebuilt


def _recover_two_data(columns, left, right):
    adjuster = xor(*columns[DRIVE_P], *columns[DRIVE_Q])
    others = _other_drives([left, right])

    # syndromes, row 4 is the imaginary zero row
    row_syndrome = [
        xor(columns[DRIVE_P][row], *(columns[drive][row] for drive in others))
        for row in range(ROWS)
    ]
    sums = _partial_diagonal_sums(columns, [left, right])
    diagonal_syndrome = []
    for index in range(PRIME):
        if index == ADJUSTER:
            diagonal_syndrome.append(xor(adjuster, sums[index]))
        else:
            diagonal_syndrome.append(xor(columns[DRIVE_Q][index], adjuster, sums[index]))

    # zig-zag from the diagonal that meets the left drive in row 4
    left_symbols = [None] * ROWS + [ZERO]
    right_symbols = [None] * ROWS + [ZERO]
    gap = right - left
    row = (-gap - 1) % PRIME
    while row != ROWS:
        partner = left_symbols[(row + gap) % PRIME]
        right_symbols[row] = xor(diagonal_syndrome[diagonal(row, right)], partner)
        left_symbols[row] = xor(row_syndrome[row], right_symbols[row])
        row = (row - gap) % PRIME
    columns[left] = left_symbols[:ROWS]
    columns[right] = right_symbols[:ROWS]


class Footprint:
    def __init__(self, symbols):
        self.symbols = frozenset(symbols)
        self.rows = frozenset(row for row, _ in self.symbols)
        self.diagonals = frozenset(diagonal(row, drive) for row, drive in self.symbols)
        self.whole_stripe = ADJUSTER in self.diagonals
        if self.whole_stripe:
            self.q_rows = frozenset(range(ROWS))
        else:
            self.q_rows = self.diagonals

    @classmethod
    def from_mask(cls, mask):
        symbols = []
        for drive in range(MAX_DATA_DRIVES):
            for row in range(ROWS):
                if mask >> symbol_bit(row, drive) & 1:
                    symbols.append((row, drive))
        return cls(symbols)

    @property
    def mask(self):
        value = 0
        for row, drive in self.symbols:
            value |= 1 << symbol_bit(row, drive)
        return value


def full_mask(data_drives):
    check_data_drives(data_drives)
    return (1 << data_drives * ROWS) - 1


def apply_changes(old_stripe, changes, data_drives):
    """Return the re-encoded stripe after replacing the symbols in changes."""
    data = [list(old_stripe[drive]) for drive in range(MAX_DATA_DRIVES)]
    for (row, drive), symbol in changes.items():
        data[drive][row] = symbol
    return encode(data, data_drives)


def delta_rule(old_stripe, changes):
    """New P rows and Q rows of the footprint from old parity and data deltas."""
    footprint = Footprint(changes)
    row_delta = [ZERO] * ROWS
    diagonal_delta = [ZERO] * PRIME
    for (row, drive), symbol in changes.items():
        change = xor(old_stripe[drive][row], symbol)
        row_delta[row] = xor(row_delta[row], change)
        index = diagonal(row, drive)
        diagonal_delta[index] = xor(diagonal_delta[index], change)

    new_p = {row: xor(old_stripe[DRIVE_P][row], row_delta[row]) for row in footprint.rows}
    new_q = {
        index: xor(old_stripe[DRIVE_Q][index], diagonal_delta[index], diagonal_delta[ADJUSTER])
        for index in footprint.q_rows
    }
    return new_p, new_q


class UpdateEntry:
    """One open update of one stripe, with the block's P and D_k scratch."""

    def __init__(self, data_drives, full):
        check_data_drives(data_drives)
        self.data_drives = data_drives
        self.full = full
        self.state = "open"
        self.error = Error.NONE
        self.written = set()
        self.expected = set()
        self.received = set()
        self.p_scratch = [ZERO] * ROWS
        self.d_scratch = [ZERO] * PRIME
        self.footprint = Footprint([])

    def _fail(self, code):
        if self.error == Error.NONE:
            self.error = code
        return self.error

    def _accumulate(self, row, index, symbol):
        if row is not None:
            self.p_scratch[row] = xor(self.p_scratch[row], symbol)
        if index is not None:
            self.d_scratch[index] = xor(self.d_scratch[index], symbol)

    def write(self, row, drive, symbol):
        if self.state != "open":
            raise ValueError("host write to an update that is not open")
        if not 0 <= row < ROWS or not 0 <= drive < self.data_drives:
            raise ValueError(f"symbol ({row}, {drive}) outside the present drives")
        check_symbol(symbol)
        if self.error != Error.NONE:
            return self.error
        if (row, drive) in self.written:
            return self._fail(Error.OVERWRITE)
        self.written.add((row, drive))
        self._accumulate(row, diagonal(row, drive), symbol)
        return Error.NONE

    def close(self):
        if self.state != "open":
            raise ValueError("close of an update that is not open")
        self.state = "closed"
        self.footprint = Footprint(self.written)
        if self.error != Error.NONE:
            return self.error
        if self.full:
            if len(self.written) != self.data_drives * ROWS:
                return self._fail(Error.INCOMPLETE)
            return Error.NONE
        self.expected = set(self.written)
        self.expected.update((row, DRIVE_P) for row in self.footprint.rows)
        self.expected.update((index, DRIVE_Q) for index in self.footprint.q_rows)
        return Error.NONE

    def delta(self, row, drive, symbol):
        if not 0 <= row < ROWS or not 0 <= drive < DRIVES:
            raise ValueError(f"delta ({row}, {drive}) has no such symbol")
        check_symbol(symbol)
        if self.error != Error.NONE:
            return self.error
        if self.state != "closed" or self.full:
            return self._fail(Error.STRAY)
        if (row, drive) not in self.expected or (row, drive) in self.received:
            return self._fail(Error.STRAY)
        self.received.add((row, drive))

        # old Q row k goes into D_k, old data into its row and diagonal
        if drive == DRIVE_P:
            self._accumulate(row, None, symbol)
        elif drive == DRIVE_Q:
            self._accumulate(None, row, symbol)
        else:
            self._accumulate(row, diagonal(row, drive), symbol)
        return Error.NONE

    @property
    def complete(self):
        return self.state == "closed" and self.received == self.expected

    def flush(self):
        """Return (error, P rows, Q rows); rows are dicts keyed by row."""
        if self.error != Error.NONE:
            self.state = "error"
            return self.error, None, None
        if not self.complete:
            raise ValueError("flush before every expected input is in")
        self.state = "flushed"
        adjuster = self.d_scratch[ADJUSTER]
        p_rows = {row: self.p_scratch[row] for row in self.footprint.rows}
        q_rows = {index: xor(self.d_scratch[index], adjuster) for index in self.footprint.q_rows}
        return Error.NONE, p_rows, q_rows


def expected_deltas(old_stripe, footprint):
    """Drive-read deltas for a closed partial update, in (row, drive) order."""
    deltas = []
    for row, drive in sorted(footprint.symbols, key=lambda symbol: (symbol[1], symbol[0])):
        deltas.append((row, drive, old_stripe[drive][row]))
    for row in sorted(footprint.rows):
        deltas.append((row, DRIVE_P, old_stripe[DRIVE_P][row]))
    for index in sorted(footprint.q_rows):
        deltas.append((index, DRIVE_Q, old_stripe[DRIVE_Q][index]))
    return deltas


def run_update(old_stripe, changes, data_drives, full, order=None):
    """Drive an UpdateEntry through writes, close, deltas and flush."""
    entry = UpdateEntry(data_drives, full)
    if order is None:
        order = sorted(changes, key=lambda symbol: (symbol[1], symbol[0]))
    for row, drive in order:
        entry.write(row, drive, changes[(row, drive)])
    error = entry.close()
    if error != Error.NONE:
        return entry.flush()
    if not full:
        for row, drive, symbol in expected_deltas(old_stripe, entry.footprint):
            entry.delta(row, drive, symbol)
    return entry.flush()
