--- a/model/mrl_model.py
+++ b/model/mrl_model.py
@@ -11,6 +11,7 @@
 WORD_MASK = (1 << 64) - 1
 ENTRY_VALID = 0x8000
 ROUTE_INDEX_MASK = 0x7FF
+RPF_ANY = 1 << 24
 LEAVES = 2048
 ROUTES = 2048
 
@@ -338,7 +339,8 @@
             return pack_result(handle, 0, 0, 0)
         route = self.read_route(entry & ROUTE_INDEX_MASK)
         group_index = route >> 8 & 0xFFFF
-        return pack_result(handle, group_index, 1, int(in_port == route & 0xFF))
+        rpf_pass = bool(route & RPF_ANY) or in_port == route & 0xFF
+        return pack_result(handle, group_index, 1, int(rpf_pass))
 
     # Updates
 
@@ -487,6 +489,10 @@
     length: int
     group_index: int
     rpf_port: int
+    rpf_any: bool = False
+
+    def entry(self) -> int:
+        return int(self.rpf_any) << 24 | (self.group_index & 0xFFFF) << 8 | self.rpf_port & 0xFF
 
     def covers(self, vrf: int, group: int) -> bool:
         return vrf == self.vrf and group >> (28 - self.length) == self.prefix
@@ -526,7 +532,7 @@
     # Route table
     route_words = [0] * 1024
     for i, route in enumerate(ordered):
-        route_words[i >> 1] |= ((route.group_index & 0xFFFF) << 8 | route.rpf_port & 0xFF) << (32 * (i & 1))
+        route_words[i >> 1] |= route.entry() << (32 * (i & 1))
 
     # First stride, prefixes of 0 to 8 bits
     fs_words = [0] * 1024
--- a/model/test_mrl_model.py
+++ b/model/test_mrl_model.py
@@ -14,7 +14,7 @@
     route = longest_match(routes, vrf, group)
     if route is None:
         return (0, 0, 0)
-    return (route.group_index, 1, int(route.rpf_port == in_port))
+    return (route.group_index, 1, int(route.rpf_any or route.rpf_port == in_port))
 
 
 def looked_up(engine, vrf, group, in_port, handle=0x1234):
@@ -248,6 +248,55 @@
         self.assertEqual(looked_up(engine, 2, 0xA5C << 15, 0), (0x123, 1, 1))
 
 
+class RpfAny(unittest.TestCase):
+    def test_entry_bit(self):
+        self.assertEqual(Route(1, 0, 0, 0xBEEF, 0x5A).entry(), 0x00BEEF5A)
+        self.assertEqual(Route(1, 0, 0, 0xBEEF, 0x5A, rpf_any=True).entry(), 0x01BEEF5A)
+        engine = Engine()
+        load(engine, compile_routes([Route(1, 0x12, 8, 0x0101, 0x11), Route(1, 0x13, 8, 0x0202, 0x22, True)]))
+        self.assertEqual(engine.route[0], 0x0102_0222_0001_0111)
+
+    def test_outcomes(self):
+        engine = Engine()
+        engine.apply(RouteWrite(0x2A5, 0x0112_3477_0056_7877))
+        engine.apply(FsWrite(0x3C1, 0x0000_854B_054B_854A))
+
+        # Lane 0 points to the entry with the bit clear, lane 2 to the one with it set
+        self.assertEqual(looked_up(engine, 15, 0x04 << 20, 0x77), (0x5678, 1, 1))
+        self.assertEqual(looked_up(engine, 15, 0x04 << 20, 0x76), (0x5678, 1, 0))
+        self.assertEqual(looked_up(engine, 15, 0x06 << 20, 0x77), (0x1234, 1, 1))
+        self.assertEqual(looked_up(engine, 15, 0x06 << 20 | 0xFFFFF, 0x00), (0x1234, 1, 1))
+        self.assertEqual(looked_up(engine, 15, 0x06 << 20, 0xFF), (0x1234, 1, 1))
+
+        # An invalid entry misses, even when its index names an entry with the bit set
+        self.assertEqual(looked_up(engine, 15, 0x05 << 20, 0x77), (0, 0, 0))
+        self.assertEqual(looked_up(engine, 15, 0x00 << 20, 0x00), (0, 0, 0))
+
+        # A route write replaces the whole entry, bit 24 included
+        engine.apply(RouteWrite(0x2A5, 0x0012_3477_0156_7877))
+        self.assertEqual(looked_up(engine, 15, 0x04 << 20, 0x76), (0x5678, 1, 1))
+        self.assertEqual(looked_up(engine, 15, 0x06 << 20, 0x76), (0x1234, 1, 0))
+        self.assertEqual(looked_up(engine, 15, 0x06 << 20, 0x77), (0x1234, 1, 1))
+
+    def test_random_routes(self):
+        rng = random.Random(13)
+        routes = random_routes(rng, 400, [0, 6, 12])
+        for route in routes:
+            route.rpf_any = rng.random() < 0.3
+        engine = Engine()
+        load(engine, compile_routes(routes))
+        outcomes = set()
+        for _ in range(3000):
+            route = rng.choice(routes)
+            group = route.prefix << (28 - route.length) | rng.getrandbits(28 - route.length)
+            in_port = route.rpf_port if rng.random() < 0.5 else rng.getrandbits(8)
+            result = looked_up(engine, route.vrf, group, in_port)
+            self.assertEqual(result, expected(routes, route.vrf, group, in_port), (route.vrf, hex(group)))
+            best = longest_match(routes, route.vrf, group)
+            outcomes.add((best.rpf_any, best.rpf_port == in_port, result[2]))
+        self.assertEqual(outcomes, {(False, False, 0), (False, True, 1), (True, False, 1), (True, True, 1)})
+
+
 class Updates(unittest.TestCase):
     def setUp(self):
         self.engine = Engine(stash_depth=2)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,7 +12,7 @@
 
 from model.mrl_model import (  # noqa: E402
     HASH_ROWS, LEVELS, OP_BUCKET_DELETE, OP_BUCKET_INSERT, OP_BUCKET_REPLACE, OP_DELETE_ABSENT,
-    OP_INSERT_FAIL, OP_STASH_DELETE, OP_STASH_INSERT, OP_STASH_REPLACE, Engine, FsWrite, LeafWrite,
+    OP_INSERT_FAIL, OP_STASH_DELETE, OP_STASH_INSERT, OP_STASH_REPLACE, RPF_ANY, Engine, FsWrite, LeafWrite,
     NodeDelete, NodeInsert, Route, RouteWrite, bucket_slots, compile_routes, frame, leaf_index,
     pack_request, reg_read_frame, reg_write_frame, reply_frame,
 )
@@ -308,21 +308,22 @@
 class NodeSet:
     """Level-4 nodes with two leaves each (stride values 0 to 15 and 16 to 31), in their own leaves and routes."""
 
-    def __init__(self, case, leaf_word, route_word, routes=24):
+    def __init__(self, case, leaf_word, route_word, routes=24, any_routes=()):
         self.case = case
         self.leaf_base = leaf_word * 4
         self.route_base = route_word * 2
         self.routes = routes
+        self.any_routes = set(any_routes)
         self.nodes = {}
         self.count = 0
 
     def load_routes(self):
         rng = self.case.rng
         self.route_values = [(rng.randrange(1, 1 << 16), rng.randrange(256)) for _ in range(self.routes)]
+        entries = [(RPF_ANY if n in self.any_routes else 0) | group_index << 8 | port
+                   for n, (group_index, port) in enumerate(self.route_values)]
         for n in range(0, self.routes, 2):
-            low = self.route_values[n][0] << 8 | self.route_values[n][1]
-            high = self.route_values[n + 1][0] << 8 | self.route_values[n + 1][1]
-            self.case.op(RouteWrite((self.route_base + n) >> 1, high << 32 | low))
+            self.case.op(RouteWrite((self.route_base + n) >> 1, entries[n + 1] << 32 | entries[n]))
 
     def leaf_value(self, number, half):
         return 0x8000 | (self.route_base + (2 * number + half * 5) % self.routes)
@@ -680,9 +681,14 @@
     routes = []
     for vrf, regions in ((1, 5), (6, 4), (11, 3)):
         routes += nested_routes(rng, vrf, regions, 48)
+
+    # rpf_any takes a random stream of its own, so the routes, keys and updates below do not depend on it
+    any_port = random.Random(12)
+    for route in routes:
+        route.rpf_any = any_port.random() < 0.25
     load = compile_routes(routes)
     route_words, leaf_words = used_extent(load)
-    nodes = NodeSet(case, leaf_words + 1, route_words + 1, routes=16)
+    nodes = NodeSet(case, leaf_words + 1, route_words + 1, routes=16, any_routes=(1, 4, 6, 11, 12))
 
     # Flapping nodes: level-4 prefixes that are withdrawn and announced again
     flap_tags = []
@@ -721,6 +727,8 @@
             if kind == 0:
                 route_index = rng.randrange(nodes.route_base, nodes.route_base + nodes.routes)
                 value = rng.randrange(1, 1 << 16) << 8 | rng.randrange(256)
+                if any_port.random() < 0.4:
+                    value |= RPF_ANY
                 word = case.engine.route[route_index >> 1]
                 shift = 32 * (route_index & 1)
                 word = word & ~(0xFFFFFFFF << shift) | value << shift
@@ -861,6 +869,7 @@
     tags = crowded_tags(rng)
 
     case.start()
+    rpf_any_checks(case)
     nodes.load_routes()
     nodes.fill_first_stride(tags[:40], nodes.route_base)
     case.sync(check=True)
@@ -944,6 +953,106 @@
     return case
 
 
+# Any-port RPF routes
+
+RPF_VRF = 13
+RPF_ROWS = {True: 0x3C, False: 0x5A}
+RPF_LEAF_WORD = 0x40
+
+
+def rpf_keys(case, vrf, base, span, port, rng):
+    """Keys under one entry: with its RPF port, with one port bit flipped and with another port."""
+    ports = (port, port ^ 1 << rng.randrange(8), (port + rng.randrange(1, 256)) & 0xFF)
+    return [case.key(vrf, base | rng.randrange(1 << span), in_port, scoped=True) for in_port in ports]
+
+
+def rpf_any_checks(case):
+    """Any-port routes in every route SRAM and half, through the first stride and a level-1 node,
+    misses on entries that name them, and rpf_any changed while its lookups are in flight.
+    The tables must be empty."""
+    rng = random.Random(37)
+    engine = case.engine
+
+    # Route rows 0x3C with rpf_any set and rows 0x5A with it clear
+    entries = {}
+    for sram in range(4):
+        for half in (0, 1):
+            for rpf_any, row in RPF_ROWS.items():
+                entry = rng.randrange(1, 1 << 16) << 8 | rng.randrange(256)
+                entries[sram << 9 | row << 1 | half] = entry | RPF_ANY if rpf_any else entry
+    for sram in range(4):
+        for row in RPF_ROWS.values():
+            address = sram << 8 | row
+            case.op(RouteWrite(address, entries[address << 1 | 1] << 32 | entries[address << 1]))
+    routes = sorted(entries)
+
+    # First stride: groups 0x00 to 0x0F reach the 16 entries, and 0x10 and 0x11 hold invalid
+    # entries that name entries with rpf_any set
+    fs = {top: 0x8000 | index for top, index in enumerate(routes)}
+    fs.update({0x10: routes[1], 0x11: routes[12]})
+    for address in range(8):
+        word = sum(fs.get(4 * address + lane, 0) << (16 * lane) for lane in range(4))
+        if word:
+            case.op(FsWrite(RPF_VRF << 6 | address, word))
+
+    # A level-1 node under group 0x80 with four leaves, the third invalid
+    leaves = (0x8000 | routes[3], 0x8000 | routes[12], routes[5], 0x8000 | routes[10])
+    case.op(LeafWrite(1, RPF_LEAF_WORD, sum(leaf << (16 * lane) for lane, leaf in enumerate(leaves))))
+    case.op(NodeInsert(1, RPF_VRF << 8 | 0x80, 0x01010101, RPF_LEAF_WORD * 4), expect=OP_BUCKET_INSERT)
+    case.sync(check=True)
+
+    ids = []
+    for top in range(0x18):
+        port = engine.read_route(fs[top] & 0x7FF) & 0xFF if top in fs else rng.randrange(256)
+        ids += rpf_keys(case, RPF_VRF, top << 20, 20, port, rng)
+    for stride in range(0, 32, 3):
+        port = engine.read_route(leaves[stride // 8] & 0x7FF) & 0xFF
+        ids += rpf_keys(case, RPF_VRF, 0x80 << 20 | stride << 15, 15, port, rng)
+    ids += rpf_keys(case, RPF_VRF + 1, rng.randrange(256) << 20, 20, entries[routes[0]] & 0xFF, rng)
+    case.enable()
+    case.queue(ids)
+    case.line("drain")
+    case.traffic(ids)
+    case.line("wait 300")
+
+    # Each change under traffic on keys of the changed entry whose port is not its RPF port, so
+    # that the lookups on both sides of the bubble are of that entry: rpf_any set along with a
+    # new group index, set in the other half of the word, then cleared in the first half
+    first, second = routes[11], routes[10]
+    keys = {}
+    for index in (first, second):
+        port = entries[index] & 0xFF
+        keys[index] = [case.key(RPF_VRF, routes.index(index) << 20 | rng.randrange(1 << 20), port ^ 1 << bit,
+                                scoped=True) for bit in range(8)]
+        assert keys[index] == list(range(keys[index][0], keys[index][0] + 8))
+    for index, rpf_any, group_change in ((first, True, 0xA5A5), (second, True, 0), (first, False, 0)):
+        shift = 32 * (index & 1)
+        entry = engine.read_route(index) ^ group_change << 8
+        entry = entry | RPF_ANY if rpf_any else entry & ~RPF_ANY
+        word = engine.route[index >> 1] & ~(0xFFFFFFFF << shift) | entry << shift
+        case.traffic(keys[index])
+        case.line("wait 100")
+        case.line(f"bubble {case.state + 1}")
+        case.op(RouteWrite(index >> 1, word), pace=False)
+        case.line("wait 200")
+        case.line("bubble end")
+        case.sync(check=True)
+
+    # Set again by a frame that starts in the first ring cycle after the ring reset ends
+    taken = RouteWrite(first >> 1, engine.route[first >> 1] | RPF_ANY << (32 * (first & 1)))
+    case.traffic(keys[first])
+    case.line("wait 100")
+    engine.apply(taken)
+    case.line(f"bubble {case.state + 1}")
+    case.line(f"ring_reset_then 3 {case.advance()} {words_text(taken.frame())}")
+    case.line("wait 200")
+    case.line("bubble end")
+    case.sync(check=True)
+    case.queue(ids + keys[first] + keys[second])
+    case.line("drain")
+    case.finish()
+
+
 def ring_case():
     case = Case("ring", 41)
     rng = case.rng
--- a/tb/mrl_tb.sv
+++ b/tb/mrl_tb.sv
@@ -1,12 +1,13 @@
 `timescale 1ns/1ps
 
-// Top-level testbench. A case script from tests/cases loads the tables and
-// gives each lookup key its result in every table state, as the reference
-// model computes it. We accept a result from any state that its request could
-// have seen: no earlier than a state already seen or confirmed by a STATUS
-// read, and no later than the last operation whose frame had started when the
-// request was accepted. Resets, BIST entry and the first accesses after a
-// reset are timed here rather than in the script.
+// Top-level testbench. A case script from tests/cases, or from the folder
+// that +cases names, loads the tables and gives each lookup key its result in
+// every table state, as the reference model computes it. We accept a result
+// from any state that its request could have seen: no earlier than a state
+// already seen or confirmed by a STATUS read, and no later than the last
+// operation whose frame had started when the request was accepted. Resets,
+// BIST entry and the first accesses after a reset are timed here rather than
+// in the script.
 module mrl_tb;
 
   localparam int BUFFER_DEPTH = 8;
@@ -44,6 +45,7 @@
 
   // Run options
   string test_name;
+  string cases_dir;
   int    seed;
   real   period_ns;
   real   ring_period_ns;
@@ -128,6 +130,12 @@
   bit unbounded;
   bit quiet;
 
+  // The one bubble of a word write, as the empty result slot that it leaves
+  int     bubble_state;
+  bit     bubble_armed;
+  bit     bubble_passed;
+  longint bubble_cycle;
+
   // Measurements
   bit     measuring;
   longint measure_results;
@@ -363,6 +371,9 @@
     handle = flight_handle.pop_front();
     accept = flight_accept.pop_front();
     high = flight_high.pop_front();
+    if (bubble_armed && !bubble_passed && high >= bubble_state) begin
+      high = bubble_state - 1;
+    end
     if (result[33:18] !== handle) begin
       fail($sformatf("result %09h carries handle %04h, the next result in order has handle %04h",
                      result, result[33:18], handle));
@@ -451,6 +462,18 @@
       if ($isunknown(w_req_credit) || $isunknown(e_res_valid)) begin
         fail("w_req_credit or e_res_valid is unknown after reset");
       end
+
+      // A slot with no result while the oldest request is overdue is a
+      // bubble. Lookups that left the buffer before it must not see the
+      // write, and those that left after it must.
+      if (bubble_armed && !bubble_passed && state_started >= bubble_state && e_res_valid === 1'b0
+          && flight_key.size() > 0 && cycle - 1 - flight_accept[0] >= LATENCY) begin
+        bubble_passed = 1'b1;
+        bubble_cycle = cycle;
+        if (state_seen < bubble_state) begin
+          state_seen = bubble_state;
+        end
+      end
       if (core_reset_count >= RESET_ACTED && (w_req_credit !== 1'b0 || e_res_valid !== 1'b0)) begin
         fail($sformatf("w_req_credit %b, e_res_valid %b in core reset cycle %0d",
                        w_req_credit, e_res_valid, core_reset_count));
@@ -1296,6 +1319,7 @@
   //   frame, raw WORDS, rawop S WORDS / FRAME, pass WORDS / PASSED
   //   write A D, read A MASK V, range A MASK LOW HIGH, poll A MASK V TRIES, noreply A, show A
   //   done CODE                   STATUS polled until OP_BUSY is low, then LAST_OP checked
+  //   bubble S, bubble end        results split at the bubble of word write S, under full traffic
   //   bist [WORDS], fault_end, enable S, floor S, quiet on|off, wait N, limit N
   //   measure on|off, latency on|off, figure NAME, note TEXT
   //   core_reset_assert V, core_reset_read V A, core_reset_release PROBE, ring_reset V
@@ -1441,6 +1465,17 @@
       wait_core(number(tokens[1]));
     end else if (command == "done") begin
       operation_done(number(tokens[1]));
+    end else if (command == "bubble") begin
+      if (tokens[1] != "end") begin
+        bubble_state = number(tokens[1]);
+        bubble_armed = 1'b1;
+        bubble_passed = 1'b0;
+      end else if (!bubble_passed) begin
+        fail($sformatf("no empty result slot showed the bubble of operation %0d", bubble_state));
+      end else begin
+        note($sformatf("bubble of operation %0d in core cycle %0d", bubble_state, bubble_cycle));
+        bubble_armed = 1'b0;
+      end
     end else if (command == "fault_end") begin
       while (stuck_until_ns != 0.0 && $realtime < stuck_until_ns) begin
         @(posedge clk);
@@ -1566,6 +1601,8 @@
 
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
+    cases_dir = "tests/cases";
+    void'($value$plusargs("cases=%s", cases_dir));
     seed = 1;
     void'($value$plusargs("seed=%d", seed));
     period_ns = 0.8;
@@ -1616,6 +1653,10 @@
     next_handle = 16'(seed * 4099);
     state_started = 0;
     state_seen = 0;
+    bubble_state = 0;
+    bubble_armed = 1'b0;
+    bubble_passed = 1'b0;
+    bubble_cycle = 0;
     unbounded = 1'b1;
     quiet = 1'b1;
     ring_words_queued = 0;
@@ -1641,7 +1682,7 @@
     core_release_request = 1'b1;
     wait_core(24);
 
-    path = {"tests/cases/", test_name, ".txt"};
+    path = {cases_dir, "/", test_name, ".txt"};
     run_script(path);
     drain();
     if (readback && !readback_done) begin
