diff -ruN a/tb/txmap_ref_pkg.sv b/tb/txmap_ref_pkg.sv
--- a/tb/txmap_ref_pkg.sv
+++ b/tb/txmap_ref_pkg.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] ADDR_TADDR  = 12'h008;
   localparam logic [11:0] ADDR_TDATA  = 12'h00C;
   localparam logic [11:0] ADDR_INFO   = 12'h010;
-  localparam logic [31:0] INFO_VALUE  = 32'h0000_1007;
+  localparam logic [31:0] INFO_VALUE  = 32'h0001_1007;   // revision 1
 
   // ARITHMETIC
   function automatic int floor_div(int n, int d);
diff -ruN a/tb/txmap_tb.sv b/tb/txmap_tb.sv
--- a/tb/txmap_tb.sv
+++ b/tb/txmap_tb.sv
@@ -328,9 +328,12 @@
   logic [47:0]  neighbour_west [HISTORY];    // west neighbour's symbols 29 to 31 by its capture edge
   logic [47:0]  neighbour_east [HISTORY];    // east neighbour's symbols 0 to 2
 
-  int edge_count = 0;
-  always @(posedge clk)
+  int  edge_count = 0;
+  real clk_rise_time = 0.0;
+  always @(posedge clk) begin
     edge_count = edge_count + 1;
+    clk_rise_time = $realtime;
+  end
 
   // CLK DOMAIN STIMULUS SETTINGS
   int  valid_percent = 100;
@@ -353,6 +356,12 @@
   int  first_valid_edge = -1;
   int  valid_words_seen = 0;
   int  count_length = 0;                   // throughput window from the first valid word
+  int  gap_first = -1;                     // words captured from gap_first to gap_last have valid low
+  int  gap_last = -1;
+  int  bus_reset_gap = 0;                  // if set, a word with valid low at this clk edge after hresetn falls
+  int  output_rise_edge = -1;              // last edges at which smp_valid rose and fell
+  int  output_fall_edge = -1;
+  bit  output_valid_last = 1'b0;
 
   // GOLDEN CASES
   localparam int GOLDEN_GROUPS = 64;
@@ -421,6 +430,151 @@
     return mask;
   endfunction
 
+  // LABEL GAP STATE
+  // The core's commanded mute and label gap flag are kept as the set of
+  // states that the register map allows, stepped at every clk edge, because a
+  // CTRL write and a bus reset's mute each act at some edge of a window. A
+  // state is mute, flag, CTRL write pending and bus reset mute pending, one
+  // bit each.
+  localparam int GAP_MUTE = 1;
+  localparam int GAP_FLAG = 2;
+  localparam int GAP_CTRL = 4;
+  localparam int GAP_BUS  = 8;
+
+  logic [15:0] gap_states = 16'h000f;
+  int          gap_ctrl_from = 0;
+  int          gap_ctrl_until = FOREVER;
+  bit          gap_ctrl_mute = 1'b1;
+  bit          gap_ctrl_dropped = 1'b0;    // a bus reset came while the write was pending
+  int          gap_bus_from = 0;
+  int          gap_bus_until = 0;
+  logic [1:0]  gap_flag_may  [HISTORY];    // [0] flag may be 0, [1] may be 1, after the edge
+  int          gap_flag_edge [HISTORY];
+
+  function automatic void gap_step(int e);
+    logic [15:0] next;
+    bit   gap_options [2];
+    int   gap_count;
+    bit   pending;
+    bit   bus_pending;
+    bit   mute;
+    bit   flag;
+    bit   next_mute;
+    bit   next_flag;
+    bit   next_pending;
+    logic [1:0] may;
+
+    // word in the input register at this edge
+    if (history_edge[ring(e - 1)] == e - 1) begin
+      gap_options[0] = !history_valid[ring(e - 1)];
+      gap_count = 1;
+    end else begin
+      gap_options = '{1'b0, 1'b1};
+      gap_count = 2;
+    end
+
+    next = '0;
+    for (int s = 0; s < 16; s++) begin
+      if (!gap_states[s])
+        continue;
+      pending = (s & GAP_CTRL) != 0;
+      bus_pending = (s & GAP_BUS) != 0;
+      mute = (s & GAP_MUTE) != 0;
+      flag = (s & GAP_FLAG) != 0;
+      for (int g = 0; g < gap_count; g++)
+        for (int execute = 0; execute < 2; execute++)
+          for (int apply = 0; apply < 2; apply++) begin
+            if (execute == 1 && !(pending && e >= gap_ctrl_from && e <= gap_ctrl_until))
+              continue;
+            if (apply == 1 && !(bus_pending && e >= gap_bus_from))
+              continue;
+            if (apply == 0 && bus_pending && e >= gap_bus_until)
+              continue;
+
+            // a set at the clearing edge wins
+            next_flag = (gap_options[g] && !mute) || (flag && !(execute == 1 && !gap_ctrl_mute));
+            next_mute = mute;
+            if (execute == 1)
+              next_mute = gap_ctrl_mute || (gap_ctrl_dropped && !bus_pending);
+            if (apply == 1)
+              next_mute = 1'b1;
+            next_pending = pending && execute == 0 && e < gap_ctrl_until;
+            next[(next_mute ? GAP_MUTE : 0) | (next_flag ? GAP_FLAG : 0) |
+                 (next_pending ? GAP_CTRL : 0) | ((bus_pending && apply == 0) ? GAP_BUS : 0)] = 1'b1;
+          end
+    end
+
+    // rst_n: mute set, flag clear, a raised request never carried out
+    if (history_edge[ring(e)] != e)
+      next[GAP_MUTE] = 1'b1;
+    else if (!history_rst[ring(e)])
+      next = 16'(1 << GAP_MUTE);
+    gap_states = next;
+
+    may = '0;
+    for (int s = 0; s < 16; s++)
+      if (gap_states[s])
+        may[(s & GAP_FLAG) != 0] = 1'b1;
+    gap_flag_may[ring(e)] = may;
+    gap_flag_edge[ring(e)] = e;
+  endfunction
+
+  function automatic void gap_ctrl_begin(int from, bit mute);
+    logic [15:0] next;
+    next = '0;
+    for (int s = 0; s < 16; s++)
+      if (gap_states[s])
+        next[s | GAP_CTRL] = 1'b1;
+    gap_states = next;
+    gap_ctrl_from = from;
+    gap_ctrl_until = FOREVER;
+    gap_ctrl_mute = mute;
+    gap_ctrl_dropped = 1'b0;
+  endfunction
+
+  // OKAY: the write was executed; ERROR: it may have been, before a core reset
+  function automatic void gap_ctrl_end(logic resp);
+    logic [15:0] next;
+    next = '0;
+    for (int s = 0; s < 16; s++)
+      if (gap_states[s] && (resp || (s & GAP_CTRL) == 0))
+        next[s & ~GAP_CTRL] = 1'b1;
+    if (next == '0) begin
+      fail("label gap model: CTRL write answered before any edge could execute it");
+      next = 16'h000f;
+    end
+    gap_states = next;
+  endfunction
+
+  // hresetn falls after edge e: the mute is set at edge e + 3 or e + 4, and a
+  // pending CTRL write may still be carried out just before
+  function automatic void gap_bus_reset(int e);
+    logic [15:0] next;
+    next = '0;
+    for (int s = 0; s < 16; s++)
+      if (gap_states[s])
+        next[s | GAP_BUS] = 1'b1;
+    gap_states = next;
+    gap_bus_from = e + 3;
+    gap_bus_until = e + 4;
+    gap_ctrl_until = e + 6;
+    gap_ctrl_dropped = 1'b1;
+  endfunction
+
+  // A read shows the flag from some edge of the last three hclk cycles, so
+  // bit 2 is known only when every state over that time agrees
+  function automatic bit gap_flag_shown(output logic value);
+    logic [1:0] may;
+    may = '0;
+    for (int x = edge_count - 12; x <= edge_count; x++)
+      if (gap_flag_edge[ring(x)] == x)
+        may |= gap_flag_may[ring(x)];
+      else if (x < edge_count)
+        may = 2'b11;
+    value = may[1];
+    return may == 2'b01 || may == 2'b10;
+  endfunction
+
   // CLK DOMAIN CHECKS
   function automatic bit reset_free(int from_edge, int to_edge);
     for (int x = from_edge; x <= to_edge; x++)
@@ -557,6 +711,14 @@
       valid_words_seen++;
   endfunction
 
+  function automatic void watch_output(int e);
+    if (smp_valid === 1'b1 && !output_valid_last)
+      output_rise_edge = e;
+    if (smp_valid !== 1'b1 && output_valid_last)
+      output_fall_edge = e;
+    output_valid_last = (smp_valid === 1'b1);
+  endfunction
+
   // CLK DOMAIN STIMULUS
   function automatic logic [47:0] neighbour_symbols(logic [415:0] labels, int first);
     logic [47:0] symbols;
@@ -617,6 +779,8 @@
     end
     if (mark_edge >= 0 && x >= mark_edge)
       valid = 1'b1;
+    if (x >= gap_first && x <= gap_last)
+      valid = 1'b0;
     lbl_data = word;
     lbl_valid = valid;
 
@@ -645,6 +809,8 @@
     check_samples(e);
     check_golden(e);
     count_throughput(e);
+    watch_output(e);
+    gap_step(e);
     drive_core_inputs(e + 1);
   end
 
@@ -698,7 +864,8 @@
   int          result_accept_edge  [RESULTS];
   int          result_accept_cycle [RESULTS];
 
-  int hclk_count = 0;
+  int  hclk_count = 0;
+  real hclk_fall_time = 0.0;               // time of falling edge hclk_count
 
   // address phase
   bit          address_valid = 1'b0;
@@ -732,6 +899,8 @@
   int  bus_reset_len = 8;
   int  bus_reset_left = 0;
   bit  bus_reset_probe = 1'b0;
+  bit  bus_reset_wdata_on = 1'b0;
+  logic [31:0] bus_reset_wdata = '0;       // hwdata during hresetn when bus_reset_wdata_on
   bit  bus_hresetn_q = 1'b0;
   bit  bus_ready_q = 1'b1;
   int  bus_edges_out_of_reset = 0;
@@ -820,6 +989,7 @@
     if (request_ctrl) begin
       bits = item.wdata[2:0];
       request_bits = bits;
+      gap_ctrl_begin(request_lo, bits[0]);
       if (bits[0] != commanded_mute)
         out_transition(bits[0] ? OUT_MUTED : OUT_LIVE, request_lo + (bits[0] ? 3 : 17), FOREVER, 1'b0, item.id);
       else
@@ -849,6 +1019,7 @@
           out_hi = out_lo - 1;
         end
       end
+      gap_ctrl_end(resp);
       if (!resp && core_reset_count == request_reset_count) begin
         commanded_mute = request_bits[0];
         commanded_west = request_bits[1];
@@ -884,6 +1055,11 @@
     address_valid = 1'b0;
     taddr_model = '0;
     commanded_mute = 1'b1;
+    gap_bus_reset(edge_count);
+    if (bus_reset_gap > 0) begin
+      gap_first = edge_count + bus_reset_gap - 1;
+      gap_last = gap_first;
+    end
     out_transition(OUT_MUTED, edge_count, edge_count + 10, 1'b0, -1);
     ctrl_unsettled_until = $realtime + 4.0 * hclk_period + 6.0 * clk_period;
   endfunction
@@ -899,6 +1075,8 @@
           mask = 32'hffff_fff8;
       end
       ADDR_STATUS: begin
+        if (!gap_flag_shown(value[2]))
+          mask[2] = 1'b0;
         value[1] = !rst_level;
         if ($realtime - core_reset_change_time < 4.0 * hclk_period + 2.0 * clk_period)
           mask[1] = 1'b0;
@@ -1099,6 +1277,7 @@
       end
     end
     hclk_count++;
+    hclk_fall_time = $realtime;
 
     // bus reset
     if (bus_reset_at == hclk_count)
@@ -1125,7 +1304,9 @@
         hsize = 3'd2;
         haddr = next_random(rng_bus)[0] ? ADDR_CTRL : ADDR_TDATA;
         hwdata = 32'h0;
-      end else
+      end else if (bus_reset_wdata_on)
+        hwdata = bus_reset_wdata;
+      else
         hwdata = next_random(rng_bus)[31:0];
       hready = 1'b1;
       bus_ready_q = 1'b1;
@@ -1178,6 +1359,24 @@
     repeat (count) @(negedge hclk);
   endtask
 
+  // First hclk cycle from cycle on whose falling edge, where the bench drives
+  // hresetn, lies in the given eighth of the clk period after a rising edge
+  function automatic int hclk_cycle_at_phase(int cycle, int eighth);
+    int period;
+    int step;
+    int phase;
+    period = clk_period_ps();
+    step = int'(hclk_period * 1000.0);
+    for (int n = cycle; n < cycle + 64; n++) begin
+      phase = int'((hclk_fall_time - clk_rise_time) * 1000.0) + (n - hclk_count) * step;
+      phase = ((phase % period) + period) % period;
+      if (phase * 8 / period == eighth)
+        return n;
+    end
+    test_fail($sformatf("no hclk cycle in eighth %0d of the clk period", eighth));
+    return cycle;
+  endfunction
+
   task automatic wait_done(int id);
     int waited;
     waited = 0;
@@ -1485,7 +1684,7 @@
     read_expect(ADDR_TADDR, 32'h005);
     wait_state(OUT_LIVE, 200);
     clk_cycles(200);
-    read_expect(ADDR_STATUS, 32'h0);
+    read_expect(ADDR_STATUS, 32'h4);       // label gap from the traffic
 
     // a TDATA write while unmuted is refused, the tables keep serving
     write_reg(ADDR_TADDR, 32'h100 | 32'(busy_entry));
@@ -1503,7 +1702,7 @@
     target_on = 1'b0;
     mute_and_wait();
     clk_cycles(40);
-    read_expect(ADDR_STATUS, 32'h1);
+    read_expect(ADDR_STATUS, 32'h5);
     write_entry(1'b0, 7, perm_default[7]);
     write_entry(1'b1, busy_entry, coef[busy_entry]);
     set_targets(6'd7, 6'd5);
@@ -1636,7 +1835,7 @@
     require(result_accept_cycle[id % RESULTS] >= bus_release_cycle, "read before the end of hresetn");
     clk_cycles(60);
     read_expect(ADDR_TADDR, 32'h001);
-    read_expect(ADDR_STATUS, 32'h1);
+    read_expect(ADDR_STATUS, 32'h5);       // label gap kept through hresetn
     write_entry(1'b0, 0, {4'd0, perm_loaded[0]});
     set_ctrl(1'b1, 1'b0, 1'b0);
 
@@ -1686,6 +1885,35 @@
       end
     end
 
+    // hresetn across a TDATA write, swept against clk
+    // Whether the core still carries out a pending write depends on where
+    // hresetn falls against clk, so it falls in each of the data phase's
+    // first eight hclk cycles (a muted write takes five to eight) and in each
+    // eighth of the clk period. hwdata carries the complement during the
+    // reset: the entry must keep its old value or take the written one.
+    if (!commanded_mute)
+      mute_and_wait();
+    bus_reset_wdata_on = 1'b1;
+    for (int d = 1; d <= 8; d++)
+      for (int eighth = 0; eighth < 8; eighth++) begin
+        entry = 1 + random_below(63);
+        value = 10'(perm_loaded[entry] ^ 6'(1 + random_below(62)));
+        set_targets(6'(entry), 6'(entry));
+        write_reg(ADDR_TADDR, {23'd0, 1'b0, 8'(entry)});
+
+        start = hclk_cycle_at_phase(hclk_count + 6 + d, eighth) - d;
+        id = post(ITEM_TRANSFER, ADDR_TDATA, 1'b1, 3'd2, {22'd0, value}, EXPECT_AUTO, READ_NONE, '0, 0, 0, start);
+        bus_reset_wdata = {22'd0, ~value};
+        bus_reset_at = start + d;
+        while (bus_reset_left == 0)
+          hclk_cycles(1);
+        id = post_read(ADDR_CTRL);
+        wait_done(id);
+        clk_cycles(20);
+        write_entry(1'b0, entry, {4'd0, perm_loaded[entry]});
+      end
+    bus_reset_wdata_on = 1'b0;
+
     target_on = 1'b0;
     if (!commanded_mute)
       mute_and_wait();
@@ -1882,6 +2110,249 @@
     read_expect(ADDR_CTRL, 32'h1);
   endtask
 
+  // LABEL GAP RUN
+  // A re-arm shows at no port, so the edge that executes a CTRL write is taken
+  // from a calibration unmute. Both clocks return to the same phase every
+  // slot_cycles hclk cycles, and a CTRL write issued at that phase crosses in
+  // the same number of edges. Every mute and unmute in a slot checks this.
+  int slot_cycles = 0;
+  int slot_edges = 0;
+  int slot_base = -1;
+  int calibration_slot = -1;
+  int calibration_edge = -1;
+  int calibration_accept = -1;
+
+  function automatic void slot_setup();
+    int a;
+    int b;
+    int rest;
+    a = int'(hclk_period * 1000.0);
+    b = clk_period_ps();
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    slot_cycles = clk_period_ps() / a;
+    slot_edges = int'(hclk_period * 1000.0) / a;
+  endfunction
+
+  function automatic int next_slot();
+    int slot;
+    if (slot_base < 0)
+      slot_base = hclk_count + 8;
+    slot = slot_base;
+    while (slot < hclk_count + 8)
+      slot += slot_cycles;
+    return slot;
+  endfunction
+
+  function automatic int slot_shift(int slot);
+    return (slot - calibration_slot) / slot_cycles * slot_edges;
+  endfunction
+
+  // the input register holds a word with valid low at edge at
+  function automatic void send_gap(int at);
+    require(at - 1 > edge_count + 1, $sformatf("gap at edge %0d is too late", at));
+    gap_first = at - 1;
+    gap_last = at - 1;
+  endfunction
+
+  task automatic calibrate_unmute();
+    int id;
+    calibration_slot = next_slot();
+    id = post(ITEM_TRANSFER, ADDR_CTRL, 1'b1, 3'd2, 32'h0, EXPECT_AUTO, READ_NONE, '0, 0, 0, calibration_slot);
+    wait_done(id);
+    clk_cycles(30);
+    require(result_accept_cycle[id % RESULTS] == calibration_slot, "calibration unmute not taken in its slot");
+    calibration_accept = result_accept_edge[id % RESULTS];
+    calibration_edge = output_rise_edge - 17;
+    $display("calibration: unmute taken at edge %0d, executed at edge %0d; %0d hclk cycles are %0d edges",
+             calibration_accept, calibration_edge, slot_cycles, slot_edges);
+  endtask
+
+  // CTRL write in the next slot, with a word with valid low at gap_offset
+  // edges from the edge that will execute it
+  task automatic ctrl_in_slot(logic [31:0] value, bit with_gap, int gap_offset, output int execute_edge);
+    int id;
+    int slot;
+    slot = next_slot();
+    execute_edge = calibration_edge + slot_shift(slot);
+    if (with_gap)
+      send_gap(execute_edge + gap_offset);
+    id = post(ITEM_TRANSFER, ADDR_CTRL, 1'b1, 3'd2, value, EXPECT_AUTO, READ_NONE, '0, 0, 0, slot);
+    wait_done(id);
+    require(result_accept_edge[id % RESULTS] == calibration_accept + slot_shift(slot),
+            $sformatf("CTRL write taken at edge %0d, out of phase with the calibration", result_accept_edge[id % RESULTS]));
+    clk_cycles(30);
+    if (value[0])
+      require(output_fall_edge == execute_edge + 3,
+              $sformatf("mute executed at edge %0d, predicted %0d", output_fall_edge - 3, execute_edge));
+  endtask
+
+  // STATUS read checked against both the scoreboard and the value given
+  task automatic status_masked(int id, logic [31:0] value, logic [31:0] mask, string what);
+    wait_done(id);
+    if (((result_rdata[id % RESULTS] ^ value) & mask) != '0)
+      test_fail($sformatf("STATUS %s: %h, expected %h (mask %h)", what, result_rdata[id % RESULTS], value, mask));
+  endtask
+
+  task automatic status_expect(logic [31:0] value);
+    status_masked(post_read(ADDR_STATUS), value, '1, "read");
+  endtask
+
+  task automatic run_label_gap();
+    logic [31:0] data;
+    int id;
+    int first_id;
+    int execute_edge;
+    int reset_edge;
+
+    slot_setup();
+    read_reg(ADDR_INFO, data);
+    require(data[23:16] == 8'd1, $sformatf("INFO revision %0d, expected 1", data[23:16]));
+
+    // gaps while muted, a table load among them
+    valid_percent = 50;
+    load_default_tables();
+    clk_cycles(40);
+    status_expect(32'h1);
+    wait_done(post(ITEM_TRANSFER, ADDR_STATUS, 1'b1, 3'd2, 32'h4, EXPECT_ERROR, READ_NONE, '0, 0, 0));
+    wait_done(post(ITEM_TRANSFER, ADDR_STATUS, 1'b1, 3'd2, 32'h0, EXPECT_ERROR, READ_NONE, '0, 0, 0));
+    status_expect(32'h1);
+
+    // calibration unmute with valid words only
+    valid_percent = 100;
+    clk_cycles(20);
+    calibrate_unmute();
+    status_expect(32'h0);
+
+    // one gap while unmuted, reads leave the flag set
+    send_gap(edge_count + 6);
+    clk_cycles(20);
+    status_expect(32'h4);
+    status_expect(32'h4);
+
+    // re-arm during traffic
+    set_ctrl(1'b0, 1'b0, 1'b0);
+    clk_cycles(20);
+    status_expect(32'h0);
+
+    // re-arm with a gap just before its edge, then at its edge
+    ctrl_in_slot(32'h0, 1'b1, -1, execute_edge);
+    status_expect(32'h0);
+    ctrl_in_slot(32'h0, 1'b1, 0, execute_edge);
+    status_expect(32'h4);
+
+    // mute after a gap, a table load and a second mute
+    ctrl_in_slot(32'h1, 1'b0, 0, execute_edge);
+    status_expect(32'h5);
+    valid_percent = 50;
+    load_default_tables();
+    set_ctrl(1'b1, 1'b0, 1'b0);
+    clk_cycles(20);
+    status_expect(32'h5);
+
+    // unmute with a gap at its own edge clears, a gap at the next edge sets
+    valid_percent = 100;
+    clk_cycles(20);
+    ctrl_in_slot(32'h0, 1'b1, 0, execute_edge);
+    require(output_rise_edge == execute_edge + 17,
+            $sformatf("unmute executed at edge %0d, predicted %0d", output_rise_edge - 17, execute_edge));
+    status_expect(32'h0);
+    ctrl_in_slot(32'h1, 1'b1, 0, execute_edge);
+    status_expect(32'h5);
+    ctrl_in_slot(32'h0, 1'b1, 1, execute_edge);
+    status_expect(32'h4);
+
+    // mute with a gap at the next edge, then gaps while muted
+    ctrl_in_slot(32'h0, 1'b0, 0, execute_edge);
+    status_expect(32'h0);
+    ctrl_in_slot(32'h1, 1'b1, 1, execute_edge);
+    status_expect(32'h1);
+    valid_percent = 50;
+    clk_cycles(60);
+    status_expect(32'h1);
+
+    // rst_n alone with the flag set, a gap at its first edge
+    valid_percent = 100;
+    unmute_and_wait(1'b0, 1'b0);
+    send_gap(edge_count + 6);
+    clk_cycles(20);
+    status_expect(32'h4);
+    valid_percent = 50;
+    core_reset_len = 16;
+    reset_edge = edge_count + 8;
+    core_reset_at = reset_edge;
+    send_gap(reset_edge);
+    id = post(ITEM_TRANSFER, ADDR_STATUS, 1'b0, 3'd2, '0, EXPECT_AUTO, READ_AUTO, '0, 0, reset_edge + 10);
+    first_id = post(ITEM_TRANSFER, ADDR_STATUS, 1'b0, 3'd2, '0, EXPECT_AUTO, READ_AUTO, '0, 0, reset_edge + core_reset_len);
+    status_masked(id, 32'h3, '1, "during rst_n");
+    status_masked(first_id, 32'h1, 32'h5, "in the first cycle after rst_n");
+    clk_cycles(60);
+    status_expect(32'h1);
+    valid_percent = 100;
+    unmute_and_wait(1'b0, 1'b0);
+    clk_cycles(20);
+    status_expect(32'h0);
+
+    // hresetn alone with the flag set
+    send_gap(edge_count + 6);
+    clk_cycles(20);
+    status_expect(32'h4);
+    bus_reset_at = hclk_count + 2;
+    while (bus_reset_left == 0)
+      hclk_cycles(1);
+    id = post_read(ADDR_STATUS);
+    wait_done(id);
+    require(result_accept_cycle[id % RESULTS] == bus_release_cycle, "STATUS read not in the first cycle after hresetn");
+    status_masked(id, 32'h5, 32'h5, "in the first cycle after hresetn");
+    clk_cycles(20);
+    status_expect(32'h5);
+    read_expect(ADDR_CTRL, 32'h1);
+
+    // hresetn with a gap at the third clk edge after it falls, then the fifth
+    for (int offset = 3; offset <= 5; offset += 2) begin
+      unmute_and_wait(1'b0, 1'b0);
+      clk_cycles(20);
+      status_expect(32'h0);
+      bus_reset_gap = offset;
+      bus_reset_at = hclk_count + 2;
+      while (bus_reset_left == 0)
+        hclk_cycles(1);
+      bus_reset_gap = 0;
+      hclk_cycles(12);
+      status_expect((offset == 3) ? 32'h5 : 32'h1);
+    end
+
+    // both resets with the flag set, hresetn ending first
+    unmute_and_wait(1'b0, 1'b0);
+    send_gap(edge_count + 6);
+    clk_cycles(20);
+    status_expect(32'h4);
+    core_reset_len = $rtoi($ceil(32.0 / clk_period));  // about 32 ns, past hresetn and the read after it
+    reset_edge = edge_count + 4;
+    core_reset_at = reset_edge;
+    while (core_reset_left == 0)
+      clk_cycles(1);
+    bus_reset_at = hclk_count + 1;
+    while (bus_reset_left == 0)
+      hclk_cycles(1);
+    id = post_read(ADDR_STATUS);
+    status_masked(id, 32'h3, '1, "in the first cycle after hresetn, rst_n low");
+    require(result_accept_cycle[id % RESULTS] == bus_release_cycle, "STATUS read not in the first cycle after hresetn");
+    require(edge_count < reset_edge + core_reset_len, "rst_n ended before the read after hresetn");
+    id = post(ITEM_TRANSFER, ADDR_STATUS, 1'b0, 3'd2, '0, EXPECT_AUTO, READ_AUTO, '0, 0, reset_edge + core_reset_len);
+    status_masked(id, 32'h1, 32'h5, "in the first cycle after both resets");
+    core_reset_len = 16;
+
+    // live again
+    valid_percent = 90;
+    unmute_and_wait(1'b0, 1'b0);
+    clk_cycles(100);
+    status_expect(32'h4);
+  endtask
+
   // CLOCKS
   // Every delay is a constant. A delay that Verilator cannot prove non-zero
   // makes it schedule for zero delays, which runs this design several times
@@ -1947,6 +2418,8 @@
       history_valid[x] = 1'b0;
       neighbour_west[x] = '0;
       neighbour_east[x] = '0;
+      gap_flag_may[x] = 2'b11;
+      gap_flag_edge[x] = -1000;
     end
     for (int n = 0; n < RESULTS; n++)
       result_done_id[n] = -1;
@@ -1981,7 +2454,7 @@
       finish_run();
     end
     if (!(test_name inside {"workload", "golden", "random", "tables", "reset_core", "reset_bus",
-                            "reset_both", "wrap_west", "wrap_east", "neighbour", "ahb"})) begin
+                            "reset_both", "wrap_west", "wrap_east", "neighbour", "ahb", "label_gap"})) begin
       test_fail({"unknown test ", test_name});
       finish_run();
     end
@@ -2011,5 +2484,6 @@
   initial if (selected("wrap_east"))  begin power_up(); run_wrap(1'b0);   drain_and_finish(); end
   initial if (selected("neighbour"))  begin power_up(); run_neighbour();  drain_and_finish(); end
   initial if (selected("ahb"))        begin power_up(); run_ahb();        drain_and_finish(); end
+  initial if (selected("label_gap"))  begin power_up(); run_label_gap();  drain_and_finish(); end
 
 endmodule
