#!/usr/bin/env python3
"""Writes the testbench case scripts in tests/cases from the reference model."""

import itertools
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model.mrl_model import (  # noqa: E402
    HASH_ROWS, LEVELS, OP_BUCKET_DELETE, OP_BUCKET_INSERT, OP_BUCKET_REPLACE, OP_DELETE_ABSENT,
    OP_INSERT_FAIL, OP_STASH_DELETE, OP_STASH_INSERT, OP_STASH_REPLACE, Engine, FsWrite, LeafWrite,
    NodeDelete, NodeInsert, Route, RouteWrite, bucket_slots, compile_routes, frame, leaf_index,
    pack_request, reg_read_frame, reg_write_frame, reply_frame,
)

CASES = ROOT / "tests" / "cases"

STATUS = 0x03
STICKY = 0x04
OP_COUNT = 0x06
RING_STATUS = 0x40
FRAME_ERRORS = 0x41
CORE_DROPS = 0x42

INSERT_FAIL = 1
QUEUE_FULL = 2
REQ_OVERRUN = 4
BIST_DROP = 8

STASH_DEPTH = 16


def words_text(words):
    return " ".join(f"{word:03x}" for word in words)


def snapshot(engine):
    copy = Engine.__new__(Engine)
    copy.__dict__.update(engine.__dict__)
    copy.fs = engine.fs[:]
    copy.route = engine.route[:]
    copy.leaf = {level: words[:] for level, words in engine.leaf.items()}
    copy.subtable = {level: [rows[:] for rows in tables] for level, tables in engine.subtable.items()}
    copy.stash = {level: entries[:] for level, entries in engine.stash.items()}
    return copy


class Case:
    """One run's script, with the model kept in step with every frame that it sends."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = Engine(stash_depth=STASH_DEPTH)
        self.lines = []
        self.state = 0
        self.snapshots = {}
        self.keys = []
        self.key_ids = {}
        self.key_floor = {}
        self.floor = 0
        self.debt = 0
        self.limit = 300000

    def line(self, text):
        self.lines.append(text)

    def note(self, text):
        self.line(f"note {text}")

    def key(self, vrf, group, in_port, scoped=False):
        """A lookup key. A scoped key is first sent after the current floor, so earlier states need no result."""
        data = pack_request(vrf, group, in_port, 0) >> 16
        if data not in self.key_ids:
            self.key_ids[data] = len(self.keys)
            self.keys.append(data)
            if scoped:
                self.key_floor[self.key_ids[data]] = self.floor
        return self.key_ids[data]

    def route_keys(self, routes, per_route=2):
        """Keys inside each route, at both ends of its prefix and inside, with and without an RPF match."""
        ids = []
        for route in routes:
            span = 28 - route.length
            base = route.prefix << span
            groups = [base, base | ((1 << span) - 1)] + [base | self.rng.randrange(1 << span)
                                                         for _ in range(per_route)]
            for n, group in enumerate(groups):
                port = route.rpf_port if n % 2 == 0 else (route.rpf_port + 1 + n) & 0xFF
                ids.append(self.key(route.vrf, group, port))
        return ids

    # Table states

    def advance(self):
        """A new table state. Only states with lookups enabled can show in a result."""
        self.state += 1
        if self.engine.lookup_en:
            self.snapshots[self.state] = snapshot(self.engine)
        return self.state

    def pace(self, operation):
        """Polls STATUS before the operation queue could fill.

        A 13-byte frame takes 65 core cycles on the ring. A node operation needs
        three bubbles 32 cycles apart (about 110 cycles with its latency), a word
        write about 40, so we let at most three node operations follow each other.
        """
        node = isinstance(operation, (NodeInsert, NodeDelete))
        if node and self.debt + 45 > 130:
            self.sync()
        self.debt = self.debt + 45 if node else max(0, self.debt - 25)

    def op(self, operation, expect=None, pace=True):
        if pace:
            self.pace(operation)
        code = self.engine.apply(operation)
        if expect is not None and code != expect:
            raise AssertionError(f"{self.name}: {operation} gives code {code}, the case needs {expect}")
        self.line(f"op {self.advance()} {words_text(operation.frame())}")
        return code

    def checked(self, operation, expect=None):
        """An operation followed by a STATUS poll that checks its LAST_OP code once it has finished."""
        code = self.engine.apply(operation)
        if expect is not None and code != expect:
            raise AssertionError(f"{self.name}: {operation} gives code {code}, the case needs {expect}")
        self.line(f"op {self.advance()} {words_text(operation.frame())}")
        self.line(f"done {code}")
        self.line(f"floor {self.state}")
        self.floor = self.state
        self.debt = 0
        return code

    def raw(self, words, operation):
        """Sends words as they are, straight followed by the frame of an operation that must be taken."""
        self.engine.apply(operation)
        self.line(f"rawop {self.advance()} {words_text(words)} / {words_text(operation.frame())}")

    def load(self, operations):
        for operation in operations:
            self.op(operation)
        self.sync(check=True)

    def sync(self, check=False):
        """Waits for OP_BUSY low, after which every result must show the state reached."""
        self.line("poll 03 00000001 00000000 400")
        self.line(f"floor {self.state}")
        self.floor = self.state
        self.debt = 0
        if check:
            self.read(STATUS, 0xF0F, self.engine.last_op << 8)
            self.read(OP_COUNT, 0xFFFF, self.engine.op_count)

    def read(self, address, mask, value):
        self.line(f"read {address:02x} {mask:08x} {value:08x}")

    def write(self, address, data):
        self.line(f"write {address:02x} {data:08x}")

    def bist(self, during=None):
        self.engine.bist(stuck=set())
        self.advance()
        self.line("bist" + (f" {words_text(during)}" if during else ""))

    def enable(self):
        self.engine.lookup_en = True
        self.line(f"enable {self.advance()}")

    def disable(self):
        self.line("drain")
        self.write(0x01, 0)
        self.read(0x01, 0x1, 0)
        self.engine.lookup_en = False
        self.advance()
        self.line("quiet on")

    def traffic(self, ids):
        self.line(f"traffic {min(ids)} {max(ids)}")

    def queue(self, ids):
        for first in range(0, len(ids), 16):
            self.line("q " + " ".join(str(key) for key in ids[first:first + 16]))

    def isolated(self, ids):
        """One request at a time into an empty buffer, for the latency."""
        self.line("latency on")
        for key in ids:
            self.line(f"q {key}")
            self.line("drain")
        self.line("latency off")

    def start(self):
        self.read(0x00, 0xFFFFFFFF, 0x4D524C01)
        self.read(RING_STATUS, 0x1, 0)
        self.bist()

    def finish(self, sticky=0):
        self.line("drain")
        self.sync()
        self.read(STICKY, 0xF, sticky)
        self.line("credits 8")

    def text(self):
        lines = [f"# {self.name}: written by model/gen_cases.py, do not edit"]
        lines.append(f"limit {self.limit}")
        observable = sorted(self.snapshots)
        for key_id, data in enumerate(self.keys):
            segments = []
            floor = self.key_floor.get(key_id)
            first = 0
            if floor is not None:
                first = max([n for n, state in enumerate(observable) if state <= floor], default=0)
            for state in observable[first:]:
                result = self.snapshots[state].lookup(data << 16) & 0x3FFFF
                if not segments or segments[-1][1] != result:
                    segments.append((state, result))
            if not segments:
                segments = [(0x7FFFFFFF, 0)]
            lines.append(f"key {key_id} {data:010x} " + " ".join(f"{s} {r:05x}" for s, r in segments))
        return "\n".join(lines + self.lines) + "\n"


# Route sets

def nested_routes(rng, vrf, regions, count, short=True):
    routes = {}

    def add(length, prefix):
        routes[(vrf, length, prefix)] = Route(vrf, prefix, length, rng.randrange(1, 1 << 16), rng.randrange(256))

    if short:
        add(4, rng.randrange(16))
    anchors = [rng.randrange(1 << 9) for _ in range(regions)]
    while len(routes) < count:
        anchor = rng.choice(anchors)
        length = rng.choice([9, 11, 13, 14, 16, 18, 19, 20, 22, 23, 24, 25, 26, 27, 28, 28])
        add(length, anchor << (length - 9) | rng.randrange(1 << (length - 9)))
    return list(routes.values())


def used_extent(operations):
    """Highest route word and level-4 leaf word that a load writes."""
    route_words = [op.addr for op in operations if isinstance(op, RouteWrite)]
    leaf_words = [op.addr for op in operations if isinstance(op, LeafWrite) and op.level == 4]
    return max(route_words, default=-1) + 1, max(leaf_words, default=-1) + 1


# Level-4 tags that share candidate buckets

def solve_tags(targets, width=27):
    """Every tag below 2^width whose hash in subtable j is targets[j], for all four subtables."""
    pivots = []
    for j, target in enumerate(targets):
        for bit, row in enumerate(HASH_ROWS[j]):
            row &= (1 << width) - 1
            value = target >> bit & 1
            for pivot_bit, pivot_row, pivot_value in pivots:
                if row >> pivot_bit & 1:
                    row ^= pivot_row
                    value ^= pivot_value
            if row == 0:
                if value:
                    return []
                continue
            top = row.bit_length() - 1
            reduced = []
            for pivot_bit, pivot_row, pivot_value in pivots:
                if pivot_row >> top & 1:
                    pivot_row ^= row
                    pivot_value ^= value
                reduced.append((pivot_bit, pivot_row, pivot_value))
            pivots = reduced + [(top, row, value)]
    fixed = {pivot_bit for pivot_bit, _, _ in pivots}
    free = [bit for bit in range(width) if bit not in fixed]
    tags = []
    for combination in range(1 << len(free)):
        tag = 0
        for n, bit in enumerate(free):
            tag |= (combination >> n & 1) << bit
        for pivot_bit, pivot_row, pivot_value in pivots:
            parity = bin(pivot_row & tag & ~(1 << pivot_bit)).count("1") & 1
            tag |= (pivot_value ^ parity) << pivot_bit
        tags.append(tag)
    return tags


def crowded_tags(rng):
    """Level-4 tags whose four candidate buckets all lie in two buckets of each subtable."""
    choices = [rng.sample(range(64), 2) for _ in range(4)]
    tags = []
    for vector in range(16):
        targets = [choices[j][vector >> j & 1] for j in range(4)]
        tags += solve_tags(targets)
    engine = Engine(stash_depth=STASH_DEPTH)
    for tag in tags:
        buckets = [engine.hash(j, tag) for j in range(4)]
        assert all(buckets[j] in choices[j] for j in range(4))
    rng.shuffle(tags)
    return tags


class NodeSet:
    """Level-4 nodes with two leaves each (stride values 0 to 15 and 16 to 31), in their own leaves and routes."""

    def __init__(self, case, leaf_word, route_word, routes=24):
        self.case = case
        self.leaf_base = leaf_word * 4
        self.route_base = route_word * 2
        self.routes = routes
        self.nodes = {}
        self.count = 0

    def load_routes(self):
        rng = self.case.rng
        self.route_values = [(rng.randrange(1, 1 << 16), rng.randrange(256)) for _ in range(self.routes)]
        for n in range(0, self.routes, 2):
            low = self.route_values[n][0] << 8 | self.route_values[n][1]
            high = self.route_values[n + 1][0] << 8 | self.route_values[n + 1][1]
            self.case.op(RouteWrite((self.route_base + n) >> 1, high << 32 | low))

    def leaf_value(self, number, half):
        return 0x8000 | (self.route_base + (2 * number + half * 5) % self.routes)

    def node(self, tag, number=None):
        """Writes the leaves of node number (a fresh one by default) and gives its insert."""
        if number is None:
            number = self.count
            self.count += 1
        base = self.leaf_base + 2 * number
        for index in (base, base + 1):
            word = self.case.engine.leaf[4][index >> 2]
            lane = index & 3
            value = self.leaf_value(number, index - base)
            word = word & ~(0xFFFF << (16 * lane)) | value << (16 * lane)
            if word != self.case.engine.leaf[4][index >> 2]:
                self.case.op(LeafWrite(4, index >> 2, word))
        self.nodes[tag] = number
        return NodeInsert(4, tag, 1 | 1 << 16, base)

    def keys(self, tag):
        vrf, bits = tag >> 23, tag & 0x7FFFFF
        ids = []
        for stride in (0, 15, 16, 31):
            ids.append(self.case.key(vrf, bits << 5 | stride, stride * 7 & 0xFF))
        return ids

    def fill_first_stride(self, tags, route):
        """Makes the first-stride entries under the tags valid, so a missing node falls back to a route."""
        for tag in tags:
            index = tag >> 15
            word = self.case.engine.fs[index >> 2]
            updated = word | (0x8000 | route) << (16 * (index & 3))
            if updated != word and not word >> (16 * (index & 3)) & 0x8000:
                self.case.op(FsWrite(index >> 2, updated))


def stash_some(case, nodes, tags, wanted):
    """Inserts crowded tags until the level-4 stash holds the wanted number of nodes."""
    placed = []
    for tag in tags:
        insert = nodes.node(tag)
        code = case.op(insert)
        placed.append((tag, code))
        if sum(code == 3 for _, code in placed) == wanted:
            return placed
    raise AssertionError(f"{case.name}: the stash did not fill")


# Update stress at every level

TAG_WIDTH = {1: 12, 2: 17, 3: 22, 4: 27}

# Stress nodes point into leaves 2016 to 2047 and 0 to 31 of their level, so a
# base of up to 2047 wraps, and the leaves point to routes 1024 to 1087.
STRESS_LEAF_FIRST = 2016
STRESS_LEAVES = 64
STRESS_ROUTE_FIRST = 1024

# Every bitmap bit is set in one stashed node and clear in another, and so is every leaf base bit
STASH_BITMAPS = (0xFFFFFFFF, 0x55555555, 0xAAAAAAAB, 0x0000FFFF, 0xFFFF0001, 0x33333333, 0xCCCCCCCD, 0x0F0F0F0F)
STASH_BASES = (0x7FF, 0x000, 0x7E0, 0x7EA, 0x7F5, 0x7E7, 0x7F8, 0x7E3)
BUCKET_BITMAPS = STASH_BITMAPS + (0xF0F0F0F1, 0x80000001, 0x00000001, 0x01010101, 0x7FFFFFFF, 0xFFFFFFFD)

# Base rows of the bucket stars, one per subtable and level
STAR_BASES = {4: (0, 63, 21, 42), 3: (63, 0, 42, 21)}


def star_rows(base):
    """A bucket row and the six rows that differ from it in one index bit."""
    return [base] + [base ^ 1 << bit for bit in range(6)]


def star_tags(level, bases):
    """Tags of the level whose four candidate buckets all lie in the stars around the base rows."""
    tags = []
    for rows in itertools.product(*(star_rows(base) for base in bases)):
        tags += solve_tags(list(rows), TAG_WIDTH[level])
    return tags


def bucket_load(engine, level, subtable, row):
    return sum(slot >> 84 & 1 for slot in bucket_slots(engine.subtable[level][subtable][row]))


class StuckIndex(Engine):
    """The model with one bucket index bit of one subtable stuck at a value."""

    def __init__(self, subtable, bit, value):
        super().__init__(stash_depth=STASH_DEPTH)
        self.stuck = (subtable, bit, value)

    def hash(self, j, tag):
        index = super().hash(j, tag)
        subtable, bit, value = self.stuck
        if j == subtable:
            index = index | 1 << bit if value else index & ~(1 << bit)
        return index


class Filler:
    """Inserts into one level of an empty model, with every tag's bucket rows at hand.

    A node lands in a bucket only when its candidates to the left are fuller and those to the right
    at least as full. To fill a bucket we therefore load those first, recursively, through the feeder
    that needs the fewest nodes. Each insert goes to the model and to the models with a stuck index
    bit, and a stuck bit counts as seen once one of its codes differs.
    """

    def __init__(self, level, tags, rng):
        self.level = level
        self.rng = rng
        self.engine = Engine(stash_depth=STASH_DEPTH)
        self.rows = {tag: tuple(self.engine.hash(j, tag) for j in range(4)) for tag in tags}
        self.feeders = {}
        for tag, rows in self.rows.items():
            for j, row in enumerate(rows):
                self.feeders.setdefault((j, row), []).append(tag)
        self.faults = [StuckIndex(j, bit, value) for j in range(4) for bit in range(6) for value in (0, 1)]
        self.order = []
        self.codes = []
        self.used = set()

    def load(self, j, row):
        return bucket_load(self.engine, self.level, j, row)

    def insert(self, tag):
        operation = NodeInsert(self.level, tag, 1, 0)
        code = self.engine.apply(operation)
        self.faults = [fault for fault in self.faults if fault.apply(operation) == code]
        self.used.add(tag)
        self.order.append(tag)
        self.codes.append(code)
        return code

    def shortfall(self, tag, j, current):
        return sum(max(0, (current + 1 if i < j else current) - self.load(i, self.rows[tag][i]))
                   for i in range(4) if i != j)

    def push(self, j, row, wanted):
        while self.load(j, row) < wanted:
            current = self.load(j, row)
            feeders = [tag for tag in self.feeders.get((j, row), []) if tag not in self.used]
            if not feeders:
                return
            feeder = min(feeders, key=lambda tag: (self.shortfall(tag, j, current), self.rng.random()))
            for i in range(4):
                if i != j:
                    self.push(i, self.rows[feeder][i], current + 1 if i < j else current)
                    if self.load(j, row) != current:
                        break
            if self.load(j, row) == current and feeder not in self.used:
                self.insert(feeder)

    def fill(self, pool=None):
        """Inserts the pool in its order until one fails, or else fills the buckets of the fullest tags."""
        if pool is not None:
            for tag in pool:
                if self.insert(tag) == OP_INSERT_FAIL:
                    return
            raise AssertionError(f"level {self.level}: the pool did not fill the stash")
        touched = [(0, self.rng.randrange(64))]
        while True:
            candidates = {tag for bucket in touched for tag in self.feeders[bucket] if tag not in self.used}
            target = max(candidates, key=lambda tag: (sum(self.load(j, row) for j, row in
                                                          enumerate(self.rows[tag])), self.rng.random()))
            for j, row in enumerate(self.rows[target]):
                self.push(j, row, 3)
            if self.insert(target) == OP_INSERT_FAIL:
                return
            touched = sorted({(j, self.rows[tag][j]) for tag in self.order for j in range(4)
                              if self.load(j, self.rows[tag][j]) == 3})

    def separate(self, limit=200):
        """Inserts next to merged rows until every stuck index bit has changed a code.

        A stuck bit merges a full bucket with its partner row, so a node that the model puts into the
        partner finds the merged bucket full. We prefer nodes whose other buckets are already full, so
        that they have no other place to go, and whose partner rows are full for many index bits.
        """
        start = len(self.order)
        while self.faults and len(self.order) - start < limit:
            open_bits = {fault.stuck[:2] for fault in self.faults}
            best = None
            for j, bit in sorted(open_bits):
                for row in range(64):
                    if self.load(j, row) < 3 or self.load(j, row ^ 1 << bit) == 3:
                        continue
                    feeders = self.feeders.get((j, row ^ 1 << bit), [])
                    for tag in self.rng.sample(feeders, min(48, len(feeders))):
                        if tag in self.used:
                            continue
                        own = self.rows[tag][j]
                        gain = sum((j, other) in open_bits and self.load(j, own ^ 1 << other) == 3
                                   for other in range(6))
                        need = sum(3 - self.load(i, self.rows[tag][i]) for i in range(4) if i != j)
                        score = (gain / (need + 1), self.rng.random())
                        if best is None or score > best[0]:
                            best = (score, j, tag)
            if best is None:
                break
            _, j, tag = best
            for i in range(4):
                if i != j:
                    self.push(i, self.rows[tag][i], 3)
            if tag not in self.used:
                self.insert(tag)
        if self.faults:
            raise AssertionError(f"level {self.level}: no insert tells apart "
                                 f"{[fault.stuck for fault in self.faults]}")


def stress_plan(level, rng):
    """Insert order for one level and its LAST_OP codes, in which every stuck index bit changes a code.

    At levels 3 and 4 the tags are long enough that many of them have all four candidate buckets in a
    star of seven rows per subtable, and filling the stars merges two full buckets under any stuck bit.
    The short tags of levels 1 and 2 are pushed into the buckets of a few targets instead.
    """
    if level in STAR_BASES:
        pool = star_tags(level, STAR_BASES[level])
        rng.shuffle(pool)
        filler = Filler(level, pool, rng)
        filler.fill(pool)
    else:
        filler = Filler(level, range(1 << TAG_WIDTH[level]), rng)
        filler.fill()
    filler.separate()
    return filler.order, filler.codes


def route_entry(engine, vrf, group):
    """Route entry that a lookup of the key reads, or None for a miss."""
    entry = engine.read_fs(vrf << 8 | group >> 20)
    for level in (4, 3, 2, 1):
        node = engine.probe(level, engine.tag_of(level, vrf, group))
        if node is not None:
            entry = engine.read_leaf(level, leaf_index(*node, engine.stride_of(level, group)))
            break
    return engine.read_route(entry & 0x7FF) if entry & 0x8000 else None


def node_key(case, level, tag, stride):
    """A key that reaches the node at the stride value, with no deeper node, mostly with the RPF port."""
    rng = case.rng
    width = 8 + 5 * (level - 1)
    vrf, bits = tag >> width, tag & ((1 << width) - 1)
    low = 15 - 5 * (level - 1)
    for _ in range(16):
        group = (bits << 5 | stride) << low | (rng.randrange(1 << low) if low else 0)
        if all(case.engine.probe(deeper, case.engine.tag_of(deeper, vrf, group)) is None
               for deeper in range(level + 1, 5)):
            break
    route = route_entry(case.engine, vrf, group)
    port = route & 0xFF if route is not None and rng.random() < 0.75 else rng.randrange(256)
    return case.key(vrf, group, port, scoped=True)


def load_stress_tables(case):
    """Routes 1024 to 1087 and the stress leaves of every level, all valid and all different."""
    rng = case.rng
    values = rng.sample(range(1, 1 << 16), STRESS_LEAVES)
    for first in range(STRESS_ROUTE_FIRST, STRESS_ROUTE_FIRST + STRESS_LEAVES, 2):
        low = values[first - STRESS_ROUTE_FIRST] << 8 | rng.randrange(256)
        high = values[first + 1 - STRESS_ROUTE_FIRST] << 8 | rng.randrange(256)
        case.op(RouteWrite(first >> 1, high << 32 | low))
    for level in LEVELS:
        words = {}
        for position in range(STRESS_LEAVES):
            index = (STRESS_LEAF_FIRST + position) % 2048
            route = STRESS_ROUTE_FIRST + (position * 5 + level * 11) % STRESS_LEAVES
            words[index >> 2] = words.get(index >> 2, 0) | (0x8000 | route) << (16 * (index & 3))
        for address, word in sorted(words.items()):
            case.op(LeafWrite(level, address, word))
    case.sync()


def stress_level(case, level):
    """Fills a level's buckets and stash until an insert fails, then deletes, replaces and inserts again."""
    rng = case.rng
    engine = case.engine
    order, codes = stress_plan(level, rng)
    stash_order = [tag for tag, code in zip(order, codes) if code == OP_STASH_INSERT]
    data = {}
    for tag in order:
        data[tag] = (rng.choice(BUCKET_BITMAPS), rng.choice((0x000,) + tuple(range(0x7E0, 0x800))))
    for entry, tag in enumerate(stash_order):
        data[tag] = (STASH_BITMAPS[entry % len(STASH_BITMAPS)], STASH_BASES[(entry + entry // len(STASH_BASES)) % len(STASH_BASES)])
    case.note(f"level {level}: {len(order)} inserts, {codes.count(OP_BUCKET_INSERT)} into buckets, "
              f"{codes.count(OP_STASH_INSERT)} into the stash, {codes.count(OP_INSERT_FAIL)} failed")
    for tag, code in zip(order, codes):
        case.checked(NodeInsert(level, tag, *data[tag]), expect=code)
    case.read(STICKY, 0xF, INSERT_FAIL)
    case.write(STICKY, INSERT_FAIL)
    engine.sticky = 0

    # Deletes, replacements and inserts again, in buckets and in the stash
    stashed = [node[0] for node in engine.stash[level]]
    in_buckets = [tag for tag, code in zip(order, codes) if code == OP_BUCKET_INSERT]
    failed = [tag for tag, code in zip(order, codes) if code == OP_INSERT_FAIL]
    absent = next(tag for tag in star_tags(level, STAR_BASES[level]) if tag not in data) \
        if level in STAR_BASES else next(tag for tag in range(1 << TAG_WIDTH[level]) if tag not in data)
    case.checked(NodeDelete(level, absent), expect=OP_DELETE_ABSENT)
    case.checked(NodeInsert(level, stashed[0], STASH_BITMAPS[2], STASH_BASES[5]), expect=OP_STASH_REPLACE)
    case.checked(NodeInsert(level, in_buckets[0], STASH_BITMAPS[0], STASH_BASES[1]), expect=OP_BUCKET_REPLACE)
    case.checked(NodeDelete(level, stashed[5]), expect=OP_STASH_DELETE)
    case.checked(NodeInsert(level, failed[0], STASH_BITMAPS[0], STASH_BASES[0]), expect=OP_STASH_INSERT)
    case.checked(NodeDelete(level, stashed[2]), expect=OP_STASH_DELETE)
    case.checked(NodeDelete(level, stashed[6]), expect=OP_STASH_DELETE)
    case.checked(NodeInsert(level, stashed[6], STASH_BITMAPS[6], STASH_BASES[6]), expect=OP_STASH_INSERT)
    case.checked(NodeInsert(level, stashed[2], STASH_BITMAPS[2], STASH_BASES[2]), expect=OP_STASH_INSERT)
    case.checked(NodeInsert(level, stashed[5], STASH_BITMAPS[5], STASH_BASES[5]), expect=OP_INSERT_FAIL)
    case.checked(NodeDelete(level, in_buckets[1]), expect=OP_BUCKET_DELETE)
    case.checked(NodeInsert(level, in_buckets[1], STASH_BITMAPS[3], STASH_BASES[3]), expect=OP_BUCKET_INSERT)
    case.read(STICKY, 0xF, INSERT_FAIL)
    case.write(STICKY, INSERT_FAIL)
    engine.sticky = 0
    case.read(STICKY, 0xF, 0)

    # Every stashed node at every stride value, and some strides of every bucket node
    ids = []
    for node in engine.stash[level]:
        ids += [node_key(case, level, node[0], stride) for stride in range(32)]
    for tag in in_buckets:
        if engine.find(level, tag) is not None:
            ids += [node_key(case, level, tag, stride) for stride in rng.sample(range(32), 2)]
    return ids


def stress_levels(case):
    """Update stress at every level from empty tables, with lookups after each level's changes."""
    case.disable()
    case.bist()
    load_stress_tables(case)
    every = []
    for level in (4, 3, 2, 1):
        ids = stress_level(case, level)
        case.enable()
        case.queue(ids)
        case.line("drain")
        case.disable()
        every += ids
    case.enable()
    case.traffic(every)
    case.line("wait 3000")
    case.finish()


# Cases

def workload_case():
    case = Case("workload", 11)
    rng = case.rng
    case.limit = 200000
    routes = []
    for vrf, regions in ((1, 5), (6, 4), (11, 3)):
        routes += nested_routes(rng, vrf, regions, 48)
    load = compile_routes(routes)
    route_words, leaf_words = used_extent(load)
    nodes = NodeSet(case, leaf_words + 1, route_words + 1, routes=16)

    # Flapping nodes: level-4 prefixes that are withdrawn and announced again
    flap_tags = []
    while len(flap_tags) < 12:
        route = rng.choice(routes)
        group = route.prefix << (28 - route.length) | rng.randrange(1 << (28 - route.length))
        tag = case.engine.tag_of(4, route.vrf, group)
        if tag not in flap_tags and all(r.length <= 23 or r.vrf != route.vrf or
                                        r.prefix >> (r.length - 23) != tag & 0x7FFFFF for r in routes):
            flap_tags.append(tag)

    ids = case.route_keys(routes, per_route=1)
    for tag in flap_tags:
        ids += nodes.keys(tag)
    for _ in range(40):
        ids.append(case.key(rng.choice((1, 6, 11, 3)), rng.randrange(1 << 28), rng.randrange(256)))
    case.note(f"{len(routes)} routes, {len(load)} load operations, {len(ids)} keys")

    case.start()
    case.load(load)
    nodes.load_routes()
    inserts = {tag: nodes.node(tag) for tag in flap_tags}
    for insert in inserts.values():
        case.op(insert)
    case.sync(check=True)
    case.enable()
    case.traffic(ids)
    case.line("wait 400")

    # Updates at the ring's full rate: three word writes, then a node withdrawn or announced
    present = set(flap_tags)
    case.line("measure on")
    for round_number in range(32):
        for n in range(3):
            kind = (round_number * 3 + n) % 3
            if kind == 0:
                route_index = rng.randrange(nodes.route_base, nodes.route_base + nodes.routes)
                value = rng.randrange(1, 1 << 16) << 8 | rng.randrange(256)
                word = case.engine.route[route_index >> 1]
                shift = 32 * (route_index & 1)
                word = word & ~(0xFFFFFFFF << shift) | value << shift
                case.op(RouteWrite(route_index >> 1, word), pace=False)
            elif kind == 1:
                tag = rng.choice(flap_tags)
                index = nodes.leaf_base + 2 * nodes.nodes[tag] + rng.randrange(2)
                value = 0x8000 | rng.randrange(nodes.route_base, nodes.route_base + nodes.routes)
                word = case.engine.leaf[4][index >> 2]
                word = word & ~(0xFFFF << (16 * (index & 3))) | value << (16 * (index & 3))
                case.op(LeafWrite(4, index >> 2, word), pace=False)
            else:
                tag = rng.choice(flap_tags)
                index = tag >> 15
                word = case.engine.fs[index >> 2]
                value = 0x8000 | rng.randrange(nodes.route_base, nodes.route_base + nodes.routes)
                word = word & ~(0xFFFF << (16 * (index & 3))) | value << (16 * (index & 3))
                case.op(FsWrite(index >> 2, word), pace=False)
        tag = flap_tags[round_number % len(flap_tags)]
        if tag in present:
            case.op(NodeDelete(4, tag), pace=False)
            present.discard(tag)
        else:
            case.op(inserts[tag], pace=False)
            present.add(tag)
    case.line("measure off")
    case.line("figure lookups_per_kcycle")
    case.sync(check=True)
    case.line("wait 200")
    case.finish()
    case.read(FRAME_ERRORS, 0xFF, 0)
    case.read(CORE_DROPS, 0xFF, 0)
    return case


def latency_case():
    case = Case("latency", 21)
    rng = case.rng
    case.limit = 120000
    vrf = 5

    # One chain of /8, /12, /17, /23 and /28 in one VRF
    group = rng.randrange(1 << 28)
    chain = []
    for length in (8, 12, 17, 23, 28):
        chain.append(Route(vrf, group >> (28 - length), length, rng.randrange(1, 1 << 16), rng.randrange(256)))
    # A level-4 node with many leaves, so a leaf word has four neighbours in use
    busy = (group >> 5 ^ 0x155) & 0x7FFFFF
    wide = [Route(vrf, busy << 5 | stride, 28, rng.randrange(1, 1 << 16), rng.randrange(256))
            for stride in range(0, 32, 2)]
    wide.append(Route(vrf, busy >> 2, 21, rng.randrange(1, 1 << 16), rng.randrange(256)))
    other = nested_routes(rng, 9, 3, 30) + nested_routes(rng, 5, 2, 20, short=False)
    routes = chain + wide + other
    load = compile_routes(routes)

    ids = []
    for level in (1, 2, 3, 4):
        width = 8 + 5 * (level - 1)
        prefix = group >> (28 - width)
        for stride in (0, 31, group >> (23 - width) & 0x1F):
            for low in (0, (1 << (23 - width)) - 1):
                member = (prefix << 5 | stride) << (23 - width) | low
                ids.append(case.key(vrf, member, chain[-1].rpf_port))
                ids.append(case.key(vrf, member, chain[1].rpf_port))
    ids += case.route_keys(chain + wide, per_route=1)
    for stride in range(32):
        ids.append(case.key(vrf, busy << 5 | stride, 0x11))
    ids += case.route_keys(other, per_route=1)
    ids.append(case.key(3, rng.randrange(1 << 28), 0))

    case.start()
    case.load(load)
    case.enable()
    case.isolated(ids)
    case.traffic(ids)
    case.line("wait 3000")
    case.line("drain")

    # Whole-word writes: one entry changes, the other three (or one) are carried along
    engine = case.engine
    fs_index = 9 << 8 | next(route.prefix << 0 for route in other if route.vrf == 9 and route.length == 4) << 4 | 5
    fs_word = engine.fs[fs_index >> 2]
    lane = fs_index & 3
    fs_word = fs_word & ~(0xFFFF << (16 * lane)) | (0x8000 | 3) << (16 * lane)
    leaf = engine.probe(4, engine.tag_of(4, vrf, busy << 5))
    leaf_at = leaf_index(*leaf, 9)
    leaf_word = engine.leaf[4][leaf_at >> 2]
    leaf_word ^= 0x7 << (16 * (leaf_at & 3))
    route_at = engine.read_leaf(4, leaf_index(*engine.probe(4, engine.tag_of(4, vrf, group)), group & 0x1F)) & 0x7FF
    route_word = engine.route[route_at >> 1] ^ 0x5A5A << (8 + 32 * (route_at & 1))
    for top in range(max(0, (fs_index & 0xFF) - 8), min(256, (fs_index & 0xFF) + 8)):
        ids.append(case.key(9, top << 20 | rng.randrange(1 << 20), 0x22))
    case.op(FsWrite(fs_index >> 2, fs_word))
    case.op(LeafWrite(4, leaf_at >> 2, leaf_word))
    case.op(RouteWrite(route_at >> 1, route_word))
    case.sync(check=True)
    check_neighbours(case, ids, fs_index, leaf_at, route_at)
    case.isolated(ids)
    case.line("figure lookup_latency_cycles")
    case.finish()
    return case


def entries_read(engine, data):
    """First-stride index, level-4 leaf index and route index that a lookup reads, where it reads them."""
    vrf, group = data >> 36 & 0xF, data >> 8 & 0xFFFFFFF
    fs_at = vrf << 8 | group >> 20
    entry = engine.read_fs(fs_at)
    leaf_at = None
    for level in (4, 3, 2, 1):
        node = engine.probe(level, engine.tag_of(level, vrf, group))
        if node is not None:
            index = leaf_index(*node, engine.stride_of(level, group))
            entry = engine.read_leaf(level, index)
            fs_at = None
            leaf_at = index if level == 4 else None
            break
    return fs_at, leaf_at, entry & 0x7FF if entry & 0x8000 else None


def check_neighbours(case, ids, fs_index, leaf_at, route_at):
    """Every entry of each written word, and some of each neighbouring word, is looked up."""
    reads = [entries_read(case.engine, case.keys[key]) for key in ids]
    for position, width, written in ((0, 4, fs_index), (1, 4, leaf_at), (2, 2, route_at)):
        seen = {read[position] for read in reads if read[position] is not None}
        word = written // width
        lanes = {index for index in seen if index // width == word}
        if len(lanes) != width or not any(index // width == word - 1 for index in seen) \
                or not any(index // width == word + 1 for index in seen):
            raise AssertionError(f"latency: word {word} of table {position} is not covered: {sorted(lanes)}")


def ops_case():
    case = Case("ops", 31)
    rng = case.rng
    case.limit = 800000
    nodes = NodeSet(case, 16, 16, routes=24)
    tags = crowded_tags(rng)

    case.start()
    nodes.load_routes()
    nodes.fill_first_stride(tags[:40], nodes.route_base)
    case.sync(check=True)
    case.enable()

    ids = []
    for tag in tags[:40]:
        ids += nodes.keys(tag)
    case.traffic(ids)

    # Fill the candidate buckets, then the stash, then fail
    placed = []
    codes = []
    for tag in tags:
        insert = nodes.node(tag)
        code = case.op(insert)
        placed.append(tag)
        codes.append(code)
        if code == 8:
            break
    assert codes.count(3) == STASH_DEPTH and codes[-1] == 8, codes
    case.sync(check=True)
    case.read(STICKY, 0xF, INSERT_FAIL)
    case.write(STICKY, INSERT_FAIL)
    case.engine.sticky = 0
    case.read(STICKY, 0xF, 0)
    failed = placed[-1]
    stashed = [tag for tag, code in zip(placed, codes) if code == 3]
    in_buckets = [tag for tag, code in zip(placed, codes) if code == 1]
    case.note(f"{len(in_buckets)} nodes in buckets, {len(stashed)} in the stash")

    # A bucket slot frees up: the stashed node is replaced in the stash, not copied into the bucket
    first = stashed[0]
    first_buckets = {(j, case.engine.hash(j, first)) for j in range(4)}
    freed = next(tag for tag in in_buckets
                 if any((j, case.engine.hash(j, tag)) in first_buckets and case.engine.find(4, tag)[1] == j
                        for j in range(4)))
    case.op(NodeDelete(4, freed), expect=5)
    case.op(NodeInsert(4, first, 1 | 1 << 3 | 1 << 16, nodes.leaf_base + 2 * nodes.nodes[freed]), expect=4)
    case.sync(check=True)
    case.op(NodeDelete(4, first), expect=6)
    case.sync(check=True)
    case.op(NodeDelete(4, first), expect=7)
    case.op(nodes.node(first, nodes.nodes[first]), expect=1)
    case.op(nodes.node(failed, nodes.nodes[failed]), expect=3)
    case.sync(check=True)
    remaining = [tag for tag in in_buckets if tag != freed]
    case.op(NodeInsert(4, remaining[0], 1 | 1 << 30, nodes.leaf_base + 2 * nodes.nodes[stashed[1]]), expect=2)
    case.op(NodeDelete(4, stashed[2]), expect=6)
    case.op(NodeDelete(4, remaining[1]), expect=5)
    case.sync(check=True)

    # A request without a credit is dropped
    case.disable()
    case.queue(ids[:8])
    case.line("overrun")
    case.line("wait 50")
    case.read(STICKY, 0xF, REQ_OVERRUN)
    case.enable()
    case.line("drain")
    case.line("credits 8")
    case.write(STICKY, REQ_OVERRUN)
    case.read(STICKY, 0xF, 0)

    # A full operation queue: replacing a node by itself changes nothing, so drops are harmless
    case.traffic(ids)
    same = NodeInsert(4, remaining[2], 1 | 1 << 16, nodes.leaf_base + 2 * nodes.nodes[remaining[2]])
    count = case.engine.op_count
    for _ in range(24):
        case.line(f"frame {words_text(same.frame())}")
    case.line("poll 03 00000001 00000000 400")
    case.read(STATUS, 0xF0F, 2 << 8)
    case.line(f"range {OP_COUNT:02x} 0000ffff {count + 5:08x} {count + 23:08x}")
    case.read(STICKY, 0xF, QUEUE_FULL)
    case.write(STICKY, 0xF)
    case.line("drain")
    case.read(STICKY, 0xF, 0)
    case.line("credits 8")

    stress_levels(case)
    return case


def ring_case():
    case = Case("ring", 41)
    rng = case.rng
    case.limit = 150000
    routes = nested_routes(rng, 2, 3, 30)
    load = compile_routes(routes)
    ids = case.route_keys(routes, per_route=1)

    case.start()
    case.load(load)
    case.enable()
    case.traffic(ids)

    # Frames for engines further down pass with the hop count one lower and the same check byte
    change = RouteWrite(0, case.engine.route[0] ^ 0xFFFF00)
    for hop in (1, 2, 7, 0x7F):
        for request in (change, None):
            words = request.frame(hop) if request else reg_write_frame(0x01, 0, hop)
            passed = [words[0] - 1] + words[1:]
            case.line(f"pass {words_text(words)} / {words_text(passed)}")
    case.line(f"pass {words_text(reg_read_frame(0x00, 3))} / {words_text(reg_read_frame(0x00, 2))}")
    for hop in (0, 4):
        reply = reply_frame(0x05, 0x12345678)
        reply[0] |= hop
        case.line(f"pass {words_text(reply)} / {words_text(reply)}")
    bad_reply = reply_frame(0x00, 0x4D524C01)
    bad_reply[-1] ^= 0x10
    case.line(f"pass {words_text(bad_reply)} / {words_text(bad_reply)}")
    case.read(FRAME_ERRORS, 0xFF, 0)
    case.read(STATUS, 0xF0F, case.engine.last_op << 8)
    case.read(0x01, 0x1, 1)

    # A frame that the master addressed to engine 3 reaches this one as engine 0 with the same check byte
    leaf_change = LeafWrite(1, 0, case.engine.leaf[1][0] ^ 0x1)
    upstream = leaf_change.frame(3)
    arrived = [upstream[0] - 3] + upstream[1:]
    assert arrived == leaf_change.frame(0)
    case.op(leaf_change)
    case.sync(check=True)

    # Bad frames are dropped and counted
    errors = 0
    bad = RouteWrite(1, 0).frame()
    bad[-1] ^= 0x01
    case.line(f"raw {words_text(bad)}")
    errors += 1
    unknown = frame(0x20, bytes([1, 2, 3]), 0)
    case.line(f"raw {words_text(unknown)}")
    errors += 1
    zeros = [0x100] + [0] * 12
    case.line(f"raw {words_text(zeros)}")
    errors += 1
    case.line("wait 100")
    case.read(FRAME_ERRORS, 0xFF, errors)

    # A frame cut short upstream: its tail is idle bytes
    cut = RouteWrite(2, 0x1234_5678_9ABC_DEF0).frame()
    case.line(f"raw {words_text(cut[:6] + [0] * 7)}")
    errors += 1
    # A frame cut by the start of the next one, which is taken
    short = RouteWrite(3, 0).frame()
    following = RouteWrite(4, case.engine.route[4] ^ 0xFF)
    case.raw(short[:7], following)
    errors += 1
    case.sync(check=True)
    case.read(FRAME_ERRORS, 0xFF, errors)

    # A frame that arrives while a reply goes out is lost and counted
    case.line(f"collide 01 00000001 00000001 {words_text(reg_write_frame(0x01, 0))}")
    errors += 1
    case.read(FRAME_ERRORS, 0xFF, errors)
    case.read(0x01, 0x1, 1)

    # Counters clear on any non-zero write, unused addresses read zero
    case.write(FRAME_ERRORS, 0x80)
    case.read(FRAME_ERRORS, 0xFF, 0)
    case.write(0x00, 0)
    case.write(0x3F, 0xFFFFFFFF)
    case.write(0x7F, 0xFFFFFFFF)
    case.read(0x00, 0xFFFFFFFF, 0x4D524C01)
    case.read(0x3F, 0xFFFFFFFF, 0)
    case.read(0x7F, 0xFFFFFFFF, 0)
    case.read(0x02, 0xFFFFFFFF, 0)
    drops = 0
    case.read(CORE_DROPS, 0xFF, drops)

    # A read right behind a write finds the handshake busy, four idle bytes in between leave it free
    enable = reg_write_frame(0x01, 1)
    case.line(f"behind_dropped 0 00 {words_text(enable)}")
    drops += 1
    case.read(CORE_DROPS, 0xFF, drops)
    case.line(f"behind 4 00 ffffffff 4d524c01 {words_text(enable)}")
    case.read(CORE_DROPS, 0xFF, drops)
    case.read(FRAME_ERRORS, 0xFF, 0)

    # Both counters stop at 255, and a zero write leaves them as they are
    bad_read = reg_read_frame(0x00)
    bad_read[-1] ^= 0x01
    case.line(f"burst 255 4 {words_text(bad_read)}")
    case.read(FRAME_ERRORS, 0xFF, 255)
    case.line(f"burst 5 4 {words_text(bad_read)}")
    case.read(FRAME_ERRORS, 0xFF, 255)
    case.write(FRAME_ERRORS, 0)
    case.read(FRAME_ERRORS, 0xFF, 255)
    case.write(FRAME_ERRORS, 0x01)
    case.read(FRAME_ERRORS, 0xFF, 0)

    # Each write of the pair is taken and each read dropped
    dropped_pair = enable + reg_read_frame(0x00)
    case.line(f"burst {255 - drops} 0 {words_text(dropped_pair)}")
    case.read(CORE_DROPS, 0xFF, 255)
    case.line(f"burst 4 0 {words_text(dropped_pair)}")
    case.read(CORE_DROPS, 0xFF, 255)
    case.write(CORE_DROPS, 0)
    case.read(CORE_DROPS, 0xFF, 255)
    case.write(CORE_DROPS, 0x10)
    case.read(CORE_DROPS, 0xFF, 0)
    case.read(FRAME_ERRORS, 0xFF, 0)
    case.finish()
    return case


def stash_load(case, rng, routes):
    """Operations for a route set, and crowded level-4 nodes placed after its leaves and routes."""
    load = compile_routes(routes)
    route_words, leaf_words = used_extent(load)
    nodes = NodeSet(case, leaf_words + 1, route_words + 1)
    tags = crowded_tags(rng)
    return load, nodes, tags


def place_nodes(case, nodes, tags, wanted):
    nodes.load_routes()
    nodes.fill_first_stride(tags[:48], nodes.route_base + 1)
    placed = stash_some(case, nodes, tags, wanted)
    case.sync(check=True)
    return placed


def bist_case():
    case = Case("bist", 51)
    rng = case.rng
    case.limit = 250000
    routes = nested_routes(rng, 4, 4, 50) + nested_routes(rng, 12, 3, 30)
    load, nodes, tags = stash_load(case, rng, routes)
    ids = case.route_keys(routes, per_route=1)
    for tag in tags[:48]:
        ids += nodes.keys(tag)

    case.start()
    case.load(load)
    placed = place_nodes(case, nodes, tags, 3)
    stashed = [tag for tag, code in placed if code == 3]
    case.enable()
    case.traffic(ids)
    case.line("wait 600")

    # BIST under full traffic, started while the second of two inserts is in flight
    spare = [tag for tag in tags[:48] if tag not in nodes.nodes][:2]
    inserts = [nodes.node(tag) for tag in spare]
    case.sync()
    for insert in inserts:
        case.op(insert, pace=False)
    case.bist()
    case.read(STATUS, 0xF0F, case.engine.last_op << 8)
    case.read(OP_COUNT, 0xFFFF, case.engine.op_count)
    case.read(STICKY, 0xF, 0)

    # Every table and stash is empty: lookups miss, the held requests too
    case.enable()
    case.line("wait 1500")

    # Reload with other nodes on the leaves of the nodes that were stashed
    case.load(compile_routes(routes))
    nodes.load_routes()
    nodes.fill_first_stride(tags[:48], nodes.route_base + 1)
    others = [tag for tag in tags[48:] if tag not in nodes.nodes][:len(stashed)]
    for tag, old in zip(others, stashed):
        case.op(nodes.node(tag, nodes.nodes[old]))
        ids += nodes.keys(tag)
    for tag, _ in placed[:6]:
        if tag not in stashed:
            case.op(nodes.node(tag, nodes.nodes[tag]))
    case.sync(check=True)
    case.traffic(ids)
    case.line("wait 1500")

    # BIST with requests held in the buffer and an operation dropped during the run
    dropped = NodeDelete(4, others[0])
    case.bist(during=dropped.frame())
    case.engine.sticky |= BIST_DROP
    case.read(STICKY, 0xF, BIST_DROP)
    case.read(OP_COUNT, 0xFFFF, case.engine.op_count)
    case.write(STICKY, BIST_DROP)
    case.engine.sticky = 0
    changed = [Route(r.vrf, r.prefix, r.length, r.group_index ^ 0x0F0F, r.rpf_port ^ 0x3) for r in routes]
    case.load(compile_routes(changed))
    case.enable()
    case.line("wait 1500")
    case.line("figure bist_cycles")
    case.finish()
    return case


def core_reset_case():
    case = Case("core_reset", 61)
    rng = case.rng
    case.limit = 200000
    routes = nested_routes(rng, 7, 4, 50)
    load, nodes, tags = stash_load(case, rng, routes)
    ids = case.route_keys(routes, per_route=1)
    for tag in tags[:48]:
        ids += nodes.keys(tag)

    case.start()
    case.load(load)
    placed = place_nodes(case, nodes, tags, 2)
    case.enable()
    case.traffic(ids)
    case.line("wait 600")

    # Core reset in mid-traffic with an operation crossing, and requests right after it
    route = routes[5]
    case.op(compile_routes([Route(route.vrf, route.prefix, route.length, 0x7777, 0x77)])[0])
    case.engine.core_reset()
    case.advance()
    case.line("core_reset_assert 0")
    case.line("wait 30")
    case.line("core_reset_release 1")
    case.line("poll 40 00000001 00000000 50")
    case.read(OP_COUNT, 0xFFFF, 0)
    case.read(0x01, 0x1, 0)
    case.read(STATUS, 0xFFF, 0)
    case.read(0x05, 0xFFFFFFFF, 0)
    case.read(STICKY, 0xF, REQ_OVERRUN)
    case.line("show 42")
    case.write(STICKY, 0xF)
    case.write(CORE_DROPS, 0xFF)
    case.read(STICKY, 0xF, 0)
    case.read(CORE_DROPS, 0xFF, 0)

    # Core reset with a register read crossing: answered whole or not at all
    case.line("core_reset_read 1 06")
    case.line("core_reset_release 0")
    case.line("poll 40 00000001 00000000 50")
    case.read(0x00, 0xFFFFFFFF, 0x4D524C01)
    case.read(0x01, 0x1, 0)
    case.read(OP_COUNT, 0xFFFF, 0)
    case.write(CORE_DROPS, 0xFF)

    # Frames for the core while it is in reset are dropped and counted
    case.line("core_reset_assert 2")
    case.line("wait 60")
    case.read(RING_STATUS, 0x1, 1)
    case.line("noreply 00")
    case.write(0x01, 1)
    case.line("core_reset_release 0")
    case.line("poll 40 00000001 00000000 50")
    case.read(CORE_DROPS, 0xFF, 2)
    case.read(0x01, 0x1, 0)
    case.write(CORE_DROPS, 0xFF)

    # Core reset in mid-BIST: the run stops and leaves no status behind
    case.write(0x02, 1)
    case.read(STATUS, 0x70, 0x10)
    case.line("wait 2000")
    case.read(STATUS, 0x70, 0x10)
    case.engine.core_reset()
    case.advance()
    case.line("core_reset_assert 3")
    case.line("wait 30")
    case.line("core_reset_release 0")
    case.line("poll 40 00000001 00000000 50")
    case.read(STATUS, 0xFFF, 0)
    case.read(0x05, 0xFFFFFFFF, 0)
    case.read(0x01, 0x1, 0)

    # No credit until BIST, reload and LOOKUP_EN. A LOOKUP_EN write during the
    # run is ignored, and the run after the aborted one must pass.
    case.line("wait 800")
    case.line("credits 0")
    case.bist(during=reg_write_frame(0x01, 1))
    case.load(load)
    place_nodes(case, nodes, [tag for tag, _ in placed], 2)
    case.enable()
    case.traffic(ids)
    case.line("wait 2000")
    case.finish()
    return case


def ring_reset_case():
    case = Case("ring_reset", 71)
    rng = case.rng
    case.limit = 150000
    routes = nested_routes(rng, 3, 4, 50)
    load = compile_routes(routes)
    ids = case.route_keys(routes, per_route=1)

    def change(n):
        address = n % 8
        return RouteWrite(address, case.engine.route[address] ^ (0x1111 * (n + 1)) << 8)

    case.start()
    case.load(load)
    case.enable()
    case.traffic(ids)
    case.line("wait 300")

    # Ring reset in mid-frame: the frame has no effect, the lookups go on
    case.line(f"ring_reset_frame 0 {words_text(change(0).frame())}")
    case.read(FRAME_ERRORS, 0xFF, 0)
    case.read(CORE_DROPS, 0xFF, 0)
    case.read(RING_STATUS, 0x1, 0)
    case.line("wait 200")

    # Ring reset with an operation crossing: it is taken whole or not at all, then sent again
    crossing = change(1)
    count = case.engine.op_count
    case.engine.apply(crossing)
    case.line(f"ring_reset_op 0 {case.advance()} {words_text(crossing.frame())}")
    case.op(crossing)
    case.sync()
    case.read(STATUS, 0xF0F, 0)
    case.line(f"range {OP_COUNT:02x} 0000ffff {count + 1:08x} {count + 2:08x}")

    # Ring reset during a read: the reply is dropped and the next read gets its own
    case.line("ring_reset_read 0 06")
    case.read(0x00, 0xFFFFFFFF, 0x4D524C01)
    case.line("ring_reset_read 1 00")
    case.read(STICKY, 0xFFFFFFFF, 0)

    # A frame in the first ring cycle after ring_rst_n rises is not taken, one three cycles later is
    ignored = change(2)
    case.line(f"ring_reset_then 1 -1 {words_text(ignored.frame())}")
    case.read(FRAME_ERRORS, 0xFF, 0)
    taken = change(3)
    case.engine.apply(taken)
    case.line(f"ring_reset_then 4 {case.advance()} {words_text(taken.frame())}")
    case.sync()
    case.read(STATUS, 0xF0F, 0)

    # A frame cut short upstream ends in idle bytes and fails its check byte
    cut = change(4).frame()
    case.line(f"raw {words_text(cut[:5] + [0] * 8)}")
    case.line("wait 100")
    case.read(FRAME_ERRORS, 0xFF, 1)

    # The ring reset clears the counters
    case.line("ring_reset 2")
    case.read(FRAME_ERRORS, 0xFF, 0)
    case.line("wait 300")
    case.finish()
    return case


# Table contents that set and clear every data bit of every SRAM

TOGGLE_ROWS = (0x00, 0x55, 0xAA, 0xFF)
EMPTY_ROW = 0x33


def toggle_routes():
    """Route indexes in rows 0x55 and 0xAA of every route SRAM and half.

    Index n + 8 is the complement of index n, so every index bit is set in one and clear in the other.
    """
    first = [sram << 9 | 0x55 << 1 | half for sram in range(4) for half in (0, 1)]
    return first + [0x7FF ^ index for index in first]


def load_toggle_tables(case):
    """Route, leaf and first-stride words whose entries toggle every bit, and nodes that reach them."""
    rng = case.rng
    engine = case.engine
    routes = toggle_routes()

    # Route table: the entries of rows 0x55 and 0xAA of one SRAM and half are complements
    values = rng.sample(range(1, 0xFFFF), 8)
    entries = {}
    for n, index in enumerate(routes[:8]):
        group_index, port = values[n], rng.randrange(1, 255)
        entries[index] = group_index << 8 | port
        entries[0x7FF ^ index] = (group_index ^ 0xFFFF) << 8 | port ^ 0xFF
    for row in (0x55, 0xAA):
        for sram in range(4):
            address = sram << 8 | row
            case.op(RouteWrite(address, entries[address << 1 | 1] << 32 | entries[address << 1]))

    # Leaves: in each SRAM and lane of a level two rows hold complementary route indexes. Rows 0x00 and
    # 0x55 are written in SRAM 1 before SRAM 0 and the others the other way round, so a write that
    # also reached the other SRAM would show.
    ids = []
    for level in LEVELS:
        words = {}
        for sram in (0, 1):
            for n, row in enumerate(TOGGLE_ROWS):
                word = 0
                for lane in range(4):
                    pick = (4 * sram + lane + 3 * level) % 8 + (n >> 1)
                    word |= (0x8000 | routes[pick % 8 + 8 * (n & 1)]) << (16 * lane)
                words[(sram, row)] = word
        for row in TOGGLE_ROWS:
            for sram in ((1, 0) if row in (0x00, 0x55) else (0, 1)):
                case.op(LeafWrite(level, sram << 8 | row, words[(sram, row)]))

        # One node per leaf word, with a new leaf every eight stride values, and one more whose base
        # of 2047 wraps to leaf 0
        width = TAG_WIDTH[level]
        tags = rng.sample(range(1 << width), 11)
        nodes = []
        for n, (sram, row) in enumerate([(sram, row) for sram in (0, 1) for row in TOGGLE_ROWS + (EMPTY_ROW,)]):
            nodes.append((tags[n], 0x01010101, (sram << 8 | row) << 2))
        nodes.append((tags[10], 0xFFFFFFFF, 0x7FF))
        for tag, bitmap, base in nodes:
            case.op(NodeInsert(level, tag, bitmap, base))
        for tag, bitmap, _ in nodes:
            strides = range(32) if bitmap == 0xFFFFFFFF else (0, 7, 8, 15, 16, 23, 24, 31)
            ids += [(level, tag, stride) for stride in strides]

    # First stride: rows 0x55 and 0xAA of every SRAM, complementary per lane, and row 0x33 empty
    for row in (0x55, 0xAA):
        for sram in range(4):
            word = 0
            for lane in range(4):
                word |= (0x8000 | routes[(4 * sram + lane) % 8 + (8 if row == 0xAA else 0)]) << (16 * lane)
            case.op(FsWrite(sram << 8 | row, word))
    case.sync(check=True)

    keys = [node_key(case, level, tag, stride) for level, tag, stride in ids]
    for sram in range(4):
        for row in (0x55, 0xAA, EMPTY_ROW):
            for lane in range(4):
                vrf = sram << 2 | row >> 6
                for _ in range(16):
                    group = (row & 0x3F) << 22 | lane << 20 | rng.randrange(1 << 20)
                    if all(engine.probe(level, engine.tag_of(level, vrf, group)) is None for level in LEVELS):
                        break
                route = route_entry(engine, vrf, group)
                port = route & 0xFF if route is not None else rng.randrange(256)
                keys.append(case.key(vrf, group, port, scoped=True))
    return keys


def bist_stuck_case():
    """BIST with the stuck bits that the plusargs place, again once they have ended, then the tables."""
    case = Case("bist_stuck", 81)
    case.limit = 150000
    case.start()

    # A core reset clears BIST_RESULT and the BIST status bits along with every core register
    case.engine.core_reset()
    case.advance()
    case.line("core_reset_assert 0")
    case.line("wait 30")
    case.line("core_reset_release 0")
    case.line("poll 40 00000001 00000000 50")
    case.read(STATUS, 0xFFF, 0)
    case.read(0x05, 0xFFFFFFFF, 0)
    case.read(0x01, 0x1, 0)

    case.line("fault_end")
    case.bist()
    ids = load_toggle_tables(case)
    case.enable()
    case.queue(ids)
    case.line("drain")
    case.traffic(ids)
    case.line("wait 1500")
    case.finish()
    return case


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for build in (workload_case, latency_case, bist_case, ops_case, ring_case,
                  core_reset_case, ring_reset_case, bist_stuck_case):
        case = build()
        text = case.text()
        path = CASES / f"{case.name}.txt"
        path.write_text(text)
        print(f"{path.relative_to(ROOT)}: {len(case.keys)} keys, {case.state} states, {len(text)} bytes")


if __name__ == "__main__":
    main()
