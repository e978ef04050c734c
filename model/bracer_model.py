"""Reference model of the Bracer-ECC read path.

Covers the GF(2^8) arithmetic, both Reed-Solomon codes, burst packing, error
injection, exact bounded-distance errors-and-erasures decoding, the burst verdict
and retry rules, the return layout and the error history.
"""

from dataclasses import dataclass, field
from itertools import combinations

FIELD_POLY = 0x11D

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    if a == 0:
        raise ZeroDivisionError("inverse of zero in GF(2^8)")
    return EXP[255 - LOG[a]]


def gf_div(a, b):
    return gf_mul(a, gf_inv(b))


def alpha_pow(power):
    return EXP[power % 255]


# code geometry

NORMAL_N = 10
NORMAL_CHECKS = 2
LOCKSTEP_N = 20
LOCKSTEP_CHECKS = 4
NORMAL_CHECK_POSITIONS = (8, 9)
LOCKSTEP_CHECK_POSITIONS = (8, 9, 18, 19)
NORMAL_DATA_POSITIONS = tuple(range(8))
LOCKSTEP_DATA_POSITIONS = tuple(range(8)) + tuple(range(10, 18))

STATUS_CLEAN = 0
STATUS_CORRECTED = 1
STATUS_ERASURE = 2
STATUS_POISONED = 3

def syndromes(word, checks):
    result = []
    for j in range(checks):
        total = 0
        for position, symbol in enumerate(word):
            total ^= gf_mul(symbol, alpha_pow(position * j))
        result.append(total)
    return result


def solve_linear(matrix, rhs):
    """Solve matrix * x = rhs over GF(2^8); None if inconsistent.

    The matrix may have more rows than columns. Columns are assumed independent.
    """
    rows = [list(row) + [value] for row, value in zip(matrix, rhs)]
    columns = len(matrix[0]) if matrix else 0
    pivot_row = 0
    for column in range(columns):
        pivot = None
        for row in range(pivot_row, len(rows)):
            if rows[row][column]:
                pivot = row
                break
        if pivot is None:
            return None
        rows[pivot_row], rows[pivot] = rows[pivot], rows[pivot_row]
        scale = gf_inv(rows[pivot_row][column])
        rows[pivot_row] = [gf_mul(scale, value) for value in rows[pivot_row]]
        for row in range(len(rows)):
            if row != pivot_row and rows[row][column]:
                factor = rows[row][column]
                rows[row] = [value ^ gf_mul(factor, pivot_value)
                             for value, pivot_value in zip(rows[row], rows[pivot_row])]
        pivot_row += 1
    for row in range(pivot_row, len(rows)):
        if rows[row][-1]:
            return None
    return [rows[index][-1] for index in range(columns)]


def error_values(syndrome_list, positions):
    """Values at positions whose syndromes equal syndrome_list, or None."""
    if not positions:
        return [] if not any(syndrome_list) else None
    matrix = [[alpha_pow(position * j) for position in positions]
              for j in range(len(syndrome_list))]
    return solve_linear(matrix, syndrome_list)


def encode(data, lockstep):
    """Codeword from data symbols (8 normal, 16 lockstep) with checks solved for zero syndromes."""
    if lockstep:
        n, checks = LOCKSTEP_N, LOCKSTEP_CHECKS
        data_positions, check_positions = LOCKSTEP_DATA_POSITIONS, LOCKSTEP_CHECK_POSITIONS
    else:
        n, checks = NORMAL_N, NORMAL_CHECKS
        data_positions, check_positions = NORMAL_DATA_POSITIONS, NORMAL_CHECK_POSITIONS
    if len(data) != len(data_positions):
        raise ValueError("wrong number of data symbols")
    word = [0] * n
    for position, symbol in zip(data_positions, data):
        word[position] = symbol
    checks_needed = error_values(syndromes(word, checks), list(check_positions))
    for position, value in zip(check_positions, checks_needed):
        word[position] = value
    return word


# exact bounded-distance decoding

@dataclass
class CodewordResult:
    status: int
    word: list
    fix: int


def erasures_invalid(erasures, n, lockstep):
    if len(erasures) > 2:
        return True
    if len(set(erasures)) != len(erasures):
        return True
    if any(position < 0 or position >= n for position in erasures):
        return True
    if not lockstep and len(erasures) == 2:
        return True
    return False


def decode_codeword(received, erasures, lockstep):
    """Return the unique codeword within the bounded distance, or status fail.

    The codeword may differ from received in the erased positions and in at most
    e further positions with 2e + f <= r. Found by trying every error set, which
    is the definition itself rather than an algorithm.
    """
    n = LOCKSTEP_N if lockstep else NORMAL_N
    checks = LOCKSTEP_CHECKS if lockstep else NORMAL_CHECKS
    received = list(received)
    syndrome_list = syndromes(received, checks)
    if not any(syndrome_list):
        return CodewordResult(STATUS_CLEAN, received, 0)
    if erasures_invalid(erasures, n, lockstep):
        return CodewordResult(STATUS_POISONED, received, 0)

    erasures = list(erasures)
    max_errors = (checks - len(erasures)) // 2
    others = [position for position in range(n) if position not in erasures]
    for count in range(max_errors + 1):
        for error_set in combinations(others, count):
            positions = erasures + list(error_set)
            values = error_values(syndrome_list, positions)
            if values is None:
                continue
            if any(value == 0 for value in values[len(erasures):]):
                continue
            corrected = list(received)
            fix = 0
            for position, value in zip(positions, values):
                corrected[position] ^= value
                if value:
                    fix |= 1 << position
            status = STATUS_ERASURE if erasures else STATUS_CORRECTED
            return CodewordResult(status, corrected, fix)
    return CodewordResult(STATUS_POISONED, received, 0)


def poly_mul(a, b):
    result = [0] * (len(a) + len(b) - 1)
    for i, x in enumerate(a):
        for j, y in enumerate(b):
            result[i + j] ^= gf_mul(x, y)
    return result


def poly_eval(poly, x):
    result = 0
    for coefficient in reversed(poly):
        result = gf_mul(result, x) ^ coefficient
    return result


def poly_degree(poly):
    for index in range(len(poly) - 1, -1, -1):
        if poly[index]:
            return index
    return -1


def decode_codeword_algebraic(received, erasures, lockstep):
    """Syndrome, Berlekamp-Massey, Chien and Forney decoding with every fail check.

    Gives the same result as decode_codeword on every input; the tests hold the two
    against each other. It is the order of operations a hardware lane follows.
    """
    n = LOCKSTEP_N if lockstep else NORMAL_N
    checks = LOCKSTEP_CHECKS if lockstep else NORMAL_CHECKS
    received = list(received)
    syndrome_list = syndromes(received, checks)
    if not any(syndrome_list):
        return CodewordResult(STATUS_CLEAN, received, 0)
    if erasures_invalid(erasures, n, lockstep):
        return CodewordResult(STATUS_POISONED, received, 0)
    fail = CodewordResult(STATUS_POISONED, received, 0)

    # erasure locator and modified syndromes
    erasure_locator = [1]
    for position in erasures:
        erasure_locator = poly_mul(erasure_locator, [1, alpha_pow(position)])
    modified = poly_mul(syndrome_list, erasure_locator)[:checks]
    f = len(erasures)
    key_syndromes = modified[f:checks]

    # berlekamp-massey on the checks - f modified syndromes
    locator = [1]
    previous = [1]
    length = 0
    shift = 1
    previous_discrepancy = 1
    for step in range(len(key_syndromes)):
        discrepancy = key_syndromes[step]
        for index in range(1, length + 1):
            if index < len(locator):
                discrepancy ^= gf_mul(locator[index], key_syndromes[step - index])
        if discrepancy == 0:
            shift += 1
            continue
        scale = gf_div(discrepancy, previous_discrepancy)
        update = [0] * shift + [gf_mul(scale, value) for value in previous]
        candidate = [a ^ b for a, b in zip(locator + [0] * (len(update) - len(locator)),
                                           update + [0] * (len(locator) - len(update)))]
        if 2 * length <= step:
            previous = locator
            previous_discrepancy = discrepancy
            length = step + 1 - length
            shift = 1
        else:
            shift += 1
        locator = candidate
    if poly_degree(locator) != length or 2 * length + f > checks:
        return fail

    # chien search over the codeword positions
    error_positions = [position for position in range(n)
                       if poly_eval(locator, gf_inv(alpha_pow(position))) == 0]
    if len(error_positions) != length:
        return fail
    if any(position in erasures for position in error_positions):
        return fail

    # forney magnitudes
    errata_locator = poly_mul(locator, erasure_locator)
    evaluator = poly_mul(syndrome_list, errata_locator)[:checks]
    derivative = [errata_locator[index] if index % 2 else 0
                  for index in range(1, len(errata_locator))]
    corrected = list(received)
    fix = 0
    for position in list(erasures) + error_positions:
        x_inverse = gf_inv(alpha_pow(position))
        denominator = poly_eval(derivative, x_inverse)
        if denominator == 0:
            return fail
        magnitude = gf_div(poly_eval(evaluator, x_inverse), denominator)
        magnitude = gf_mul(magnitude, alpha_pow(position))
        corrected[position] ^= magnitude
        if magnitude:
            fix |= 1 << position
    if any(syndromes(corrected, checks)):
        return fail
    status = STATUS_ERASURE if erasures else STATUS_CORRECTED
    return CodewordResult(status, corrected, fix)


# burst packing

BURST_BITS = 640
BEATS = 16
DEVICES = 10
PAIRS = 8


def burst_nibble(burst, beat, device):
    return (burst >> (40 * beat + 4 * device)) & 0xF


def burst_symbols(burst):
    """symbols[p][d] = {beat 2p+1 nibble, beat 2p nibble} of device d."""
    return [[(burst_nibble(burst, 2 * pair + 1, device) << 4) | burst_nibble(burst, 2 * pair, device)
             for device in range(DEVICES)] for pair in range(PAIRS)]


def burst_from_symbols(symbols):
    burst = 0
    for pair in range(PAIRS):
        for device in range(DEVICES):
            symbol = symbols[pair][device]
            burst |= (symbol & 0xF) << (40 * (2 * pair) + 4 * device)
            burst |= (symbol >> 4) << (40 * (2 * pair + 1) + 4 * device)
    return burst


def encode_normal_burst(data_symbols):
    """data_symbols[p][d], d < 8: one RS(10,8) codeword per beat pair."""
    return burst_from_symbols([encode(data_symbols[pair], False) for pair in range(PAIRS)])


def encode_lockstep_bursts(data_symbols):
    """data_symbols[p] holds 16 symbols: subchannel 0 devices 0..7, then subchannel 1."""
    halves = ([], [])
    for pair in range(PAIRS):
        word = encode(data_symbols[pair], True)
        halves[0].append(word[:10])
        halves[1].append(word[10:])
    return burst_from_symbols(halves[0]), burst_from_symbols(halves[1])


# error injection

def flip_bit(burst, bit):
    return burst ^ (1 << bit)


def symbol_error(burst, pair, device, pattern):
    """XOR an 8-bit pattern into one symbol."""
    low = pattern & 0xF
    high = pattern >> 4
    burst ^= low << (40 * (2 * pair) + 4 * device)
    burst ^= high << (40 * (2 * pair + 1) + 4 * device)
    return burst


def device_error(burst, device, patterns):
    """XOR patterns[p] into device d's symbol of every beat pair p."""
    for pair in range(PAIRS):
        burst = symbol_error(burst, pair, device, patterns[pair])
    return burst


# configuration and history

@dataclass
class Config:
    lockstep: bool = False
    conf_min: int = 1
    mark_valid: list = field(default_factory=lambda: [False] * 8)
    mark_device: list = field(default_factory=lambda: [0] * 8)

    def effective_mark(self, table):
        """Marked device of a table, or None. A device above 9 is no mark."""
        if self.mark_valid[table] and self.mark_device[table] <= 9:
            return self.mark_device[table]
        return None

    def copy(self):
        return Config(self.lockstep, self.conf_min, list(self.mark_valid), list(self.mark_device))


def history_word(suspect, confidence):
    return (confidence << 4) | suspect


def word_suspect(word):
    return word & 0xF


def word_confidence(word):
    return word >> 4


def apply_change(word, device, failed, count=1):
    """New history word after count merged changes of one kind."""
    suspect = word_suspect(word)
    confidence = word_confidence(word)
    if failed:
        if suspect == device:
            return history_word(suspect, confidence - min(confidence, count))
        return word
    if confidence == 0:
        return history_word(device, min(count, 15))
    if suspect == device:
        return history_word(device, min(confidence + count, 15))
    if confidence > count:
        return history_word(suspect, confidence - count)
    if confidence == count:
        return history_word(suspect, 0)
    return history_word(device, count - confidence)


@dataclass
class Change:
    table: int
    region: int
    device: int
    failed: bool


@dataclass
class Return:
    data: int
    status: int
    first_status: int
    retried: bool
    suspect_position: int
    suspect_valid: bool
    fix: int
    log_word0: int
    log_word1: int


@dataclass
class ReadResult:
    lockstep: bool
    table_a: int
    table_b: int
    region: int
    copy_a: int
    copy_b: int
    returns: list
    changes: list
    retry_made: bool


def lookup_fields(lk_data):
    return lk_data & 0x3FFF, (lk_data >> 14) & 0xFF, (lk_data >> 22) & 0x7


def worst_status(statuses):
    return max(statuses) if statuses else STATUS_CLEAN


def fold_fix(fix, lockstep):
    if lockstep:
        return fix & 0xFFFFF
    return (fix | (fix >> 10)) & 0x3FF


def verdict_log(read_id, status, table, region, retried, fix):
    word0 = read_id | (status << 14) | (table << 16) | (region << 19) | (int(retried) << 27)
    return word0, fix


class Channel:
    """Decoder state at the ports: configuration and the eight history tables."""

    def __init__(self, config=None):
        self.config = config.copy() if config else Config()
        self.history = {}

    def reset(self):
        self.history = {}

    def history_get(self, table, region):
        return self.history.get((table, region), 0)

    def apply(self, change):
        key = (change.table, change.region)
        self.history[key] = apply_change(self.history_get(*key), change.device, change.failed)

    def candidate(self, word, table):
        """Suspect device of a history copy, or None when it counts as empty."""
        suspect = word_suspect(word)
        confidence = word_confidence(word)
        if confidence == 0 or confidence < self.config.conf_min:
            return None
        if suspect > 9:
            return None
        if suspect == self.config.effective_mark(table):
            return None
        return suspect

    def read(self, lk_data, bursts, apply_changes=True):
        if self.config.lockstep:
            result = self._read_lockstep(lk_data, bursts)
        else:
            result = self._read_normal(lk_data, bursts[0])
        if apply_changes:
            for change in result.changes:
                self.apply(change)
        return result

    def _decode_normal(self, symbols, erasures):
        results = [decode_codeword(symbols[pair], erasures, False) for pair in range(PAIRS)]
        data = 0
        fix = 0
        for pair, result in enumerate(results):
            for device in range(8):
                data |= result.word[device] << (64 * pair + 8 * device)
            fix |= result.fix
        return data, worst_status([result.status for result in results]), fix

    def _read_normal(self, lk_data, burst):
        read_id, region, table = lookup_fields(lk_data)
        copy = self.history_get(table, region)
        mark = self.config.effective_mark(table)
        first_set = [mark] if mark is not None else []
        symbols = burst_symbols(burst)

        data, status, fix = self._decode_normal(symbols, first_set)
        first_status = status
        retried = False
        suspect = None
        if status == STATUS_POISONED and mark is None:
            suspect = self.candidate(copy, table)
            if suspect is not None and [suspect] != first_set:
                data, status, fix = self._decode_normal(symbols, [suspect])
                retried = True

        changes = []
        if status in (STATUS_CORRECTED, STATUS_ERASURE):
            devices = [device for device in range(10)
                       if fold_fix(fix, False) >> device & 1 and device != mark]
            if devices and copy != history_word(devices[0], 15):
                changes.append(Change(table, region, devices[0], False))
        elif status == STATUS_POISONED and retried:
            changes.append(Change(table, region, suspect, True))

        log_word0, log_word1 = verdict_log(read_id, status, table, region, retried,
                                           fold_fix(fix, False))
        result_return = Return(data, status, first_status, retried,
                               suspect if retried else 0, retried, fold_fix(fix, False),
                               log_word0 if status else 0, log_word1 if status else 0)
        return ReadResult(False, table, table, region, copy, 0, [result_return], changes, retried)

    def _decode_lockstep_half(self, words, half, erasures):
        data = 0
        fix = 0
        statuses = []
        for slice_index in range(4):
            pair = 2 * slice_index + half
            result = decode_codeword(words[pair], erasures, True)
            statuses.append(result.status)
            fix |= result.fix
            for device in range(8):
                data |= result.word[device] << (128 * slice_index + 8 * device)
                data |= result.word[10 + device] << (128 * slice_index + 64 + 8 * device)
        return data, worst_status(statuses), fix

    def _read_lockstep(self, lk_data, bursts):
        read_id, region, _ = lookup_fields(lk_data)
        rank = (lk_data >> 22) & 0x3
        table_a, table_b = rank, 4 + rank
        copy_a = self.history_get(table_a, region)
        copy_b = self.history_get(table_b, region)
        mark_a = self.config.effective_mark(table_a)
        mark_b = self.config.effective_mark(table_b)
        first_set = []
        if mark_a is not None:
            first_set.append(mark_a)
        if mark_b is not None:
            first_set.append(10 + mark_b)
        symbols_0 = burst_symbols(bursts[0])
        symbols_1 = burst_symbols(bursts[1])
        words = [symbols_0[pair] + symbols_1[pair] for pair in range(PAIRS)]

        first = [self._decode_lockstep_half(words, half, first_set) for half in range(2)]

        # suspect choice
        retry_set = None
        suspect_table = None
        suspect_device = None
        if len(first_set) < 2:
            candidate_a = self.candidate(copy_a, table_a)
            candidate_b = self.candidate(copy_b, table_b)
            if candidate_a is not None and (candidate_b is None
                                            or word_confidence(copy_a) >= word_confidence(copy_b)):
                suspect_table, suspect_device, position = table_a, candidate_a, candidate_a
            elif candidate_b is not None:
                suspect_table, suspect_device, position = table_b, candidate_b, 10 + candidate_b
            if suspect_table is not None and position not in first_set:
                retry_set = first_set + [position]

        # per-half retry decisions
        failed = [first[half][1] == STATUS_POISONED for half in range(2)]
        retry_half = [False, False]
        half_set = [first_set, first_set]
        if retry_set is not None:
            if failed[0]:
                retry_half = [True, True]
                half_set = [retry_set, retry_set if failed[1] else first_set]
            elif failed[1]:
                retry_half = [False, True]
                half_set = [first_set, retry_set]

        returns = []
        changes = []
        for half in range(2):
            if retry_half[half]:
                data, status, fix = self._decode_lockstep_half(words, half, half_set[half])
            else:
                data, status, fix = first[half]
            suspect_used = retry_half[half] and half_set[half] is retry_set
            if status in (STATUS_CORRECTED, STATUS_ERASURE):
                positions = [position for position in range(20) if fix >> position & 1
                             and position not in first_set]
                if positions:
                    position = positions[0]
                    table, copy = (table_a, copy_a) if position < 10 else (table_b, copy_b)
                    device = position % 10
                    if copy != history_word(device, 15):
                        changes.append(Change(table, region, device, False))
            elif status == STATUS_POISONED and suspect_used:
                changes.append(Change(suspect_table, region, suspect_device, True))
            log_word0, log_word1 = verdict_log(read_id, status, table_a, region,
                                               retry_half[half], fix)
            suspect_position = retry_set[-1] if suspect_used else 0
            returns.append(Return(data, status, first[half][1], retry_half[half],
                                  suspect_position, suspect_used, fix,
                                  log_word0 if status else 0, log_word1 if status else 0))
        return ReadResult(True, table_a, table_b, region, copy_a, copy_b, returns, changes,
                          any(retry_half))
