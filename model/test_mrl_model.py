"""Self-tests of the reference model."""

import random
import unittest

from model.mrl_model import (
    Engine, Route, crc8, frame, reply_frame, compile_routes, longest_match, lookups_per_kcycle,
    FsWrite, LeafWrite, RouteWrite, NodeInsert, NodeDelete, reg_read_frame, reg_write_frame,
    decode_frame, pack_request, pack_slot, unpack_result, unpack_slot, bucket_slots, LEVELS,
)


def expected(routes, vrf, group, in_port):
    route = longest_match(routes, vrf, group)
    if route is None:
        return (0, 0, 0)
    return (route.group_index, 1, int(route.rpf_port == in_port))


def looked_up(engine, vrf, group, in_port, handle=0x1234):
    result = unpack_result(engine.lookup(pack_request(vrf, group, in_port, handle)))
    assert result[0] == handle
    return result[1:]


def random_routes(rng, count, vrfs):
    routes = []
    for number in range(count):
        length = number % 29 if number < 29 * len(vrfs) else rng.randrange(29)
        vrf = vrfs[number % len(vrfs)]
        parents = [route for route in routes if route.vrf == vrf and route.length < length]
        if parents and rng.random() < 0.6:
            parent = rng.choice(parents)
            extra = length - parent.length
            prefix = parent.prefix << extra | rng.getrandbits(extra) if extra else parent.prefix
        else:
            prefix = rng.getrandbits(length) if length else 0
        routes.append(Route(vrf, prefix, length, rng.getrandbits(16), rng.getrandbits(8)))
    return routes


def load(engine, ops):
    return [engine.apply(op) for op in ops]


class Framing(unittest.TestCase):
    def test_crc_example(self):
        self.assertEqual(crc8(bytes([0x00, 0x02, 0x00])), 0x01)
        self.assertEqual(reg_read_frame(0x00, hop=3), [0x103, 0x002, 0x000, 0x001])
        self.assertEqual(reply_frame(0x00, 0x4D524C01),
                         [0x180, 0x082, 0x000, 0x04D, 0x052, 0x04C, 0x001, 0x047])

    def test_check_byte_survives_hops(self):
        for hop in range(128):
            self.assertEqual(reg_read_frame(0x00, hop)[1:], [0x002, 0x000, 0x001])

    def test_engine_reply(self):
        engine = Engine()
        self.assertEqual(engine.receive(reg_read_frame(0x00)), reply_frame(0x00, 0x4D524C01))
        self.assertEqual(engine.frame_errors, 0)

    def test_operation_frames(self):
        ops = [FsWrite(0x3A5, 0x0123456789ABCDEF), LeafWrite(4, 0x1FF, 0xFEDCBA9876543210),
               RouteWrite(0x001, 0x00ABCD0700123405), NodeInsert(3, 0x5ABCDEF, 0x80000001, 0x7FE),
               NodeDelete(2, 0x1FFFF)]
        for op in ops:
            words = op.frame(hop=5)
            self.assertEqual(len(words), 13)
            self.assertEqual(words[0], 0x105)
            self.assertEqual(decode_frame([0x100] + words[1:]), op)

        self.assertEqual(FsWrite(0x3A5, 0).frame()[1:4], [0x010, 0x003, 0x0A5])
        self.assertEqual(LeafWrite(4, 0x1FF, 0).frame()[1:4], [0x011, 0x007, 0x0FF])
        self.assertEqual(LeafWrite(2, 0x100, 0).frame()[1:4], [0x011, 0x003, 0x000])
        self.assertEqual(RouteWrite(0x2C1, 0x55 << 56).frame()[1:5], [0x012, 0x002, 0x0C1, 0x055])
        words = NodeInsert(1, 0xABC, 0x3, 0x12).frame()
        self.assertEqual(words[:3], [0x100, 0x013, 0x000])
        self.assertEqual(words[2:12], list(((0xABC << 51) | (0x3 << 19) | (0x12 << 8)).to_bytes(10, "big")))

    def test_bad_frames_counted(self):
        engine = Engine()
        good = reg_write_frame(0x01, 1)
        bad_check = good[:-1] + [good[-1] ^ 1]
        short = good[:-2] + [good[-1]]
        cut = good[:4] + [0x100] + good[5:]
        unknown = frame(0x15, bytes(10), 0)
        zeros = [0x100] + [0] * 7
        long_read = frame(0x02, bytes(2), 0)
        for words in (bad_check, short, cut, unknown, zeros, long_read):
            self.assertIsNone(engine.receive(words))
        self.assertEqual(engine.frame_errors, 6)
        self.assertFalse(engine.lookup_en)
        engine.receive(good)
        self.assertTrue(engine.lookup_en)
        engine.receive(reg_write_frame(0x41, 1))
        self.assertEqual(engine.read_register(0x41), 0)


class Lookup(unittest.TestCase):
    def test_random_routes(self):
        rng = random.Random(7)
        vrfs = [0, 3, 9, 15]
        routes = random_routes(rng, 600, vrfs)
        self.assertEqual({route.length for route in routes}, set(range(29)))
        engine = Engine()
        codes = load(engine, compile_routes(routes))
        self.assertTrue(set(codes) <= {0, 1, 3}, codes)

        for _ in range(3000):
            route = rng.choice(routes)
            vrf = route.vrf if rng.random() < 0.9 else rng.choice([1, 2, 3, 15])
            group = route.prefix << (28 - route.length) | rng.getrandbits(28 - route.length)
            in_port = route.rpf_port if rng.random() < 0.5 else rng.getrandbits(8)
            self.assertEqual(looked_up(engine, vrf, group, in_port), expected(routes, vrf, group, in_port),
                             (vrf, hex(group)))

        for _ in range(1000):
            vrf, group, in_port = rng.choice(vrfs), rng.getrandbits(28), rng.getrandbits(8)
            self.assertEqual(looked_up(engine, vrf, group, in_port), expected(routes, vrf, group, in_port))

    def test_nested_prefixes_at_stride_ends(self):
        p8 = 0xA7
        p12 = p8 << 4 | 0xC
        p17 = p12 << 5 | 0x0B
        p23 = p17 << 6 | 0x2A
        p28 = p23 << 5 | 0x11
        routes = [Route(5, p8, 8, 0x0801, 8), Route(5, p8 << 1 | 1, 9, 0x0901, 9),
                  Route(5, p12, 12, 0x0C01, 12), Route(5, p17, 17, 0x1101, 17),
                  Route(5, p23, 23, 0x1701, 23), Route(5, p28, 28, 0x1C01, 28),
                  Route(6, 0x30 << 5 | 0x00, 13, 0x0D00, 1), Route(6, 0x30 << 5 | 0x1F, 13, 0x0D1F, 2),
                  Route(6, 0x31 << 5 | 0x05, 13, 0x0D05, 3)]
        engine = Engine()
        ops = compile_routes(routes)
        load(engine, ops)
        inserts = [op for op in ops if isinstance(op, NodeInsert)]
        self.assertEqual(sorted(op.level for op in inserts), [1, 1, 1, 2, 3, 4])
        self.assertTrue(all(op.bitmap & 1 for op in inserts))
        for op in ops:
            if isinstance(op, FsWrite):
                entries = [op.data >> (16 * lane) & 0xFFFF for lane in range(4)]
                indexes = {engine.read_route(entry & 0x7FF) >> 8 for entry in entries if entry & 0x8000}
                self.assertEqual(indexes, {0x0801})

        checks = 0
        for op in inserts:
            width = 8 + 5 * (op.level - 1)
            vrf, bits = op.tag >> width, op.tag & ((1 << width) - 1)
            for stride in (0, 31):
                for low in (0, (1 << (23 - width)) - 1):
                    group = (bits << 5 | stride) << (23 - width) | low
                    self.assertEqual(looked_up(engine, vrf, group, 12), expected(routes, vrf, group, 12))
                    checks += 1
        self.assertEqual(checks, 24)

        # Expected routes typed in, one per level and at the node ends
        self.assertEqual(looked_up(engine, 5, p8 << 20, 8), (0x0801, 1, 1))
        self.assertEqual(looked_up(engine, 5, p8 << 20 | 0xFFFFF, 9), (0x0901, 1, 1))
        self.assertEqual(looked_up(engine, 5, p12 << 16, 12), (0x0C01, 1, 1))
        self.assertEqual(looked_up(engine, 5, p17 << 11 | 0x7FF, 0), (0x1101, 1, 0))
        self.assertEqual(looked_up(engine, 5, p23 << 5, 23), (0x1701, 1, 1))
        self.assertEqual(looked_up(engine, 5, p28, 28), (0x1C01, 1, 1))
        self.assertEqual(looked_up(engine, 5, p28 ^ 1, 28), (0x1701, 1, 0))
        self.assertEqual(looked_up(engine, 5, p12 << 16 ^ 1 << 16, 9), (0x0901, 1, 1))
        self.assertEqual(looked_up(engine, 5, p12 << 16 ^ 1 << 19, 8), (0x0801, 1, 1))
        self.assertEqual(looked_up(engine, 6, 0x3000000, 1), (0x0D00, 1, 1))
        self.assertEqual(looked_up(engine, 6, 0x30F8000, 2), (0x0D1F, 1, 1))
        self.assertEqual(looked_up(engine, 6, 0x3080000, 1), (0, 0, 0))
        self.assertEqual(looked_up(engine, 6, 0x3100000, 3), (0, 0, 0))
        self.assertEqual(looked_up(engine, 6, 0x312FFFF, 3), (0x0D05, 1, 1))
        self.assertEqual(looked_up(engine, 6, 0x31F8000, 3), (0, 0, 0))
        self.assertEqual(looked_up(engine, 4, p28, 28), (0, 0, 0))

    def test_recompile_over_loaded_engine(self):
        rng = random.Random(11)
        first = random_routes(rng, 300, [1, 2])
        second = [route for route in first if rng.random() < 0.5] + random_routes(rng, 200, [2, 4])
        engine = Engine()
        load(engine, compile_routes(first))
        ops = compile_routes(second, engine)
        self.assertTrue(any(isinstance(op, NodeDelete) for op in ops))
        self.assertTrue(set(load(engine, ops)) <= {0, 1, 2, 3, 4, 5, 6})

        fresh = Engine()
        load(fresh, compile_routes(second))
        for _ in range(2000):
            route = rng.choice(first + second)
            group = route.prefix << (28 - route.length) | rng.getrandbits(28 - route.length)
            self.assertEqual(looked_up(engine, route.vrf, group, 0), expected(second, route.vrf, group, 0))
            self.assertEqual(looked_up(fresh, route.vrf, group, 0), expected(second, route.vrf, group, 0))

    def test_leaf_index_wraps(self):
        engine = Engine()
        engine.apply(NodeInsert(1, 0x100, 0b111, 2046))
        engine.apply(LeafWrite(1, 0, 0x8003))
        engine.apply(LeafWrite(1, 511, 0x8002_8001 << 32))
        engine.apply(RouteWrite(1, 0x0000_0303_0000_0202))
        engine.apply(RouteWrite(0, 0x0000_0101_0000_0000))
        self.assertEqual(looked_up(engine, 1, 0x0000000, 1), (0x0001, 1, 1))
        self.assertEqual(looked_up(engine, 1, 0x0008000, 2), (0x0002, 1, 1))
        self.assertEqual(looked_up(engine, 1, 0x0010000, 2), (0x0003, 1, 0))
        self.assertEqual(looked_up(engine, 1, 0x00F8000, 3), (0x0003, 1, 1))


class WordWrites(unittest.TestCase):
    def test_first_stride_and_route_words(self):
        engine = Engine()
        for addr in range(4):
            engine.apply(RouteWrite(addr, (0x1000 + 2 * addr + 1) << 40 | (0x1000 + 2 * addr) << 8 | 0x07))
        engine.apply(FsWrite(0x101, 0x8001_8000_8007_8006))
        engine.apply(FsWrite(0x102, 0x8005_8004_8003_8002))
        engine.apply(FsWrite(0x103, 0x0000_8001_0000_8000))

        # vrf 4, group[27:20] 0x04 to 0x0F cover words 0x101 to 0x103
        results = [looked_up(engine, 4, top << 20, 0x07) for top in range(4, 16)]
        self.assertEqual([index for index, _, _ in results],
                         [0x1006, 0x1007, 0x1000, 0x1001, 0x1002, 0x1003, 0x1004, 0x1005,
                          0x1000, 0, 0x1001, 0])
        self.assertEqual([hit for _, hit, _ in results], [1] * 9 + [0, 1, 0])
        self.assertEqual([rpf for _, _, rpf in results], [1, 0] * 5 + [0, 0])

        engine.apply(FsWrite(0x102, 0x8000_0000_8004_8006))
        results = [looked_up(engine, 4, top << 20, 0)[0] for top in range(4, 16)]
        self.assertEqual(results, [0x1006, 0x1007, 0x1000, 0x1001, 0x1006, 0x1004, 0, 0x1000,
                                   0x1000, 0, 0x1001, 0])

        engine.apply(RouteWrite(3, 0x0022_2222_0012_3422))
        self.assertEqual(looked_up(engine, 4, 0x0400000, 0x22), (0x1234, 1, 1))
        self.assertEqual(looked_up(engine, 4, 0x0500000, 0x22), (0x2222, 1, 1))
        self.assertEqual(looked_up(engine, 4, 0x0600000, 0x07), (0x1000, 1, 1))
        self.assertEqual(looked_up(engine, 4, 0x0E00000, 0x07), (0x1001, 1, 0))

    def test_leaf_words(self):
        engine = Engine()
        engine.apply(NodeInsert(2, 2 << 13 | 0xA5B, 0xFFFFFFFF, 40))
        for addr in range(9, 20):
            word = sum((0x8000 | 4 * addr + lane) << (16 * lane) for lane in range(4))
            engine.apply(LeafWrite(2, addr, word))
        for addr in range(1024):
            engine.apply(RouteWrite(addr, (2 * addr + 1) << 40 | (2 * addr) << 8))
        engine.apply(LeafWrite(2, 12, 0x8777_0000_8555_0000))
        engine.apply(FsWrite(0x94, 0x8123 << 32))

        tops = [looked_up(engine, 2, 0xA5B << 15 | stride << 10, 0)[0] for stride in range(32)]
        self.assertEqual(tops[:8], list(range(40, 48)))
        self.assertEqual(tops[8:12], [0, 0x555, 0, 0x777])
        self.assertEqual(tops[12:], list(range(52, 72)))
        self.assertEqual(looked_up(engine, 2, 0xA5B << 15 | 8 << 10, 0), (0, 0, 0))
        self.assertEqual(looked_up(engine, 2, 0xA5C << 15, 0), (0x123, 1, 1))


class Updates(unittest.TestCase):
    def setUp(self):
        self.engine = Engine(stash_depth=2)
        self.level = 3
        self.tag = 0x2D_4567
        self.buckets = [self.engine.hash(j, self.tag) for j in range(4)]

    def fill(self, j, slots):
        bucket = 0
        for n in slots:
            bucket |= pack_slot(0x700_0000 + 16 * j + n, 1, n) << (85 * n)
        self.engine.subtable[self.level][j][self.buckets[j]] = bucket

    def step(self, op, code):
        count = self.engine.op_count
        self.assertEqual(self.engine.apply(op), code)
        self.assertEqual(self.engine.last_op, code)
        self.assertEqual(self.engine.read_register(0x03) >> 8 & 0xF, code)
        self.assertEqual(self.engine.op_count, count + 1)

    def test_hash_rows(self):
        engine = self.engine
        self.assertEqual([engine.hash(j, 0) for j in range(4)], [0] * 4)
        self.assertEqual([engine.hash(j, 1) for j in range(4)], [0b110101, 0b101001, 0b001111, 0b110011])
        self.assertEqual([engine.hash(j, 1 << 26) for j in range(4)],
                         [0b110010, 0b100110, 0b001011, 0b000011])
        self.assertEqual(engine.hash(0, 1 << 26 | 1), 0b110101 ^ 0b110010)

    def test_bucket_outcomes(self):
        level, tag, engine = self.level, self.tag, self.engine
        self.step(NodeInsert(level, tag, 0x11, 0x100), 1)
        self.assertEqual(engine.subtable[level][0][self.buckets[0]], pack_slot(tag, 0x11, 0x100))
        self.step(NodeInsert(level, tag, 0x13, 0x200), 2)
        self.assertEqual(engine.subtable[level][0][self.buckets[0]], pack_slot(tag, 0x13, 0x200))
        self.assertEqual(engine.probe(level, tag), (0x13, 0x200))
        self.step(NodeDelete(level, tag), 5)
        self.assertEqual(engine.subtable[level][0][self.buckets[0]], 0)
        self.step(NodeDelete(level, tag), 7)

    def test_least_loaded_bucket(self):
        level, tag, engine = self.level, self.tag, self.engine
        self.fill(0, [0, 1, 2])
        self.fill(1, [0, 2])
        self.fill(2, [1])
        self.fill(3, [0])
        before = engine.subtable[level][2][self.buckets[2]]
        self.step(NodeInsert(level, tag, 0x7, 0x5), 1)
        slots = bucket_slots(engine.subtable[level][2][self.buckets[2]])
        self.assertEqual(unpack_slot(slots[0]), (tag, 0x7, 0x5))
        self.assertEqual(slots[1], bucket_slots(before)[1])
        self.assertEqual(engine.subtable[level][3][self.buckets[3]], pack_slot(0x700_0030, 1, 0))

        self.fill(2, [0, 1])
        self.fill(3, [])
        self.step(NodeInsert(level, tag, 0x9, 0x6), 1)
        self.assertEqual(unpack_slot(engine.subtable[level][3][self.buckets[3]]), (tag, 0x9, 0x6))

    def test_stash_outcomes(self):
        level, tag, engine = self.level, self.tag, self.engine
        for j in range(4):
            self.fill(j, [0, 1, 2])
        tables = [list(bucket) for bucket in engine.subtable[level]]

        self.step(NodeInsert(level, tag, 0x3, 0x10), 3)
        self.assertEqual(engine.stash[level], [(tag, 0x3, 0x10), None])
        self.step(NodeInsert(level, tag, 0x5, 0x20), 4)
        self.assertEqual(engine.stash[level], [(tag, 0x5, 0x20), None])
        self.step(NodeDelete(level, tag), 6)
        self.assertEqual(engine.stash[level], [None, None])

        engine.stash[level][0] = (0x600_0000, 1, 0)
        self.step(NodeInsert(level, tag, 0x1, 0x30), 3)
        self.assertEqual(engine.stash[level][1], (tag, 0x1, 0x30))
        self.step(NodeDelete(level, tag), 6)
        engine.stash[level][1] = (0x600_0001, 1, 0)

        self.assertEqual(engine.read_register(0x04), 0)
        self.step(NodeInsert(level, tag, 0x1, 0x40), 8)
        self.assertEqual(engine.read_register(0x04), 1)
        self.assertIsNone(engine.probe(level, tag))
        self.assertEqual(engine.subtable[level], tables)
        engine.write_register(0x04, 0xE)
        self.assertEqual(engine.read_register(0x04), 1)
        engine.write_register(0x04, 0x1)
        self.assertEqual(engine.read_register(0x04), 0)

    def test_stash_lookup_and_core_reset(self):
        level, tag, engine = self.level, self.tag, self.engine
        for j in range(4):
            self.fill(j, [0, 1, 2])
        vrf, bits = tag >> 18, tag & 0x3FFFF
        engine.apply(NodeInsert(level, tag, 0b1, 0x3))
        engine.apply(LeafWrite(level, 0, 0x8009 << 48))
        engine.apply(RouteWrite(4, 0x0042_4200 << 32))
        engine.apply(FsWrite(0x3FF, 0x8001_8002_8003_8004))
        self.assertEqual(looked_up(engine, vrf, bits << 10 | 0x3FF, 5), (0x4242, 1, 0))
        self.assertEqual(looked_up(engine, vrf, bits << 10, 0), (0x4242, 1, 1))

        engine.write_register(0x01, 1)
        engine.op_count = 0xFFFF
        engine.apply(NodeDelete(1, 0))
        self.assertEqual(engine.read_register(0x06), 0)
        engine.core_reset()
        self.assertEqual(engine.stash[level], [None, None])
        self.assertEqual(engine.read_register(0x01), 0)
        self.assertEqual(engine.read_register(0x03), 0)
        self.assertEqual(engine.leaf[level][0], 0x8009 << 48)
        self.assertEqual(engine.fs[0x3FF], 0x8001_8002_8003_8004)
        self.assertEqual(engine.route[4], 0x0042_4200 << 32)
        self.assertEqual(looked_up(engine, vrf, bits << 10 | 0x3FF, 0), (0, 0, 0))

    def test_fill_level(self):
        rng = random.Random(5)
        engine = Engine()
        tags = rng.sample(range(1 << 17), 1000)
        codes = {tag: engine.apply(NodeInsert(2, tag, tag & 0xFFFF | 1, tag & 0x7FF)) for tag in tags}
        placed = [tag for tag in tags if codes[tag] in (1, 3)]
        self.assertEqual(set(codes.values()), {1, 3, 8})
        self.assertEqual(sum(code == 3 for code in codes.values()), 8)
        self.assertGreater(len(placed), 700)
        self.assertEqual(engine.read_register(0x04), 1)
        for tag in tags:
            self.assertEqual(engine.probe(2, tag), (tag & 0xFFFF | 1, tag & 0x7FF) if tag in placed else None)

        for tag in tags:
            self.assertEqual(engine.apply(NodeDelete(2, tag)), {1: 5, 3: 6, 8: 7}[codes[tag]])
        self.assertEqual(engine.subtable[2], [[0] * 64] * 4)
        self.assertEqual(engine.stash[2], [None] * 8)
        self.assertEqual(engine.op_count, 2000)

    def test_registers(self):
        engine = self.engine
        self.assertEqual(engine.read_register(0x00), 0x4D524C01)
        self.assertEqual(engine.read_register(0x3F), 0)
        self.assertEqual(engine.read_register(0x02), 0)
        engine.write_register(0x00, 0)
        engine.write_register(0x01, 0xFFFFFFFF)
        self.assertEqual(engine.read_register(0x01), 1)
        self.assertEqual(engine.read_register(0x00), 0x4D524C01)


class Bist(unittest.TestCase):
    def test_bist_empties_everything(self):
        rng = random.Random(3)
        routes = random_routes(rng, 200, [2, 7])
        engine = Engine()
        load(engine, compile_routes(routes))
        engine.stash[4][5] = (0x123, 1, 0)
        engine.write_register(0x01, 1)

        stuck = {0, 7, 8 + 6 * 3 + 5}
        self.assertEqual(engine.bist(stuck), 1 << 0 | 1 << 7 | 1 << 31)
        self.assertEqual(engine.read_register(0x05), 0x80000081)
        self.assertEqual(engine.read_register(0x03) & 0x70, 0x60)
        self.assertFalse(engine.lookup_en)
        self.assertEqual(engine.fs + engine.route, [0] * 2048)
        for level in LEVELS:
            self.assertEqual(engine.leaf[level], [0] * 512)
            self.assertEqual(engine.subtable[level], [[0] * 64] * 4)
            self.assertEqual(engine.stash[level], [None] * 8)
        for route in routes[:100]:
            self.assertEqual(looked_up(engine, route.vrf, route.prefix << (28 - route.length), 0), (0, 0, 0))

        load(engine, compile_routes(routes))
        engine.write_register(0x02, 1)
        self.assertEqual(engine.read_register(0x05), 0)
        self.assertEqual(engine.read_register(0x03) & 0x70, 0x20)
        self.assertEqual(engine.fs, [0] * 1024)


class Throughput(unittest.TestCase):
    def test_lookups_per_kcycle(self):
        self.assertEqual(lookups_per_kcycle(), 968.75)
        self.assertEqual(lookups_per_kcycle(32, 4000), 968.75)
        self.assertEqual(lookups_per_kcycle(16), 937.5)
        self.assertGreaterEqual(lookups_per_kcycle(), 968)


if __name__ == "__main__":
    unittest.main()
