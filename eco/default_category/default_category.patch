diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -13,6 +13,9 @@
 # A request sent this many requests before a command is issued may still be
 # looked up after the command's first table write.
 WINDOW = 24
+# Requests after the gate of a DEFAULT write that still carry both values, so
+# that the bench checks them as taken after the write
+DEFAULT_TAIL = 16
 NO_GATE = 0xFFFFFFFF
 LAST_NONE = 7
 MAX_LABELS = 32
@@ -20,6 +23,7 @@
 OP_INSERT = 0
 OP_DELETE = 1
 OP_READ = 2
+OP_DEFAULT = 4
 
 LETTERS = "abcdefghijklmnopqrstuvwxyz"
 LABEL_CHARS = LETTERS + "0123456789"
@@ -100,6 +104,11 @@
         self.params = {}
         self.states = None
 
+    def start_default(self, value):
+        """DEFAULT as the testbench writes it before the run's commands."""
+        self.params["default"] = value
+        self.model.write_default(value)
+
     def string(self, data, keep):
         key = (bytes(data).ljust(64, b"\0"), keep)
         if key not in self.string_index:
@@ -139,7 +148,27 @@
     def read_row(self, bucket, path=False, **kw):
         return self.command(OP_READ, path, 0, bucket, **kw)
 
+    def default_write(self, data, stall=False, gate_after=None):
+        """A write of data to DEFAULT among the traffic. With stall set the
+        testbench makes it while res_tready is held low."""
+        c = self.command(OP_DEFAULT, False, 0, 0, data & 0xFFFF)
+        c.update(data=data, stall=stall)
+        if gate_after is not None:
+            c["gate_after"] = gate_after
+        return c
+
+    def order_traffic(self, traffic):
+        """Puts the traffic commands in the order given, after the prefill."""
+        assert sorted(map(id, traffic)) == sorted(id(c) for c in self.commands if not c["prefill"])
+        self.commands = [c for c in self.commands if c["prefill"]] + list(traffic)
+
     def apply(self, model, c):
+        if c["op"] == OP_DEFAULT:
+            c["result"] = model.write_default(c["data"])
+            c["touched"] = set()
+            c["row"] = 0
+            c["stash"] = model.stash_count()
+            return c["result"]
         result, row = model.command(c["op"], c["path"], c["sig"], c["bucket"],
                                     c["category"], c["flags"])
         assert not model.ambiguous_drain, "%s: drain order matters" % self.name
@@ -182,6 +211,12 @@
             states.append(model)
         by_request = [c for c in traffic if c["cycle"] is None]
         assert not by_request or len(by_request) == len(traffic), "%s: mixed command timing" % self.name
+        events = 0
+        for c in self.commands:
+            if c["op"] == OP_DEFAULT:
+                assert not c["prefill"] and c["cycle"] is None, "%s: DEFAULT written out of traffic" % self.name
+                events += 1
+                c["event"] = events
         previous_gate = None
         for c in by_request:
             assert c["gate"] is not None, "%s: command without gate" % self.name
@@ -204,11 +239,24 @@
                     exp1, winner1 = after.lookup_detail(r["req"])
                     _, winner0 = states[k].lookup_detail(r["req"])
                     dc = bool({winner0, winner1} & c["touched"])
+                    if c["op"] == OP_DEFAULT:
+                        r["event"] = c["event"]
             if any(c["cycle"] is not None for c in traffic):
                 # Commands issued by time must not change any result.
                 for s in states:
                     assert s.lookup(r["req"]) == exp0, "%s: timed command changes a result" % self.name
             r["exp0"], r["exp1"], r["dc"] = exp0, exp1, dc
+        for j, c in enumerate(by_request):
+            if c["op"] != OP_DEFAULT:
+                continue
+            end = c["gate"] + DEFAULT_TAIL
+            if j + 1 < len(by_request):
+                end = min(end, by_request[j + 1]["issue_at"] - WINDOW)
+            position = traffic.index(c)
+            for r in self.requests[c["gate"]:end]:
+                r["exp0"] = states[position].lookup(r["req"])
+                r["exp1"] = states[position + 1].lookup(r["req"])
+                r["event"] = c["event"]
 
     # Files
 
@@ -222,7 +270,7 @@
 
         words = [len(self.strings), len(self.requests), len(self.commands),
                  self.params.get("loops", 1), self.params.get("pool", len(self.requests)),
-                 self.params.get("ready_mode", 0)]
+                 self.params.get("ready_mode", 0), self.params.get("default", 0)]
         words += [0] * (8 - len(words)) + self.params.get("extra", [])
         lines = ["%08x" % (w & 0xFFFFFFFF) for w in words]
         self.write_lines(base + ".info.hex", lines)
@@ -239,14 +287,18 @@
             w |= (int(r["dc"]) << 75) | (int(r["isolated"]) << 76) | (r["class"] << 77)
             if r["exp1"] != r["exp0"]:
                 w |= (1 << 79) | ((r["exp1"] >> 16) << 80)
+            w |= r.get("event", 0) << 128
             lines.append("%x" % w)
         self.write_lines(base + ".req.hex", lines)
 
         lines = []
         for c in self.commands:
             w = c["sig"] | (c["bucket"] << 64)
-            w |= (c["category"] | (c["flags"] << 16)) << 96
-            w |= (c["op"] | (int(c["path"]) << 2)) << 128
+            if c["op"] == OP_DEFAULT:
+                w |= c["data"] << 96
+            else:
+                w |= (c["category"] | (c["flags"] << 16)) << 96
+                w |= (c["op"] | (int(c["path"]) << 2)) << 128
             issue = c["cycle"] if c["cycle"] is not None else (c["issue_at"] or 0)
             gate = NO_GATE if c["gate"] is None else c["gate"]
             w |= issue << 160
@@ -254,6 +306,8 @@
             w |= c["result"] << 224
             control = c["stash"] | (int(c["prefill"]) << 8) | (int(c["cycle"] is not None) << 9)
             control |= int(c["outcome_only"]) << 10
+            if c["op"] == OP_DEFAULT:
+                control |= (1 << 11) | (int(c["stall"]) << 12) | (c["event"] << 16)
             w |= control << 256
             w |= c["row"] << 288
             lines.append("%x" % w)
@@ -271,9 +325,10 @@
     """Issues traffic commands at regular request indices."""
     at = first
     for c in commands:
+        after = c.get("gate_after", gate_after)
         c["issue_at"] = at
-        c["gate"] = at + gate_after
-        at += max(spacing, gate_after + WINDOW)
+        c["gate"] = at + after
+        at += max(spacing, after + WINDOW)
     return at
 
 
@@ -332,11 +387,19 @@
 
 # Runs
 
+# DEFAULT at the start of a random run and its writes among the commands.
+# Between them every bit of the category is written as 0 and as 1.
+RANDOM_DEFAULTS = {1: (0x5A3C, [0xA5C3, 0xFFFF, 0x0001, 0x8000]),
+                   2: (0xC3A5, [0x3C5A, 0x0000, 0x7FFE, 0x00FF])}
+
+
 def run_random(seed):
     run = Run("random_%d" % seed, seed * 101 + 7)
     rnd = run.rnd
     uni = Universe(rnd, sites=45)
     uni.key_commands(run, 70)
+    start, writes = RANDOM_DEFAULTS[seed]
+    run.start_default(start)
     run.prefill_done()
     n = 520
     for i in range(n):
@@ -375,7 +438,18 @@
                 traffic.append(run.insert_path(name, prefixes[-1], len(prefixes), rnd.randint(1, 0xFFFF)))
             else:
                 traffic.append(run.delete_name("absent." + name))
-    schedule(run, traffic, 30, 44)
+    # More requests after the draws above, so that the earlier cases stay as
+    # they were, and a DEFAULT write after every third command
+    for i in range(200):
+        run.request(uppercase_some(rnd, uni.pick_name()), uni.pick_path(), gap=rnd.choice([0, 0, 0, 1, 2]))
+    mixed = []
+    pending = list(writes)
+    for k, c in enumerate(traffic):
+        mixed.append(c)
+        if k % 3 == 1 and pending:
+            mixed.append(run.default_write(pending.pop(0)))
+    run.order_traffic(mixed)
+    schedule(run, mixed, 30, 44)
     run.finish()
     return run
 
@@ -930,6 +1004,35 @@
         run.request(uppercase_some(rnd, uni.pick_name()), uni.pick_path(),
                     gap=rnd.choice([0] * 6 + [1, 3]))
     traffic = [run.insert_name(uni.names[i], 0x0E00 + i, 0) for i in range(4)]
+    # DEFAULT writes, each made while the bench holds a result of kind none at
+    # the output with res_tready low
+    run.start_default(0x1248)
+    for i in range(330):
+        run.request(uppercase_some(rnd, uni.pick_name()), uni.pick_path(),
+                    gap=rnd.choice([0] * 6 + [1, 3]))
+    for data in (0xEDB7, 0x55AA, 0xFFFFAA55):
+        traffic.append(run.default_write(data, stall=True, gate_after=40))
+    # Requests with errors among lookups, so that results of every kind pass
+    # the output buffer with DEFAULT set
+    present = list(uni.keys)
+    for i in range(64):
+        name = present[i % len(present)]
+        case = i % 8
+        if case in (0, 4):
+            run.request(name + ".nohit", "/a")
+        elif case == 1:
+            run.request(name, uni.paths[i % len(uni.paths)])
+        elif case == 2:
+            run.request(name + "..x", "/a")
+        elif case == 3:
+            run.request(name, "/a", last_beat=i % 3)
+        elif case == 5:
+            run.request(name, "/a", host_keep=(1 << len(name)) - 1 - 2)
+        elif case == 6:
+            run.request("bad!" + name, "/a")
+        else:
+            run.request("", "/a")
+    run.order_traffic(traffic)
     schedule(run, traffic, 60, 60)
     run.params["ready_mode"] = 1
     run.finish()
@@ -939,6 +1042,9 @@
 def run_errors():
     run = Run("errors", 31)
     rnd = run.rnd
+    # The bench writes this value first, then the other registers, before
+    # the traffic
+    run.start_default(0x0055)
     run.insert_name("example.com", 0x0042, um.FLAG_PATHS, prefill=True)
     run.insert_path("example.com", "/news", 1, 0x0043, prefill=True)
     run.prefill_done()
@@ -998,6 +1104,19 @@
     run.request("x_y-z.example.com", "/news/a/b/c/d/e")
     for _ in range(20):
         run.request(*good, gap=rnd.choice([0, 1]))
+    # Results of every kind and error around two DEFAULT writes
+    tail = len(run.requests)
+    for i in range(24):
+        run.request("nohit%d.example.org" % i, "/news")
+        run.request("www.example.com", "/news/%d" % i, last_beat=i % 3)
+        run.request("www.example.com", host_keep=0x7FFF ^ (1 << (i % 14 + 1)))
+        run.request("", "/news")
+        run.request("bad!%d.example.com" % i)
+        run.request("a..%d.com" % i)
+        run.request(*good)
+        run.request("example.com", "/x/%d" % i)
+    traffic = [run.default_write(0xFFFF), run.default_write(0x0000AAAA)]
+    schedule(run, traffic, tail + 48, 60)
     run.finish()
     codes = sorted({(r["exp0"] >> 44) & 0xF for r in run.requests})
     assert codes == [0, 1, 2, 3, 4, 5], codes
@@ -1159,6 +1278,11 @@
     return run
 
 
+# DEFAULT at the start of the reset run, and the value written after the
+# register reset of phase 0
+RESET_DEFAULTS = (0x3CC3, 0xC33C)
+
+
 def run_reset():
     """Three phases. The bench resets the core in the first two and the
     register side in the third, at the commands and requests given in info."""
@@ -1186,19 +1310,68 @@
             r["dc"] = states[0] is not states[-1]
         return first
 
-    def probe():
+    def probe(default):
         r = run.request(rnd.choice(key_names), "/a")
         empty = um.UcmModel()
+        empty.write_default(default)
         r["exp0"] = r["exp1"] = empty.lookup(r["req"])
         r["dc"] = False
 
-    # Phase 0: key set, traffic, core reset in mid-traffic
+    # Every tld is a key, so every third request of phase 0 gets a tld that
+    # is not a key, and its result carries DEFAULT. The draws are those of
+    # traffic().
+    def default_traffic(count, old, new, event, numbering):
+        first = len(run.requests)
+        for i in range(count):
+            host = uppercase_some(rnd, uni.pick_name() if i % 2 else rnd.choice(key_names))
+            path = uni.pick_path()
+            if (numbering + i) % 3 == 0:
+                host += ".Zz"
+            r = run.request(host, path)
+            default_window(r, old, new, event)
+        return first
+
+    def default_window(r, old, new, event):
+        r["exp0"] = old.lookup(r["req"])
+        r["exp1"] = new.lookup(r["req"])
+        r["dc"] = False
+        r["event"] = event
+
+    def no_hit(r):
+        fields = um.decode_result(r["exp1"])
+        return fields["kind"] == um.KIND_NONE and fields["error"] == 0
+
+    # Phase 0: key set and traffic with DEFAULT at V0. A register reset in
+    # mid-traffic (event 1) returns DEFAULT to 0, and the probe after it is
+    # shown in the first cycle. A write in mid-traffic (event 2) sets V1,
+    # which the core reset in mid-traffic keeps.
+    v0, v1 = RESET_DEFAULTS
+    run.start_default(v0)
     key_set()
     apply_from(0)
     a = len(run.commands)
-    traffic(80, [model.copy()])
+    cleared = model.copy()
+    cleared.write_default(0)
+    written = model.copy()
+    written.write_default(v1)
+    default_traffic(24, model, cleared, 1, 0)
+    register_at = 18
+    register_probe = len(run.requests)
+    r = run.request("Nohit.Reset.Zz", "/a")
+    default_window(r, model, cleared, 1)
+    assert no_hit(r)
+    rest = default_traffic(56, cleared, written, 2, 24)
+    write_at = register_probe + 8
+    write_gate = write_at + 6
+    for r in run.requests[write_gate:]:
+        default_window(r, written, written, 0)
+    core_at = write_gate + 14
+    for first, last in ((0, register_at - 4), (register_probe, register_probe + 1),
+                        (rest, write_at - 4), (write_gate, core_at - 4)):
+        assert any(no_hit(r) for r in run.requests[first:last]), (first, last)
+    model.write_default(v1)
     r0 = len(run.requests)
-    probe()
+    probe(v1)
 
     # Phase 1: key set and a chain, a long insert cut by a core reset
     model.clear()
@@ -1219,10 +1392,12 @@
     key_names[:] = key_names_chain
     traffic(120, [before, after])
     r1 = len(run.requests)
-    probe()
+    probe(v1)
 
-    # Phase 2: the same, with a register reset during the long insert
+    # Phase 2: the same, with a register reset during the long insert. The
+    # bench writes DEFAULT to 0 first.
     model.clear()
+    model.write_default(0)
     for i, name in enumerate(key_names[:20]):
         run.insert_name(name, 0x0100 + i, um.FLAG_PATHS if i % 4 == 0 else 0)
     setup_chain(run, names, rows, last_free=False, prefill=False)
@@ -1249,7 +1424,7 @@
     sig_d, bucket_d = dkey(key_names[0])
     run.insert(sig_d, bucket_d, 0x0DDD, outcome_only=True)
     run.commands[d].update(result=0, row=0, stash=0, touched=set())
-    probe()
+    probe(0)
     run.read_row(bucket_d)
     run.apply(um.UcmModel(), run.commands[d + 1])
     # A short pulse of both resets after that read must not start a command
@@ -1257,7 +1432,8 @@
     run.apply(um.UcmModel(), run.commands[d + 2])
     for r in run.requests:
         r.setdefault("gap", 0)
-    run.params["extra"] = [a, b, c, r0, r1, r2, 40, gate, d, r2]
+    run.params["extra"] = [a, b, c, r0, r1, r2, core_at, gate, d, r2,
+                           register_at, register_probe, write_at, write_gate, v1]
     for cmd in run.commands:
         cmd["issue_at"] = 0
         cmd["gate"] = None
diff -ruN a/model/ucm_model.py b/model/ucm_model.py
--- a/model/ucm_model.py
+++ b/model/ucm_model.py
@@ -270,6 +270,7 @@
 class UcmModel:
     def __init__(self):
         self.clear()
+        self.default = 0
         self.result_reg = 0
         self.row_reg = 0
         self.ambiguous_drain = False
@@ -286,6 +287,7 @@
         other.stash = [dict(s) if s else None for s in self.stash]
         other.result_reg = self.result_reg
         other.row_reg = self.row_reg
+        other.default = self.default
         other.ambiguous_drain = self.ambiguous_drain
         other.log = []
         other.touched = set()
@@ -442,6 +444,11 @@
         row = self.row(place_of_bucket(path, bucket))
         return row[0] | (row[1] << 64)
 
+    def write_default(self, value):
+        """A write to DEFAULT: only the category field is kept."""
+        self.default = value & 0xFFFF
+        return self.default
+
     def command(self, op, path, sig, bucket, category=0, flags=0):
         """Carries out a command as the register file reports it. Returns the
         RESULT register value, and the row for a read row."""
@@ -501,6 +508,8 @@
                         kind = KIND_PATH
                         category = entry_category(pentry)
                         depth = d
+        if kind == KIND_NONE:
+            category = self.default
         result |= category << 16
         result |= kind << 32
         result |= m << 34
diff -ruN a/rtl/tevel_ucm.sv b/rtl/tevel_ucm.sv
--- a/rtl/tevel_ucm.sv
+++ b/rtl/tevel_ucm.sv
@@ -77,6 +77,7 @@
   logic             flight_path;
   logic [63:0]      flight_entry;
   logic [11:0]      flight_bucket;
+  logic [15:0]      default_category;
 
   ucm_control u_control (
     .clk              (clk),
@@ -123,7 +124,8 @@
     .flight_valid     (flight_valid),
     .flight_path      (flight_path),
     .flight_entry     (flight_entry),
-    .flight_bucket    (flight_bucket)
+    .flight_bucket    (flight_bucket),
+    .default_category (default_category)
   );
 
   // Request capture
@@ -436,6 +438,7 @@
     .fin_depth    (fin_depth),
     .fin_stash    (fin_stash),
     .fin_flags    (fin_flags),
+    .default_category (default_category),
     .res_tvalid   (res_tvalid),
     .res_tready   (res_tready),
     .res_tdata    (res_tdata)
diff -ruN a/rtl/ucm_axil_regs.sv b/rtl/ucm_axil_regs.sv
--- a/rtl/ucm_axil_regs.sv
+++ b/rtl/ucm_axil_regs.sv
@@ -50,7 +50,10 @@
   output logic [43:0]  cmd_sig,
   output logic [11:0]  cmd_bucket,
   output logic [15:0]  cmd_category,
-  output logic [3:0]   cmd_flags
+  output logic [3:0]   cmd_flags,
+
+  // Category of results that hit neither table, read on clk
+  output logic [15:0]  default_category
 );
 
   localparam logic [11:0] ADDR_ID      = 12'h000;
@@ -61,6 +64,7 @@
   localparam logic [11:0] ADDR_BUCKET  = 12'h018;
   localparam logic [11:0] ADDR_DATA    = 12'h01c;
   localparam logic [11:0] ADDR_RESULT  = 12'h020;
+  localparam logic [11:0] ADDR_DEFAULT = 12'h024;
   localparam logic [11:0] ADDR_ROW0    = 12'h030;
   localparam logic [11:0] ADDR_ROW1    = 12'h034;
   localparam logic [11:0] ADDR_ROW2    = 12'h038;
@@ -105,7 +109,7 @@
   always_comb begin
     write_error = s_axil_wstrb != 4'hf;
     case (s_axil_awaddr)
-      ADDR_KEY_LO, ADDR_KEY_HI, ADDR_BUCKET, ADDR_DATA: begin
+      ADDR_KEY_LO, ADDR_KEY_HI, ADDR_BUCKET, ADDR_DATA, ADDR_DEFAULT: begin
       end
       ADDR_COMMAND: begin
         if (busy || !ready || s_axil_wdata[1:0] == 2'd3) begin
@@ -132,6 +136,7 @@
       key_hi        <= '0;
       bucket        <= '0;
       data          <= '0;
+      default_category <= '0;
     end else begin
       if (s_axil_bvalid && s_axil_bready) begin
         s_axil_bvalid <= 1'b0;
@@ -146,6 +151,7 @@
             ADDR_KEY_HI: key_hi <= s_axil_wdata[11:0];
             ADDR_BUCKET: bucket <= s_axil_wdata[11:0];
             ADDR_DATA:   data   <= s_axil_wdata[19:0];
+            ADDR_DEFAULT: default_category <= s_axil_wdata[15:0];
             default: begin
             end
           endcase
@@ -222,6 +228,7 @@
       ADDR_BUCKET:  read_value = {20'd0, bucket};
       ADDR_DATA:    read_value = {12'd0, data};
       ADDR_RESULT:  read_value = {23'd0, result};
+      ADDR_DEFAULT: read_value = {16'd0, default_category};
       ADDR_ROW0:    read_value = row[31:0];
       ADDR_ROW1:    read_value = row[63:32];
       ADDR_ROW2:    read_value = row[95:64];
diff -ruN a/rtl/ucm_control.sv b/rtl/ucm_control.sv
--- a/rtl/ucm_control.sv
+++ b/rtl/ucm_control.sv
@@ -54,7 +54,9 @@
   output logic             flight_valid,
   output logic             flight_path,
   output logic [63:0]      flight_entry,
-  output logic [11:0]      flight_bucket
+  output logic [11:0]      flight_bucket,
+  // Default category for the result stage
+  output logic [15:0]      default_category
 );
 
   // Reset synchronizers
@@ -142,7 +144,8 @@
     .cmd_sig        (cmd_sig),
     .cmd_bucket     (cmd_bucket),
     .cmd_category   (cmd_category),
-    .cmd_flags      (cmd_flags)
+    .cmd_flags      (cmd_flags),
+    .default_category (default_category)
   );
 
   ucm_insert_engine u_engine (
diff -ruN a/rtl/ucm_result.sv b/rtl/ucm_result.sv
--- a/rtl/ucm_result.sv
+++ b/rtl/ucm_result.sv
@@ -26,6 +26,9 @@
   input  logic        fin_stash,
   input  logic [3:0]  fin_flags,
 
+  // From the register file on axil_clk
+  input  logic [15:0] default_category,
+
   output logic        res_tvalid,
   input  logic        res_tready,
   output logic [63:0] res_tdata
@@ -58,7 +61,6 @@
   logic                            buffer_write;
   logic                            output_load;
   logic                            buffer_read;
-  logic [WIDTH-1:0]                output_word;
 
   assign buffer_empty = (write_index == read_index) & (write_lap == read_lap);
   assign buffer_full  = (write_index == read_index) & (write_lap != read_lap);
@@ -94,7 +96,24 @@
   end
 
   // Output register
-  assign output_word = buffer_empty ? word : buffer[read_index];
+  // A good result of kind none takes the default category as it moves into
+  // the output register. It is chosen in each arm of the output select, so
+  // that buffer_empty, the late select, stays one mux from the register.
+  // DEFAULT comes straight from the register file on axil_clk, which is
+  // timed with clk, so no copy is kept on this side.
+  logic [WIDTH-1:0] held_word;
+  logic             word_none;
+  logic             held_none;
+  logic [WIDTH-1:0] word_result;
+  logic [WIDTH-1:0] held_result;
+  logic [WIDTH-1:0] output_result;
+
+  assign held_word     = buffer[read_index];
+  assign word_none     = fin_kind == 2'd0 && good;
+  assign held_none     = held_word[33:32] == 2'd0 && held_word[47:44] == 4'd0;
+  assign word_result   = {word[WIDTH-1:32], word_none ? default_category : word[31:16], word[15:0]};
+  assign held_result   = {held_word[WIDTH-1:32], held_none ? default_category : held_word[31:16], held_word[15:0]};
+  assign output_result = buffer_empty ? word_result : held_result;
 
   always_ff @(posedge clk) begin
     if (core_rst) begin
@@ -103,7 +122,7 @@
       res_tvalid <= ~buffer_empty | (fin_valid & bypass);
     end
     if (output_load) begin
-      res_tdata[WIDTH-1:0] <= output_word;
+      res_tdata[WIDTH-1:0] <= output_result;
     end
   end
 
diff -ruN a/tb/tevel_ucm_tb.sv b/tb/tevel_ucm_tb.sv
--- a/tb/tevel_ucm_tb.sv
+++ b/tb/tevel_ucm_tb.sv
@@ -18,6 +18,7 @@
   localparam logic [11:0] ADDR_BUCKET = 12'h018;
   localparam logic [11:0] ADDR_DATA = 12'h01c;
   localparam logic [11:0] ADDR_RESULT = 12'h020;
+  localparam logic [11:0] ADDR_DEFAULT = 12'h024;
   localparam logic [11:0] ADDR_ROW0 = 12'h030;
   localparam logic [31:0] ID_VALUE = 32'h55434d31;
   localparam logic [1:0] OKAY = 2'b00;
@@ -119,7 +120,7 @@
 
   // Case files
   logic [575:0] string_mem [MAX_STRINGS];
-  logic [127:0] request_mem [MAX_REQUESTS];
+  logic [135:0] request_mem [MAX_REQUESTS];
   logic [415:0] command_mem [MAX_COMMANDS];
   logic [31:0] info_mem [32];
   string test_name = "random";
@@ -146,6 +147,7 @@
   bit in_core_reset = 1'b1;
   bit axil_lock = 1'b0;
   bit branch_done [3];
+  bit first_cycle_done [2] = '{default: 1'b0};
   int seq_desc [MAX_SEQUENCE];
   int seq_first_cycle [MAX_SEQUENCE];
   int seq_last_cycle [MAX_SEQUENCE];
@@ -153,6 +155,25 @@
   int latency_count [4];
   logic [31:0] random_state = 32'h1234_5678;
 
+  // DEFAULT changes in traffic, numbered from 1 as the case files number
+  // them. A result present at the output at the old edge or before carries
+  // the old value, and a request whose first beat is taken at the new edge or
+  // after carries the new one.
+  localparam int MAX_EVENTS = 16;
+  localparam int NEVER = 32'h7fff_ffff;
+  int event_old_edge [MAX_EVENTS] = '{default: NEVER};
+  int event_new_edge [MAX_EVENTS] = '{default: NEVER};
+  bit event_stall [MAX_EVENTS] = '{default: 1'b0};
+  int event_old_count [MAX_EVENTS] = '{default: 0};
+  int event_new_count [MAX_EVENTS] = '{default: 0};
+  int event_held_count [MAX_EVENTS] = '{default: 0};
+  int event_last = 0;
+  int armed_event = 0;
+  int default_gate = NEVER;
+
+  // res_tready as ready_policy gives it (0), held low (1) or high (2)
+  int hold_mode = 0;
+
   function automatic logic [31:0] next_random();
     random_state ^= random_state << 13;
     random_state ^= random_state >> 17;
@@ -174,6 +195,21 @@
     end
   endtask
 
+  // Every DEFAULT change must have been seen from both sides by results that
+  // DEFAULT decides, and one made in a stall also by a result held over it
+  task automatic default_event_summary();
+    for (int k = 1; k <= event_last; k++) begin
+      $display("DEFAULT change %0d: old edge %0d, new edge %0d, results of kind none checked: %0d old (%0d held over it), %0d new",
+               k, event_old_edge[k], event_new_edge[k], event_old_count[k], event_held_count[k], event_new_count[k]);
+      if (event_old_count[k] == 0 || event_new_count[k] == 0) begin
+        fail($sformatf("DEFAULT change %0d: no result of kind none checked on each side of it", k));
+      end
+      if (event_stall[k] && event_held_count[k] == 0) begin
+        fail($sformatf("DEFAULT change %0d: no result of kind none held at the output over it", k));
+      end
+    end
+  endtask
+
   task automatic fail(string message);
     $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
     errors++;
@@ -348,6 +384,81 @@
     end
   endtask
 
+  // A write and a read shown in the same cycle, each completed on its own
+  // channel
+  task automatic axil_write_read(input logic [11:0] write_addr, input logic [31:0] write_data,
+                                 input logic [11:0] read_addr, output logic [1:0] write_resp,
+                                 output logic [31:0] read_data, output logic [1:0] read_resp);
+    bit write_taken = 1'b0;
+    bit read_taken = 1'b0;
+    bit write_done = 1'b0;
+    bit read_done = 1'b0;
+    int guard = 0;
+    write_resp = 2'bxx;
+    read_data = 'x;
+    read_resp = 2'bxx;
+    axil_acquire();
+    axil_drive();
+    s_axil_awaddr = write_addr;
+    s_axil_wdata = write_data;
+    s_axil_wstrb = 4'hf;
+    s_axil_araddr = read_addr;
+    s_axil_awvalid = 1'b1;
+    s_axil_wvalid = 1'b1;
+    s_axil_arvalid = 1'b1;
+    while (!(write_done && read_done)) begin
+      settle();
+      if (s_axil_bvalid === 1'b1 && write_taken && !write_done) begin
+        write_resp = s_axil_bresp;
+        write_done = 1'b1;
+      end
+      if (s_axil_rvalid === 1'b1 && read_taken && !read_done) begin
+        read_data = s_axil_rdata;
+        read_resp = s_axil_rresp;
+        read_done = 1'b1;
+      end
+      if (s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1) write_taken = 1'b1;
+      if (s_axil_arvalid && s_axil_arready === 1'b1) read_taken = 1'b1;
+      axil_drive();
+      if (write_taken) begin
+        s_axil_awvalid = 1'b0;
+        s_axil_wvalid = 1'b0;
+      end
+      if (read_taken) s_axil_arvalid = 1'b0;
+      if (++guard > 5000) begin
+        fail($sformatf("AXI write to %03x with read of %03x: no response", write_addr, read_addr));
+        s_axil_awvalid = 1'b0;
+        s_axil_wvalid = 1'b0;
+        s_axil_arvalid = 1'b0;
+        break;
+      end
+    end
+    axil_lock = 1'b0;
+  endtask
+
+  // A DEFAULT write among the traffic. Requests from index gate on wait until
+  // it has been answered.
+  task automatic default_event_write(int number, logic [31:0] data, logic [31:0] readback, int gate);
+    logic [1:0] resp;
+    if (number <= 0 || number >= MAX_EVENTS) begin
+      fail($sformatf("DEFAULT change %0d out of range", number));
+      return;
+    end
+    event_old_edge[number] = NEVER;
+    event_new_edge[number] = NEVER;
+    if (number > event_last) event_last = number;
+    default_gate = gate;
+    armed_event = number;
+    axil_write(ADDR_DEFAULT, data, resp);
+    armed_event = 0;
+    default_gate = NEVER;
+    if (resp !== OKAY) fail($sformatf("DEFAULT write of %08x answered %b, expected OKAY", data, resp));
+    if (event_old_edge[number] == NEVER || event_new_edge[number] == NEVER) begin
+      fail($sformatf("DEFAULT write %0d: handshake or response not seen at the pins", number));
+    end
+    expect_read(ADDR_DEFAULT, readback, OKAY);
+  endtask
+
   // Polls STATUS until busy and ready match; returns the last STATUS
   task automatic wait_status(input bit want_ready, input int limit, output logic [31:0] status);
     int start = cycle;
@@ -371,6 +482,36 @@
     return command_mem[c][264];
   endfunction
 
+  function automatic bit cmd_is_default(int c);
+    return command_mem[c][267];
+  endfunction
+
+  // Holds res_tready low until a good result of kind none waits at the
+  // output. Results of other kinds are let go one at a time. hold_mode is
+  // changed between clock edges, so the result monitor applies it at its
+  // next drive.
+  task automatic hold_no_hit_result();
+    hold_mode = 1;
+    for (int k = 0; k < 2000; k++) begin
+      clk_drive();
+      settle();
+      if (res_tready === 1'b0 && res_tvalid === 1'b1 && res_tdata[33:32] === 2'd0 && res_tdata[47:44] === 4'd0) return;
+      hold_mode = (res_tready === 1'b0 && res_tvalid === 1'b1) ? 2 : 1;
+    end
+    fail("no result of kind none reached the output to be held");
+  endtask
+
+  task automatic default_command(int c);
+    logic [415:0] w = command_mem[c];
+    int number = int'(w[279:272]);
+    if (w[268]) hold_no_hit_result();
+    default_event_write(number, w[127:96], w[255:224], NEVER);
+    event_stall[number] = w[268];
+    hold_mode = 0;
+    cmd_done = c + 1;
+    last_progress = cycle;
+  endtask
+
   task automatic command_registers(int c);
     logic [415:0] w = command_mem[c];
     axil_write_ok(ADDR_KEY_LO, w[31:0]);
@@ -447,7 +588,7 @@
 
   // Request driver
   task automatic send_request(int index);
-    logic [127:0] d = request_mem[index];
+    logic [135:0] d = request_mem[index];
     logic [575:0] host = string_mem[d[57:48]];
     logic [575:0] path = string_mem[d[67:58]];
     int last = int'(d[70:68]);
@@ -463,6 +604,10 @@
       clk_drive();
       req_tvalid = 1'b0;
     end
+    while (!abort_traffic && index >= default_gate) begin
+      clk_drive();
+      req_tvalid = 1'b0;
+    end
     if (d[76]) begin
       while (!abort_traffic && recv_count < sent_count) begin
         clk_drive();
@@ -546,12 +691,17 @@
   task automatic check_result(logic [63:0] got, int visible_cycle);
     int seq = recv_count;
     int index;
-    logic [127:0] d;
+    logic [135:0] d;
     logic [63:0] exp0;
     logic [63:0] exp1;
     logic [63:0] mask;
     int latency;
     int klass;
+    int number;
+    bit old_only;
+    bit new_only;
+    bit match0;
+    bit match1;
     if (recv_count >= sent_count) begin
       fail($sformatf("result with no request outstanding: %016x (%s)", got, describe(got)));
       return;
@@ -561,11 +711,36 @@
     exp0 = {d[47:0], seq[15:0]};
     exp1 = d[79] ? {d[127:80], seq[15:0]} : exp0;
     mask = d[75] ? ~(64'd1 << 43) : ~64'd0;
-    if ((got & mask) !== (exp0 & mask) && (got & mask) !== (exp1 & mask)) begin
+    match0 = (got & mask) === (exp0 & mask);
+    match1 = (got & mask) === (exp1 & mask);
+
+    // In a DEFAULT change the two results are the old and the new value,
+    // and outside its window only one of them is allowed
+    number = int'(d[135:128]);
+    old_only = 1'b0;
+    new_only = 1'b0;
+    if (number >= MAX_EVENTS) begin
+      fail($sformatf("request %0d (case %0d): DEFAULT change %0d out of range", seq, index, number));
+    end else if (number != 0) begin
+      old_only = visible_cycle + 1 <= event_old_edge[number];
+      new_only = !old_only && seq_first_cycle[seq] >= event_new_edge[number];
+    end
+    if (old_only && !match0) begin
+      fail($sformatf("request %0d (case %0d): got %016x (%s) at the output from edge %0d, expected %016x (%s), the value before the DEFAULT change at edge %0d",
+                     seq, index, got, describe(got), visible_cycle + 1, exp0, describe(exp0), event_old_edge[number]));
+    end else if (new_only && !match1) begin
+      fail($sformatf("request %0d (case %0d): got %016x (%s) with first beat at edge %0d, expected %016x (%s), the value after the DEFAULT change (new from edge %0d)",
+                     seq, index, got, describe(got), seq_first_cycle[seq], exp1, describe(exp1), event_new_edge[number]));
+    end else if (!match0 && !match1) begin
       fail($sformatf("request %0d (case %0d): got %016x (%s), expected %016x (%s)%s", seq, index, got,
                      describe(got), exp0, describe(exp0),
                      (exp1 != exp0) ? $sformatf(" or %016x", exp1) : ""));
     end
+    if (number != 0 && number < MAX_EVENTS && d[79]) begin
+      if (old_only) event_old_count[number]++;
+      if (old_only && cycle + 1 > event_old_edge[number]) event_held_count[number]++;
+      if (new_only) event_new_count[number]++;
+    end
     if (d[76] || d[78:77] != 2'd0) begin
       latency = visible_cycle - seq_last_cycle[seq];
       klass = int'(d[78:77]);
@@ -597,6 +772,7 @@
     forever begin
       clk_drive();
       res_tready = ready_policy();
+      if (hold_mode != 0) res_tready = (hold_mode == 2);
       settle();
       if (!monitor_on || in_core_reset) begin
         holding = 1'b0;
@@ -625,6 +801,29 @@
     end
   end
 
+  // Edges of a DEFAULT write at the pins. awvalid, awready, wvalid and
+  // wready are first seen high one clk edge after an axil_clk edge, and the
+  // write is taken at the next axil_clk edge E, two clk edges on. A result
+  // loaded into the output register at E or before carries the old value,
+  // and a request whose first beat is taken two edges after bvalid is first
+  // seen, or later, the new one.
+  initial begin
+    forever begin
+      clk_drive();
+      settle();
+      if (armed_event != 0) begin
+        if (event_old_edge[armed_event] == NEVER) begin
+          if (s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wvalid && s_axil_wready === 1'b1 &&
+              s_axil_awaddr == ADDR_DEFAULT) begin
+            event_old_edge[armed_event] = cycle + 3;
+          end
+        end else if (event_new_edge[armed_event] == NEVER && s_axil_bvalid === 1'b1) begin
+          event_new_edge[armed_event] = cycle + 2;
+        end
+      end
+    end
+  end
+
   // Resets
   // Both resets fall before the first clock edge, so that flops with an
   // asynchronous reset see an edge whatever their power-up state.
@@ -721,13 +920,26 @@
     axil_rst_n = 1'b1;
   endtask
 
+  // DEFAULT reads 0 after reset and is then set to the run's first value
+  task automatic default_start();
+    logic [31:0] value = info_mem[6];
+    expect_read(ADDR_DEFAULT, 32'h0, OKAY);
+    if (value != 0) begin
+      expect_write(ADDR_DEFAULT, value, 4'hf, OKAY);
+      expect_read(ADDR_DEFAULT, {16'h0, value[15:0]}, OKAY);
+    end
+  endtask
+
   // Runs
   task automatic register_checks();
     logic [31:0] data;
     logic [1:0] resp;
+    logic [31:0] default_value;
+    default_register_checks(default_value);
     expect_read(ADDR_ID, ID_VALUE, OKAY);
     expect_read(12'h00c, 32'h0, SLVERR);
-    expect_read(12'h024, 32'h0, SLVERR);
+    expect_read(12'h028, 32'h0, SLVERR);
+    expect_read(12'h02c, 32'h0, SLVERR);
     expect_read(12'h040, 32'h0, SLVERR);
     expect_read(12'hffc, 32'h0, SLVERR);
     expect_write(12'h00c, 32'h1, 4'hf, SLVERR);
@@ -777,6 +989,65 @@
     expect_read(ADDR_RESULT, 32'h0, OKAY);
     axil_read_ok(ADDR_STATUS, data);
     if (data[4:0] !== 5'b00010) fail($sformatf("STATUS %08x after reset, expected ready and idle", data));
+    expect_read(ADDR_DEFAULT, default_value, OKAY);
+  endtask
+
+  // DEFAULT: reset value, field, rewrites, strobes and nearby addresses. Its
+  // last write is the run's first value, and the register checks that follow
+  // write every other register before DEFAULT is read again.
+  task automatic default_register_checks(output logic [31:0] default_value);
+    logic [31:0] data;
+    logic [1:0] write_resp;
+    logic [1:0] read_resp;
+    expect_read(ADDR_DEFAULT, 32'h0, OKAY);
+    expect_write(ADDR_DEFAULT, 32'hffff_ffff, 4'hf, OKAY);
+    expect_read(ADDR_DEFAULT, 32'h0000_ffff, OKAY);
+    expect_write(ADDR_DEFAULT, 32'h0000_a5c3, 4'hf, OKAY);
+    expect_read(ADDR_DEFAULT, 32'h0000_a5c3, OKAY);
+    axil_write_order(ADDR_DEFAULT, 32'h0000_5a3c, 4'hf, 1, write_resp);
+    if (write_resp !== OKAY) fail("DEFAULT write with address first answered an error");
+    expect_read(ADDR_DEFAULT, 32'h0000_5a3c, OKAY);
+    axil_write_order(ADDR_DEFAULT, 32'hedcb_0000, 4'hf, 2, write_resp);
+    if (write_resp !== OKAY) fail("DEFAULT write with data first answered an error");
+    expect_read(ADDR_DEFAULT, 32'h0000_0000, OKAY);
+    expect_write(ADDR_DEFAULT, 32'h0000_c3a5, 4'hf, OKAY);
+
+    // A read taken with a write returns the value from before it
+    axil_write_read(ADDR_DEFAULT, 32'h0000_3c5a, ADDR_DEFAULT, write_resp, data, read_resp);
+    if (write_resp !== OKAY || read_resp !== OKAY || data !== 32'h0000_c3a5) begin
+      fail($sformatf("DEFAULT write of 3c5a with a read: answered %b, read %08x %b, expected OKAY and 0000c3a5 OKAY",
+                     write_resp, data, read_resp));
+    end
+    expect_read(ADDR_DEFAULT, 32'h0000_3c5a, OKAY);
+
+    // Partial strobes change nothing
+    for (int strobes = 0; strobes < 15; strobes++) begin
+      expect_write(ADDR_DEFAULT, 32'hffff_ffff, 4'(strobes), SLVERR);
+      expect_write(ADDR_DEFAULT, 32'h0000_0000, 4'(strobes), SLVERR);
+    end
+    expect_read(ADDR_DEFAULT, 32'h0000_3c5a, OKAY);
+
+    // Addresses next to it
+    for (int offset = 1; offset < 8; offset++) begin
+      expect_read(ADDR_DEFAULT + 12'(offset), 32'h0, SLVERR);
+      expect_write(ADDR_DEFAULT + 12'(offset), 32'h0000_ffff, 4'hf, SLVERR);
+    end
+    expect_write(ADDR_DEFAULT ^ 12'h800, 32'h0000_ffff, 4'hf, SLVERR);
+    expect_read(ADDR_DEFAULT, 32'h0000_3c5a, OKAY);
+
+    // The run's value, which no other write may change
+    default_value = info_mem[6];
+    if (default_value == 0 || default_value[31:16] != 0) fail("errors case: DEFAULT value missing or beyond its field");
+    expect_write(ADDR_DEFAULT, default_value, 4'hf, OKAY);
+    expect_write(ADDR_KEY_LO, 32'hffff_ffff, 4'hf, OKAY);
+    expect_write(ADDR_KEY_HI, 32'hffff_ffff, 4'hf, OKAY);
+    expect_write(ADDR_BUCKET, 32'hffff_ffff, 4'hf, OKAY);
+    expect_write(ADDR_DATA, 32'hffff_ffff, 4'hf, OKAY);
+    expect_write(ADDR_RESULT, 32'hffff_ffff, 4'hf, SLVERR);
+    expect_write(ADDR_STATUS, 32'hffff_ffff, 4'hf, SLVERR);
+    expect_write(ADDR_ROW0 + 12'hc, 32'hffff_ffff, 4'hf, SLVERR);
+    expect_write(ADDR_COMMAND, 32'hffff_ffff, 4'hf, SLVERR);
+    expect_read(ADDR_DEFAULT, default_value, OKAY);
   endtask
 
   // The first command is written a second time while busy, as a delete
@@ -798,7 +1069,8 @@
       end else begin
         while (first_accepted <= int'(w[191:160]) && !abort_traffic) clk_drive();
       end
-      command_run(c, 1'b1);
+      if (cmd_is_default(c)) default_command(c);
+      else command_run(c, 1'b1);
     end
   endtask
 
@@ -882,26 +1154,50 @@
     int gate = info_mem[15];
     int d = info_mem[16];
     int probe_both = info_mem[17];
+    int register_at = info_mem[18];
+    int register_probe = info_mem[19];
+    int write_at = info_mem[20];
+    int write_gate = info_mem[21];
+    logic [31:0] written = info_mem[22];
     logic [31:0] status;
     bit aw_done;
     bit w_done;
 
-    // Core reset in mid-traffic
+    // Register reset in mid-traffic, which clears DEFAULT (change 1)
     command_sequence(0, a);
     branch_done = '{default: 1'b0};
     fork
       begin
-        drive_range(0, r0, 1);
+        drive_range(0, register_probe, 1);
         branch_done[0] = 1'b1;
       end
       begin
+        while (first_accepted <= register_at) clk_drive();
+        register_reset_in_traffic(1, register_probe);
+        branch_done[1] = 1'b1;
+      end
+    join_none
+    wait (branch_done[0] && branch_done[1]);
+
+    // A DEFAULT write (change 2), then a core reset in mid-traffic, which
+    // keeps it
+    branch_done = '{default: 1'b0};
+    fork
+      begin
+        drive_range(register_probe + 1, r0, 1);
+        branch_done[0] = 1'b1;
+      end
+      begin
+        while (first_accepted <= write_at) clk_drive();
+        default_event_write(2, written, written, write_gate);
+        expect_write(ADDR_KEY_LO, command_mem[a - 1][31:0], 4'hf, OKAY);
         while (first_accepted <= at_request) clk_drive();
         core_reset(6);
         branch_done[1] = 1'b1;
       end
     join_none
     wait (branch_done[0] && branch_done[1]);
-    after_core_reset(r0, command_mem[a - 1][31:0]);
+    after_core_reset(r0, command_mem[a - 1][31:0], written);
 
     // Core reset in mid-command
     command_sequence(a, b);
@@ -921,11 +1217,13 @@
       end
     join_none
     wait (branch_done[0] && branch_done[1]);
-    after_core_reset(r1, command_mem[b][31:0]);
+    after_core_reset(r1, command_mem[b][31:0], written);
     command_check(b, 1'b0);
     cmd_done = b + 1;
 
-    // Register reset in mid-command, with traffic running on
+    // Register reset in mid-command, with traffic running on, and DEFAULT
+    // at 0 before it
+    expect_write(ADDR_DEFAULT, 32'h0, 4'hf, OKAY);
     command_sequence(b + 1, c);
     branch_done = '{default: 1'b0};
     fork
@@ -939,6 +1237,7 @@
         register_reset(4);
         expect_read(ADDR_ID, ID_VALUE, OKAY);
         expect_read(ADDR_KEY_LO, 32'h0, OKAY);
+        expect_read(ADDR_DEFAULT, 32'h0, OKAY);
         expect_read(ADDR_RESULT, 32'h0, OKAY);
         axil_read_ok(ADDR_STATUS, status);
         if (status[0] !== 1'b1) fail($sformatf("STATUS %08x after register reset: command not shown busy", status));
@@ -951,7 +1250,9 @@
     wait (branch_done[0] && branch_done[1]);
     if (gate > r2) fail("reset case gate beyond its traffic");
 
-    // Register reset with a write response pending
+    // Register reset with a write response pending, DEFAULT set before it
+    wait_results(20000);
+    expect_write(ADDR_DEFAULT, 32'h0000_7e81, 4'hf, OKAY);
     axil_acquire();
     s_axil_bready = 1'b0;
     axil_drive();
@@ -981,10 +1282,13 @@
     expect_read(ADDR_RESULT, 32'h0, OKAY);
     expect_read(ADDR_ROW0, 32'h0, OKAY);
     expect_read(ADDR_KEY_LO, 32'h1234, OKAY);
+    expect_read(ADDR_DEFAULT, 32'h0, OKAY);
     command_sequence(c + 1, d);
     wait_results(20000);
 
-    // Both resets during an insert: no command is left and RESULT is 0
+    // Both resets during an insert: no command is left, RESULT is 0 and
+    // DEFAULT, set before, is 0
+    expect_write(ADDR_DEFAULT, 32'h0000_9696, 4'hf, OKAY);
     command_start(d);
     wait_cycles(3);
     both_reset(6);
@@ -1000,6 +1304,7 @@
         axil_read_ok(ADDR_STATUS, status);
         if (status[1:0] !== 2'b00) fail($sformatf("STATUS %08x right after both resets, expected not ready and idle", status));
         expect_read(ADDR_RESULT, 32'h0, OKAY);
+        expect_read(ADDR_DEFAULT, 32'h0, OKAY);
         branch_done[1] = 1'b1;
       end
     join_none
@@ -1009,7 +1314,8 @@
     wait_results(2000);
 
     // Both resets for the shortest time allowed, after an odd number of
-    // commands, leave the handshake without an edge
+    // commands, leave the handshake without an edge. They clear DEFAULT.
+    expect_write(ADDR_DEFAULT, 32'h0000_6969, 4'hf, OKAY);
     @(posedge axil_clk);
     #(period_ns * 0.3);
     rst_n = 1'b0;
@@ -1024,14 +1330,17 @@
       if (status[0] !== 1'b0) fail($sformatf("STATUS %08x: a command started after a short reset of both domains", status));
     end
     expect_read(ADDR_RESULT, 32'h0, OKAY);
+    expect_read(ADDR_DEFAULT, 32'h0, OKAY);
     command_sequence(d + 2, n_commands);
     wait_results(20000);
 
     // Staggered resets after an odd number of commands. rst_n is released
     // in the cycle that axil_rst_n falls, so the core leaves its reset
     // before the cleared request toggle reaches it. Then the reverse order.
+    expect_write(ADDR_DEFAULT, 32'h0000_0f0f, 4'hf, OKAY);
     staggered_reset(1'b1);
     after_staggered_reset(probe_both);
+    expect_write(ADDR_DEFAULT, 32'h0000_f0f0, 4'hf, OKAY);
     staggered_reset(1'b0);
     after_staggered_reset(probe_both);
   endtask
@@ -1071,6 +1380,7 @@
       end
     end
     expect_read(ADDR_RESULT, 32'h0, OKAY);
+    expect_read(ADDR_DEFAULT, 32'h0, OKAY);
     wait_results(2000);
   endtask
 
@@ -1100,10 +1410,63 @@
     in_core_reset = 1'b0;
   endtask
 
+  // axil_rst_n alone while requests flow, which clears DEFAULT. It is
+  // released once the requests before the probe have been sent, and the
+  // probe and a DEFAULT read start in the first cycle after it.
+  task automatic register_reset_in_traffic(int number, int probe);
+    int release_cycle;
+    int accepted_at_fall;
+    int received_at_fall;
+    @(posedge axil_clk);
+    #(period_ns * 0.3);
+    axil_rst_n = 1'b0;
+    event_old_edge[number] = cycle;
+    event_new_edge[number] = cycle + 9;
+    if (number > event_last) event_last = number;
+    accepted_at_fall = first_accepted;
+    received_at_fall = recv_count;
+    wait_cycles(6);
+    for (int k = 0; k < 12 || !branch_done[0]; k++) begin
+      clk_drive();
+      settle();
+      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0) begin
+        fail("AXI4-Lite ready high while axil_rst_n is asserted");
+      end
+      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0) fail("AXI4-Lite response valid while axil_rst_n is asserted");
+    end
+    if (first_accepted == accepted_at_fall) fail("no request taken while axil_rst_n was asserted");
+    if (recv_count == received_at_fall) fail("no result left while axil_rst_n was asserted");
+    @(posedge axil_clk);
+    #(period_ns * 0.3);
+    axil_rst_n = 1'b1;
+    release_cycle = cycle;
+    first_cycle_done = '{default: 1'b0};
+    fork
+      begin
+        send_request(probe);
+        clk_drive();
+        req_tvalid = 1'b0;
+        first_cycle_done[0] = 1'b1;
+      end
+      begin
+        expect_read(ADDR_DEFAULT, 32'h0, OKAY);
+        first_cycle_done[1] = 1'b1;
+      end
+    join_none
+    wait (first_cycle_done[0] && first_cycle_done[1]);
+    if (seq_first_cycle[sent_count - 1] != release_cycle + 1) begin
+      fail($sformatf("request after a register reset taken %0d cycles after the release, expected in the first",
+                     seq_first_cycle[sent_count - 1] - release_cycle));
+    end
+  endtask
+
   // After a core reset: a request and a register access in the first cycle
-  task automatic after_core_reset(int probe, logic [31:0] key_lo);
+  task automatic after_core_reset(int probe, logic [31:0] key_lo, logic [31:0] default_value);
     int release_cycle = cycle;
     logic [31:0] status;
+    logic [31:0] data;
+    logic [1:0] write_resp;
+    logic [1:0] read_resp;
     branch_done = '{default: 1'b0};
     fork
       begin
@@ -1113,7 +1476,13 @@
         branch_done[0] = 1'b1;
       end
       begin
-        expect_write(ADDR_COMMAND, 32'h0, 4'hf, SLVERR);
+        axil_write_read(ADDR_COMMAND, 32'h0, ADDR_DEFAULT, write_resp, data, read_resp);
+        if (write_resp !== SLVERR) begin
+          fail($sformatf("write of 00000000 to %03x answered %b, expected SLVERR", ADDR_COMMAND, write_resp));
+        end
+        if (read_resp !== OKAY || data !== default_value) begin
+          fail($sformatf("DEFAULT read right after a core reset gave %08x %b, expected %08x OKAY", data, read_resp, default_value));
+        end
         axil_read_ok(ADDR_STATUS, status);
         if (status[1] !== 1'b0) fail($sformatf("STATUS %08x shows ready right after a core reset", status));
         expect_read(ADDR_KEY_LO, key_lo, OKAY);
@@ -1164,8 +1533,10 @@
                                         : {case_folder, "/", test_name};
     load_cases();
     start_from_reset();
+    if (test_name != "errors") default_start();
     if (test_name == "reset") run_reset();
     else run_generic();
+    default_event_summary();
     finish_bench();
   end
 
