#!/usr/bin/env python3
"""Write the testbench's directed cases to tests/cases/*.mem.

Usage: python3 model/gen_cases.py [OUTPUT_DIR]
"""

import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bracer_model as m  # noqa: E402

LINES_PER_RECORD = 5
FORMAT_VERSION = 1
REGIONS_PER_FILE = 16


def hex_line(value):
    return "%0160x" % value


def name_bits(name):
    text = name[:16].ljust(16)
    value = 0
    for character in text:
        value = (value << 8) | ord(character)
    return value


class CaseFile:
    def __init__(self, index, filename, seed):
        self.index = index
        self.filename = filename
        self.rng = random.Random(seed)
        self.channel = m.Channel()
        self.records = []
        self.touched = set()
        self.lowest_region = REGIONS_PER_FILE * index
        self.highest_region = self.lowest_region + REGIONS_PER_FILE - 1

    # configuration

    def set_mode(self, lockstep, conf_min=1):
        self.channel.config.lockstep = lockstep
        self.channel.config.conf_min = conf_min

    def set_mark(self, table, device):
        self.channel.config.mark_valid[table] = True
        self.channel.config.mark_device[table] = device

    def clear_marks(self):
        self.channel.config.mark_valid = [False] * 8
        self.channel.config.mark_device = [0] * 8

    def region(self, offset):
        if not 0 <= offset < REGIONS_PER_FILE:
            raise ValueError("region offset out of range")
        return self.lowest_region + offset

    # bursts

    def data(self):
        lockstep = self.channel.config.lockstep
        return [[self.rng.randrange(256) for _ in range(16 if lockstep else 8)]
                for _ in range(m.PAIRS)]

    def bursts(self, errors=()):
        """Encoded random data with symbol errors (pair, position, pattern) applied."""
        if self.channel.config.lockstep:
            bursts = list(m.encode_lockstep_bursts(self.data()))
            for pair, position, pattern in errors:
                bursts[position // 10] = m.symbol_error(bursts[position // 10], pair,
                                                        position % 10, pattern)
            return bursts
        burst = m.encode_normal_burst(self.data())
        for pair, device, pattern in errors:
            burst = m.symbol_error(burst, pair, device, pattern)
        return [burst, 0]

    def pattern(self):
        return self.rng.randrange(1, 256)

    def search(self, make_errors, wanted, offset, rank, tries=20000):
        """Random errors from make_errors() until the read's first return has status wanted."""
        for _ in range(tries):
            bursts = self.bursts(make_errors())
            result = self.channel.read(self.lk_data(offset, rank), bursts, apply_changes=False)
            if result.returns[0].first_status == wanted:
                return bursts
        raise RuntimeError("no burst found for %s in %s" % (wanted, self.filename))

    # records

    def lk_data(self, offset, rank):
        read_id = (self.index << 8) | len(self.records)
        return read_id | (self.region(offset) << 14) | (rank << 22)

    def read(self, name, offset, rank, bursts, prime=False, expect=None):
        config = self.channel.config.copy()
        lk_data = self.lk_data(offset, rank)
        result = self.channel.read(lk_data, bursts)
        if expect is not None:
            outcome = (tuple(returned.status for returned in result.returns), result.retry_made)
            if outcome != expect:
                raise RuntimeError("%s in %s gives %s, not %s" % (name, self.filename, outcome, expect))
        keys = {(result.table_a, result.region), (result.table_b, result.region)}
        wait = bool(keys & self.touched)
        self.touched |= keys
        change_a = any(change.table == result.table_a for change in result.changes)
        change_b = result.lockstep and any(change.table == result.table_b
                                           for change in result.changes)

        header = 1
        header |= int(config.lockstep) << 4
        header |= int(prime) << 5
        header |= int(wait) << 6
        header |= config.conf_min << 8
        header |= int(result.retry_made) << 12
        header |= int(change_a) << 13
        header |= int(change_b) << 14
        header |= len(result.returns) << 15
        words = [0] * 20
        words[0] = header
        words[1] = lk_data
        words[2] = sum(config.mark_device[table] << (4 * table) for table in range(8))
        words[3] = sum(int(config.mark_valid[table]) << table for table in range(8))
        words[4] = (result.copy_a | (result.copy_b << 8) | (result.table_a << 16)
                    | (result.table_b << 19) | (result.region << 22))
        after_a = self.channel.history_get(result.table_a, result.region)
        after_b = self.channel.history_get(result.table_b, result.region) if result.lockstep else 0
        words[5] = after_a | (after_b << 8)
        for half, returned in enumerate(result.returns):
            words[6 + half] = (returned.status | (returned.first_status << 2)
                               | (int(returned.retried) << 4) | (returned.suspect_position << 5)
                               | (int(returned.suspect_valid) << 10))
            words[8 + 2 * half] = returned.log_word0
            words[9 + 2 * half] = returned.log_word1
            words[12 + half] = returned.fix
        header_line = sum(word << (32 * index) for index, word in enumerate(words[:16]))
        header_line |= name_bits(name) << 512

        return_lines = [0, 0]
        for half, returned in enumerate(result.returns):
            return_lines[half] = (returned.data | ((lk_data & 0x3FFF) << 512)
                                  | (returned.status << 526) | (1 << 528))
        self.records.append([header_line, bursts[0], bursts[1]] + return_lines)
        return result

    def prime(self, offset, rank, position, times):
        """Corrected reads with one error at position, each adding 1 to that device's confidence."""
        for _ in range(times):
            pair = self.rng.randrange(m.PAIRS)
            self.read("prime %d" % position, offset, rank,
                      self.bursts([(pair, position, self.pattern())]), prime=True)

    def write(self, directory):
        path = os.path.join(directory, self.filename)
        header = (len(self.records) | (LINES_PER_RECORD << 32) | (FORMAT_VERSION << 64)
                  | (self.lowest_region << 96) | (self.highest_region << 128))
        with open(path, "w") as output:
            output.write("// generated by model/gen_cases.py, do not edit\n")
            output.write(hex_line(header) + "\n")
            for record in self.records:
                for line in record:
                    output.write(hex_line(line) + "\n")
        return path, len(self.records)


def two_error_patterns(case, pair, first, second):
    return lambda: [(pair, first, case.pattern()), (pair, second, case.pattern())]


def normal_cases(case):
    case.set_mode(False)

    # clean and single errors
    case.read("clean", 0, 0, case.bursts())
    case.read("clean rank 7", 1, 7, case.bursts())
    for rank, device in ((1, 0), (2, 7), (3, 9)):
        pair = case.rng.randrange(m.PAIRS)
        case.read("symbol dev %d" % device, 2 + rank, rank,
                  case.bursts([(pair, device, case.pattern())]))
    errors = [(pair, 4, case.pattern()) for pair in range(m.PAIRS)]
    case.read("device 4", 6, 4, case.bursts(errors))
    errors = [(pair, 9, case.pattern()) for pair in range(m.PAIRS)]
    case.read("device 9 check", 7, 5, case.bursts(errors))
    errors = [(pair, pair, case.pattern()) for pair in range(m.PAIRS)]
    case.read("diagonal", 8, 6, case.bursts(errors))

    # bit errors
    burst = m.flip_bit(case.bursts()[0], 333)
    case.read("one bit", 9, 0, [burst, 0])
    burst = case.bursts()[0]
    for bit in (5, 205, 405, 639):
        burst = m.flip_bit(burst, bit)
    case.read("bits 4 codewords", 10, 1, [burst, 0])
    burst = m.flip_bit(m.flip_bit(case.bursts()[0], 40 * 6 + 4 * 3 + 1), 40 * 7 + 4 * 3 + 2)
    case.read("two bits one sym", 11, 2, [burst, 0])

    # beyond the capability
    bursts = case.search(two_error_patterns(case, 3, 1, 6), m.STATUS_POISONED, 12, 3)
    case.read("two errors fail", 12, 3, bursts)
    bursts = case.search(two_error_patterns(case, 5, 0, 2), m.STATUS_CORRECTED, 12, 4)
    case.read("miscorrection", 12, 4, bursts)

    # issue: S1 = alpha^12 S0 points outside the codeword
    first = case.pattern()
    second = m.gf_div(m.gf_mul(first, m.alpha_pow(2) ^ m.alpha_pow(12)),
                      m.alpha_pow(5) ^ m.alpha_pow(12))
    case.read("beyond dev 9", 13, 5, case.bursts([(4, 2, first), (4, 5, second)]),
              expect=((3,), False))

    # marks
    case.set_mark(6, 5)
    case.read("mark clean", 14, 6, case.bursts())
    case.read("mark one error", 14, 6, case.bursts([(2, 5, case.pattern())]))
    errors = [(pair, 5, case.pattern()) for pair in range(m.PAIRS)]
    case.read("mark device", 14, 6, case.bursts(errors))
    case.read("mark plus error", 14, 6,
              case.bursts([(3, 5, case.pattern()), (3, 1, case.pattern())]), expect=((3,), False))
    case.read("mark, other cw", 14, 6,
              case.bursts([(3, 5, case.pattern()), (6, 1, case.pattern())]))
    case.set_mark(7, 12)
    case.read("mark above 9", 15, 7, case.bursts([(1, 4, case.pattern())]))
    case.clear_marks()


def lockstep_cases(case):
    case.set_mode(True)

    case.read("ls clean", 0, 0, case.bursts())
    case.read("ls one error", 1, 1, case.bursts([(0, 13, case.pattern())]))
    case.read("ls two errors", 2, 2, case.bursts([(5, 2, case.pattern()), (5, 19, case.pattern())]))
    errors = [(pair, 2, case.pattern()) for pair in range(m.PAIRS)]
    case.read("ls device 2", 3, 3, case.bursts(errors))
    errors = ([(pair, 6, case.pattern()) for pair in range(m.PAIRS)]
              + [(pair, 11, case.pattern()) for pair in range(m.PAIRS)])
    case.read("ls two devices", 4, 0, case.bursts(errors))
    burst_pair = case.bursts()
    burst_pair[1] = m.flip_bit(m.flip_bit(burst_pair[1], 77), 600)
    burst_pair[0] = m.flip_bit(burst_pair[0], 123)
    case.read("ls bits", 5, 1, burst_pair)

    # beyond the capability, first and second half
    def three_errors(pair):
        return lambda: [(pair, position, case.pattern())
                        for position in case.rng.sample(range(20), 3)]
    bursts = case.search(three_errors(0), m.STATUS_POISONED, 6, 2)
    case.read("ls three fail", 6, 2, bursts)
    bursts = case.search(three_errors(2), m.STATUS_CORRECTED, 7, 3)
    case.read("ls miscorrection", 7, 3, bursts)
    bursts = case.bursts([(1, position, case.pattern()) for position in (0, 9, 10)])
    case.read("ls 2nd half fail", 8, 0, bursts)

    # one mark
    case.set_mark(1, 3)
    case.read("ls mark clean", 9, 1, case.bursts())
    case.read("ls mark error", 9, 1, case.bursts([(4, 3, case.pattern())]))
    case.read("ls mark plus 1", 9, 1, case.bursts([(4, 3, case.pattern()), (6, 15, case.pattern())]))
    case.read("ls mark plus 2", 10, 1,
              case.bursts([(0, 3, case.pattern()), (0, 15, case.pattern()), (0, 7, case.pattern())]))

    # two marks
    case.set_mark(2, 2)
    case.set_mark(6, 6)
    case.read("ls 2 marks", 11, 2, case.bursts([(3, 2, case.pattern()), (3, 16, case.pattern())]))
    case.read("ls 2 marks +1", 11, 2,
              case.bursts([(3, 2, case.pattern()), (3, 16, case.pattern()), (3, 9, case.pattern())]))
    case.read("ls 2 marks +2", 12, 2,
              case.bursts([(7, 2, case.pattern()), (7, 8, case.pattern()), (7, 12, case.pattern())]))
    case.read("ls rank bit 24", 13, 6, case.bursts([(2, 14, case.pattern())]))
    case.clear_marks()


def retry_cases(case):
    # normal mode first, so that the mode changes once
    case.set_mode(False)

    # a retry without a mark always ends poisoned and lowers the suspect
    case.prime(0, 1, 4, 2)
    bursts = case.search(two_error_patterns(case, 2, 4, 8), m.STATUS_POISONED, 0, 1)
    case.read("n retry fails", 0, 1, bursts, expect=((3,), True))

    # DR-8: normal mode with a mark and a suspect is poisoned at once
    case.prime(1, 2, 6, 2)
    case.set_mark(2, 1)
    case.read("n mark+suspect", 1, 2, case.bursts([(5, 1, case.pattern()), (5, 6, case.pattern())]),
              expect=((3,), False))
    case.clear_marks()

    case.set_mode(True)

    # DR-8: suspect equal to the mark counts as empty
    case.prime(2, 0, 4, 2)
    case.set_mark(0, 4)
    errors = [(0, 4, case.pattern()), (0, 6, case.pattern()), (0, 15, case.pattern())]
    case.read("suspect is mark", 2, 0, case.bursts(errors), expect=((3, 0), False))
    case.clear_marks()

    # DR-8: one mark and two suspects, the higher confidence wins
    case.prime(3, 2, 5, 2)
    case.prime(3, 2, 17, 1)
    case.set_mark(2, 0)
    errors = [(2, 0, case.pattern()), (2, 5, case.pattern()), (2, 14, case.pattern())]
    case.read("higher suspect", 3, 2, case.bursts(errors), expect=((2, 0), True))
    errors = [(2, 0, case.pattern()), (2, 17, case.pattern()), (2, 14, case.pattern())]
    case.read("lower not used", 3, 2, case.bursts(errors), expect=((3, 0), True))
    case.clear_marks()

    # equal confidence goes to subchannel 0
    case.prime(4, 3, 2, 1)
    case.prime(4, 3, 12, 1)
    case.set_mark(7, 9)
    errors = [(4, 19, case.pattern()), (4, 2, case.pattern()), (4, 7, case.pattern())]
    case.read("tie to sub 0", 4, 3, case.bursts(errors), expect=((2, 0), True))
    case.clear_marks()

    # DR-12: mark, suspect and one more error corrected on the retry
    case.prime(5, 1, 13, 1)
    case.set_mark(1, 8)
    errors = [(6, 8, case.pattern()), (6, 13, case.pattern()), (6, 0, case.pattern())]
    case.read("mark+suspect+1", 5, 1, case.bursts(errors), expect=((2, 0), True))
    case.clear_marks()

    # R2-2: the marked device holds the stronger word
    case.prime(6, 0, 3, 3)
    case.prime(6, 0, 17, 1)
    case.set_mark(0, 3)
    errors = [(0, 3, case.pattern()), (0, 17, case.pattern()), (0, 5, case.pattern())]
    case.read("marked suspect", 6, 0, case.bursts(errors), expect=((2, 0), True))
    case.clear_marks()

    # R2-3 as found: no mark, the passing second half is not spoiled by the suspect
    case.prime(7, 1, 3, 1)
    errors = ([(0, position, case.pattern()) for position in (1, 8, 16)]
              + [(1, 5, case.pattern()), (1, 14, case.pattern())])
    bursts = case.bursts(errors)
    case.read("2nd half kept", 7, 1, bursts, expect=((3, 1), True))

    # R2-3 with a mark: the first half is corrected on retry, the second keeps the mark only
    case.prime(8, 2, 6, 1)
    case.set_mark(2, 1)
    errors = ([(2, 1, case.pattern()), (2, 6, case.pattern()), (2, 11, case.pattern())]
              + [(3, 1, case.pattern()), (3, 18, case.pattern())])
    case.read("both halves", 8, 2, case.bursts(errors), expect=((2, 2), True))

    # only the second half fails, so it alone is retried
    errors = [(5, 1, case.pattern()), (5, 6, case.pattern()), (5, 15, case.pattern())]
    case.read("second half only", 8, 2, case.bursts(errors), expect=((0, 2), True))

    # both halves fail and both are corrected on the retry
    errors = ([(0, 1, case.pattern()), (0, 6, case.pattern()), (0, 9, case.pattern())]
              + [(7, 1, case.pattern()), (7, 6, case.pattern()), (7, 19, case.pattern())])
    case.read("both fail", 8, 2, case.bursts(errors), expect=((2, 2), True))
    case.clear_marks()

    # first half fails with no suspect: both leave with their first-pass verdicts
    case.set_mark(3, 4)
    errors = ([(0, 4, case.pattern()), (0, 5, case.pattern()), (0, 13, case.pattern())]
              + [(1, 4, case.pattern()), (1, 10, case.pattern())])
    case.read("no suspect", 9, 3, case.bursts(errors), expect=((3, 2), False))
    case.clear_marks()

    # confidence below conf_min counts as empty
    case.prime(10, 0, 15, 1)
    case.set_mark(4, 2)
    case.set_mode(True, conf_min=2)
    errors = [(3, 12, case.pattern()), (3, 15, case.pattern()), (3, 7, case.pattern())]
    bursts = case.bursts(errors)
    case.read("below conf_min", 10, 0, bursts, expect=((0, 3), False))
    case.set_mode(True, conf_min=1)
    case.read("at conf_min", 10, 0, bursts, expect=((0, 2), True))
    case.clear_marks()


def history_cases(case):
    case.set_mode(False)

    # one failing device saturates its region, then stops queueing changes
    for count in range(17):
        pair = case.rng.randrange(m.PAIRS)
        case.read("stream dev 3 %d" % count, 0, 3, case.bursts([(pair, 3, case.pattern())]))

    # a different device lowers the confidence
    case.read("other device", 0, 3, case.bursts([(1, 5, case.pattern())]))

    # a failed retry with the suspect lowers it again
    bursts = case.search(two_error_patterns(case, 6, 0, 7), m.STATUS_POISONED, 0, 3)
    case.read("failed suspect", 0, 3, bursts)

    # a marked device is never learned
    case.set_mark(2, 6)
    for count in range(3):
        case.read("marked %d" % count, 1, 2, case.bursts([(count, 6, case.pattern())]))
    case.clear_marks()

    # only the lowest corrected device counts
    errors = [(0, 7, case.pattern()), (4, 2, case.pattern())]
    case.read("lowest device", 2, 0, case.bursts(errors))

    # lockstep changes land in both subchannel tables
    case.set_mode(True)
    case.read("ls sub 1 dev", 3, 1, case.bursts([(3, 18, case.pattern())]))
    case.read("ls sub 0 dev", 3, 1, case.bursts([(3, 4, case.pattern()), (4, 18, case.pattern())]))
    case.read("ls both halves", 3, 1, case.bursts([(0, 11, case.pattern()), (1, 4, case.pattern())]))


def random_cases(case, lockstep, count):
    case.set_mode(lockstep)
    if lockstep:
        case.set_mark(5, 8)
    else:
        case.set_mark(5, 2)
    n = 20 if lockstep else 10
    for index in range(count):
        kind = case.rng.random()
        errors = []
        if kind < 0.15:
            name = "clean"
        elif kind < 0.45:
            name = "symbols"
            for _ in range(case.rng.randrange(1, 4)):
                errors.append((case.rng.randrange(m.PAIRS), case.rng.randrange(n), case.pattern()))
        elif kind < 0.65:
            name = "device"
            position = case.rng.randrange(n)
            errors = [(pair, position, case.pattern()) for pair in range(m.PAIRS)]
            if case.rng.random() < 0.3:
                errors.append((case.rng.randrange(m.PAIRS), case.rng.randrange(n), case.pattern()))
        elif kind < 0.85:
            name = "bits"
        else:
            name = "many"
            for pair in range(m.PAIRS):
                for position in case.rng.sample(range(n), case.rng.randrange(0, 4)):
                    errors.append((pair, position, case.pattern()))
        bursts = case.bursts(errors)
        if name == "bits":
            for _ in range(case.rng.randrange(1, 6)):
                burst = case.rng.randrange(2 if lockstep else 1)
                bursts[burst] = m.flip_bit(bursts[burst], case.rng.randrange(m.BURST_BITS))
        rank = case.rng.randrange(4 if lockstep else 8)
        case.read("%s %d" % (name, index), case.rng.randrange(REGIONS_PER_FILE), rank, bursts)
    case.clear_marks()


FILES = [
    ("normal.mem", normal_cases),
    ("lockstep.mem", lockstep_cases),
    ("retry.mem", retry_cases),
    ("history.mem", history_cases),
    ("random_normal.mem", lambda case: random_cases(case, False, 120)),
    ("random_lockstep.mem", lambda case: random_cases(case, True, 120)),
]


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.join(here, "..", "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    for index, (filename, build) in enumerate(FILES):
        case = CaseFile(index, filename, seed=1000 + index)
        build(case)
        path, count = case.write(directory)
        print("%s: %d records" % (os.path.normpath(path), count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
