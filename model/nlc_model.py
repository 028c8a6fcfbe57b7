#!/usr/bin/env python3
"""Bit-exact reference of nlc_top at its ports."""

import os
import re

LANES = 8
POLARIZATIONS = 2
WINDOW = 6
CLUSTERS = 4
SOFT_WIDTH = 10
SOFT_MIN = -(1 << (SOFT_WIDTH - 1))
SOFT_MAX = (1 << (SOFT_WIDTH - 1)) - 1
SOFT_SHIFT = 10
PHASE_SHIFT = 16
OUT_SHIFT = SOFT_SHIFT + PHASE_SHIFT
LATENCY = 18
LEVEL_RESET = 128
BEAT_BITS = LANES * POLARIZATIONS * 2 * SOFT_WIDTH

# (m, n) of each triplet, in the plan's order
TRIPLET_PAIRS = [
    (-1, -1), (-1, 1), (1, -1), (1, 1), (-2, -1), (-2, 1), (-1, -2), (-1, 2),
    (1, -2), (1, 2), (2, -1), (2, 1), (-3, -1), (-3, 1), (-1, -3), (-1, 3),
    (1, -3), (1, 3), (3, -1), (3, 1), (-2, -2), (-2, 2), (2, -2), (2, 2),
    (-4, -1), (-4, 1), (-1, -4), (-1, 4), (1, -4), (1, 4), (4, -1), (4, 1),
]

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "nlc_pkg.sv")


def package_constant(name, path=PACKAGE):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(-?\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{name} not found in {path}")
    return int(match.group(1))


def package_table(name, path=PACKAGE):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"localparam\s+int\s+" + name + r"\s*\[[^\]]*\]\s*=\s*'\{([^}]*)\}", text)
    if match is None:
        raise ValueError(f"{name} not found in {path}")
    return [int(value) for value in match.group(1).replace("\n", " ").split(",")]


TRIPLETS = package_constant("TRIPLETS")


# fixed-width helpers

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def round_half_even_shift(value, shift):
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, low=SOFT_MIN, high=SOFT_MAX):
    return max(low, min(high, value))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


# configuration

class Config:
    """One set of datapath fields, as the committed copy holds them."""

    def __init__(self, level=LEVEL_RESET, phase=0, coef=None, cluster_map=None, triplets=TRIPLETS):
        self.triplets = triplets
        self.level = level
        self.phase = phase
        self.coef = list(coef) if coef is not None else [(0, 0)] * CLUSTERS
        self.cluster_map = list(cluster_map) if cluster_map is not None else [0] * triplets
        assert 0 <= level < 512
        assert -128 <= phase < 128
        assert len(self.coef) == CLUSTERS and all(-128 <= c < 128 for pair in self.coef for c in pair)
        assert len(self.cluster_map) == triplets and all(0 <= c < CLUSTERS for c in self.cluster_map)

    def __eq__(self, other):
        return (self.level, self.phase, self.coef, self.cluster_map) == \
            (other.level, other.phase, other.coef, other.cluster_map)

    def __repr__(self):
        return f"Config(level={self.level}, phase={self.phase}, coef={self.coef}, map={self.cluster_map})"

    def registers(self):
        """Values of LEVEL, PHASE, COEF0 to COEF3, MAP0 and MAP1, in address order."""
        words = [self.level, self.phase & 0xFF]
        words += [(i & 0xFF) | ((q & 0xFF) << 8) for i, q in self.coef]
        map0 = 0
        map1 = 0
        for index, cluster in enumerate(self.cluster_map):
            if index < 16:
                map0 |= cluster << (2 * index)
            else:
                map1 |= cluster << (2 * index - 32)
        return words + [map0, map1]

    @classmethod
    def from_registers(cls, words, triplets=TRIPLETS):
        level = words[0] & 0x1FF
        phase = signed(words[1], 8)
        coef = [(signed(words[2 + c], 8), signed(words[2 + c] >> 8, 8)) for c in range(CLUSTERS)]
        cluster_map = []
        for index in range(triplets):
            word = words[6] if index < 16 else words[7]
            shift = 2 * index if index < 16 else 2 * index - 32
            cluster_map.append((word >> shift) & 3)
        return cls(level, phase, coef, cluster_map, triplets)


# bus packing

def field_index(lane, polarization, component):
    return 4 * lane + 2 * polarization + component


def unpack_beat(data):
    """soft[lane][polarization] = (I, Q) from a 320-bit bus value."""
    soft = []
    for lane in range(LANES):
        row = []
        for pol in range(POLARIZATIONS):
            i = signed(data >> (SOFT_WIDTH * field_index(lane, pol, 0)), SOFT_WIDTH)
            q = signed(data >> (SOFT_WIDTH * field_index(lane, pol, 1)), SOFT_WIDTH)
            row.append((i, q))
        soft.append(row)
    return soft


def pack_beat(soft):
    data = 0
    for lane in range(LANES):
        for pol in range(POLARIZATIONS):
            for component in range(2):
                value = soft[lane][pol][component] & ((1 << SOFT_WIDTH) - 1)
                data |= value << (SOFT_WIDTH * field_index(lane, pol, component))
    return data


# arithmetic

def slice_component(x, level):
    if x < -2 * level:
        return -3
    if x < 0:
        return -1
    if x < 2 * level:
        return 1
    return 3


def decide(symbol, level):
    return (slice_component(symbol[0], level), slice_component(symbol[1], level))


def triplet_sums(own, other, config):
    """Cluster sums S_c for one tile; own and other map j to a decision or (0, 0)."""
    sums = [(0, 0)] * CLUSTERS
    for index in range(config.triplets):
        m, n = TRIPLET_PAIRS[index]
        first = cmul(cmul(own[m], own[n]), conj(own[m + n]))
        second = cmul(cmul(own[m], other[n]), conj(other[m + n]))
        cluster = config.cluster_map[index]
        sums[cluster] = cadd(sums[cluster], cadd(first, second))
    return sums


def energy(own, other):
    total = 0
    for j in range(-WINDOW, WINDOW + 1):
        total += 2 * (own[j][0] ** 2 + own[j][1] ** 2) + other[j][0] ** 2 + other[j][1] ** 2
    return total


def tile_result(own, other, soft, config, detail=None):
    """Corrected symbol of one tile: own and other are windows j = -6..6."""
    sums = triplet_sums(own, other, config)
    distortion = (0, 0)
    for cluster in range(CLUSTERS):
        distortion = cadd(distortion, cmul(config.coef[cluster], sums[cluster]))
    z = (soft[0] * (1 << SOFT_SHIFT) + distortion[0], soft[1] * (1 << SOFT_SHIFT) + distortion[1])
    theta = config.phase * energy(own, other)
    y = (z[0] * (1 << PHASE_SHIFT) - z[1] * theta, z[1] * (1 << PHASE_SHIFT) + z[0] * theta)
    rounded = (round_half_even_shift(y[0], OUT_SHIFT), round_half_even_shift(y[1], OUT_SHIFT))
    if detail is not None:
        detail.update(sums=sums, distortion=distortion, z=z, theta=theta, y=y, rounded=rounded)
    return (saturate(rounded[0]), saturate(rounded[1]))


def block_outputs(beats, changes=(), triplets=TRIPLETS, details=None):
    """Whole-block arithmetic of a beat stream.

    beats is a list indexed by beat (one per clock cycle) of (valid, data) with
    data a 320-bit integer. changes is a list of (effective beat, Config); a
    beat uses the last change whose effective beat is at or before it, and the
    reset configuration before the first. Returns, per beat, the 320-bit
    result of a valid beat or None.
    """
    ordered = sorted(changes, key=lambda change: change[0])
    configs = []
    current = Config(triplets=triplets)
    position = 0
    for beat in range(len(beats)):
        while position < len(ordered) and ordered[position][0] <= beat:
            current = ordered[position][1]
            position += 1
        configs.append(current)

    zero = (0, 0)
    softs = [unpack_beat(data) if valid else None for valid, data in beats]
    decisions = []
    for beat, soft in enumerate(softs):
        if soft is None:
            decisions.append(None)
        else:
            level = configs[beat].level
            decisions.append([[decide(soft[lane][pol], level) for pol in range(POLARIZATIONS)]
                              for lane in range(LANES)])

    results = []
    for beat, soft in enumerate(softs):
        if soft is None:
            results.append(None)
            continue
        out = [[None, None] for _ in range(LANES)]
        for lane in range(LANES):
            for pol in range(POLARIZATIONS):
                own = {}
                other = {}
                for j in range(-WINDOW, WINDOW + 1):
                    symbol = beat * LANES + lane + j
                    source = symbol // LANES
                    source_lane = symbol % LANES
                    row = decisions[source] if 0 <= source < len(decisions) else None
                    if row is None:
                        own[j] = zero
                        other[j] = zero
                    else:
                        own[j] = row[source_lane][pol]
                        other[j] = row[source_lane][1 - pol]
                detail = {} if details is not None else None
                out[lane][pol] = tile_result(own, other, soft[lane][pol], configs[beat], detail)
                if details is not None:
                    details.append((beat, lane, pol, detail))
        results.append(pack_beat(out))
    return results


def port_outputs(rx, rst_n, changes=(), triplets=TRIPLETS):
    """Transmit port, edge by edge.

    rx[e] = (valid, data) and rst_n[e] are the values sampled at edge e.
    changes lists (effective edge, Config) for commits. Returns (tx, windows):
    tx[e] = (valid, data) after edge e, and the block reset windows (t, u).
    """
    edges = len(rx)
    windows = []
    edge = 0
    while edge < edges:
        if not rst_n[edge]:
            start = edge
            while edge < edges and not rst_n[edge]:
                edge += 1
            windows.append((start, edge))
        else:
            edge += 1

    accepted = [bool(valid) for valid, _ in rx]
    lost = [False] * edges
    all_changes = list(changes)
    for t, u in windows:
        for e in range(max(0, t + 3), min(edges, u + 3)):
            accepted[e] = False
        for e in range(max(0, t - 15), min(edges, u + 3)):
            lost[e] = True
        all_changes.append((t + 3, Config(triplets=triplets)))

    # a commit and a reset at the same beat would be ambiguous; scenarios avoid it
    all_changes.sort(key=lambda change: change[0])
    beats = [(accepted[e], rx[e][1]) for e in range(edges)]
    results = block_outputs(beats, all_changes, triplets)
    tx = [(0, 0)] * edges
    for e in range(edges):
        target = e + LATENCY
        if target < edges and accepted[e] and not lost[e]:
            tx[target] = (1, results[e])
    return tx, windows


# register bank and ring node, packet by packet

ADDRESS_ID = 0x0000
ADDRESS_STATUS = 0x0001
ADDRESS_ERRORS = 0x0002
ADDRESS_LEVEL = 0x0010
ADDRESS_COMMITTED = 0x0020
SHADOW_COUNT = 8

OPCODE_WRITE = 1
OPCODE_READ = 2
OPCODE_COMMIT = 3
KIND_READ = 9
KIND_ERROR = 15
CODE_OK = 0
CODE_OPCODE = 1
CODE_ADDRESS = 2


def block_code(triplets=TRIPLETS):
    return 0x4E4C4300 | triplets


def register_masks(triplets=TRIPLETS):
    map0 = (1 << (2 * min(triplets, 16))) - 1
    map1 = (1 << (2 * max(triplets - 16, 0))) - 1
    return [0x1FF, 0xFF, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, map0, map1]


def header(opcode, hop, count, address):
    assert 0 <= opcode < 16 and 0 <= hop < 16 and 0 <= count < 256 and 0 <= address < 65536
    return (opcode << 28) | (hop << 24) | (count << 16) | address


def split_header(word):
    return (word >> 28) & 0xF, (word >> 24) & 0xF, (word >> 16) & 0xFF, word & 0xFFFF


def request_length(word):
    opcode, _, count, _ = split_header(word)
    return 1 if opcode == OPCODE_READ else 1 + count


class RegisterBank:
    def __init__(self, triplets=TRIPLETS):
        self.triplets = triplets
        self.masks = register_masks(triplets)
        self.reset()

    def reset(self):
        self.shadow = Config(triplets=self.triplets).registers()
        self.committed = list(self.shadow)
        self.errors = 0
        self.status = 0

    def count_error(self):
        self.errors = min(self.errors + 1, 0xFFFF)

    def write(self, address, data):
        offset = address - ADDRESS_LEVEL
        if 0 <= offset < SHADOW_COUNT:
            self.shadow[offset] = data & self.masks[offset]
            return True
        return False

    def read(self, address):
        if address == ADDRESS_ID:
            return block_code(self.triplets), True
        if address == ADDRESS_STATUS:
            return self.status, True
        if address == ADDRESS_ERRORS:
            return self.errors, True
        offset = address - ADDRESS_LEVEL
        if 0 <= offset < SHADOW_COUNT:
            return self.shadow[offset], True
        offset = address - ADDRESS_COMMITTED
        if 0 <= offset < SHADOW_COUNT:
            return self.committed[offset], True
        return 0, False

    def mapped(self, address):
        return self.read(address)[1]

    def commit(self):
        self.committed = list(self.shadow)

    def config(self):
        return Config.from_registers(self.committed, self.triplets)


class RingNode:
    """Request packets in, forwarded packets and own responses out, in order."""

    def __init__(self, triplets=TRIPLETS):
        self.bank = RegisterBank(triplets)
        self.forwarded = []
        self.responses = []
        self.commits = 0
        self.held = []
        self.packet = None
        self.open_read = None

    def request(self, words, executed=None):
        """Takes one packet. With executed given, only that many of its words execute now, and the rest wait
        for the next block reset and execute after it."""
        first = words[0]
        opcode, hop, count, address = split_header(first)
        assert len(words) == request_length(first)
        if hop:
            self.forwarded.append([header(opcode, hop - 1, count, address)] + list(words[1:]))
            return
        if executed is None:
            executed = len(words)
        assert not self.held, "a packet already waits for a block reset"
        for word in words[:executed]:
            self.execute(word)
        self.held = list(words[executed:])

    def execute(self, word):
        """One word for this node, in the context of its packet's header."""
        bank = self.bank
        self.open_read = None
        if self.packet is None:
            opcode, _, count, address = split_header(word)
            self.packet = {"opcode": opcode, "address": address, "index": 0, "left": count, "dropped": False}
            if opcode == OPCODE_READ:
                self.packet["left"] = 0
                self.read(address, count)
            elif opcode == OPCODE_COMMIT:
                bank.commit()
                self.commits += 1
            elif opcode != OPCODE_WRITE:
                bank.count_error()
        else:
            packet = self.packet
            if packet["opcode"] == OPCODE_WRITE:
                if not bank.write(packet["address"] + packet["index"], word):
                    bank.count_error()
                    packet["dropped"] = True
            packet["index"] += 1
            packet["left"] -= 1
        packet = self.packet
        if packet["left"] == 0:
            self.packet = None
            if packet["opcode"] == OPCODE_WRITE and packet["dropped"]:
                self.responses.append([header(KIND_ERROR, CODE_ADDRESS, 0, packet["address"])])
            elif packet["opcode"] not in (OPCODE_WRITE, OPCODE_READ, OPCODE_COMMIT):
                self.responses.append([header(KIND_ERROR, CODE_OPCODE, 0, packet["address"])])

    def read(self, address, count):
        # a range past 0xFFFF does not wrap, and is unmapped beyond it
        addresses = [address + index for index in range(count)]
        values = [self.bank.read(a) for a in addresses]
        code = CODE_ADDRESS if any(not mapped for _, mapped in values) else CODE_OK
        for _, mapped in values:
            if not mapped:
                self.bank.count_error()
        self.responses.append([header(KIND_READ, code, count, address)] + [v for v, _ in values])
        self.open_read = (len(self.responses) - 1, address, count)

    def block_reset(self, started=None):
        """The bank returns to its reset values, and the words held back execute after it. started tells
        whether the read response still open at the reset, if any, had entered the return output buffer: one
        that had not is sent after the reset with the values then, and the data words of one that had are
        unspecified (None)."""
        self.bank.reset()
        if self.open_read is not None and started is not None:
            index, address, count = self.open_read
            if started:
                self.responses[index][1:] = [None] * count
            else:
                self.responses.pop(index)
                self.read(address, count)
        held = self.held
        self.held = []
        for word in held:
            self.execute(word)


def write_packet(address, values, hop=0):
    return [header(OPCODE_WRITE, hop, len(values), address)] + [v & 0xFFFFFFFF for v in values]


def read_packet(address, count, hop=0):
    return [header(OPCODE_READ, hop, count, address)]


def commit_packet(hop=0, extra=()):
    return [header(OPCODE_COMMIT, hop, len(extra), 0)] + list(extra)
