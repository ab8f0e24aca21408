diff --git a/tb/bench_pkg.sv b/tb/bench_pkg.sv
index cd3fd69..1992921 100644
--- a/tb/bench_pkg.sv
+++ b/tb/bench_pkg.sv
@@ -10,8 +10,10 @@ package bench_pkg;
   localparam logic [11:0] ADDR_COEF_VALUE   = 12'h014;
   localparam logic [11:0] ADDR_CAPTURE_ADDR = 12'h018;
   localparam logic [11:0] ADDR_CAPTURE_DATA = 12'h01C;
+  localparam logic [11:0] ADDR_ERROR_COUNT01 = 12'h020;
+  localparam logic [11:0] ADDR_ERROR_COUNT23 = 12'h024;
 
-  localparam logic [31:0] ID_VALUE = 32'h4543_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4543_0101;
 
   localparam logic [31:0] CONTROL_MASK = 32'h01FF_0F73;
   localparam logic [31:0] COEF_INDEX_MASK = 32'h0000_03FF;
@@ -223,6 +225,45 @@ package bench_pkg;
     return shifted;
   endfunction
 
+  // The training checker flags a word that breaks the recurrence in any bit, or in which a run of 23 zeros ends.
+  function automatic bit checker_flags(input int order, input logic [22:0] history, input logic [11:0] word);
+    int zeros;
+    zeros = 0;
+    while (zeros < 23 && history[zeros] == 1'b0) begin
+      zeros++;
+    end
+    for (int i = 0; i < 12; i++) begin
+      zeros = word[i] ? 0 : zeros + 1;
+      if (zeros >= 23) begin
+        return 1;
+      end
+    end
+    return !prbs_follows(order, history, word);
+  endfunction
+
+  // the state of a PRBS generator a number of bits earlier, from b[n - order] = b[n] xor b[n - order + tap]
+  function automatic logic [22:0] prbs_back(input int order, input logic [22:0] history, input int bits);
+    logic oldest;
+    for (int i = 0; i < bits; i++) begin
+      if (order == 23) begin
+        oldest = history[0] ^ history[18];
+        history = {oldest, history[22:1]};
+      end else begin
+        oldest = history[0] ^ history[14];
+        history = {8'b0, oldest, history[14:1]};
+      end
+    end
+    return history;
+  endfunction
+
+  // added count of one isolated bit error at position p, bit 0 being the oldest
+  function automatic int isolated_error_adds(input int order, input int position);
+    if (order == 23) begin
+      return (position >= 1 && position <= 5) ? 3 : 2;
+    end
+    return (position == 9) ? 3 : 2;
+  endfunction
+
   // capture entries and driven samples
   // residual of one UI less the far die's level
   function automatic int residual_error(input logic [63:0] entry, input logic [127:0] far_sent, input int group, input int wire_number,
diff --git a/tb/canceller_tb.sv b/tb/canceller_tb.sv
index 26f2b86..1abca06 100644
--- a/tb/canceller_tb.sv
+++ b/tb/canceller_tb.sv
@@ -393,8 +393,10 @@ module canceller_tb;
   // resets
 
   task automatic assert_resets(input bit link, input bit fabric, input int link_edges, input int fabric_edges,
-                               input bit stop_link_clock = 0);
-    #(real'(random_range(50, 400)) / 1000.0);
+                               input bit stop_link_clock = 0, input bit at_once = 0);
+    if (!at_once) begin
+      #(real'(random_range(50, 400)) / 1000.0);
+    end
     if (link) begin
       link_rst_n = 0;
       u_rx.valid_allowed = 0;
@@ -1452,7 +1454,7 @@ module canceller_tb;
   endtask
 
   task automatic test_ahb();
-    logic [11:0] unmapped [15] = '{12'h020, 12'h024, 12'h03C, 12'h04C, 12'h05C, 12'h06C, 12'h07C, 12'h080, 12'h0FC, 12'h100,
+    logic [11:0] unmapped [15] = '{12'h028, 12'h02C, 12'h03C, 12'h04C, 12'h05C, 12'h06C, 12'h07C, 12'h080, 12'h0FC, 12'h100,
                                    12'h800, 12'hFFC, 12'h002, 12'h005, 12'h041};
     logic [11:0] writable [$];
     logic [31:0] data;
@@ -2324,6 +2326,690 @@ module canceller_tb;
     check_all_registers();
   endtask
 
+  // ---------------------------------------------------------------------------------------------
+  // error counts
+
+  // The reference counts flagged cycles from the checker's definition, never from the design's counters. A held group's far
+  // word is the same in every cycle, so it is flagged in every training cycle from the third, and those cycles are taken
+  // from adapter_tx_ready, which is low exactly while the link copy has training on. The other groups' counts are rebuilt
+  // from the far words they were sent.
+  int model_count [4] = '{0, 0, 0, 0};
+  int stream_mark [4] = '{0, 0, 0, 0};
+  int expected_order = 23;
+  bit ready_seen = 0;
+  int training_run = 0;
+  int counting_cycles = 0;
+
+  // Our training start is the first cycle with training on, the cycle in which the checkers restart. While armed, the far
+  // die starts far_lag cycles after it.
+  int training_start = 0;
+  int far_lag = 0;
+  bit far_start_armed = 0;
+
+  always @(posedge link_clk) begin
+    if (!link_rst_n) begin
+      ready_seen = 0;
+      training_run = 0;
+      model_count = '{0, 0, 0, 0};
+    end else if (adapter_tx_ready) begin
+      ready_seen = 1;
+      training_run = 0;
+    end else if (ready_seen) begin
+      training_run++;
+      if (training_run == 1) begin
+        training_start = cycle;
+        if (far_start_armed) begin
+          u_channel.prbs_start = cycle + far_lag;
+          far_start_armed = 0;
+        end
+      end
+      if (training_run >= 3) begin
+        counting_cycles++;
+        for (int g = 0; g < 4; g++) begin
+          if (u_channel.hold[g] && model_count[g] < 32'hFFFF) begin
+            model_count[g]++;
+          end
+        end
+      end
+    end
+  end
+
+  function automatic logic [11:0] far_group_word(input int far_cycle, input int group);
+    logic [47:0] word;
+    word = far_words[((far_cycle % HISTORY) + HISTORY) % HISTORY];
+    return word[12 * group +: 12];
+  endfunction
+
+  // flagged words of one group's far stream, far cycles first to last
+  function automatic int stream_flags(input int group, input int first, input int last);
+    logic [22:0] history;
+    logic [11:0] word;
+    int flags;
+    history = prbs_shift(prbs_shift('0, far_group_word(first - 2, group)), far_group_word(first - 1, group));
+    flags = 0;
+    for (int f = first; f <= last; f++) begin
+      word = far_group_word(f, group);
+      flags += int'(checker_flags(expected_order, history, word));
+      history = prbs_shift(history, word);
+    end
+    return flags;
+  endfunction
+
+  // The far words that a checker sees in a link cycle were sent 6 to 12 cycles before it. A read samples between its
+  // start and its end, and training starts or stops a few cycles after the write, so the streams must be clean over the
+  // last STREAM_GUARD cycles when their flags are taken into the reference.
+  localparam int STREAM_GUARD = 60;
+
+  task automatic account_streams(input bit add);
+    int point;
+    point = cycle - STREAM_GUARD / 2;
+    for (int g = 0; g < 4; g++) begin
+      if (!u_channel.hold[g]) begin
+        if (stream_flags(g, cycle - STREAM_GUARD, cycle) != 0) begin
+          fail($sformatf("group %0d was sent errors within %0d cycles of a read or a training edge", g, STREAM_GUARD));
+        end
+        if (add && point - stream_mark[g] > HISTORY - 64) begin
+          fail($sformatf("group %0d: far words since the last read are no longer recorded", g));
+        end else if (add) begin
+          model_count[g] += stream_flags(g, stream_mark[g] + 1, point);
+          if (model_count[g] > 32'hFFFF) begin
+            model_count[g] = 32'hFFFF;
+          end
+        end
+      end
+      stream_mark[g] = point;
+    end
+  endtask
+
+  task automatic count_training(input bit on, input bit role = 0);
+    write_control(on, role);
+    wait_copy_done();
+    link_cycles(10);
+    account_streams(!on);
+  endtask
+
+  function automatic logic [11:0] count_address(input int pair);
+    return pair ? ADDR_ERROR_COUNT23 : ADDR_ERROR_COUNT01;
+  endfunction
+
+  // A read returns both counts of its pair and clears them. A held group that counts during the read returns a value
+  // between the reference at the start and at the end of the read, and keeps what it counted from its sampling cycle on.
+  // With settled set, training must have stopped before the sampling cycle, so the value is the reference at the end.
+  task automatic check_count_read(input string what, input int pair, input bit settled = 0);
+    logic [31:0] data;
+    int earlier [4];
+    int value;
+    int group;
+    bit error;
+    bit counting;
+    earlier = model_count;
+    counting = training_run > 0;
+    u_ahb.read(count_address(pair), data, error);
+    counting = (counting || training_run > 0) && !settled;
+    if (error) begin
+      fail($sformatf("%s: read of 0x%03h ended with ERROR", what, count_address(pair)));
+      return;
+    end
+    account_streams(1);
+    $display("NOTE %s: ERROR_COUNT%s 0x%08h in link cycle %0d", what, pair ? "23" : "01", data, cycle);
+    for (int k = 0; k < 2; k++) begin
+      group = 2 * pair + k;
+      value = int'(data[16 * k +: 16]);
+      if (u_channel.hold[group] && counting) begin
+        if (value < earlier[group] || value > model_count[group]) begin
+          fail($sformatf("%s: group %0d count %0d, expected %0d to %0d", what, group, value, earlier[group], model_count[group]));
+        end
+        model_count[group] = (value > model_count[group]) ? 0 : model_count[group] - value;
+      end else begin
+        if (value != model_count[group]) begin
+          fail($sformatf("%s: group %0d count %0d, expected %0d", what, group, value, model_count[group]));
+        end
+        model_count[group] = 0;
+      end
+    end
+  endtask
+
+  task automatic check_counts(input string what, input bit settled = 0);
+    check_count_read(what, 0, settled);
+    check_count_read(what, 1, settled);
+  endtask
+
+  // A held word must fail the recurrence against copies of itself, or the reference would not count it.
+  task automatic hold_words(input bit hold0, input logic [11:0] word0, input bit hold1, input logic [11:0] word1,
+                            input bit hold2, input logic [11:0] word2, input bit hold3, input logic [11:0] word3);
+    bit on [4];
+    logic [11:0] word [4];
+    on = '{hold0, hold1, hold2, hold3};
+    word = '{word0, word1, word2, word3};
+    for (int g = 0; g < 4; g++) begin
+      u_channel.hold[g] = on[g];
+      u_channel.held_word[g] = word[g];
+      if (on[g] && !checker_flags(expected_order, prbs_shift(prbs_shift('0, word[g]), word[g]), word[g])) begin
+        fail($sformatf("held word 0x%03h of group %0d passes the PRBS%0d recurrence", word[g], g, expected_order));
+      end
+    end
+    link_cycles(STREAM_GUARD);
+  endtask
+
+  // Only the far die's own signal reaches the samples, so the taps stay near zero and every word decodes as it was sent,
+  // from reset on.
+  task automatic start_counts();
+    set_channel(13, 0, 0);
+    u_channel.echo_taps = '{0, 0, 0, 0};
+    u_channel.reflection_amplitude = '{0, 0};
+    start_up();
+    program_groups(2, 0, 0, 40, 80, 6);
+    u_rx.valid_allowed = 1;
+    u_channel.far_order = 23;
+    expected_order = 23;
+    u_channel.start_far_training(cycle + 2);
+    link_cycles(2 * STREAM_GUARD);
+    account_streams(0);
+  endtask
+
+  // one bit error in each group at the given positions, in the same far cycle, then a read of both pairs
+  task automatic isolated_errors(input int position [4]);
+    int target;
+    int flagged;
+    target = cycle + 10;
+    for (int g = 0; g < 4; g++) begin
+      u_channel.flip_mask[g] = 12'(1 << position[g]);
+      u_channel.flip_at[g] = target;
+    end
+    link_cycles(STREAM_GUARD + 20);
+    for (int g = 0; g < 4; g++) begin
+      flagged = stream_flags(g, target - 4, target + 4);
+      if (flagged != isolated_error_adds(expected_order, position[g])) begin
+        fail($sformatf("reference: a bit error at position %0d of PRBS%0d flags %0d cycles, the table of added counts gives %0d",
+                       position[g], expected_order, flagged, isolated_error_adds(expected_order, position[g])));
+      end
+    end
+    check_counts($sformatf("PRBS%0d bit errors at positions %0d %0d %0d %0d", expected_order, position[0], position[1],
+                           position[2], position[3]));
+  endtask
+
+  task automatic test_counts();
+    logic [31:0] data;
+    logic [2:0] sizes [3] = '{3'b000, 3'b001, 3'b011};
+    logic [11:0] refused [5] = '{12'h028, 12'h02C, 12'h021, 12'h022, 12'h026};
+    logic [35:0] stream;
+    int position [4];
+    int lone [4];
+    int bit_position;
+    int first;
+    bit error;
+
+    start_counts();
+    read_register(ADDR_ID, data);
+    expect_equal("ID", data, ID_VALUE);
+    check_counts("after reset");
+
+    // groups 0 and 3 stuck, 1 and 2 clean: two training runs, held in between
+    hold_words(1, 12'h5A3, 0, 0, 0, 0, 1, 12'h000);
+    count_training(1);
+    link_cycles(150);
+    count_training(0);
+    link_cycles(100);
+    count_training(1);
+    link_cycles(97);
+    count_training(0);
+    link_cycles(80);
+
+    // the registers ignore writes, refuse other sizes, and their neighbours stay unmapped
+    for (int pair = 0; pair < 2; pair++) begin
+      u_ahb.write(count_address(pair), 32'hFFFF_FFFF, error);
+      if (error) begin
+        fail($sformatf("write to 0x%03h ended with ERROR", count_address(pair)));
+      end
+      foreach (sizes[i]) begin
+        expect_error(0, count_address(pair), sizes[i], "count read of another size");
+        expect_error(1, count_address(pair), sizes[i], "count write of another size");
+      end
+    end
+    foreach (refused[i]) begin
+      expect_error(0, refused[i], HSIZE_WORD, "read next to the count registers");
+    end
+    check_all_registers();
+    if (model_count[0] == 0 || model_count[3] != model_count[0]) begin
+      fail($sformatf("reference: held groups at %0d and %0d after two training runs", model_count[0], model_count[3]));
+    end
+    check_counts("two training runs");
+    check_counts("second read");
+
+    // reads while every cycle is flagged: each flagged cycle is returned by exactly one read
+    count_training(1);
+    link_cycles(20);
+    for (int i = 0; i < 12; i++) begin
+      check_count_read("read while counting", i % 2);
+    end
+    u_ahb.clear_list();
+    for (int i = 0; i < 6; i++) begin
+      u_ahb.add(0, count_address(i % 2), 0);
+    end
+    first = counting_cycles;
+    u_ahb.run_list(error);
+    for (int i = 0; i < 6; i++) begin
+      model_count[3 * (i % 2)] -= int'(u_ahb.list_rdata[i][16 * (i % 2) +: 16]);
+      if (u_ahb.list_error[i] || u_ahb.list_rdata[i][16 * (1 - i % 2) +: 16] != 0) begin
+        fail($sformatf("back-to-back count read %0d: 0x%08h, ERROR %0d", i, u_ahb.list_rdata[i], u_ahb.list_error[i]));
+      end
+    end
+    count_training(0);
+    check_counts("after reads while counting");
+    hold_words(0, 0, 0, 0, 0, 0, 0, 0);
+
+    // isolated bit errors, PRBS23
+    count_training(1);
+    check_counts("clean PRBS23");
+    for (int k = 0; k < 12; k++) begin
+      position = '{k, (k + 5) % 12, (k + 10) % 12, (k + 3) % 12};
+      isolated_errors(position);
+    end
+
+    // The lone one between runs of 22 and 17 zeros, at position 7 and then 0, is word 200 of a restarted sequence. Lost, it
+    // adds 3 at every position but 0.
+    for (int round = 0; round < 2; round++) begin
+      bit_position = (round == 0) ? 7 : 0;
+      u_channel.start_far_training(cycle + 2, prbs_back(23, {1'b1, 22'b0}, 12 * 200 + bit_position));
+      for (int g = 0; g < 4; g++) begin
+        lone[g] = u_channel.prbs_start + 168 + 8 * g;
+        u_channel.flip_mask[g] = 12'(1 << bit_position);
+        u_channel.flip_at[g] = lone[g];
+      end
+      link_cycles(STREAM_GUARD + 10);
+      check_counts("far PRBS restarted");
+      wait (cycle > lone[3] + STREAM_GUARD + 20);
+      for (int g = 0; g < 4; g++) begin
+        stream = {far_group_word(lone[g], g) ^ u_channel.flip_mask[g], far_group_word(lone[g] - 1, g),
+                  far_group_word(lone[g] - 2, g)};
+        if (stream[24 + bit_position -: 23] != 23'h40_0000) begin
+          fail($sformatf("group %0d: far cycle %0d does not hold the lone one at position %0d", g, lone[g], bit_position));
+        end
+        if (stream_flags(g, lone[g] - 4, lone[g] + 4) != ((bit_position == 0) ? 2 : 3)) begin
+          fail($sformatf("reference: the lost lone one at position %0d flags %0d cycles, expected %0d", bit_position,
+                         stream_flags(g, lone[g] - 4, lone[g] + 4), (bit_position == 0) ? 2 : 3));
+        end
+      end
+      check_counts($sformatf("lone one lost at position %0d", bit_position));
+    end
+
+    // isolated bit errors, PRBS15
+    count_training(0);
+    u_channel.far_order = 15;
+    expected_order = 15;
+    u_channel.start_far_training(cycle + 2);
+    write_control(0, 1);
+    link_cycles(STREAM_GUARD);
+    account_streams(0);
+    count_training(1, 1);
+    check_counts("clean PRBS15");
+    for (int k = 0; k < 12; k++) begin
+      position = '{(k + 7) % 12, (k + 2) % 12, (k + 9) % 12, k};
+      isolated_errors(position);
+    end
+
+    // The die role changed while training: the checkers go on counting against the other polynomial, which the PRBS15
+    // stream fails in all but about one cycle in 4,096. The interval is known to a cycle or two, from the two writes.
+    write_control(1, 0);
+    first = cycle;
+    link_cycles(150);
+    write_control(1, 1);
+    first = cycle - first;
+    link_cycles(STREAM_GUARD);
+    for (int pair = 0; pair < 2; pair++) begin
+      u_ahb.read(count_address(pair), data, error);
+      $display("NOTE die role 0 for %0d cycles while training on PRBS15: ERROR_COUNT%s 0x%08h", first, pair ? "23" : "01", data);
+      for (int k = 0; k < 2; k++) begin
+        if (error || int'(data[16 * k +: 16]) < first - 4 || int'(data[16 * k +: 16]) > first + 2) begin
+          fail($sformatf("group %0d counted %0d cycles of PRBS15 checked as PRBS23 for %0d cycles (ERROR %0d)", 2 * pair + k,
+                         data[16 * k +: 16], first, error));
+        end
+      end
+    end
+    account_streams(0);
+    link_cycles(STREAM_GUARD);
+    count_training(0, 1);
+    check_counts("after the die role change");
+  endtask
+
+  // fabric edge that took the last address phase
+  realtime address_taken = 0;
+  bit address_shown = 0;
+
+  always @(negedge fabric_clk) begin
+    address_shown = ahb_hsel && ahb_htrans[1] && ahb_hready;
+  end
+
+  always @(posedge fabric_clk) begin
+    if (address_shown && fabric_rst_n) begin
+      address_taken = $realtime;
+    end
+  end
+
+  // a training run with bit errors in the clean groups, so that no two counts are alike
+  task automatic four_counts(input int errors1, input int errors2, input int errors3);
+    int errors [4];
+    errors = '{0, errors1, errors2, errors3};
+    count_training(1);
+    for (int i = 0; i < 6; i++) begin
+      for (int g = 1; g < 4; g++) begin
+        u_channel.flip_mask[g] = 12'(1 << random_range(0, 11));
+        u_channel.flip_at[g] = (i < errors[g] && !u_channel.hold[g]) ? cycle + 10 : -1;
+      end
+      link_cycles(30);
+    end
+    link_cycles(STREAM_GUARD);
+    count_training(0);
+  endtask
+
+  task automatic test_countresets();
+    logic [31:0] data;
+    int expected [4];
+    int pair;
+    bit error;
+    bit lost;
+    int at_reset [4];
+    string outcome;
+    realtime started;
+    realtime asserted;
+
+    start_counts();
+    hold_words(1, 12'h3C6, 0, 0, 0, 0, 1, 12'hFFF);
+
+    // link reset alone while counting; training resumes at the copy that follows link-ready
+    count_training(1);
+    link_cycles(120);
+    fork
+      assert_resets(1, 0, 16, 0);
+      begin
+        @(posedge link_rst_n);
+        u_ahb.read(ADDR_ERROR_COUNT01, data, error, 1);
+        if (!error) begin
+          fail($sformatf("count read in the first fabric cycle after link reset returned OKAY (0x%08h)", data));
+        end
+      end
+    join
+    do begin
+      read_register(ADDR_STATUS, data);
+    end while (!data[0]);
+    check_count_read("first read after link reset", 0);
+    account_streams(0);
+    link_cycles(80);
+    check_count_read("read after link reset", 1);
+    count_training(0);
+    check_counts("training off after link reset");
+
+    // link reset alone with training off: the counts are cleared, and stay zero
+    four_counts(1, 2, 0);
+    assert_resets(1, 0, 16, 0);
+    wait_link_ready();
+    account_streams(0);
+    check_counts("link reset with training off");
+
+    // fabric reset alone while counting: the counts hold, and training stops at the copy of the reset file
+    count_training(1);
+    link_cycles(100);
+    fork
+      assert_resets(0, 1, 0, 16);
+      begin
+        @(posedge fabric_rst_n);
+        u_ahb.read(ADDR_ERROR_COUNT23, data, error, 1);
+        if (!error) begin
+          fail($sformatf("count read in the first fabric cycle after fabric reset returned OKAY (0x%08h)", data));
+        end
+      end
+    join
+    do begin
+      read_register(ADDR_STATUS, data);
+    end while (!data[0]);
+    check_count_read("first read after fabric reset", 1, 1);
+    link_cycles(10);
+    account_streams(0);
+    check_count_read("second read after fabric reset", 0, 1);
+    program_groups(2, 0, 0, 40, 80, 6);
+
+    // A fabric reset in each fabric cycle of a count read. The target takes the address at the edge after the master shows
+    // it, decodes in the next cycle and raises the request at the edge after that. A reset that falls before that edge
+    // loses nothing; one after it loses the selected pair, unless the read had already ended. The reset is asserted at
+    // once, without the usual random lead, because that lead can carry it past the next edge and so into another case.
+    hold_words(1, 12'h3C6, 0, 0, 0, 0, 0, 0);
+    for (int k = 0; k < 13; k++) begin
+      four_counts(1, 3, 6);
+      link_cycles(40);
+      pair = k % 2;
+      expected = model_count;
+      lost = 0;
+      fork
+        u_ahb.read(count_address(pair), data, error);
+        begin
+          @(posedge fabric_clk);
+          started = $realtime;
+          fabric_cycles(k);
+          #(fabric_period_ns * real'(random_range(20, 80)) / 100.0);
+          lost = $realtime > started + 3.0 * fabric_period_ns;
+          assert_resets(0, 1, 0, 16, 0, 1);
+        end
+      join
+      if (k > 0 && (address_taken < started + 0.99 * fabric_period_ns || address_taken > started + 1.01 * fabric_period_ns)) begin
+        fail($sformatf("count read %0d: the address phase was not taken at the edge after it was shown", k));
+      end
+      if (!error) begin
+        for (int h = 0; h < 2; h++) begin
+          if (int'(data[16 * h +: 16]) != expected[2 * pair + h]) begin
+            fail($sformatf("count read ended before a fabric reset %0d cycles in: group %0d count %0d, expected %0d", k,
+                           2 * pair + h, data[16 * h +: 16], expected[2 * pair + h]));
+          end
+        end
+        lost = 1;
+      end
+      if (lost) begin
+        model_count[2 * pair] = 0;
+        model_count[2 * pair + 1] = 0;
+      end
+      outcome = !error ? "read ended" : lost ? "pair lost" : "nothing lost";
+      wait_link_ready();
+      program_groups(2, 0, 0, 40, 80, 6);
+      check_counts($sformatf("fabric reset %0d cycles into a read of pair %0d, %s", k, pair, outcome));
+    end
+
+    // A link reset in each cycle of a count read while counting: ERROR, or OKAY with the counts as sampled. The counts
+    // are cleared, and the next read returns only what was counted after the copy that follows link-ready.
+    hold_words(1, 12'h3C6, 0, 0, 0, 0, 1, 12'hFFF);
+    count_training(1);
+    for (int k = 0; k < 12; k++) begin
+      link_cycles(40);
+      pair = k % 2;
+      expected = model_count;
+      fork
+        u_ahb.read(count_address(pair), data, error);
+        begin
+          @(posedge fabric_clk);
+          #(0.05 + 0.8 * real'(k));
+          asserted = $realtime;
+          at_reset = model_count;
+          link_rst_n = 0;
+          u_rx.valid_allowed = 0;
+        end
+      join
+      $display("NOTE link reset %0.2f ns into a read of ERROR_COUNT%s: %s 0x%08h", 0.05 + 0.8 * real'(k), pair ? "23" : "01",
+               error ? "ERROR" : "OKAY", data);
+      if (error && u_ahb.last_end() - asserted > 8.0 * fabric_period_ns) begin
+        fail($sformatf("ERROR to a count read came %0.2f ns after link reset", u_ahb.last_end() - asserted));
+      end
+      for (int h = 0; h < 2 && !error; h++) begin
+        if (int'(data[16 * h +: 16]) < expected[2 * pair + h] || int'(data[16 * h +: 16]) > at_reset[2 * pair + h]) begin
+          fail($sformatf("count read with link reset %0.2f ns in: group %0d count %0d with OKAY, expected %0d to %0d",
+                         0.05 + 0.8 * real'(k), 2 * pair + h, data[16 * h +: 16], expected[2 * pair + h],
+                         at_reset[2 * pair + h]));
+        end
+      end
+      release_link_reset();
+      wait_link_ready();
+      u_rx.valid_allowed = 1;
+      link_cycles(10);
+      account_streams(0);
+      check_count_read($sformatf("after a link reset %0.2f ns into a count read", 0.05 + 0.8 * real'(k)), 1 - pair);
+    end
+    count_training(0);
+    check_counts("after link resets during count reads");
+  endtask
+
+  // A count of 64,998 is read whole, then two groups pass 0xFFFF and stay there until read. The long run takes 62 us of
+  // link time.
+  task automatic test_countsat();
+    logic [31:0] data;
+    int first;
+    bit error;
+
+    watchdog_us = 75.0;
+    start_counts();
+    hold_words(1, 12'h0F0, 1, 12'h001, 1, 12'h800, 0, 0);
+    count_training(1);
+    first = counting_cycles;
+    while (counting_cycles < first + 65000) begin
+      link_cycles(1000);
+      account_streams(1);
+    end
+    count_training(0);
+    if (model_count[2] < 65000 || model_count[2] > 65100) begin
+      fail($sformatf("reference: group 2 at %0d after the long run", model_count[2]));
+    end
+    check_count_read("long run", 1);
+
+    count_training(1);
+    link_cycles(700);
+    count_training(0);
+    if (model_count[0] != 32'hFFFF || model_count[2] < 690) begin
+      fail($sformatf("reference: groups 0 and 2 at %0d and %0d after the second run", model_count[0], model_count[2]));
+    end
+    check_counts("saturated");
+    u_ahb.read(ADDR_ERROR_COUNT01, data, error);
+    if (error || data != 0) begin
+      fail($sformatf("second read of saturated counts returned 0x%08h (ERROR %0d)", data, error));
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
+  // acquisition
+
+  // Group g's checker sees the far word of far cycle f in cycle f + skew[g] + 7, six cycles from the sample port register to
+  // rx_data and one more to the checker. From our training start R it sees all-zero words, which the zero run flags, up to
+  // the far sequence's second word. That word fails the recurrence, because the checker's history holds zeros where the far
+  // generator started from ones, and the words after it are clean. The second word arrives in cycle
+  // prbs_start + 8g + 1 + skew[g] + 7 and counting starts in R + 2, so the count is prbs_start - R + 8g + skew[g] + 7,
+  // or 0 when that word arrives before R + 2.
+  function automatic int acquisition_count(input int group);
+    int second_word;
+    second_word = u_channel.prbs_start + 8 * group + 1 + u_channel.skew[group] + 7;
+    return (second_word >= training_start + 2) ? second_word - training_start - 1 : 0;
+  endfunction
+
+  task automatic expect_pairs(input string what, input int expected [4]);
+    logic [31:0] data;
+    bit error;
+    for (int pair = 0; pair < 2; pair++) begin
+      u_ahb.read(count_address(pair), data, error);
+      $display("NOTE %s: ERROR_COUNT%s 0x%08h", what, pair ? "23" : "01", data);
+      if (error) begin
+        fail($sformatf("%s: read of 0x%03h ended with ERROR", what, count_address(pair)));
+      end
+      for (int k = 0; k < 2; k++) begin
+        if (int'(data[16 * k +: 16]) != expected[2 * pair + k]) begin
+          fail($sformatf("%s: group %0d count %0d, expected %0d", what, 2 * pair + k, data[16 * k +: 16],
+                         expected[2 * pair + k]));
+        end
+      end
+    end
+  endtask
+
+  // Group g gets 3 + g isolated bit errors, 14 cycles apart, so each adds what the plan's table gives for its position.
+  task automatic errors_after_lock(output int added [4]);
+    int target;
+    int adds [4];
+    added = '{0, 0, 0, 0};
+    for (int k = 0; k < 6; k++) begin
+      target = cycle + 10;
+      for (int g = 0; g < 4; g++) begin
+        u_channel.flip_mask[g] = 12'(1 << ((5 * k + 3 * g) % 12));
+        u_channel.flip_at[g] = (k < 3 + g) ? target : -1;
+        adds[g] = (k < 3 + g) ? isolated_error_adds(expected_order, (5 * k + 3 * g) % 12) : 0;
+        added[g] += adds[g];
+      end
+      link_cycles(14);
+      for (int g = 0; g < 4; g++) begin
+        if (stream_flags(g, target - 4, target + 4) != adds[g]) begin
+          fail($sformatf("reference: group %0d flags %0d cycles around far cycle %0d, the table gives %0d", g,
+                         stream_flags(g, target - 4, target + 4), target, adds[g]));
+        end
+      end
+    end
+    link_cycles(30);
+  endtask
+
+  // Firmware reads both pairs once all four groups are locked. That read returns the acquisition and clears it, and a
+  // later read returns only the errors after it.
+  task automatic acquire(input string what, input int expected [4]);
+    int added [4];
+    wait_locked(600);
+    expect_pairs($sformatf("%s, first read after lock", what), expected);
+    expect_pairs($sformatf("%s, read again", what), '{0, 0, 0, 0});
+    errors_after_lock(added);
+    expect_pairs($sformatf("%s, bit errors after the first read", what), added);
+  endtask
+
+  task automatic test_acquisition();
+    int expected [4];
+
+    set_channel(13, 0, 0);
+    u_channel.echo_taps = '{0, 0, 0, 0};
+    u_channel.reflection_amplitude = '{0, 0};
+    u_channel.skew = '{1, 0, 3, 2};
+    u_channel.hold = '{0, 0, 0, 0};
+    start_up();
+    program_groups(2, 0, 0, 40, 80, 6);
+    u_rx.valid_allowed = 1;
+
+    // PRBS23 with the far die 5 cycles behind us and skews 1 0 3 2: 5 + 8g + skew + 7 flagged cycles
+    u_channel.far_order = 23;
+    expected_order = 23;
+    u_channel.start_far_acquisition(32'h3FFF_FFFF);
+    far_lag = 5;
+    far_start_armed = 1;
+    write_control(1);
+    acquire("PRBS23 acquisition, far die 5 cycles late", '{13, 20, 31, 38});
+    if (u_channel.prbs_start != training_start + 5) begin
+      fail($sformatf("far die started in cycle %0d, our training in %0d", u_channel.prbs_start, training_start));
+    end
+
+    // PRBS15 with the far die starting 12 cycles before the write, so that group 0's sequence arrives before counting
+    // starts. The far words are all zero for 40 cycles before its start.
+    write_control(0, 1);
+    wait_copy_done();
+    u_channel.far_order = 15;
+    expected_order = 15;
+    u_channel.skew = '{2, 3, 0, 1};
+    u_channel.start_far_acquisition(32'h3FFF_FFFF);
+    link_cycles(40);
+    u_channel.start_far_acquisition(cycle + 4);
+    link_cycles(16);
+    write_control(1, 1);
+    wait_copy_done();
+    link_cycles(4);
+    if (training_start < u_channel.prbs_start + 12) begin
+      fail($sformatf("our training started in cycle %0d, before the write", training_start));
+    end
+    for (int g = 0; g < 4; g++) begin
+      expected[g] = acquisition_count(g);
+    end
+    if (expected[0] != 0) begin
+      fail("reference: group 0's sequence does not arrive before counting starts");
+    end
+    $display("NOTE PRBS15 acquisition: far die %0d cycles ahead, skews 2 3 0 1, counts %0d %0d %0d %0d expected",
+             training_start - u_channel.prbs_start, expected[0], expected[1], expected[2], expected[3]);
+    acquire("PRBS15 acquisition, far die ahead", expected);
+    write_control(0, 1);
+  endtask
+
   // ---------------------------------------------------------------------------------------------
   // first leak at setting 15, outside the sign-off's twelve runs
 
@@ -2460,11 +3146,22 @@ module canceller_tb;
       "resets": test_resets();
       "linkstop": test_linkstop();
       "silent": test_silent();
-      "ahb": test_ahb();
+      // The error count checks share the AHB run, as the bench is held to
+      // twelve runs. Each starts from a reset of both domains.
+      "ahb": begin
+        test_ahb();
+        test_counts();
+        test_countresets();
+        test_acquisition();
+      end
       "latency": test_latency();
       "randstart": test_randstart();
       "taps": test_taps();
       "leak15": test_leak15();
+      "counts": test_counts();
+      "countresets": test_countresets();
+      "countsat": test_countsat();
+      "acquisition": test_acquisition();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
diff --git a/tb/channel_model.sv b/tb/channel_model.sv
index adca098..de2b692 100644
--- a/tb/channel_model.sv
+++ b/tb/channel_model.sv
@@ -33,10 +33,24 @@ module channel_model
   // bit 0 of group g's far word is inverted in each of its next flip_cycles[g] cycles
   int flip_cycles [4] = '{0, 0, 0, 0};
 
+  // the bits set in flip_mask[g] are inverted in group g's far word of far cycle flip_at[g]
+  logic [11:0] flip_mask [4] = '{default: '0};
+  int flip_at [4] = '{-1, -1, -1, -1};
+
+  // group g sends held_word[g] in every cycle while hold[g] is set
+  bit hold [4] = '{0, 0, 0, 0};
+  logic [11:0] held_word [4] = '{default: '0};
+
   // far die training state, restarted by start_far_training
+  // The sequence is made as the groups reach it, so it runs on past HISTORY words.
   logic [22:0] far_history = '1;
   logic [11:0] prbs_sequence [HISTORY];
   int prbs_start = 0;
+  int prbs_made = 0;
+
+  // With acquisition set, group g sends all-zero words until 8g cycles after prbs_start, as the far die's generators do
+  // from its training start, and all groups send all-zero words before it. Otherwise the sequence is already running.
+  bit acquisition = 0;
 
   // our own levels by UI index
   localparam int LEVEL_DEPTH = 1024;
@@ -61,15 +75,19 @@ module channel_model
   end
 
   // The far die starts its group 0 PRBS here; group g sends it 8g cycles later.
-  task automatic start_far_training(input int start_cycle);
-    far_history = '1;
+  task automatic start_far_training(input int start_cycle, input logic [22:0] start_state = '1);
+    far_history = start_state;
     prbs_start = start_cycle;
-    for (int i = 0; i < HISTORY; i++) begin
-      prbs_sequence[i] = prbs_word(far_order, far_history);
-    end
+    prbs_made = 0;
+    acquisition = 0;
     far_mode = FAR_PRBS;
   endtask
 
+  task automatic start_far_acquisition(input int start_cycle);
+    start_far_training(start_cycle);
+    acquisition = 1;
+  endtask
+
   function automatic int level_at(input int ui, input int wire_number);
     if (ui < 0) begin
       return 0;
@@ -82,12 +100,21 @@ module channel_model
     int index;
     word = '0;
     for (int g = 0; g < 4; g++) begin
-      index = far_cycle - prbs_start - 8 * g + 32;
-      if (far_mode == FAR_PRBS) begin
+      index = far_cycle - prbs_start - 8 * g + (acquisition ? 0 : 32);
+      if (far_mode == FAR_PRBS && index < 0 && acquisition) begin
+        word[12 * g +: 12] = '0;
+      end else if (far_mode == FAR_PRBS) begin
+        while (prbs_made <= index) begin
+          prbs_sequence[prbs_made % HISTORY] = prbs_word(far_order, far_history);
+          prbs_made++;
+        end
         word[12 * g +: 12] = prbs_sequence[((index % HISTORY) + HISTORY) % HISTORY];
       end else if (far_mode == FAR_DATA) begin
         word[12 * g +: 12] = 12'(random32());
       end
+      if (hold[g]) begin
+        word[12 * g +: 12] = held_word[g];
+      end
     end
     return word;
   endfunction
@@ -129,6 +156,9 @@ module channel_model
         far_word[12 * g] = ~far_word[12 * g];
         flip_cycles[g]--;
       end
+      if (far_cycle == flip_at[g]) begin
+        far_word[12 * g +: 12] ^= flip_mask[g];
+      end
     end
     far_words[far_cycle % HISTORY] = far_word;
     far_active[far_cycle % HISTORY] = far_mode != FAR_SILENT;
