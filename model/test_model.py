#!/usr/bin/env python3
"""Self-test of the reference model."""

import itertools
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import nlc_model as m  # noqa: E402

try:
    import numpy
except ImportError:
    numpy = None

results = {"passed": 0, "failed": 0}


def check(name, condition, message=""):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print(f"FAIL {name} {message}")


def random_config(rng, triplets=m.TRIPLETS):
    return m.Config(rng.randrange(512), rng.randrange(-128, 128),
                    [(rng.randrange(-128, 128), rng.randrange(-128, 128)) for _ in range(4)],
                    [rng.randrange(4) for _ in range(triplets)], triplets)


def random_beat(rng):
    return m.pack_beat([[(rng.randrange(-512, 512), rng.randrange(-512, 512)) for _ in range(2)]
                        for _ in range(8)])


# triplet table against the package and the ordering rule
def test_triplet_table():
    pairs = m.TRIPLET_PAIRS
    key = [(abs(a * b), abs(a) + abs(b), a, b) for a, b in pairs]
    check("triplet order", key == sorted(key))
    check("triplet count", len(pairs) == 32 and len(set(pairs)) == 32)
    check("triplet span", all(abs(a + b) <= m.WINDOW and abs(a) <= m.WINDOW and abs(b) <= m.WINDOW for a, b in pairs))
    check("package m", m.package_table("TRIPLET_M") == [a for a, _ in pairs])
    check("package n", m.package_table("TRIPLET_N") == [b for _, b in pairs])
    check("package triplets", 16 <= m.TRIPLETS <= 32)


# slicer thresholds and ties
def test_slicer():
    for level in (1, 128, 255, 256, 511):
        edge = 2 * level
        cases = [(-edge - 1, -3), (-edge, -1), (-1, -1), (0, 1), (edge - 1, 1), (edge, 3)]
        for x, expected in cases:
            if -512 <= x <= 511:
                check(f"slice level {level} x {x}", m.slice_component(x, level) == expected)
    for x in range(-512, 512):
        check(f"slice level 0 x {x}", m.slice_component(x, 0) == (-3 if x < 0 else 3))


def test_rounding():
    shift = m.OUT_SHIFT
    half = 1 << (shift - 1)
    unit = 1 << shift
    cases = [(0, 0), (half, 0), (unit + half, 2), (-half, 0), (-unit - half, -2), (half + 1, 1), (half - 1, 0),
             (-half - 1, -1), (3 * unit + half, 4), (-3 * unit - half, -4)]
    for value, expected in cases:
        check(f"round {value}", m.round_half_even_shift(value, shift) == expected)
    check("saturate high", m.saturate(600) == 511)
    check("saturate low", m.saturate(-600) == -512)


def test_packing():
    rng = random.Random(1)
    for _ in range(20):
        data = random_beat(rng)
        check("pack round trip", m.pack_beat(m.unpack_beat(data)) == data)
    soft = [[(0, 0), (0, 0)] for _ in range(8)]
    soft[3][1] = (0, -1)
    check("field 15 position", m.pack_beat(soft) == 0x3FF << 150)


def test_config_registers():
    rng = random.Random(2)
    for _ in range(20):
        config = random_config(rng)
        check("config round trip", m.Config.from_registers(config.registers()) == config)


# the plan's bounds, from every decision
def test_bounds():
    values = [-3, -1, 1, 3]
    decisions = [(i, q) for i in values for q in values]
    biggest = 0
    for a, b, c in itertools.product(decisions, repeat=3):
        product = m.cmul(m.cmul(a, b), m.conj(c))
        biggest = max(biggest, abs(product[0]), abs(product[1]))
    check("triple product bound", biggest == 54)
    corner = {j: (3, 3) for j in range(-6, 7)}
    check("energy bound", m.energy(corner, corner) == 702)


# zero coefficients make a delay line
def test_delay_line():
    rng = random.Random(3)
    beats = [(rng.random() < 0.7, random_beat(rng)) for _ in range(40)]
    out = m.block_outputs(beats)
    check("delay line", all(o == (d if v else None) for (v, d), o in zip(beats, out)))


# independent implementation in floating point, exact below 2^53
def reference_numpy(beats, config):
    count = len(beats)
    soft = numpy.zeros((count, 8, 2), dtype=complex)
    valid = numpy.array([v for v, _ in beats], dtype=bool)
    for n, (_, data) in enumerate(beats):
        s = m.unpack_beat(data)
        for lane in range(8):
            for pol in range(2):
                soft[n, lane, pol] = complex(*s[lane][pol])
    level = 2 * config.level

    def hard(x):
        return numpy.where(x < -level, -3, numpy.where(x < 0, -1, numpy.where(x < level, 1, 3)))

    dec = hard(soft.real) + 1j * hard(soft.imag)
    dec[~valid] = 0
    flat = dec.reshape(count * 8, 2)
    padded = numpy.concatenate([numpy.zeros((8, 2)), flat, numpy.zeros((8, 2))])
    coef = numpy.array([complex(i, q) for i, q in config.coef])
    out = numpy.zeros((count, 8, 2), dtype=complex)
    for n in range(count):
        if not valid[n]:
            continue
        for lane in range(8):
            k = 8 * n + lane + 8
            for pol in range(2):
                a = padded[k - 6:k + 7, pol]
                b = padded[k - 6:k + 7, 1 - pol]
                s_sum = numpy.zeros(4, dtype=complex)
                for index in range(config.triplets):
                    p, q = m.TRIPLET_PAIRS[index]
                    t = a[p + 6] * a[q + 6] * numpy.conj(a[p + q + 6]) + a[p + 6] * b[q + 6] * numpy.conj(b[p + q + 6])
                    s_sum[config.cluster_map[index]] += t
                z = soft[n, lane, pol] * 1024 + numpy.sum(coef * s_sum)
                theta = config.phase * (2 * numpy.sum(numpy.abs(a) ** 2) + numpy.sum(numpy.abs(b) ** 2))
                y = z * complex(65536, theta)
                r = numpy.round(y.real / 2 ** 26) + 1j * numpy.round(y.imag / 2 ** 26)
                out[n, lane, pol] = numpy.clip(r.real, -512, 511) + 1j * numpy.clip(r.imag, -512, 511)
    results = []
    for n in range(count):
        if not valid[n]:
            results.append(None)
            continue
        results.append(m.pack_beat([[(int(out[n, l, p].real), int(out[n, l, p].imag)) for p in range(2)]
                                    for l in range(8)]))
    return results


def test_against_numpy():
    if numpy is None:
        check("numpy available", False, "numpy is needed for the cross-check")
        return
    rng = random.Random(4)
    for trial in range(6):
        config = random_config(rng)
        if trial == 0:
            config.level = 0
        beats = [(rng.random() < 0.75, random_beat(rng)) for _ in range(12)]
        got = m.block_outputs(beats, [(0, config)])
        want = reference_numpy(beats, config)
        check(f"numpy cross-check {trial}", got == want)


# windows reach one beat either side and stop at invalid beats
def test_window_edges():
    rng = random.Random(5)
    config = random_config(rng)
    beats = [(True, random_beat(rng)) for _ in range(5)]
    full = m.block_outputs(beats, [(0, config)])
    cut = list(beats)
    cut[3] = (False, cut[3][1])
    partial = m.block_outputs(cut, [(0, config)])
    check("window far beats", full[0] == partial[0] and full[1] == partial[1])
    check("window neighbour", full[2] != partial[2] and full[4] != partial[4])


# level follows the beat that was sliced
def test_level_per_beat():
    rng = random.Random(6)
    first = random_config(rng)
    second = m.Config(rng.randrange(512), first.phase, first.coef, first.cluster_map)
    beats = [(True, random_beat(rng)) for _ in range(8)]
    mixed = m.block_outputs(beats, [(0, first), (4, second)])
    only_first = m.block_outputs(beats, [(0, first)])
    only_second = m.block_outputs(beats, [(0, second)])
    check("level before switch", mixed[:3] == only_first[:3])
    check("level after switch", mixed[5:] == only_second[5:])


# port timing: latency, resets, commits
def test_ports():
    rng = random.Random(7)
    edges = 120
    rx = [(1, random_beat(rng)) for _ in range(edges)]
    rst_n = [0 if 1 <= e <= 10 or 60 <= e <= 64 else 1 for e in range(edges)]
    config = random_config(rng)
    tx, windows = m.port_outputs(rx, rst_n, [(30, config)])
    check("reset windows", windows == [(1, 11), (60, 65)])
    for e in range(edges):
        beat = e - m.LATENCY
        alive = beat >= 0 and beat >= 14 and not (45 <= beat <= 67)
        check("tx valid", tx[e][0] == (1 if alive else 0), f"edge {e}")
        if not alive:
            check("tx zero", tx[e][1] == 0, f"edge {e}")
    out = m.block_outputs([(1 if 14 <= e else 0, rx[e][1]) for e in range(45)], [(30, config)])
    check("tx data", tx[14 + 18][1] == out[14] and tx[40 + 18][1] == out[40])
    check("delay line after reset", tx[68 + 18][1] == rx[68][1] and tx[100][1] == rx[82][1])


def test_ring_node():
    node = m.RingNode()
    bank = node.bank
    node.request(m.read_packet(0x0000, 3))
    check("read id", node.responses[-1] == [m.header(9, 0, 3, 0), m.block_code(), 0, 0])
    check("id value", m.block_code() & 0xFF == m.TRIPLETS and m.block_code() >> 8 == 0x4E4C43)
    node.request(m.write_packet(0x0010, [0xFFFF, 0x1FF, 0xABCDEF, 1, 2, 3, 0xFFFFFFFF, 0xFFFFFFFF]))
    masks = m.register_masks()
    check("write masks", bank.shadow == [0x1FF, 0xFF, 0xCDEF, 1, 2, 3, masks[6], masks[7]])
    check("committed unchanged", bank.committed == m.Config().registers())
    node.request(m.commit_packet(extra=[5, 6]))
    check("commit", bank.committed == bank.shadow)
    node.request(m.write_packet(0x0016, [0, 0, 0]))
    check("write error response", node.responses[-1] == [m.header(15, 2, 0, 0x0016)] and bank.errors == 1)
    node.request(m.write_packet(0x0000, [1]))
    check("read-only write", bank.errors == 2 and node.responses[-1] == [m.header(15, 2, 0, 0)])
    node.request(m.read_packet(0x0026, 3))
    check("read unmapped", node.responses[-1] == [m.header(9, 2, 3, 0x26), masks[6], masks[7], 0] and bank.errors == 3)
    node.request([m.header(7, 0, 2, 0x1234), 1, 2])
    check("unknown opcode", node.responses[-1] == [m.header(15, 1, 0, 0x1234)] and bank.errors == 4)
    node.request([m.header(2, 3, 9, 0x0042)])
    check("forward read", node.forwarded[-1] == [m.header(2, 2, 9, 0x0042)])
    node.request([m.header(1, 1, 2, 0x0010), 7, 8])
    check("forward write", node.forwarded[-1] == [m.header(1, 0, 2, 0x0010), 7, 8] and bank.shadow[0] == 0x1FF)
    check("request length", m.request_length(m.header(2, 0, 200, 0)) == 1 and m.request_length(m.header(5, 0, 7, 0)) == 8)
    node.request(m.write_packet(0x0010, []))
    check("empty write", bank.errors == 4 and len(node.responses) == 5)
    for _ in range(70000):
        bank.count_error()
    check("errors saturate", bank.errors == 0xFFFF)


def test_no_wrap():
    node = m.RingNode()
    bank = node.bank
    node.request(m.write_packet(0xFFF8, list(range(1, 33))))
    check("write past 0xFFFF", bank.shadow == m.Config().registers() and bank.errors == 32 and
          node.responses[-1] == [m.header(15, 2, 0, 0xFFF8)])
    node.request(m.read_packet(0xFFFE, 4))
    check("read past 0xFFFF", node.responses[-1] == [m.header(9, 2, 4, 0xFFFE), 0, 0, 0, 0] and bank.errors == 36)


# a block reset holds back the words not yet executed, and answers every read
def test_block_reset_node():
    node = m.RingNode()
    bank = node.bank
    node.request(m.write_packet(0x0012, [0x1111, 0x2222, 0x3333, 0x4444]), executed=1)
    node.block_reset()
    check("cut write kept", bank.shadow[2:6] == [0x1111, 0x2222, 0x3333, 0x4444] and bank.errors == 0)
    node.request(m.write_packet(0x0011, [0x55, 0x66, 0x77]), executed=3)
    node.block_reset()
    check("cut write reset", bank.shadow[1:4] == [0, 0, 0x77])
    node.request(m.write_packet(0x0010, [9, 9]))
    node.request(m.read_packet(0x0010, 2))
    node.block_reset(started=False)
    check("waiting read after reset", node.responses[-1] == [m.header(9, 0, 2, 0x0010), m.LEVEL_RESET, 0])
    node.request(m.read_packet(0x0010, 2))
    node.block_reset(started=True)
    check("started read unspecified", node.responses[-1] == [m.header(9, 0, 2, 0x0010), None, None])
    node.request([m.header(6, 0, 2, 0x0E00), 1, 2], executed=2)
    node.block_reset()
    check("unknown opcode across reset", node.responses[-1] == [m.header(15, 1, 0, 0x0E00)] and bank.errors == 0)
    node.request(m.read_packet(0x0000, 1), executed=0)
    node.block_reset()
    check("read taken in reset", node.responses[-1] == [m.header(9, 0, 1, 0), m.block_code()])
    count = len(node.responses)
    node.request(m.read_packet(0x0002, 1))
    node.request(m.write_packet(0x0010, [3]))
    node.block_reset(started=False)
    check("reset after later words", len(node.responses) == count + 1 and node.responses[-1][1] == 0)


def main():
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
    print(f"{results['passed']} passed, {results['failed']} failed")
    return 1 if results["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
