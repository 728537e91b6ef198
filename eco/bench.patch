diff -ruN a/model/genoa_phv_model.py b/model/genoa_phv_model.py
--- a/model/genoa_phv_model.py
+++ b/model/genoa_phv_model.py
@@ -25,6 +25,7 @@
     0x204: "ERR_ORDER",
     0x208: "ERR_HEAD",
     0x20C: "ERR_WB",
+    0x210: "ERR_SELECT",
 }
 
 
@@ -108,11 +109,15 @@
 
 
 class GenoaPhv:
-    def __init__(self, num_containers: int = 32, allocate: Callable[[set[int]], int] = lowest_free):
+    def __init__(self, num_containers: int = 32, allocate: Callable[[set[int]], int] = lowest_free,
+                 select_counter: bool = True):
         if num_containers not in ACCEPTED_SIZES:
             raise ModelError(f"num_containers {num_containers} is not one of {ACCEPTED_SIZES}")
         self.num_containers = num_containers
         self.allocate = allocate
+        # release 1.3 has no ERR_SELECT, and 0x210 is unmapped there
+        self.counter_addresses = {address: name for address, name in COUNTER_ADDRESSES.items()
+                                  if select_counter or name != "ERR_SELECT"}
         self.packets_started = 0
         self.reset()
 
@@ -120,7 +125,7 @@
 
     def reset(self) -> None:
         self.profiles = [self._pass_through() for _ in range(PROFILES)]
-        self.counters = {name: 0 for name in COUNTER_ADDRESSES.values()}
+        self.counters = {name: 0 for name in self.counter_addresses.values()}
         self.in_progress: Packet | None = None
         self.key_queue: deque[Packet] = deque()
         self.bound: dict[int, Packet] = {}
@@ -209,6 +214,8 @@
 
         selects = self.profiles[packet.profile].selects
         data = [packet.vector[select] if select < self.num_containers else 0 for select in selects]
+        if "ERR_SELECT" in self.counters and max(selects) >= self.num_containers:
+            self._count("ERR_SELECT")
         packet.state = "writeback"
         return Key(slot=slot, packet=packet.number, data=data)
 
@@ -283,8 +290,10 @@
     # apb
 
     def _decode(self, address: int) -> tuple[str, int, int] | None:
-        if address in COUNTER_ADDRESSES:
+        if address in self.counter_addresses:
             return "counter", 0, 0
+        if address in COUNTER_ADDRESSES:
+            return None
         profile, offset = divmod(address, PROFILE_STRIDE)
         if profile >= PROFILES:
             return None
@@ -300,7 +309,7 @@
             return True
         kind, profile, group = target
         if kind == "counter":
-            self.counters[COUNTER_ADDRESSES[address]] = 0
+            self.counters[self.counter_addresses[address]] = 0
         elif kind == "mask":
             self.profiles[profile].mask = value & self._container_mask
         else:
@@ -314,7 +323,7 @@
             return 0, True
         kind, profile, group = target
         if kind == "counter":
-            return self.counters[COUNTER_ADDRESSES[address]], False
+            return self.counters[self.counter_addresses[address]], False
         if kind == "mask":
             return self.profiles[profile].mask, False
         selects = self.profiles[profile].selects[4 * group:4 * group + 4]
@@ -401,7 +410,8 @@
 
 
 def run_case(case: dict, allocate: Callable[[set[int]], int] = lowest_free) -> list[str]:
-    model = GenoaPhv(num_containers=case.get("num_containers", 32), allocate=allocate)
+    model = GenoaPhv(num_containers=case.get("num_containers", 32), allocate=allocate,
+                     select_counter=case.get("select_counter", True))
     keys: list[Key] = []
     problems: list[str] = []
 
diff -ruN a/tb/genoa_phv_tb.sv b/tb/genoa_phv_tb.sv
--- a/tb/genoa_phv_tb.sv
+++ b/tb/genoa_phv_tb.sv
@@ -96,6 +96,7 @@
   string test_name = "random";
   int seed = 1;
   int containers = 24;
+  int select_counter = 1;
   real clk_period_ns = 0.943;
   real pclk_period_ns = 10.0;
   int clk_high_ps;
@@ -1028,17 +1029,76 @@
     end
   endtask
 
-  // counters are read only when no error event is in flight
+  // ERR_SELECT can move while the access is under way, so a read is judged against the model's counts at its
+  // start and end, and settles keys whose count a table write left open when nothing moved meanwhile
+  function automatic void judge_select_read(bit error, bit [31:0] rdata, bit abandoned, int low, int unsure);
+    int high;
+    high = model.errors[ERR_SELECT] + model.select_unsure;
+    if (high > COUNTER_MAX) begin
+      high = COUNTER_MAX;
+    end
+    if (abandoned) begin
+      fail("APB read at 210 abandoned");
+    end else if (!model.mapped(12'h210)) begin
+      if (!error || rdata != 0) begin
+        fail($sformatf("APB read at 210: %08h with pslverr %b, expected 00000000 with pslverr 1", rdata, error));
+      end
+    end else if (error) begin
+      fail("APB read at 210: pslverr 1, expected 0");
+    end else if (rdata < low || rdata > high) begin
+      fail($sformatf("APB read at 210: %08h, expected %s", rdata,
+                     low == high ? $sformatf("%08h", low) : $sformatf("%08h to %08h", low, high)));
+    end else if (low == model.errors[ERR_SELECT] && unsure == model.select_unsure && unsure != 0) begin
+      model.errors[ERR_SELECT] = rdata;
+      model.select_unsure = 0;
+    end
+  endfunction
+
+  task automatic read_select_count(bit follow = 1'b0);
+    bit error;
+    bit abandoned;
+    bit [31:0] rdata;
+    int low;
+    int unsure;
+    low = model.errors[ERR_SELECT];
+    unsure = model.select_unsure;
+    apb_transfer(1'b0, 12'h210, '0, follow, error, rdata, abandoned);
+    if (!abandoned) begin
+      apb_idle();
+    end
+    judge_select_read(error, rdata, abandoned, low, unsure);
+  endtask
+
+  // keys counted while a clear is under way may be counted after it
+  task automatic write_select_count(bit [31:0] data, bit follow = 1'b0);
+    bit error;
+    bit abandoned;
+    bit [31:0] rdata;
+    int events;
+    events = model.select_events;
+    apb_transfer(1'b1, 12'h210, data, follow, error, rdata, abandoned);
+    if (!abandoned) begin
+      apb_idle();
+    end
+    judge_write(12'h210, data, error, abandoned);
+    if (!error && model.mapped(12'h210)) begin
+      model.select_unsure = model.select_events - events;
+    end
+  endtask
+
+  // ERR_START to ERR_WB are read only when no error event is in flight
   task automatic check_counters();
     for (int e = 0; e < 4; e++) begin
       reg_read(12'h200 + 4 * e);
     end
+    read_select_count();
   endtask
 
   task automatic clear_counters();
     for (int e = 0; e < 4; e++) begin
       reg_write(12'h200 + 4 * e, random.word());
     end
+    write_select_count(random.word());
   endtask
 
   task automatic check_profile(int profile);
@@ -1102,6 +1162,9 @@
       1: address = 12'h210 + 4 * random.range(0, 891);
       default: address = {random.word(), 2'b00} | (random.range(1, 3));
     endcase
+    if (model.mapped(address)) begin
+      address += 4;
+    end
     return address;
   endfunction
 
@@ -1245,9 +1308,10 @@
 
   task automatic finish_run();
     $display("FIGURE key_latency_cycles %0d", model.key_latency_max);
-    $display("packets %0d, beats %0d, core resets %0d, errors start %0d order %0d head %0d write-back %0d",
+    $display("packets %0d, beats %0d, core resets %0d, errors start %0d order %0d head %0d write-back %0d select %0d",
              model.packets_out, model.beats_out, core_resets, model.errors[ERR_START], model.errors[ERR_ORDER],
-             model.errors[ERR_HEAD], model.errors[ERR_WB]);
+             model.errors[ERR_HEAD], model.errors[ERR_WB], model.errors[ERR_SELECT]);
+    $display("keys counted in ERR_SELECT %0d", model.select_events);
     $display("APB transfers %0d, abandoned %0d, answered with pslverr %0d", apb_transfers, apb_abandoned, apb_errors);
     $display("control outputs known at %0d clk edges and %0d pclk edges after reset", core_known_edges, apb_known_edges);
     if (model.packets_out == 0) begin
@@ -1706,6 +1770,17 @@
       withdraw_across_reset(round + 1, (round % 2 == 0 ? 1 : round == 3 ? 20 : 3) * (clk_high_ps + clk_low_ps) * 1ps);
     end
 
+    for (int round = 0; round < 8; round++) begin
+      select_across_reset(round % 4 + 1, (round % 3 == 0 ? 1 : round % 3 == 1 ? 3 : 20) * (clk_high_ps + clk_low_ps) * 1ps,
+                          round >= 4);
+    end
+
+    // keys accepted at E - 3 and E - 1, or at E - 4 and E - 2
+    for (int round = 0; round < 4; round++) begin
+      select_across_reset(round % 2 == 0 ? 3 : 4, (round < 2 ? 1 : round == 2 ? 3 : 20) * (clk_high_ps + clk_low_ps) * 1ps,
+                          round % 2 == 1, 1'b1);
+    end
+
     prs_packets_left = 40;
     wait_drain(8000);
     check_counters();
@@ -1824,6 +1899,7 @@
       reg_read(address);
     end
     apb_hold_across_reset = 1'b0;
+    select_across_apb_reset();
 
     // the first access after a reset, in its access phase from edge R + 1, R + 2 or R + 3
     for (int round = 0; round < 6; round++) begin
@@ -2694,6 +2770,615 @@
     check_counters();
   endtask
 
+  // ERR_SELECT tests
+
+  // a select that gives a zero key slot below 32 containers, often exactly N; at 32 the same values name
+  // containers 24 to 31
+  function automatic int select_over_value();
+    if (containers == 32) begin
+      return random.range(24, 31);
+    end
+    return random.chance(40) ? containers : random.range(containers, 31);
+  endfunction
+
+  function automatic int select_below_value();
+    return random.chance(30) ? containers - 1 : random.range(0, containers - 1);
+  endfunction
+
+  function automatic bit [31:0] select_register(bit [3:0] over);
+    bit [31:0] value;
+    value = random.word();
+    for (int j = 0; j < 4; j++) begin
+      value[8*j +: 5] = over[j] ? select_over_value() : select_below_value();
+    end
+    return value;
+  endfunction
+
+  task automatic write_selects(int profile, bit [15:0] over);
+    for (int r = 0; r < 4; r++) begin
+      reg_write(12'h020 * profile + 4 + 4 * r, select_register(over[4*r +: 4]));
+    end
+  endtask
+
+  function automatic bit [15:0] several_slots(int low, int high);
+    bit [15:0] slots;
+    int count;
+    count = random.range(low, high);
+    slots = '0;
+    while ($countones(slots) < count) begin
+      slots[random.range(0, 15)] = 1'b1;
+    end
+    return slots;
+  endfunction
+
+  task automatic wait_key_waiting(int count);
+    int waited;
+    waited = 0;
+    while ((model.key_queue.size() < count || model.key_flight.size() != 0) && waited < 2000) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (waited >= 2000) begin
+      fail($sformatf("%0d packets wait for their keys after 2000 cycles, expected %0d", model.key_queue.size(), count));
+    end
+  endtask
+
+  task automatic wait_keys_out();
+    int waited;
+    waited = 0;
+    while (model.key_flight.size() != 0 && waited < 200) begin
+      @(negedge clk);
+      waited++;
+    end
+    wait_cycles(4);
+  endtask
+
+  // the driver may have left a request at the port, so a packet of the profile takes it first
+  task automatic stall_keys(int profile);
+    int waited;
+    key_mode = KEY_STALL;
+    if (key_req_valid && model.key_queue.size() == 0) begin
+      push_packet(profile, random_head_bytes());
+    end
+    waited = 0;
+    while (key_req_valid && waited < 200) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (key_req_valid) begin
+      fail("a key request left at the port was not taken in 200 cycles");
+    end
+    wait_keys_out();
+  endtask
+
+  // the start of an access whose access edge lies at least 100 ps from a rising edge of clk
+  task automatic plan_access(output longint access_ps, output longint request_edge);
+    do begin
+      @(negedge pclk);
+      access_ps = now_ps() + pclk_low_ps + pclk_high_ps + pclk_low_ps;
+    end while (clk_phase(access_ps) < 100 || clk_phase(access_ps) > clk_period_ps() - 100);
+    request_edge = edge_after(access_ps);
+  endtask
+
+  // the key request at the port from the falling edge before edge t; taken at t, or at t + 1 when
+  // key_req_ready is low at t
+  task automatic request_key_at(longint target, output longint accepted);
+    while (cycle < target - 1) begin
+      @(negedge clk);
+    end
+    key_req_valid = 1'b1;
+    wait_key_accepted(accepted);
+  endtask
+
+  // One key per packet of a profile with one, several or sixteen selects of N or more, however many key
+  // slots are zero, and none for selects up to N - 1. A write clears the count and counting resumes.
+  task automatic test_select_counts();
+    int profiles [4] = '{12, 13, 14, 15};
+    bit [15:0] over [4];
+    int keys [4] = '{default: 0};
+    int pick;
+    int expected;
+    bit error;
+    bit [31:0] rdata;
+    prs_packets_left = 0;
+    wait_drain(8000);
+    write_select_count(random.word());
+    check_counters();
+
+    over[0] = 16'h0001 << random.range(0, 15);
+    over[1] = several_slots(2, 12);
+    over[2] = 16'hFFFF;
+    over[3] = 16'h0000;
+    for (int p = 0; p < 4; p++) begin
+      write_selects(profiles[p], over[p]);
+    end
+    check_tables();
+
+    traffic_prompt();
+    enable_percent = 100;
+    for (int n = 0; n < 48; n++) begin
+      pick = random.range(0, 3);
+      push_packet(profiles[pick], random_head_bytes());
+      keys[pick]++;
+    end
+    wait_drain(8000);
+    expected = containers < 32 ? keys[0] + keys[1] + keys[2] : 0;
+    reg_read_raw(12'h210, error, rdata);
+    if (model.select_counter && (error || rdata != expected)) begin
+      fail($sformatf("ERR_SELECT reads %08h (pslverr %b) after %0d, %0d, %0d and %0d keys with 1, %0d, 16 and no selects of N or more, expected %08h",
+                     rdata, error, keys[0], keys[1], keys[2], keys[3], $countones(over[1]), expected));
+    end
+    check_counters();
+
+    // any write clears, whatever its data, and the next key counts from zero
+    write_select_count(32'hFFFF_FFFF);
+    check_counters();
+    push_packet(profiles[1], random_head_bytes());
+    wait_drain(2000);
+    check_counters();
+    write_select_count(32'h0000_0000);
+    check_counters();
+    $display("ERR_SELECT keys of profiles with 1, %0d, 16 and 0 selects of N or more: %0d %0d %0d %0d",
+             $countones(over[1]), keys[0], keys[1], keys[2], keys[3]);
+  endtask
+
+  // A select write lands around edge t + 1 of a key request of its profile, accepted at edge t. The key shows
+  // which value built it, and ERR_SELECT must count the key exactly when that value has a select of N or more.
+  int meet_keys [3] = '{default: 0};
+  int meet_offsets [9] = '{default: 0};
+
+  task automatic select_write_meets_key();
+    int profile;
+    bit [11:0] address;
+    bit [31:0] below;
+    bit [31:0] over;
+    bit [31:0] value;
+    bit error;
+    bit abandoned;
+    bit [31:0] rdata;
+    longint access_ps;
+    longint request_edge;
+    longint accepted;
+    int offset;
+    int previous;
+    int counted;
+    profile = 11;
+    address = 12'h020 * profile + 12'h004 + 4 * random.range(0, 3);
+    prs_packets_left = 0;
+    wait_drain(8000);
+    traffic_prompt();
+    enable_percent = 100;
+    write_selects(profile, 16'h0000);
+    below = model.read_value(address);
+    over = below;
+    over[8 * random.range(0, 3) +: 5] = select_over_value();
+    stall_keys(profile);
+    wait_model(0, 2000);
+    check_counters();
+
+    for (int trial = 0; trial < 36; trial++) begin
+      value = model.read_value(address) == model.stored_value(address, below) ? over : below;
+      push_packet(profile, random_head_bytes());
+      wait_key_waiting(1);
+      previous = model.errors[ERR_SELECT];
+
+      // the table takes the write a few edges after X, so t sweeps from X - 4 to X + 4
+      plan_access(access_ps, request_edge);
+      fork
+        begin
+          apb_transfer(1'b1, address, value, 1'b1, error, rdata, abandoned);
+          apb_idle();
+          judge_write(address, value, error, abandoned);
+        end
+        request_key_at(request_edge + trial % 9 - 4, accepted);
+      join
+      wait_keys_out();
+
+      offset = int'(accepted - request_edge) + 4;
+      meet_offsets[offset < 0 ? 0 : offset > 8 ? 8 : offset]++;
+      meet_keys[model.last_key_selects]++;
+      counted = model.last_key_selects == SELECTS_OVER ? 1 : 0;
+      reg_read_raw(12'h210, error, rdata);
+      if (model.select_counter && (error || rdata != previous + counted)) begin
+        fail($sformatf("SEL write meeting a key accepted at X %s %0d: the key was built with %s, and ERR_SELECT reads %08h (pslverr %b), expected %08h",
+                       accepted < request_edge ? "-" : "+", accepted < request_edge ? request_edge - accepted : accepted - request_edge,
+                       model.last_key_selects == SELECTS_OVER ? "a select of N or more" :
+                       model.last_key_selects == SELECTS_BELOW ? "selects below N" : "either value", rdata, error,
+                       previous + counted));
+      end
+      if (model.select_counter && !error) begin
+        model.errors[ERR_SELECT] = rdata;
+        model.select_unsure = 0;
+      end
+    end
+    key_mode = KEY_HOLD;
+    $display("SEL write meeting a key: keys built with selects below N %0d, with one of N or more %0d, either %0d; accepted at X - 4 to X + 4: %0d %0d %0d %0d %0d %0d %0d %0d %0d",
+             meet_keys[SELECTS_BELOW], meet_keys[SELECTS_OVER], meet_keys[SELECTS_EITHER], meet_offsets[0],
+             meet_offsets[1], meet_offsets[2], meet_offsets[3], meet_offsets[4], meet_offsets[5], meet_offsets[6],
+             meet_offsets[7], meet_offsets[8]);
+    if (meet_keys[SELECTS_EITHER] != 0) begin
+      fail($sformatf("%0d keys did not show which SEL value built them", meet_keys[SELECTS_EITHER]));
+    end
+    if (containers < 32 && (meet_keys[SELECTS_BELOW] == 0 || meet_keys[SELECTS_OVER] == 0)) begin
+      fail("the SEL writes never landed on both sides of a key's table read");
+    end
+    check_counters();
+    check_tables();
+  endtask
+
+  // A key counts at edge K = t + 5, at which its key_valid rises. The clk logic sees an access raised in the
+  // cycle to edge X at S = X + 2 or X + 3, and the bench cannot tell which, so a trial passes when either edge
+  // explains it. A read returns the count from before S, so it includes the key only when K < S. A clear acts
+  // at S and wins over an increment there, so the key stays only when K > S.
+  int edge_reads [9][2];
+  int edge_clears [9][2];
+  int clear_landed [9][2];
+  int seen_at [3];
+
+  task automatic select_count_edges();
+    int profile;
+    bit write;
+    bit error;
+    bit abandoned;
+    bit [31:0] rdata;
+    longint access_ps;
+    longint request_edge;
+    longint accepted;
+    int distance;
+    int previous;
+    int bin;
+    int landed;
+    int expected [2];
+    bit [1:0] explained;
+    bit over;
+    profile = 10;
+    for (int d = 0; d < 9; d++) begin
+      edge_reads[d] = '{0, 0};
+      edge_clears[d] = '{0, 0};
+      clear_landed[d] = '{0, 0};
+    end
+    seen_at = '{0, 0, 0};
+    prs_packets_left = 0;
+    wait_drain(8000);
+    traffic_prompt();
+    write_selects(profile, 16'h0001 << random.range(0, 15));
+    stall_keys(profile);
+    wait_model(0, 2000);
+    check_counters();
+
+    for (int trial = 0; trial < 112; trial++) begin
+      write = trial % 2 == 1;
+      push_packet(profile, random_head_bytes());
+      wait_key_waiting(1);
+      previous = model.errors[ERR_SELECT];
+      plan_access(access_ps, request_edge);
+      fork
+        begin
+          apb_transfer(write, 12'h210, random.word(), 1'b1, error, rdata, abandoned);
+          apb_idle();
+        end
+        request_key_at(request_edge + (trial / 2) % 7 - 5 + 1, accepted);
+      join
+      wait_keys_out();
+      over = model.last_key_selects == SELECTS_OVER;
+      distance = int'(accepted + KEY_LATENCY - request_edge);
+      bin = distance < 0 ? 0 : distance > 8 ? 8 : distance;
+      if (abandoned) begin
+        fail("APB access at 210 abandoned");
+        continue;
+      end
+      if (!model.select_counter) begin
+        if (!error || rdata != 0) begin
+          fail($sformatf("APB %s at 210: %08h with pslverr %b, expected 00000000 with pslverr 1", write ? "write" : "read",
+                         rdata, error));
+        end
+        continue;
+      end
+      if (error) begin
+        fail($sformatf("APB %s at 210 answered with pslverr", write ? "write" : "read"));
+        continue;
+      end
+      if (write) begin
+        reg_read_raw(12'h210, error, rdata);
+        if (error) begin
+          fail("ERR_SELECT read after a clear answered with pslverr");
+          continue;
+        end
+      end
+
+      // expected value for S = X + 2 and S = X + 3
+      explained = '0;
+      for (int s = 0; s < 2; s++) begin
+        if (write) begin
+          expected[s] = over && distance > s + 2 ? 1 : 0;
+        end else begin
+          expected[s] = previous + (over && distance < s + 2 ? 1 : 0);
+        end
+        explained[s] = rdata == expected[s];
+      end
+      if (explained == 0) begin
+        fail($sformatf("ERR_SELECT %s with the key's key_valid rising at X + %0d: %08h, expected %08h if seen at X + 2 or %08h if seen at X + 3",
+                       write ? "cleared and read back" : "read", distance, rdata, expected[0], expected[1]));
+        if (write) begin
+          model.errors[ERR_SELECT] = rdata;
+          model.select_unsure = 0;
+        end
+        continue;
+      end
+      seen_at[explained == 2'b01 ? 0 : explained == 2'b10 ? 1 : 2]++;
+
+      if (!write) begin
+        if (over) begin
+          edge_reads[bin][rdata != previous]++;
+        end
+      end else begin
+        if (over) begin
+          edge_clears[bin][rdata]++;
+          for (int s = 0; s < 2; s++) begin
+            if (explained[s]) begin
+              landed = s + 2 - distance + KEY_LATENCY;
+              clear_landed[landed < 0 ? 0 : landed > 8 ? 8 : landed][rdata]++;
+            end
+          end
+        end
+        model.errors[ERR_SELECT] = rdata;
+        model.select_unsure = 0;
+      end
+    end
+    key_mode = KEY_HOLD;
+
+    $display("ERR_SELECT reads by the key's edge X + 0 to X + 8 (left out/included): %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
+             edge_reads[0][0], edge_reads[0][1], edge_reads[1][0], edge_reads[1][1], edge_reads[2][0], edge_reads[2][1],
+             edge_reads[3][0], edge_reads[3][1], edge_reads[4][0], edge_reads[4][1], edge_reads[5][0], edge_reads[5][1],
+             edge_reads[6][0], edge_reads[6][1], edge_reads[7][0], edge_reads[7][1], edge_reads[8][0], edge_reads[8][1]);
+    $display("ERR_SELECT clears by the key's edge X + 0 to X + 8 (cleared/kept): %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
+             edge_clears[0][0], edge_clears[0][1], edge_clears[1][0], edge_clears[1][1], edge_clears[2][0],
+             edge_clears[2][1], edge_clears[3][0], edge_clears[3][1], edge_clears[4][0], edge_clears[4][1],
+             edge_clears[5][0], edge_clears[5][1], edge_clears[6][0], edge_clears[6][1], edge_clears[7][0],
+             edge_clears[7][1], edge_clears[8][0], edge_clears[8][1]);
+    $display("ERR_SELECT clears that can have landed at t + 3 to t + 8 of the key (cleared/kept): %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d %0d/%0d",
+             clear_landed[3][0], clear_landed[3][1], clear_landed[4][0], clear_landed[4][1], clear_landed[5][0],
+             clear_landed[5][1], clear_landed[6][0], clear_landed[6][1], clear_landed[7][0], clear_landed[7][1],
+             clear_landed[8][0], clear_landed[8][1]);
+    $display("ERR_SELECT accesses explained by S = X + 2 alone %0d, X + 3 alone %0d, either %0d", seen_at[0], seen_at[1],
+             seen_at[2]);
+    if (model.select_counter && containers < 32) begin
+      for (int d = 1; d <= 5; d++) begin
+        if (edge_reads[d][0] + edge_reads[d][1] == 0 || edge_clears[d][0] + edge_clears[d][1] == 0) begin
+          fail($sformatf("no ERR_SELECT read or clear met a key whose key_valid rose at X + %0d", d));
+        end
+      end
+      if (clear_landed[4][1] == 0 || clear_landed[5][0] == 0 || clear_landed[6][0] == 0) begin
+        fail($sformatf("ERR_SELECT clears at t + 4, t + 5 and t + 6 of a counted key were not all met: %0d, %0d, %0d",
+                       clear_landed[4][1], clear_landed[5][0], clear_landed[6][0]));
+      end
+    end
+    check_counters();
+  endtask
+
+  // ERR_SELECT stops at 0xFFFF: empty packets of a profile with one select of N or more
+  task automatic select_saturate();
+    int profile;
+    int waited;
+    bit error;
+    bit [31:0] rdata;
+    profile = 3;
+    prs_packets_left = 0;
+    wait_drain(8000);
+    write_selects(profile, 16'h0001 << random.range(0, 15));
+    reg_write(12'h020 * profile, '0);
+    write_select_count(random.word());
+    traffic_prompt();
+    gap_percent = '{0, 0, 0};
+    head_zero_percent = 100;
+    profile_low = profile;
+    profile_high = profile;
+    prs_packets_left = COUNTER_MAX + 3;
+    waited = 0;
+    while (prs_packets_left != 0 && waited < 400000) begin
+      @(negedge clk);
+      waited++;
+    end
+    wait_drain(8000);
+    if (containers < 32 && model.errors[ERR_SELECT] != COUNTER_MAX) begin
+      fail($sformatf("%0d keys did not take ERR_SELECT to its limit", model.select_events));
+    end
+    reg_read_raw(12'h210, error, rdata);
+    if (model.select_counter && (error || rdata != (containers < 32 ? COUNTER_MAX : 0))) begin
+      fail($sformatf("ERR_SELECT reads %08h (pslverr %b) after %0d keys", rdata, error, COUNTER_MAX + 3));
+    end
+    check_counters();
+    write_select_count(random.word());
+    check_counters();
+    push_packet(profile, 0);
+    push_packet(profile, 0);
+    wait_drain(2000);
+    check_counters();
+    profile_low = 0;
+    profile_high = PROFILES - 1;
+    head_zero_percent = 15;
+  endtask
+
+  // the first access whose request the clk logic sees after a core reset: X = R + 2
+  task automatic wait_first_access(longint release_edge);
+    do begin
+      @(negedge pclk);
+    end while (now_ps() + pclk_low_ps + pclk_high_ps + pclk_low_ps <= edge_time(release_edge + 1) + 50);
+  endtask
+
+  // Keys of profiles with selects of N or more run in traffic, and a core reset falls offset edges after a key
+  // request is accepted, with another packet still waiting for its key. A request accepted at E - 2 or later is
+  // never sent and never counted, the one whose key_valid rises at E + 2 is counted and cleared at E + 3, and the
+  // first access served after the reset finds the count at zero. With pair set a second request is accepted two
+  // edges after the first, the earliest that key_req_ready allows, so E - 3 and E - 2 cannot meet in one reset.
+  task automatic select_across_reset(int offset, realtime length, bit write, bit pair = 1'b0);
+    longint accepted;
+    longint second;
+    longint release_edge;
+    bit error;
+    bit abandoned;
+    bit [31:0] rdata;
+    int events;
+    for (int p = 12; p < 14; p++) begin
+      write_selects(p, several_slots(1, 4));
+    end
+    traffic_moderate();
+    dp_mode = DP_ALWAYS;
+    key_mode = KEY_HOLD;
+    profile_low = 12;
+    profile_high = 13;
+    prs_packets_left = 100000;
+    events = model.select_events;
+    wait_packets_out(model.packets_out + 24, 4000);
+    read_select_count();
+    if (containers < 32 && model.select_events == events) begin
+      fail("no key counted in ERR_SELECT before the core reset");
+    end
+
+    key_mode = KEY_STALL;
+    wait_key_waiting(pair ? 3 : 2);
+    key_req_valid = 1'b1;
+    wait_key_accepted(accepted);
+    second = -1;
+    if (pair) begin
+      @(negedge clk);
+      key_req_valid = 1'b1;
+      wait_key_accepted(second);
+      if (second != accepted + 2) begin
+        fail($sformatf("second key request accepted at cycle %0d, expected %0d", second, accepted + 2));
+      end
+    end
+    core_reset_from(accepted + offset, length);
+    release_edge = edge_after(now_ps());
+    wait_first_access(release_edge);
+    apb_transfer(write, 12'h210, random.word(), 1'b1, error, rdata, abandoned);
+    apb_idle();
+    if (abandoned || error != !model.select_counter || rdata != 0) begin
+      fail($sformatf("APB %s at 210 in the first cycle after a core reset: %08h, pslverr %b, abandoned %b",
+                     write ? "write" : "read", rdata, error, abandoned));
+    end
+    if (core_reset_edge != accepted + offset) begin
+      fail($sformatf("core reset seen first at cycle %0d, meant for %0d", core_reset_edge, accepted + offset));
+    end
+    if (offset <= 2 && last_key_cycle > accepted) begin
+      fail($sformatf("key of a request accepted at E - %0d left at cycle %0d", offset, last_key_cycle));
+    end
+    if (offset >= 3 && last_key_cycle != accepted + KEY_LATENCY + 1) begin
+      fail($sformatf("key of a request accepted at E - %0d: last key at cycle %0d, expected %0d%s", offset, last_key_cycle,
+                     accepted + KEY_LATENCY + 1,
+                     pair ? $sformatf(", and none for the one at E - %0d", accepted + offset - second) : ""));
+    end
+    key_mode = KEY_HOLD;
+    wait_cycles(100);
+    check_counters();
+    profile_low = 0;
+    profile_high = 13;
+  endtask
+
+  // presetn leaves ERR_SELECT counting, and an access to it in the first cycle after the reset is served
+  task automatic select_across_apb_reset();
+    int events;
+    events = model.select_events;
+    write_selects(13, several_slots(1, 4));
+    for (int round = 0; round < 6; round++) begin
+      wait_cycles(random.range(100, 400));
+      apb_reset_pulse((round % 2 == 0 ? 1.0 : 1.5) * pclk_period_ns * 1ns);
+      if (round % 3 == 2) begin
+        write_select_count(random.word(), 1'b1);
+      end else begin
+        read_select_count(1'b1);
+      end
+    end
+    if (containers < 32 && model.select_events == events) begin
+      fail("no key counted in ERR_SELECT across the APB resets");
+    end
+  endtask
+
+  // Every word address and the byte addresses around the counters and at 0xA10 are written and read once. The
+  // counters are made nonzero and different first, so that a write which clears one, or a read at another
+  // address which returns one, shows. The unmapped addresses go first, and every register is read before the
+  // mapped ones are written in turn.
+  task automatic address_sweep();
+    bit [11:0] unmapped [$];
+    bit [11:0] registers [$];
+    bit [11:0] address;
+    int profile;
+    profile = 9;
+    prs_packets_left = 0;
+    wait_drain(8000);
+    clear_counters();
+
+    // one ERR_START, two ERR_ORDER, three ERR_HEAD, four ERR_WB and five ERR_SELECT
+    write_selects(0, 16'h0000);
+    write_selects(profile, 16'h0001 << random.range(0, 15));
+    push_beat(make_beat(0, 0, 0, 0));
+    push_packet(0, random_head_bytes());
+    push_beat(make_beat(1, 0, 0, 0));
+    push_beat(make_beat(2, 0, 20, 0));
+    push_packet(0, 65);
+    push_packet(0, 100);
+    push_packet(0, 127);
+    for (int n = 0; n < 5; n++) begin
+      push_packet(profile, random_head_bytes());
+    end
+    wait_drain(8000);
+    key_mode = KEY_STALL;
+    for (int n = 0; n < 4; n++) begin
+      wb_inject.push_back(make_writeback(random.range(0, SLOTS - 1)));
+    end
+    wait_drain(2000);
+    check_counters();
+    $display("address sweep from counters %0d %0d %0d %0d %0d", model.errors[ERR_START], model.errors[ERR_ORDER],
+             model.errors[ERR_HEAD], model.errors[ERR_WB], model.errors[ERR_SELECT]);
+    if (model.errors[ERR_START] == 0 || model.errors[ERR_ORDER] == 0 || model.errors[ERR_HEAD] == 0 ||
+        model.errors[ERR_WB] == 0 || containers < 32 && model.errors[ERR_SELECT] == 0) begin
+      fail("a counter is still zero before the address sweep");
+    end
+
+    for (int a = 0; a < 4096; a += 4) begin
+      if (a == 'h210) begin
+        continue;
+      end
+      if (model.mapped(a)) begin
+        registers.push_back(a);
+      end else begin
+        unmapped.push_back(a);
+      end
+    end
+    for (int a = 'h200; a < 'h220; a++) begin
+      if (a % 4 != 0) begin
+        unmapped.push_back(a);
+      end
+    end
+    for (int a = 'hA11; a < 'hA14; a++) begin
+      unmapped.push_back(a);
+    end
+
+    foreach (unmapped[n]) begin
+      address = unmapped[n];
+      reg_write(address, random.word());
+      reg_read(address);
+      if (address[11:5] == 7'h10 || address[11:5] == 7'h50 || n % 64 == 63) begin
+        read_select_count();
+      end
+    end
+    check_counters();
+    check_tables();
+
+    foreach (registers[n]) begin
+      address = registers[n];
+      reg_write(address, random.word());
+      reg_read(address);
+      if (address >= 'h200) begin
+        read_select_count();
+      end
+    end
+    check_counters();
+    check_tables();
+    $display("address sweep: %0d unmapped addresses and %0d registers written and read", unmapped.size(),
+             registers.size());
+  endtask
+
   // watchdog
   initial begin
     #(2ms);
@@ -2708,6 +3393,8 @@
     void'($value$plusargs("containers=%d", containers));
     void'($value$plusargs("period_ns=%f", clk_period_ns));
     void'($value$plusargs("pclk_ns=%f", pclk_period_ns));
+    // +select_counter=0 expects release 1.3, in which 0x210 is unmapped
+    void'($value$plusargs("select_counter=%d", select_counter));
     if (containers != 24 && containers != 28 && containers != 32) begin
       $display("BENCH FAIL: %0d containers is not a size the block builds at", containers);
       $finish;
@@ -2718,8 +3405,9 @@
     pclk_low_ps = int'(pclk_period_ns * 1000.0) - pclk_high_ps;
     random = new(64'(seed) * 64'd1_000_003 + 64'(test_name.len()) * 64'd7919 + 64'(test_name[0]));
     model = new(containers);
-    $display("test %s, seed %0d, %0d containers, clk %0d ps, pclk %0d ps", test_name, seed, containers,
-             clk_high_ps + clk_low_ps, pclk_high_ps + pclk_low_ps);
+    model.select_counter = select_counter != 0;
+    $display("test %s, seed %0d, %0d containers, clk %0d ps, pclk %0d ps, select_counter %0d", test_name, seed,
+             containers, clk_high_ps + clk_low_ps, pclk_high_ps + pclk_low_ps, model.select_counter);
     fork
       clock_loop();
       pclock_loop();
@@ -2734,10 +3422,19 @@
       "tables": begin
         test_tables();
         test_tables_in_flight();
+        test_select_counts();
+        select_write_meets_key();
+        address_sweep();
       end
       "tables_in_flight": test_tables_in_flight();
-      "errors": test_errors();
-      "saturate": test_saturate();
+      "errors": begin
+        test_errors();
+        select_count_edges();
+      end
+      "saturate": begin
+        test_saturate();
+        select_saturate();
+      end
       "random": test_random();
       "xcheck": test_xcheck();
       "wb_order": test_wb_order();
diff -ruN a/tb/genoa_phv_tb_pkg.sv b/tb/genoa_phv_tb_pkg.sv
--- a/tb/genoa_phv_tb_pkg.sv
+++ b/tb/genoa_phv_tb_pkg.sv
@@ -9,6 +9,13 @@
   localparam int ERR_ORDER = 1;
   localparam int ERR_HEAD = 2;
   localparam int ERR_WB = 3;
+  localparam int ERR_SELECT = 4;
+  localparam int COUNTERS = 5;
+
+  // what the selects that built a key say about ERR_SELECT
+  localparam int SELECTS_BELOW = 0;
+  localparam int SELECTS_OVER = 1;
+  localparam int SELECTS_EITHER = 2;
 
   // table registers of a profile: MASK, then SEL0 to SEL3
   localparam int TABLE_REGISTERS = 5;
@@ -106,7 +113,14 @@
     // tables and counters
     bit [31:0] mask [PROFILES];
     bit [4:0] select [PROFILES][16];
-    int errors [4];
+    int errors [COUNTERS];
+
+    // ERR_SELECT is mapped from release 1.4 on, and a key whose selects a racing table write leaves
+    // open counts in select_unsure until a quiet read settles it
+    bit select_counter = 1'b1;
+    int select_unsure;
+    int select_events;
+    int last_key_selects;
 
     // table history, for packets in flight while their profile is written
     bit [31:0] table_base [PROFILES][TABLE_REGISTERS];
@@ -178,9 +192,10 @@
       end
       table_history.delete();
       open_write = 1'b0;
-      for (int e = 0; e < 4; e++) begin
+      for (int e = 0; e < COUNTERS; e++) begin
         errors[e] = 0;
       end
+      select_unsure = 0;
       for (int s = 0; s < SLOTS; s++) begin
         slot_wb_cycle[s] = -1;
       end
@@ -413,7 +428,17 @@
       return slots;
     endfunction
 
-    // each select register is judged alone against the values it may have held for the packet
+    function bit selects_over(bit [31:0] value);
+      for (int j = 0; j < 4; j++) begin
+        if (value[8*j +: 5] >= containers) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    // each select register is judged alone against the values it may have held for the packet, and the
+    // values that the key matches say whether ERR_SELECT counts it
     function void check_key(phv_packet packet, int slot, bit [511:0] key, longint cycle);
       bit [31:0] values [$];
       bit [31:0] replaced;
@@ -423,6 +448,10 @@
       bit [127:0] want;
       bit [3:0] field_known;
       string text;
+      int over;
+      int below;
+      // kept in the member from the start, because Verilator 5.046 folds a local set in this loop to its first value
+      last_key_selects = SELECTS_BELOW;
       for (int row = 0; row < 4; row++) begin
         allowed_values(packet.profile, row + 1, packet.beat0_ps, edge_ps, values, replaced, floor_ready_ps);
         got = key[128*row +: 128];
@@ -432,6 +461,23 @@
             matched.push_back(v);
           end
         end
+        over = 0;
+        below = 0;
+        foreach (matched[m]) begin
+          if (selects_over(values[matched[m]])) begin
+            over++;
+          end else begin
+            below++;
+          end
+        end
+        if (matched.size() == 0 || (over != 0 && below != 0)) begin
+          if (last_key_selects == SELECTS_BELOW) begin
+            last_key_selects = SELECTS_EITHER;
+          end
+        end else if (over != 0) begin
+          last_key_selects = SELECTS_OVER;
+        end
+
         if (matched.size() != 0) begin
           count_read(row + 1, values.size(), matched, floor_ready_ps, packet.beat0_ps);
           if (written_during(packet.profile, row + 1, packet.key_accept_ps, edge_ps)) begin
@@ -510,6 +556,13 @@
         fail($sformatf("key of packet %0d: latency %0d cycles, expected %0d", packet.id, latency, KEY_LATENCY));
       end
       check_key(packet, slot, key, cycle);
+      if (last_key_selects == SELECTS_OVER) begin
+        count(ERR_SELECT);
+        select_events++;
+      end else if (last_key_selects == SELECTS_EITHER) begin
+        select_unsure++;
+        select_events++;
+      end
       if (wait_wb.exists(slot)) begin
         fail($sformatf("key of packet %0d names slot %0d, which packet %0d still holds",
                        packet.id, slot, wait_wb[slot].id));
@@ -695,7 +748,7 @@
       if (address < 12'h200) begin
         return address[4:0] <= 5'h10;
       end
-      return address <= 12'h20C;
+      return address <= 12'h20C || (select_counter && address == 12'h210);
     endfunction
 
     function bit [31:0] read_value(bit [11:0] address);
@@ -739,6 +792,9 @@
         return;
       end
       errors[(address - 12'h200) / 4] = 0;
+      if (address == 12'h210) begin
+        select_unsure = 0;
+      end
     endfunction
 
     // what a register reads after data is written to it
