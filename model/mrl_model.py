"""Reference model of the engine as seen at its ports and registers."""

from dataclasses import dataclass

LEVELS = (1, 2, 3, 4)
SUBTABLES = 4
BUCKETS = 64
SLOTS = 3
SLOT_BITS = 85
TAG_MASK = (1 << 27) - 1
WORD_MASK = (1 << 64) - 1
ENTRY_VALID = 0x8000
ROUTE_INDEX_MASK = 0x7FF
LEAVES = 2048
ROUTES = 2048

ID_VALUE = 0x4D524C01

# Register addresses
REG_ID = 0x00
REG_CONTROL = 0x01
REG_BIST_CMD = 0x02
REG_STATUS = 0x03
REG_STICKY = 0x04
REG_BIST_RESULT = 0x05
REG_OP_COUNT = 0x06
REG_RING_STATUS = 0x40
REG_FRAME_ERRORS = 0x41
REG_CORE_DROPS = 0x42

# Sticky bits
INSERT_FAIL = 1 << 0
QUEUE_FULL = 1 << 1
REQ_OVERRUN = 1 << 2
BIST_DROP = 1 << 3

# LAST_OP codes
OP_WORD_WRITE = 0
OP_BUCKET_INSERT = 1
OP_BUCKET_REPLACE = 2
OP_STASH_INSERT = 3
OP_STASH_REPLACE = 4
OP_BUCKET_DELETE = 5
OP_STASH_DELETE = 6
OP_DELETE_ABSENT = 7
OP_INSERT_FAIL = 8

# Ring commands
CMD_REG_WRITE = 0x01
CMD_REG_READ = 0x02
CMD_FS_WRITE = 0x10
CMD_LEAF_WRITE = 0x11
CMD_ROUTE_WRITE = 0x12
CMD_NODE_INSERT = 0x13
CMD_NODE_DELETE = 0x14
CMD_READ_REPLY = 0x82
FRAME_LENGTH = {CMD_REG_WRITE: 8, CMD_REG_READ: 4, CMD_FS_WRITE: 13, CMD_LEAF_WRITE: 13,
                CMD_ROUTE_WRITE: 13, CMD_NODE_INSERT: 13, CMD_NODE_DELETE: 13, CMD_READ_REPLY: 8}

HASH_ROWS = (
    (0x06f6a51, 0x77c5194, 0x18e7bbf, 0x21e78da, 0x525976f, 0x54358ef),
    (0x13156ad, 0x6854f98, 0x416a5f4, 0x37bc437, 0x0264dae, 0x7d75aab),
    (0x501543b, 0x71d0a79, 0x3231cfb, 0x413dd31, 0x230958c, 0x17f6eda),
    (0x5576611, 0x6c6c8b3, 0x094e1d2, 0x16b6d42, 0x370562d, 0x17dbccd),
)


# Ring framing

def crc8(data: bytes) -> int:
    crc = 0xFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def frame(cmd: int, payload: bytes, hop: int) -> list[int]:
    body = bytes([cmd]) + bytes(payload)
    check = crc8(bytes([0x00]) + body)
    return [0x100 | (hop & 0x7F)] + list(body) + [check]


def reply_frame(addr: int, data: int) -> list[int]:
    body = bytes([CMD_READ_REPLY, addr & 0xFF]) + (data & 0xFFFFFFFF).to_bytes(4, "big")
    return [0x180] + list(body) + [crc8(bytes([0x80]) + body)]


def reg_write_frame(addr: int, data: int, hop: int = 0) -> list[int]:
    return frame(CMD_REG_WRITE, bytes([addr & 0xFF]) + (data & 0xFFFFFFFF).to_bytes(4, "big"), hop)


def reg_read_frame(addr: int, hop: int = 0) -> list[int]:
    return frame(CMD_REG_READ, bytes([addr & 0xFF]), hop)


def check_frame(words: list[int]) -> bool:
    """True when the words form exactly one whole frame with a good check byte."""
    if not words or not words[0] & 0x100 or any(word & 0x100 for word in words[1:]):
        return False
    if len(words) < 2 or FRAME_LENGTH.get(words[1] & 0xFF) != len(words):
        return False
    first = 0x80 if words[0] & 0x80 else 0x00
    return crc8(bytes([first] + [word & 0xFF for word in words[1:-1]])) == words[-1] & 0xFF


# Operations

def word_payload(addr: int, data: int) -> bytes:
    return ((addr & 0x3FF) << 64 | data & WORD_MASK).to_bytes(10, "big")


@dataclass
class FsWrite:
    addr: int
    data: int

    def frame(self, hop: int = 0) -> list[int]:
        return frame(CMD_FS_WRITE, word_payload(self.addr, self.data), hop)


@dataclass
class LeafWrite:
    level: int
    addr: int
    data: int

    # The leaf-write fields add up to 78 bits, so we right-align them in the 80-bit payload
    # with five leading zeros, as in the other word writes.
    def frame(self, hop: int = 0) -> list[int]:
        field = (self.level - 1) << 73 | (self.addr & 0x1FF) << 64 | self.data & WORD_MASK
        return frame(CMD_LEAF_WRITE, field.to_bytes(10, "big"), hop)


@dataclass
class RouteWrite:
    addr: int
    data: int

    def frame(self, hop: int = 0) -> list[int]:
        return frame(CMD_ROUTE_WRITE, word_payload(self.addr, self.data), hop)


def node_field(level: int, tag: int, bitmap: int, leaf_base: int) -> bytes:
    field = (level - 1) << 78 | (tag & TAG_MASK) << 51 | (bitmap & 0xFFFFFFFF) << 19
    field |= (leaf_base & 0x7FF) << 8
    return field.to_bytes(10, "big")


@dataclass
class NodeInsert:
    level: int
    tag: int
    bitmap: int
    leaf_base: int

    def frame(self, hop: int = 0) -> list[int]:
        return frame(CMD_NODE_INSERT, node_field(self.level, self.tag, self.bitmap, self.leaf_base), hop)


@dataclass
class NodeDelete:
    level: int
    tag: int

    def frame(self, hop: int = 0) -> list[int]:
        return frame(CMD_NODE_DELETE, node_field(self.level, self.tag, 0, 0), hop)


@dataclass
class RegWrite:
    addr: int
    data: int

    def frame(self, hop: int = 0) -> list[int]:
        return reg_write_frame(self.addr, self.data, hop)


@dataclass
class RegRead:
    addr: int

    def frame(self, hop: int = 0) -> list[int]:
        return reg_read_frame(self.addr, hop)


def decode_frame(words: list[int]):
    """Turns a request frame into its operation or register access, or None when it is bad."""
    if not check_frame(words) or words[0] & 0x80:
        return None
    cmd = words[1] & 0xFF
    value = int.from_bytes(bytes(word & 0xFF for word in words[2:-1]), "big")
    if cmd == CMD_REG_WRITE:
        return RegWrite(value >> 32, value & 0xFFFFFFFF)
    if cmd == CMD_REG_READ:
        return RegRead(value)
    if cmd == CMD_FS_WRITE:
        return FsWrite(value >> 64 & 0x3FF, value & WORD_MASK)
    if cmd == CMD_LEAF_WRITE:
        return LeafWrite((value >> 73 & 3) + 1, value >> 64 & 0x1FF, value & WORD_MASK)
    if cmd == CMD_ROUTE_WRITE:
        return RouteWrite(value >> 64 & 0x3FF, value & WORD_MASK)
    level = (value >> 78) + 1
    tag = value >> 51 & TAG_MASK
    if cmd == CMD_NODE_INSERT:
        return NodeInsert(level, tag, value >> 19 & 0xFFFFFFFF, value >> 8 & 0x7FF)
    if cmd == CMD_NODE_DELETE:
        return NodeDelete(level, tag)
    return None


# Request and result words

def pack_request(vrf: int, group: int, in_port: int, handle: int) -> int:
    return (vrf & 0xF) << 52 | (group & 0xFFFFFFF) << 24 | (in_port & 0xFF) << 16 | handle & 0xFFFF


def pack_result(handle: int, group_index: int, hit: int, rpf_pass: int) -> int:
    return (handle & 0xFFFF) << 18 | (group_index & 0xFFFF) << 2 | (hit & 1) << 1 | rpf_pass & 1


def unpack_result(result: int) -> tuple[int, int, int, int]:
    return result >> 18 & 0xFFFF, result >> 2 & 0xFFFF, result >> 1 & 1, result & 1


# Node slots

def pack_slot(tag: int, bitmap: int, leaf_base: int) -> int:
    return 1 << 84 | (tag & TAG_MASK) << 57 | (bitmap & 0xFFFFFFFF) << 25 | (leaf_base & 0x7FF) << 14


def unpack_slot(slot: int) -> tuple[int, int, int] | None:
    if not slot >> 84 & 1:
        return None
    return slot >> 57 & TAG_MASK, slot >> 25 & 0xFFFFFFFF, slot >> 14 & 0x7FF


def bucket_slots(bucket: int) -> list[int]:
    return [bucket >> (SLOT_BITS * n) & ((1 << SLOT_BITS) - 1) for n in range(SLOTS)]


def leaf_index(bitmap: int, leaf_base: int, stride: int) -> int:
    return (leaf_base + bin(bitmap & ((2 << stride) - 1)).count("1") - 1) % LEAVES


# Engine

class Engine:
    def __init__(self, stash_depth: int = 8):
        self.stash_depth = stash_depth
        self.fs = [0] * 1024
        self.route = [0] * 1024
        self.leaf = {level: [0] * 512 for level in LEVELS}
        self.subtable = {level: [[0] * BUCKETS for _ in range(SUBTABLES)] for level in LEVELS}
        self.stash = {level: [None] * stash_depth for level in LEVELS}
        self.stuck_macros: set[int] = set()
        self.ring_reset()
        self.core_reset()

    def ring_reset(self):
        self.frame_errors = 0
        self.core_drops = 0

    def core_reset(self):
        for level in LEVELS:
            self.stash[level] = [None] * self.stash_depth
        self.lookup_en = False
        self.sticky = 0
        self.last_op = 0
        self.op_count = 0
        self.bist_result = 0
        self.bist_done = False
        self.bist_fail = False

    # Lookup path

    def hash(self, j: int, tag: int) -> int:
        index = 0
        for bit, row in enumerate(HASH_ROWS[j]):
            index |= (bin(tag & row).count("1") & 1) << bit
        return index

    def tag_of(self, level: int, vrf: int, group: int) -> int:
        width = 8 + 5 * (level - 1)
        return (vrf & 0xF) << width | (group & 0xFFFFFFF) >> (28 - width)

    @staticmethod
    def stride_of(level: int, group: int) -> int:
        return group >> (15 - 5 * (level - 1)) & 0x1F

    def find(self, level: int, tag: int):
        """Where the level holds the tag: ("bucket", j, slot) or ("stash", entry), else None."""
        for j in range(SUBTABLES):
            bucket = self.subtable[level][j][self.hash(j, tag)]
            for n, slot in enumerate(bucket_slots(bucket)):
                node = unpack_slot(slot)
                if node and node[0] == tag:
                    return ("bucket", j, n)
        for entry, node in enumerate(self.stash[level]):
            if node is not None and node[0] == tag:
                return ("stash", entry)
        return None

    def probe(self, level: int, tag: int) -> tuple[int, int] | None:
        """Bitmap and leaf base of the node that the level holds for the tag."""
        place = self.find(level, tag)
        if place is None:
            return None
        if place[0] == "stash":
            return self.stash[level][place[1]][1:]
        _, j, n = place
        return unpack_slot(bucket_slots(self.subtable[level][j][self.hash(j, tag)])[n])[1:]

    def read_leaf(self, level: int, index: int) -> int:
        return self.leaf[level][index >> 2] >> (16 * (index & 3)) & 0xFFFF

    def read_fs(self, index: int) -> int:
        return self.fs[index >> 2] >> (16 * (index & 3)) & 0xFFFF

    def read_route(self, index: int) -> int:
        return self.route[index >> 1] >> (32 * (index & 1)) & 0xFFFFFFFF

    def lookup(self, request: int) -> int:
        handle = request & 0xFFFF
        in_port = request >> 16 & 0xFF
        group = request >> 24 & 0xFFFFFFF
        vrf = request >> 52 & 0xF

        entry = self.read_fs(vrf << 8 | group >> 20)
        for level in reversed(LEVELS):
            node = self.probe(level, self.tag_of(level, vrf, group))
            if node is not None:
                entry = self.read_leaf(level, leaf_index(*node, self.stride_of(level, group)))
                break

        if not entry & ENTRY_VALID:
            return pack_result(handle, 0, 0, 0)
        route = self.read_route(entry & ROUTE_INDEX_MASK)
        group_index = route >> 8 & 0xFFFF
        return pack_result(handle, group_index, 1, int(in_port == route & 0xFF))

    # Updates

    def apply(self, op) -> int:
        if isinstance(op, FsWrite):
            self.fs[op.addr & 0x3FF] = op.data & WORD_MASK
            code = OP_WORD_WRITE
        elif isinstance(op, LeafWrite):
            self.leaf[op.level][op.addr & 0x1FF] = op.data & WORD_MASK
            code = OP_WORD_WRITE
        elif isinstance(op, RouteWrite):
            self.route[op.addr & 0x3FF] = op.data & WORD_MASK
            code = OP_WORD_WRITE
        elif isinstance(op, (NodeInsert, NodeDelete)):
            code = self.node_update(op)
        else:
            raise TypeError(f"not an operation: {op!r}")

        self.last_op = code
        self.op_count = (self.op_count + 1) & 0xFFFF
        if code == OP_INSERT_FAIL:
            self.sticky |= INSERT_FAIL
        return code

    def node_update(self, op) -> int:
        level = op.level
        tag = op.tag & TAG_MASK
        insert = isinstance(op, NodeInsert)
        node = (tag, op.bitmap & 0xFFFFFFFF, op.leaf_base & 0x7FF) if insert else None
        new_slot = pack_slot(*node) if insert else 0
        buckets = [self.hash(j, tag) for j in range(SUBTABLES)]
        place = self.find(level, tag)

        if place and place[0] == "bucket":
            _, j, n = place
            self.write_slot(level, j, buckets[j], n, new_slot)
            return OP_BUCKET_REPLACE if insert else OP_BUCKET_DELETE

        if place and place[0] == "stash":
            self.stash[level][place[1]] = node
            return OP_STASH_REPLACE if insert else OP_STASH_DELETE

        if not insert:
            return OP_DELETE_ABSENT

        loads = [sum(slot >> 84 & 1 for slot in bucket_slots(self.subtable[level][j][buckets[j]]))
                 for j in range(SUBTABLES)]
        if min(loads) < SLOTS:
            j = loads.index(min(loads))
            slots = bucket_slots(self.subtable[level][j][buckets[j]])
            n = next(n for n, slot in enumerate(slots) if not slot >> 84 & 1)
            self.write_slot(level, j, buckets[j], n, new_slot)
            return OP_BUCKET_INSERT

        if None in self.stash[level]:
            self.stash[level][self.stash[level].index(None)] = node
            return OP_STASH_INSERT
        return OP_INSERT_FAIL

    def write_slot(self, level: int, j: int, bucket: int, n: int, slot: int):
        mask = ((1 << SLOT_BITS) - 1) << (SLOT_BITS * n)
        word = self.subtable[level][j][bucket]
        self.subtable[level][j][bucket] = word & ~mask | slot << (SLOT_BITS * n)

    # Test and registers

    def bist(self, stuck: set[int] | None = None) -> int:
        stuck = self.stuck_macros if stuck is None else stuck
        self.lookup_en = False
        self.fs = [0] * 1024
        self.route = [0] * 1024
        for level in LEVELS:
            self.leaf[level] = [0] * 512
            self.subtable[level] = [[0] * BUCKETS for _ in range(SUBTABLES)]
            self.stash[level] = [None] * self.stash_depth
        self.bist_result = sum(1 << macro for macro in stuck) & 0xFFFFFFFF
        self.bist_done = True
        self.bist_fail = self.bist_result != 0
        return self.bist_result

    def status(self) -> int:
        return int(self.bist_done) << 5 | int(self.bist_fail) << 6 | (self.last_op & 0xF) << 8

    def read_register(self, addr: int) -> int:
        values = {
            REG_ID: ID_VALUE,
            REG_CONTROL: int(self.lookup_en),
            REG_STATUS: self.status(),
            REG_STICKY: self.sticky,
            REG_BIST_RESULT: self.bist_result,
            REG_OP_COUNT: self.op_count,
            REG_FRAME_ERRORS: self.frame_errors,
            REG_CORE_DROPS: self.core_drops,
        }
        return values.get(addr & 0xFF, 0)

    def write_register(self, addr: int, data: int):
        addr &= 0xFF
        if addr == REG_CONTROL:
            self.lookup_en = bool(data & 1)
        elif addr == REG_BIST_CMD and data & 1:
            self.bist()
        elif addr == REG_STICKY:
            self.sticky &= ~data & 0xF
        elif addr == REG_FRAME_ERRORS and data:
            self.frame_errors = 0
        elif addr == REG_CORE_DROPS and data:
            self.core_drops = 0

    def receive(self, words: list[int]) -> list[int] | None:
        """Acts on a frame that this engine has taken and returns the reply frame of a read."""
        request = decode_frame(words)
        if request is None:
            self.frame_errors = min(self.frame_errors + 1, 255)
            return None
        if isinstance(request, RegRead):
            return reply_frame(request.addr, self.read_register(request.addr))
        if isinstance(request, RegWrite):
            self.write_register(request.addr, request.data)
        else:
            self.apply(request)
        return None


# Throughput

def lookups_per_kcycle(bubble_gap: int = 32, cycles: int = 1000) -> float:
    """Lookups leaving per 1,000 cycles with a saturated parser, averaged over the phase of the bubbles."""
    popped = []
    last_bubble = -bubble_gap
    for cycle in range(bubble_gap + cycles):
        bubble = cycle - last_bubble >= bubble_gap
        if bubble:
            last_bubble = cycle
        popped.append(0 if bubble else 1)
    windows = [sum(popped[start:start + cycles]) for start in range(bubble_gap)]
    return sum(windows) / bubble_gap * 1000 / cycles


# Control plane

@dataclass
class Route:
    vrf: int
    prefix: int
    length: int
    group_index: int
    rpf_port: int

    def covers(self, vrf: int, group: int) -> bool:
        return vrf == self.vrf and group >> (28 - self.length) == self.prefix


def longest_match(routes: list[Route], vrf: int, group: int) -> Route | None:
    best = None
    for route in routes:
        if route.covers(vrf, group) and (best is None or route.length >= best.length):
            best = route
    return best


def compile_routes(routes: list[Route], engine: Engine | None = None) -> list:
    """Operations that load the route set into an empty engine, or over the tables of the engine given.

    Over a loaded engine we simply rewrite whatever differs, so the states between the first and
    the last operation are not all correct. Only the state after the last one is.
    """
    table = {}
    for route in routes:
        if not 0 <= route.length <= 28 or route.prefix >> route.length or not 0 <= route.vrf <= 15:
            raise ValueError(f"bad route {route}")
        table[(route.vrf, route.length, route.prefix)] = route
    ordered = sorted(table.values(), key=lambda route: (route.vrf, route.length, route.prefix))
    if len(ordered) > ROUTES:
        raise ValueError(f"{len(ordered)} routes, the table holds {ROUTES}")
    route_index = {(route.vrf, route.length, route.prefix): i for i, route in enumerate(ordered)}

    def best_entry(vrf, bits, width):
        for length in range(width, -1, -1):
            key = (vrf, length, bits >> (width - length))
            if key in route_index:
                return ENTRY_VALID | route_index[key]
        return 0

    # Route table
    route_words = [0] * 1024
    for i, route in enumerate(ordered):
        route_words[i >> 1] |= ((route.group_index & 0xFFFF) << 8 | route.rpf_port & 0xFF) << (32 * (i & 1))

    # First stride, prefixes of 0 to 8 bits
    fs_words = [0] * 1024
    for vrf in sorted({route.vrf for route in ordered}):
        for top in range(256):
            index = vrf << 8 | top
            fs_words[index >> 2] |= best_entry(vrf, top, 8) << (16 * (index & 3))

    # Levels, with leaves pushed from every shorter prefix
    nodes = {}
    leaf_words = {}
    for level in LEVELS:
        width = 8 + 5 * (level - 1)
        tags = sorted({route.vrf << width | route.prefix >> (route.length - width)
                       for route in ordered if width < route.length <= width + 5})
        leaves = []
        nodes[level] = {}
        for tag in tags:
            vrf, bits = tag >> width, tag & ((1 << width) - 1)
            values = [best_entry(vrf, bits << 5 | stride, width + 5) for stride in range(32)]
            bitmap = 1
            for stride in range(1, 32):
                if values[stride] != values[stride - 1]:
                    bitmap |= 1 << stride
            nodes[level][tag] = (bitmap, len(leaves))
            leaves += [values[stride] for stride in range(32) if bitmap >> stride & 1]
        if len(leaves) > LEAVES:
            raise ValueError(f"level {level} needs {len(leaves)} leaves, it holds {LEAVES}")
        leaf_words[level] = [0] * 512
        for index, value in enumerate(leaves):
            leaf_words[level][index >> 2] |= value << (16 * (index & 3))

    # Operations against what the engine holds
    old = engine or Engine()
    old_nodes = {level: {} for level in LEVELS}
    for level in LEVELS:
        for j in range(SUBTABLES):
            for bucket in old.subtable[level][j]:
                for slot in bucket_slots(bucket):
                    node = unpack_slot(slot)
                    if node:
                        old_nodes[level][node[0]] = node[1:]
        for node in old.stash[level]:
            if node:
                old_nodes[level][node[0]] = node[1:]

    ops = []
    for level in LEVELS:
        ops += [NodeDelete(level, tag) for tag in sorted(old_nodes[level]) if tag not in nodes[level]]
    ops += [RouteWrite(addr, word) for addr, word in enumerate(route_words) if word != old.route[addr]]
    for level in LEVELS:
        ops += [LeafWrite(level, addr, word) for addr, word in enumerate(leaf_words[level])
                if word != old.leaf[level][addr]]
    for level in LEVELS:
        ops += [NodeInsert(level, tag, *node) for tag, node in nodes[level].items()
                if old_nodes[level].get(tag) != node]
    ops += [FsWrite(addr, word) for addr, word in enumerate(fs_words) if word != old.fs[addr]]
    return ops
