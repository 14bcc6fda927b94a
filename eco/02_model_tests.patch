--- a/model/crop_model.py
+++ b/model/crop_model.py
@@ -16,6 +16,7 @@
 MASK32 = (1 << 32) - 1
 MASK64 = (1 << 64) - 1
 FIELD_RESET = 0x0100
+FIELD_RESERVED = 0xF800
 POINTER_RESET = 0x0100_0100_0100_0100
 STATE_RESET = (0x101, 0)
 
@@ -100,6 +101,8 @@
 
 def field_legal(field):
     count = field_count(field)
+    if field & FIELD_RESERVED:
+        return False
     return 1 <= count <= 4 and set(field_indices(field)) == set(range(count))
 
 
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -152,10 +152,17 @@
     check.expect("count 5", model.field_legal(0x0500), False)
     check.expect("index beyond count", model.field_legal(0x0224), False)
     check.expect("count 4 legal", model.field_legal(0x041B), True)
+    for bit in range(11, 16):
+        check.expect(f"reserved bit {bit} alone", model.field_legal(0x041B | 1 << bit), False)
+        check.expect(f"reserved bit {bit} with count 1", model.field_legal(0x0100 | 1 << bit), False)
+        check.expect(f"reserved bit {bit} on an illegal field", model.field_legal(0x0450 | 1 << bit), False)
     check.expect("repair illegal", model.repair_field(0x0450), (0x0100, True))
-    check.expect("reserved bits cleared", model.repair_field(0xFC1B), (0x041B, False))
+    check.expect("repair reserved bits", model.repair_field(0xFC1B), (0x0100, True))
+    check.expect("repair keeps a legal field", model.repair_field(0x041B), (0x041B, False))
     check.expect("canonical pointer", model.canonical_pointer(0x0224_0100_FC1B_0450),
-                 0x0100_0100_041B_0100)
+                 0x0100_0100_0100_0100)
+    check.expect("canonical pointer, reserved bits in one field",
+                 model.canonical_pointer(0x03A4_8250_0100_04E4), 0x03A4_0100_0100_04E4)
 
     rows = [[0xAAAAAAAA, 0x55555555, 0xAAAAAAAA, 0x55555555], [A, B, C, 0], [A, B, 0, 0], [C, 0, 0, 0]]
     tile, illegal = tile_with(0x21, [0x0450, 0x0224, 0x0000, 0x0100], rows)
@@ -169,10 +176,21 @@
 
     rows = [[A, B, C, A], [A, B, C, B], [A, B, C, C], [A, B, 0, 0]]
     tile, illegal = tile_with(0x80, [0xFCE4, 0x03A4, 0x8250, 0x0100], rows)
-    check.expect("reserved bits are no error", illegal, False)
-    check.expect("stored fields", quad_fields(tile, 0x80), [0x04E4, 0x03A4, 0x0250, 0x0100])
-    check.expect("unused slots zeroed", tile.colors[0x80],
-                 [[A, B, C, A], [A, B, C, 0], [A, B, 0, 0], [A, 0, 0, 0]])
+    check.expect("reserved bits are an error", illegal, True)
+    check.expect("reserved fields repaired", quad_fields(tile, 0x80), [0x0100, 0x03A4, 0x0100, 0x0100])
+    check.expect("slots above the repaired count zeroed", tile.colors[0x80],
+                 [[A, 0, 0, 0], [A, B, C, 0], [A, 0, 0, 0], [A, 0, 0, 0]])
+
+    for bit in range(11, 16):
+        tile, illegal = tile_with(0x81, [0x03A4, 0x0100 | 1 << bit, 0x0250, 0x04E4], rows)
+        check.expect(f"reserved bit {bit} on a count 1 field is an error", illegal, True)
+        check.expect(f"reserved bit {bit} field repaired alone", quad_fields(tile, 0x81),
+                     [0x03A4, 0x0100, 0x0250, 0x04E4])
+
+    rows = [[A, B, C, 0], [A, B, 0, 0], [A, 0, 0, 0], [A, B, C, A]]
+    tile, illegal = tile_with(0x82, [0x03A4, 0x0250, 0x0100, 0x04E4], rows)
+    check.expect("clear reserved bits are no error", illegal, False)
+    check.expect("legal fields kept", quad_fields(tile, 0x82), [0x03A4, 0x0250, 0x0100, 0x04E4])
 
 
 # Load and flush
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -439,8 +439,14 @@
             field |= rng.randint(1, 31) << 11
         return field
 
-    # Illegal and reserved fields, nonzero unused slots
+    # Illegal fields, nonzero unused slots
+    # The fields given reserved bits above were legal in release 1.0. From 1.1 they are
+    # illegal too, so this session's expected flush changed with that rule, while its
+    # load tile and error flag stayed as they were.
     pointers, colors = model.unpack_beats(build_tile(rng, illegal_field))
+    reserved = sum(1 for word in pointers for field in model.pointer_fields(word)
+                   if field & model.FIELD_RESERVED and model.field_legal(field & ~model.FIELD_RESERVED))
+    print(f"pointer: {reserved} fields illegal only by reserved bits, repaired since release 1.1")
     for address in range(256):
         for pixel in range(4):
             colors[address][pixel] = [rng.getrandbits(32) for _ in range(4)]
@@ -493,6 +499,141 @@
     case.write(folder)
 
 
+def reserved_bits(rng):
+    if rng.random() < 0.5:
+        return 1 << rng.randint(11, 15)
+    return rng.randint(1, 31) << 11
+
+
+def bad_field(rng):
+    # Illegal by its count or indices, reserved bits clear
+    roll = rng.random()
+    if roll < 0.25:
+        return model.make_field(0, [rng.randrange(4) for _ in range(4)])
+    if roll < 0.5:
+        return model.make_field(rng.randint(5, 7), [rng.randrange(4) for _ in range(4)])
+    if roll < 0.75:
+        count = rng.randint(1, 3)
+        indices = [rng.randrange(count) for _ in range(4)]
+        indices[rng.randrange(4)] = rng.randint(count, 3)
+        return model.make_field(count, indices)
+    count = rng.randint(2, 4)
+    while True:
+        indices = [rng.randrange(count) for _ in range(4)]
+        if set(indices) != set(range(count)):
+            return model.make_field(count, indices)
+
+
+def group_errors(beats):
+    return [int(not all(model.field_legal(field) for half in range(2)
+                        for field in model.pointer_fields(beats[9 * group] >> 64 * half & model.MASK64)))
+            for group in range(model.GROUPS)]
+
+
+def case_reserved(folder):
+    case = Case("reserved", 20)
+    rng = case.rng
+    reset_group = 61
+    reset_beat = 9 * reset_group + 4
+    params = [reset_beat]
+
+    # Field f of a group's pointer beat is pixel f % 4 of quad 2k + f // 4
+    def reserved_session(plan, mode, quads=24):
+        def field(rng, address, pixel):
+            return plan(rng, address // 2, 4 * (address % 2) + pixel)
+
+        pointers, colors = model.unpack_beats(build_tile(rng, field))
+        for address in range(256):
+            for pixel in range(4):
+                colors[address][pixel] = [rng.getrandbits(32) for _ in range(4)]
+        beats = model.pack_beats(pointers, colors)
+        session = case.session(beats)
+        session.batch(state_set(rng))
+        repaired = [address for address in range(256) if pointers[address] != session.tile.pointers[address]]
+        for _ in range(quads):
+            address = rng.choice(repaired) if repaired and rng.random() < 0.6 else rng.randrange(256)
+            session.quad(random_sources(rng), coverage_list(random_coverage(rng)), address, rng.randrange(16))
+        session.close()
+        errors = group_errors(beats)
+        if any(errors) != session.error:
+            raise RuntimeError("reserved case: group errors disagree with the load")
+        params.extend([mode] + errors)
+        return errors
+
+    # Each reserved bit alone in each of the eight fields, three groups apart
+    placed = {}
+    for number, (bit, position) in enumerate((bit, position) for bit in range(11, 16) for position in range(8)):
+        placed[3 * number] = (bit, position)
+
+    def single_bits(rng, group, position):
+        field = random_field(rng)
+        if group in placed and placed[group][1] == position:
+            field |= 1 << placed[group][0]
+        return field
+
+    errors = reserved_session(single_bits, 1)
+    if errors != [int(group in placed) for group in range(model.GROUPS)]:
+        raise RuntimeError("reserved case: single-bit groups are flagged wrongly")
+
+    # Reserved fields mixed with legal and otherwise illegal fields in one beat
+    kinds = {}
+
+    def mixed(rng, group, position):
+        if group % 4 == 3:
+            kind = "legal"
+        elif group == 0:
+            kind = ("reserved", "legal")[position % 2]
+        elif group == 1:
+            kind = ("reserved", "bad")[position % 2]
+        elif group == 2:
+            kind = "both" if position == 5 else "legal"
+        else:
+            kind = rng.choices(["legal", "reserved", "bad", "both"], [5, 2, 2, 1])[0]
+        kinds.setdefault(group, []).append(kind)
+        if kind == "legal":
+            return random_field(rng)
+        if kind == "reserved":
+            return random_field(rng) | reserved_bits(rng)
+        if kind == "bad":
+            return bad_field(rng)
+        return bad_field(rng) | reserved_bits(rng)
+
+    reserved_session(mixed, 1)
+    beats = [set(kinds[group]) for group in range(model.GROUPS)]
+    for wanted in ({"legal", "reserved"}, {"reserved", "bad"}, {"legal", "reserved", "bad"}, {"legal", "both"}):
+        if not any(kind == wanted for kind in beats):
+            raise RuntimeError(f"reserved case: no beat mixes exactly {sorted(wanted)}")
+
+    # rst_n in the middle of a load, then the same tile again, one reserved bit in the
+    # first pointer beat
+    def after_reset(rng, group, position):
+        if group == 0:
+            return random_field(rng) | (1 << 13 if position == 6 else 0)
+        return mixed(rng, group, position)
+
+    errors = reserved_session(after_reset, 2)
+    if not errors[0]:
+        raise RuntimeError("reserved case: the first pointer beat after rst_n is not flagged")
+
+    # A whole tile in the later format: reserved bits in every field
+    reserved_session(lambda rng, group, position: random_field(rng) | reserved_bits(rng), 0, 40)
+
+    # Reserved bits in the first pointer beat only, then in the last only
+    for only, bit, position in ((0, 15, 7), (model.GROUPS - 1, 11, 0)):
+        def one_field(rng, group, position_here, only=only, bit=bit, position=position):
+            field = random_field(rng)
+            if group == only and position_here == position:
+                field |= 1 << bit
+            return field
+
+        errors = reserved_session(one_field, 0)
+        if errors != [int(group == only) for group in range(model.GROUPS)]:
+            raise RuntimeError("reserved case: one-field tile is flagged wrongly")
+
+    case.params = params
+    case.write(folder)
+
+
 def case_fold(folder):
     case = Case("fold", 14)
     rng = case.rng
@@ -751,8 +892,8 @@
     parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
     arguments = parser.parse_args(argv)
     print(f"LANES {LANES}, light quads have at most {LIGHT_LIMIT} blends")
-    for builder in (case_workload, case_rates, case_pointer, case_fold, case_commands, case_states, case_axi,
-                    case_core_reset, case_axi_reset):
+    for builder in (case_workload, case_rates, case_pointer, case_reserved, case_fold, case_commands, case_states,
+                    case_axi, case_core_reset, case_axi_reset):
         builder(arguments.out)
     for seed in (1, 2):
         case_random(arguments.out, seed)
--- a/tb/crop_tb.sv
+++ b/tb/crop_tb.sv
@@ -222,6 +222,7 @@
   bit load_active;
   int load_tile;
   int load_beat;
+  int load_pause_at;
   int load_gap;
   bit load_holding;
   bit load_stop_request;
@@ -515,7 +516,7 @@
       load_active = 0;
     end
     if (!load_holding) begin
-      if (load_active && load_beat < BEATS && !chance(load_gap)) begin
+      if (load_active && load_beat < BEATS && load_beat < load_pause_at && !chance(load_gap)) begin
         load_holding = 1;
         load_data = tiles[load_tile * BEATS + load_beat];
       end
@@ -1579,6 +1580,111 @@
     end
   endtask
 
+  // Reserved pointer bits. Each session gives a load mode (0 plain, 1 ERROR read after
+  // every pointer beat, 2 the same after rst_n in the middle of a first load) and an
+  // error flag for each group's pointer beat.
+  function automatic int reserved_word(int session, int index);
+    return words[param_base + 1 + 129 * session + index];
+  endfunction
+
+  function automatic bit reserved_error(int session);
+    for (int group = 0; group < 128; group++) begin
+      if (reserved_word(session, 1 + group) != 0) return 1;
+    end
+    return 0;
+  endfunction
+
+  // Hold the load after each pointer beat, read ERROR and clear it
+  task automatic checked_load(input int session);
+    int tile;
+    int flagged;
+    longint start;
+    logic [31:0] data;
+    logic [31:0] expected;
+    tile = session_word(session, 0);
+    flagged = 0;
+    load_pause_at = 1;
+    start_load(tile, 0);
+    for (int group = 0; group < 128; group++) begin
+      load_pause_at = 9 * group + 1;
+      start = cycle;
+      while (load_beat < load_pause_at) begin
+        @(posedge clk);
+        if (cycle - start > 200) begin
+          fail($sformatf("load stalled at beat %0d", load_beat));
+          load_stop_request = 1;
+          load_pause_at = BEATS;
+          tick(2);
+          return;
+        end
+      end
+      tick(16);
+      expected = reserved_word(session, 1 + group) != 0 ? POINTER_ERROR : 32'h0;
+      read_register(REG_ERROR, data);
+      if (data !== expected) begin
+        fail($sformatf("ERROR reads 0x%08h after the pointer beat of group %0d, expected 0x%08h", data, group,
+                       expected));
+      end
+      if (expected != 0) begin
+        clear_errors();
+        flagged++;
+      end
+    end
+    load_pause_at = BEATS;
+    start = cycle;
+    while (load_active) begin
+      @(posedge clk);
+      if (cycle - start > 200) begin
+        fail($sformatf("load stalled at beat %0d", load_beat));
+        load_stop_request = 1;
+        tick(2);
+        return;
+      end
+    end
+    $display("[%0d] tile %0d loaded, ERROR read after every pointer beat, %0d groups flagged", cycle, tile,
+             flagged);
+  endtask
+
+  task automatic test_reserved();
+    int reset_beat;
+    reset_beat = words[param_base];
+    for (int session = 0; session < session_count; session++) begin
+      case (reserved_word(session, 0))
+        0: begin
+          session_load(session, 30);
+          tick(16);
+          expect_error(reserved_error(session) ? POINTER_ERROR : 32'h0);
+          clear_errors();
+        end
+        1: begin
+          $display("[%0d] session %0d: load tile %0d, one group at a time", cycle, session,
+                   session_word(session, 0));
+          program_batch(session, 0);
+          command_load();
+          expect_register(REG_QUAD_COUNT, 0);
+          checked_load(session);
+        end
+        default: begin
+          // Reset the core in the middle of the load, then load the tile again
+          $display("[%0d] session %0d: rst_n at load beat %0d, then tile %0d again", cycle, session, reset_beat,
+                   session_word(session, 0));
+          program_batch(session, 0);
+          command_load();
+          start_load(session_word(session, 0), 0);
+          while (load_beat < reset_beat) tick();
+          core_reset(10);
+          expect_error(POINTER_ERROR);
+          clear_errors();
+          expect_status(1, 0);
+          checked_load(session);
+        end
+      endcase
+      session_blend(session, 0);
+      session_flush(session, 100);
+      expect_error(32'h0);
+    end
+  endtask
+
   task automatic test_fold();
     run_session(0, 0, 0, 100);
   endtask
@@ -2580,7 +2686,7 @@
 
   task automatic read_cases();
     string prefix;
-    prefix = {"tests/cases/", case_name};
+    prefix = {"build/eco1/tests/cases/", case_name};
     $readmemh({prefix, ".words.hex"}, words);
     $readmemh({prefix, ".tiles.hex"}, tiles);
     $readmemh({prefix, ".quads.hex"}, quads);
@@ -2636,6 +2742,7 @@
     load_active = 0;
     load_tile = 0;
     load_beat = 0;
+    load_pause_at = BEATS;
     load_gap = 0;
     load_holding = 0;
     load_stop_request = 0;
@@ -2738,6 +2845,7 @@
       "workload": test_workload();
       "rates": test_rates();
       "pointer": test_pointer();
+      "reserved": test_reserved();
       "fold": test_fold();
       "random": test_random();
       "commands": test_commands();
