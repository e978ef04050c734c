#!/usr/bin/env python3
"""Self-tests of the reference model. Run as python3 model/test_model.py (or under pytest)."""

import filecmp
import os
import random
import subprocess
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bracer_model as m  # noqa: E402


def slow_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
        b >>= 1
    return product


def slow_power(base, exponent):
    result = 1
    for _ in range(exponent):
        result = slow_mul(result, base)
    return result


def random_data(rng, lockstep):
    return [rng.randrange(256) for _ in range(16 if lockstep else 8)]


def geometry(lockstep):
    if lockstep:
        return m.LOCKSTEP_N, m.LOCKSTEP_CHECKS
    return m.NORMAL_N, m.NORMAL_CHECKS


def same(first, second):
    return (first.status, first.word, first.fix) == (second.status, second.word, second.fix)


def test_field():
    for a in range(256):
        for b in range(0, 256, 7):
            assert m.gf_mul(a, b) == slow_mul(a, b)
    seen = {m.alpha_pow(power) for power in range(255)}
    assert len(seen) == 255 and 0 not in seen
    for a in range(1, 256):
        assert m.gf_mul(a, m.gf_inv(a)) == 1


def test_codeword_checks_independent():
    # the roots are alpha^0 .. alpha^(r-1): recompute the syndromes without the model's tables
    rng = random.Random(1)
    for lockstep in (False, True):
        n, checks = geometry(lockstep)
        for _ in range(50):
            word = m.encode(random_data(rng, lockstep), lockstep)
            for j in range(checks):
                total = 0
                for position, symbol in enumerate(word):
                    total ^= slow_mul(symbol, slow_power(2, position * j))
                assert total == 0, (lockstep, j, word)


def test_burst_round_trip():
    rng = random.Random(2)
    for _ in range(50):
        burst = rng.getrandbits(m.BURST_BITS)
        assert m.burst_from_symbols(m.burst_symbols(burst)) == burst
    # bit 40b + 4d + j is beat b, device d, line j
    symbols = m.burst_symbols(1 << (40 * 3 + 4 * 6 + 2))
    assert symbols[1][6] == 0x40
    symbols = m.burst_symbols(1 << (40 * 2 + 4 * 9 + 1))
    assert symbols[1][9] == 0x02


def test_return_layout():
    rng = random.Random(3)
    data = [random_data(rng, False) for _ in range(m.PAIRS)]
    channel = m.Channel()
    result = channel.read(0x1234, [m.encode_normal_burst(data)])
    returned = result.returns[0]
    assert returned.status == m.STATUS_CLEAN
    for pair in range(m.PAIRS):
        for device in range(8):
            assert (returned.data >> (64 * pair + 8 * device)) & 0xFF == data[pair][device]

    data = [random_data(rng, True) for _ in range(m.PAIRS)]
    channel = m.Channel(m.Config(lockstep=True))
    result = channel.read(0x4321, list(m.encode_lockstep_bursts(data)))
    assert len(result.returns) == 2
    for half in range(2):
        returned = result.returns[half]
        assert returned.status == m.STATUS_CLEAN
        for slice_index in range(4):
            pair = 2 * slice_index + half
            for device in range(8):
                low = (returned.data >> (128 * slice_index + 8 * device)) & 0xFF
                high = (returned.data >> (128 * slice_index + 64 + 8 * device)) & 0xFF
                assert low == data[pair][device]
                assert high == data[pair][8 + device]


def test_single_error_exhaustive():
    rng = random.Random(4)
    for lockstep in (False, True):
        n, _ = geometry(lockstep)
        word = m.encode(random_data(rng, lockstep), lockstep)
        for position in range(n):
            for value in range(1, 256):
                received = list(word)
                received[position] ^= value
                result = m.decode_codeword(received, [], lockstep)
                assert result.status == m.STATUS_CORRECTED
                assert result.word == word and result.fix == 1 << position
                assert same(result, m.decode_codeword_algebraic(received, [], lockstep))


def test_single_erasure_exhaustive():
    rng = random.Random(5)
    for lockstep in (False, True):
        n, _ = geometry(lockstep)
        word = m.encode(random_data(rng, lockstep), lockstep)
        for position in range(n):
            for value in range(256):
                received = list(word)
                received[position] ^= value
                result = m.decode_codeword(received, [position], lockstep)
                expected = m.STATUS_ERASURE if value else m.STATUS_CLEAN
                assert result.status == expected and result.word == word
                assert result.fix == (1 << position if value else 0)
                assert same(result, m.decode_codeword_algebraic(received, [position], lockstep))


def within_bound(received, corrected, erasures, checks):
    others = [position for position, (a, b) in enumerate(zip(received, corrected))
              if a != b and position not in erasures]
    return 2 * len(others) + len(erasures) <= checks


def test_bounded_distance_random():
    rng = random.Random(6)
    for lockstep in (False, True):
        n, checks = geometry(lockstep)
        for _ in range(3000):
            word = m.encode(random_data(rng, lockstep), lockstep)
            erasures = rng.sample(range(n), rng.randrange(0, 3 if lockstep else 2))
            errors = rng.randrange(0, 5)
            received = list(word)
            for position in erasures:
                received[position] ^= rng.randrange(256)
            others = [position for position in range(n) if position not in erasures]
            for position in rng.sample(others, errors):
                received[position] ^= rng.randrange(1, 256)
            result = m.decode_codeword(received, erasures, lockstep)
            assert same(result, m.decode_codeword_algebraic(received, erasures, lockstep))
            if 2 * errors + len(erasures) <= checks:
                assert result.word == word
                assert result.status != m.STATUS_POISONED
            elif result.status == m.STATUS_POISONED:
                assert result.word == received and result.fix == 0
            else:
                assert not any(m.syndromes(result.word, checks))
                assert within_bound(received, result.word, erasures, checks)


def test_fail_rules():
    rng = random.Random(7)
    word = m.encode(random_data(rng, True), True)
    received = list(word)
    received[4] ^= 0x11
    assert m.decode_codeword(received, [20], True).status == m.STATUS_POISONED
    assert m.decode_codeword(received, [4, 4], True).status == m.STATUS_POISONED
    assert m.decode_codeword(received, [4, 5], True).status == m.STATUS_ERASURE
    normal = m.encode(random_data(rng, False), False)
    received = list(normal)
    received[4] ^= 0x11
    assert m.decode_codeword(received, [4, 5], False).status == m.STATUS_POISONED
    assert m.decode_codeword(received, [12], False).status == m.STATUS_POISONED
    assert m.decode_codeword(normal, [12], False).status == m.STATUS_CLEAN


def test_apply_rule_merges():
    # merged changes of one kind give the word that applying them one by one gives
    for suspect in range(10):
        for confidence in range(16):
            word = m.history_word(suspect, confidence)
            for device in (suspect, (suspect + 3) % 10):
                for failed in (False, True):
                    single = word
                    for count in range(1, 16):
                        single = m.apply_change(single, device, failed)
                        assert m.apply_change(word, device, failed, count) == single


def normal_burst_with(rng, errors):
    data = [random_data(rng, False) for _ in range(m.PAIRS)]
    burst = m.encode_normal_burst(data)
    for pair, device, pattern in errors:
        burst = m.symbol_error(burst, pair, device, pattern)
    return burst


def lockstep_bursts_with(rng, errors):
    data = [random_data(rng, True) for _ in range(m.PAIRS)]
    bursts = list(m.encode_lockstep_bursts(data))
    for pair, position, pattern in errors:
        bursts[position // 10] = m.symbol_error(bursts[position // 10], pair, position % 10, pattern)
    return bursts, data


def test_normal_retry_rules():
    rng = random.Random(8)
    # two errors that fail without a suspect
    while True:
        burst = normal_burst_with(rng, [(0, 2, rng.randrange(1, 256)), (0, 6, rng.randrange(1, 256))])
        if m.Channel().read(0, [burst], False).returns[0].status == m.STATUS_POISONED:
            break
    channel = m.Channel()
    channel.history[(1, 5)] = m.history_word(2, 3)
    result = channel.read((1 << 22) | (5 << 14), [burst], False)
    assert result.retry_made and result.returns[0].status == m.STATUS_POISONED
    assert result.changes == [m.Change(1, 5, 2, True)]
    # a mark poisons at once (DR-8, DR-12)
    channel.config.mark_valid[1] = True
    channel.config.mark_device[1] = 7
    result = channel.read((1 << 22) | (5 << 14), [burst], False)
    assert not result.retry_made and result.returns[0].status == m.STATUS_POISONED
    # a stored suspect above 9 is never erased (R2-1)
    channel = m.Channel()
    channel.history[(1, 5)] = m.history_word(12, 15)
    result = channel.read((1 << 22) | (5 << 14), [burst], False)
    assert not result.retry_made and not result.changes
    # confidence below conf_min counts as empty
    channel = m.Channel(m.Config(conf_min=4))
    channel.history[(1, 5)] = m.history_word(2, 3)
    assert not channel.read((1 << 22) | (5 << 14), [burst], False).retry_made


def test_lockstep_mark_suspect_retry():
    rng = random.Random(9)
    config = m.Config(lockstep=True)
    config.mark_valid[0] = True
    config.mark_device[0] = 3
    # mark 3, suspect 7 of subchannel 1 (position 17), one more error (DR-12, R2-2)
    bursts, data = lockstep_bursts_with(rng, [(0, 3, 0x5A), (0, 17, 0x21), (0, 5, 0x83)])
    channel = m.Channel(config)
    channel.history[(0, 9)] = m.history_word(3, 15)
    channel.history[(4, 9)] = m.history_word(7, 2)
    result = channel.read(9 << 14, bursts, False)
    first, second = result.returns
    assert first.first_status == m.STATUS_POISONED and first.retried
    assert first.status == m.STATUS_ERASURE and first.suspect_position == 17
    assert second.retried and second.status == m.STATUS_CLEAN
    for device in range(8):
        assert (first.data >> (8 * device)) & 0xFF == data[0][device]
        assert (first.data >> (64 + 8 * device)) & 0xFF == data[0][8 + device]
    # the marked suspect was dropped, so nothing is learned about device 3
    assert result.changes == [m.Change(0, 9, 5, False)]


def test_lockstep_second_half_keeps_erasures():
    rng = random.Random(10)
    config = m.Config(lockstep=True)
    config.mark_valid[4] = True
    config.mark_device[4] = 1
    # R2-3: first half fails, second half has the mark plus one error and passes
    while True:
        bursts, _ = lockstep_bursts_with(rng, [(0, 2, rng.randrange(1, 256)),
                                               (0, 6, rng.randrange(1, 256)),
                                               (0, 13, rng.randrange(1, 256)),
                                               (1, 11, 0x44), (1, 5, 0x19)])
        channel = m.Channel(config)
        channel.history[(0, 1)] = m.history_word(2, 1)
        result = channel.read(1 << 14, bursts, False)
        if result.returns[0].first_status == m.STATUS_POISONED:
            break
    first, second = result.returns
    assert first.retried and second.retried
    assert second.first_status == m.STATUS_ERASURE and second.status == m.STATUS_ERASURE
    assert not second.suspect_valid


def test_retry_needs_lockstep_and_one_mark():
    # with no mark a retry never turns a failed codeword into a corrected one
    rng = random.Random(11)
    for lockstep in (False, True):
        n, _ = geometry(lockstep)
        for _ in range(2000):
            word = m.encode(random_data(rng, lockstep), lockstep)
            received = list(word)
            for position in rng.sample(range(n), rng.randrange(2, 5)):
                received[position] ^= rng.randrange(1, 256)
            if m.decode_codeword(received, [], lockstep).status != m.STATUS_POISONED:
                continue
            suspect = rng.randrange(n)
            assert m.decode_codeword(received, [suspect], lockstep).status == m.STATUS_POISONED


def test_committed_cases_current():
    here = os.path.dirname(os.path.abspath(__file__))
    committed = os.path.join(here, "..", "tests", "cases")
    with tempfile.TemporaryDirectory() as fresh:
        subprocess.run([sys.executable, os.path.join(here, "gen_cases.py"), fresh],
                       check=True, stdout=subprocess.DEVNULL)
        names = sorted(name for name in os.listdir(fresh) if name.endswith(".mem"))
        assert names, "generator wrote no case files"
        for name in names:
            path = os.path.join(committed, name)
            assert os.path.exists(path), "missing " + path
            assert filecmp.cmp(path, os.path.join(fresh, name), shallow=False), "stale " + path
            lines = [line.strip() for line in open(path) if not line.startswith("//")]
            assert all(len(line) == 160 for line in lines)
            assert len(lines) == 1 + 5 * (int(lines[0], 16) & 0xFFFFFFFF)


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failures = 0
    for name, test in tests:
        try:
            test()
            print("pass", name)
        except AssertionError as error:
            failures += 1
            print("FAIL", name, error)
    print("MODEL TESTS", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
