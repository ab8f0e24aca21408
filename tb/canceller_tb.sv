// Top-level testbench of the canceller
module canceller_tb;
  import bench_pkg::*;

  // clocks
  real link_period_ns = 0.941;
  real fabric_period_ns = 1.25;
  real fabric_phase_ns = 0.3;
  logic link_clk = 0;
  logic fabric_clk = 0;
  bit link_clock_running = 1;
  int cycle = 0;

  // resets
  logic link_rst_n = 1;
  logic fabric_rst_n = 1;

  // ports
  logic [383:0] afe_rx_sample;
  logic [127:0] afe_tx_symbol;
  logic [47:0] adapter_tx_data;
  logic adapter_tx_ready;
  logic [47:0] adapter_rx_data;
  logic adapter_rx_valid;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_en = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  string test_name = "workload";
  int seed = 1;
  real watchdog_us = 60.0;

  // unit level of the far die in sample LSB, also programmed as the reference level
  int amplitude = 7;

  // register file as the bench expects it
  logic [31:0] shadow [int];
  bit fabric_reset_seen = 0;

  // clock generation
  initial begin
    if ($value$plusargs("period_ns=%f", link_period_ns)) begin
      $display("NOTE link_clk period %0.3f ns", link_period_ns);
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    fabric_phase_ns = real'(random_range(0, 1249)) / 1000.0;
  end

  always begin
    #(link_period_ns / 2.0);
    link_clk = link_clock_running;
    #(link_period_ns / 2.0);
    link_clk = 0;
  end

  initial begin
    #(0.001);
    #(fabric_phase_ns);
    forever begin
      fabric_clk = 1;
      #(fabric_period_ns / 2.0);
      fabric_clk = 0;
      #(fabric_period_ns / 2.0);
    end
  end

  always @(posedge link_clk) begin
    cycle <= cycle + 1;
  end

  // design under test
  canceller dut (
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .afe_rx_sample    (afe_rx_sample),
    .afe_tx_symbol    (afe_tx_symbol),
    .adapter_tx_data  (adapter_tx_data),
    .adapter_tx_ready (adapter_tx_ready),
    .adapter_rx_data  (adapter_rx_data),
    .adapter_rx_valid (adapter_rx_valid),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  channel_model u_channel (
    .link_clk      (link_clk),
    .cycle         (cycle),
    .afe_tx_symbol (afe_tx_symbol),
    .afe_rx_sample (afe_rx_sample)
  );

  tx_scoreboard u_tx (
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .cycle            (cycle),
    .adapter_tx_ready (adapter_tx_ready),
    .afe_tx_symbol    (afe_tx_symbol),
    .adapter_tx_data  (adapter_tx_data)
  );

  rx_scoreboard u_rx (
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .cycle            (cycle),
    .adapter_rx_data  (adapter_rx_data),
    .adapter_rx_valid (adapter_rx_valid)
  );

  ahb_master u_ahb (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  // target outputs in fabric reset
  int fabric_reset_edges = 0;

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      fabric_reset_edges++;
      if (fabric_reset_edges >= 2 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        fail($sformatf("ahb_hreadyout %b, ahb_hresp %b in fabric reset", ahb_hreadyout, ahb_hresp));
      end
    end else begin
      fabric_reset_edges = 0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // verdict

  task automatic finish_test();
    $display("NOTE %0d link cycles, %0d adapter words taken, %0d sent, %0d lost in link reset, %0d received and checked",
             cycle, u_tx.words_taken, u_tx.words_sent, u_tx.words_lost, u_rx.checked_words);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    end
    $finish;
  endtask

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
    finish_test();
  end

  always @(posedge link_clk) begin
    if (error_count > 40) begin
      $display("NOTE stopping after %0d errors", error_count);
      finish_test();
    end
  end

  // ---------------------------------------------------------------------------------------------
  // waiting

  task automatic link_cycles(input int count);
    repeat (count) @(posedge link_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  // edges with adapter_tx_ready high, counted by the transmit scoreboard; the snapshots are taken clear of the edges
  task automatic count_ready(input int cycles, output int count);
    int first;
    @(posedge link_clk);
    #(link_period_ns * 0.25);
    first = u_tx.ready_cycles;
    repeat (cycles) @(posedge link_clk);
    #(link_period_ns * 0.25);
    count = u_tx.ready_cycles - first;
  endtask

  // ---------------------------------------------------------------------------------------------
  // register file model

  function automatic bit is_copied(input logic [11:0] address);
    return address == ADDR_CONTROL || (address >= 12'h040 && address < 12'h080 && address[3:2] != 2'b11);
  endfunction

  function automatic logic [31:0] mask_of(input logic [11:0] address);
    if (address == ADDR_CONTROL) begin
      return CONTROL_MASK;
    end
    if (address == ADDR_COEF_INDEX) begin
      return COEF_INDEX_MASK;
    end
    if (address == ADDR_CAPTURE_ADDR) begin
      return CAPTURE_ADDR_MASK;
    end
    if (address >= 12'h040 && address < 12'h080) begin
      case (address[3:2])
        2'd0: return CFG0_MASK;
        2'd1: return CFG1_MASK;
        2'd2: return CFG2_MASK;
        default: return '0;
      endcase
    end
    return '0;
  endfunction

  task automatic shadow_reset();
    shadow.delete();
    shadow[ADDR_CONTROL] = '0;
    shadow[ADDR_COEF_INDEX] = '0;
    shadow[ADDR_CAPTURE_ADDR] = '0;
    for (int g = 0; g < 4; g++) begin
      shadow[cfg0_address(g)] = cfg0_reset(g);
      shadow[cfg1_address(g)] = 32'h0014_0014;
      shadow[cfg2_address(g)] = 32'h0000_0006;
    end
  endtask

  // Register accesses run in a process of their own, so that each call in a test stays small once inlined.
  logic [11:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [31:0] access_result = '0;
  bit access_write = 0;
  bit access_start = 0;
  bit access_done = 0;

  initial begin
    bit error;
    forever begin
      wait (access_start);
      access_start = 0;
      if (access_write) begin
        u_ahb.write(access_address, access_data, error);
        if (error) begin
          fail($sformatf("write of 0x%08h to 0x%03h ended with ERROR", access_data, access_address));
        end else if (shadow.exists(access_address)) begin
          shadow[access_address] = access_data & mask_of(access_address);
        end
      end else begin
        u_ahb.read(access_address, access_result, error);
        if (error) begin
          fail($sformatf("read of 0x%03h ended with ERROR", access_address));
        end
      end
      access_done = 1;
    end
  end

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    access_address = address;
    access_data = data;
    access_write = 1;
    access_done = 0;
    access_start = 1;
    wait (access_done);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    access_address = address;
    access_write = 0;
    access_done = 0;
    access_start = 1;
    wait (access_done);
    data = access_result;
  endtask

  task automatic check_register(input logic [11:0] address);
    logic [31:0] data;
    read_register(address, data);
    if (shadow.exists(address)) begin
      expect_equal($sformatf("register 0x%03h", address), data, shadow[address]);
    end
  endtask

  task automatic check_all_registers();
    logic [31:0] data;
    read_register(ADDR_ID, data);
    expect_equal("ID", data, ID_VALUE);
    foreach (shadow[address]) begin
      check_register(12'(address));
    end
  endtask

  task automatic write_control(input bit train, input bit role = 0, input bit arm = 0, input bit trigger_mode = 0,
                               input bit trigger = 0, input int group = 0, input int wire_number = 0, input int post = 0);
    write_register(ADDR_CONTROL, control_value(train, role, arm, trigger_mode, trigger, group, wire_number, post));
  endtask

  // waits for link_ready and no copy pending
  task automatic wait_link_ready(input int most_fabric_cycles = 400);
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[0] && !status[1]) begin
        break;
      end
      fabric_cycles(4);
      waited += 6;
      if (waited > most_fabric_cycles) begin
        fail($sformatf("link_ready not set, or copy still pending, after %0d fabric cycles (STATUS 0x%08h)", waited, status));
        finish_test();
      end
    end
  endtask

  task automatic wait_copy_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      read_register(ADDR_STATUS, status);
      if (!status[1]) begin
        break;
      end
      polls++;
      if (polls > 100) begin
        fail("STATUS.copy_pending stays set");
        finish_test();
      end
    end
  endtask

  task automatic read_link_status(output logic [31:0] status);
    read_register(ADDR_LINK_STATUS, status);
    if (status[3] !== 1'b0 || status[23:17] !== '0) begin
      fail($sformatf("LINK_STATUS 0x%08h has bits set that are not listed", status));
    end
  endtask

  // accumulator of one tap, sign-extended
  task automatic read_coefficient(input int group, input int wire_number, input int tap, output int value);
    logic [31:0] data;
    write_register(ADDR_COEF_INDEX, {22'b0, 2'(group), 2'(wire_number), 6'(tap)});
    read_register(ADDR_COEF_VALUE, data);
    if (data[31:17] !== {15{data[17]}}) begin
      fail($sformatf("COEF_VALUE 0x%08h not sign-extended from 18 bits", data));
    end
    value = int'(signed'(data[17:0]));
  endtask

  // coefficient in sample LSB, acc[17:10]
  function automatic int coefficient_of(input int accumulator);
    return accumulator >>> 10;
  endfunction

  task automatic check_tap(input string what, input int group, input int wire_number, input int tap, input int target,
                           input int tolerance);
    int value;
    read_coefficient(group, wire_number, tap, value);
    if (coefficient_of(value) < target - tolerance || coefficient_of(value) > target + tolerance) begin
      fail($sformatf("%s: group %0d wire %0d tap %0d is %0d (accumulator %0d), expected %0d +- %0d", what, group, wire_number, tap,
                     coefficient_of(value), value, target, tolerance));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  task automatic assert_resets(input bit link, input bit fabric, input int link_edges, input int fabric_edges,
                               input bit stop_link_clock = 0);
    #(real'(random_range(50, 400)) / 1000.0);
    if (link) begin
      link_rst_n = 0;
      u_rx.valid_allowed = 0;
    end
    if (fabric) begin
      fabric_rst_n = 0;
      fabric_reset_seen = 1;
    end
    fork
      begin
        if (link) begin
          if (stop_link_clock) begin
            link_cycles(2);
            link_clock_running = 0;
            #(real'(link_edges) * link_period_ns);
            link_clock_running = 1;
          end
          link_cycles(link_edges);
          #(link_period_ns * 0.3);
          link_rst_n = 1;
        end
      end
      begin
        if (fabric) begin
          fabric_cycles(fabric_edges);
          #(fabric_period_ns * 0.4);
          fabric_rst_n = 1;
          shadow_reset();
        end
      end
    join
  endtask

  // ---------------------------------------------------------------------------------------------
  // channel and configuration

  int round_trip = 13;

  task automatic set_channel(input int trip, input bit with_next, input int cross_echo);
    round_trip = trip;
    u_channel.round_trip = trip;
    u_channel.amplitude = amplitude;
    u_channel.echo_taps = '{2, -1, 1, 0};
    u_channel.cross_tap = cross_echo;
    u_channel.reflection_amplitude = '{1, -1};
    u_channel.reflection_delay = '{37, 301};
    u_channel.west_amplitude = with_next ? 1 : 0;
    u_channel.west_lag = 1;
    u_channel.east_amplitude = with_next ? -1 : 0;
    u_channel.east_lag = 2;
    u_channel.noise_on = 1;
    for (int g = 0; g < 4; g++) begin
      u_channel.skew[g] = random_range(0, 3);
    end
    $display("NOTE channel: round trip %0d UI, group skews %0d %0d %0d %0d cycles", trip, u_channel.skew[0],
             u_channel.skew[1], u_channel.skew[2], u_channel.skew[3]);
  endtask

  task automatic program_groups(input int step, input int freeze, input int float_enable, input int delay0, input int delay1,
                                input int leak);
    for (int g = 0; g < 4; g++) begin
      write_register(cfg0_address(g), cfg0_value(step, freeze, round_trip, cfg0_reset(g) >> 16, float_enable, amplitude));
      write_register(cfg1_address(g), cfg1_value(delay0, delay1));
      write_register(cfg2_address(g), leak);
    end
  endtask

  task automatic set_step(input int step);
    for (int g = 0; g < 4; g++) begin
      write_register(cfg0_address(g), (shadow[cfg0_address(g)] & ~32'hF) | 32'(step));
    end
  endtask

  // both resets at their minimum lengths, then link_ready
  task automatic start_up();
    shadow_reset();
    assert_resets(1, 1, 16, 16);
    wait_link_ready();
  endtask


  // ---------------------------------------------------------------------------------------------
  // training

  int deskew [4];

  task automatic start_training();
    write_control(1);
    u_rx.checking = 0;
    fork
      begin
        link_cycles(40);
        u_tx.ready_forbidden = 1;
        u_tx.prbs_order = 15;
        u_tx.check_prbs = 1;
      end
    join_none
  endtask

  task automatic wait_locked(input int most_cycles);
    logic [31:0] status;
    int start;
    start = cycle;
    forever begin
      read_link_status(status);
      if (status[7:4] == 4'hF) begin
        break;
      end
      if (cycle - start > most_cycles) begin
        fail($sformatf("training: groups locked 0b%04b after %0d cycles", status[7:4], cycle - start));
        finish_test();
      end
      link_cycles(20);
    end
    $display("NOTE all four groups locked %0d cycles after the far die started its PRBS", cycle - start);
  endtask

  // training off while locked, then the receive checker starts
  task automatic finish_training();
    logic [31:0] status;
    int spread;

    // the deskew needs a few cycles once all groups are locked
    link_cycles(48);
    u_rx.valid_allowed = 1;
    u_tx.check_prbs = 0;
    u_tx.ready_forbidden = 0;
    write_control(0);
    wait_copy_done();
    u_channel.far_mode = 2;
    read_link_status(status);
    if (!status[0]) begin
      fail($sformatf("LINK_STATUS.trained not set after training (0x%08h)", status));
    end
    for (int g = 0; g < 4; g++) begin
      deskew[g] = int'(status[24 + 2 * g +: 2]);
    end
    for (int g = 1; g < 4; g++) begin
      spread = (deskew[g] + u_channel.skew[g]) - (deskew[0] + u_channel.skew[0]);
      if (spread != 0) begin
        fail($sformatf("deskew delays %0d %0d %0d %0d do not undo the skews %0d %0d %0d %0d", deskew[0], deskew[1], deskew[2],
                       deskew[3], u_channel.skew[0], u_channel.skew[1], u_channel.skew[2], u_channel.skew[3]));
        break;
      end
    end
    u_rx.restart_alignment();
    u_rx.checking = 1;
  endtask

  // Sign-sign LMS with 32 taps a wire dithers each tap by up to 1 LSB at step 5, which costs a few bit errors in a thousand
  // words, so the step comes down to 2 before the data is checked.
  task automatic settle_taps();
    set_step(3);
    link_cycles(200);
    set_step(2);
    link_cycles(150);
  endtask

  task automatic train();
    u_channel.start_far_training(cycle + 2);
    start_training();
    wait_locked(3000);
    settle_taps();
    finish_training();
  endtask

  // sample port register to adapter_rx_data, less the deskew delay, for every group
  task automatic check_receive_latency();
    int worst;
    int each;
    worst = 0;
    if (u_rx.latency == 0) begin
      fail("receive latency not found");
      return;
    end
    for (int g = 0; g < 4; g++) begin
      each = u_rx.latency - u_channel.skew[g] - deskew[g];
      if (each > worst) begin
        worst = each;
      end
    end
    $display("FIGURE rx_latency_cycles %0d", worst);
    if (worst > 9) begin
      fail($sformatf("sample to decoded word takes %0d link cycles, more than 9", worst));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // capture buffer

  logic [63:0] capture_entry [512];

  task automatic wait_capture_done(input int most_cycles = 2000);
    logic [31:0] status;
    int start;
    start = cycle;
    forever begin
      read_link_status(status);
      if (status[1] && !status[2]) begin
        break;
      end
      if (cycle - start > most_cycles) begin
        fail($sformatf("capture not done after %0d cycles (LINK_STATUS 0x%08h)", cycle - start, status));
        finish_test();
      end
      link_cycles(32);
    end
  endtask

  // count mode from entry 0 on one wire
  task automatic capture_wire(input int group, input int wire_number);
    write_control(0, 0, 0, 0, 0, group, wire_number, 0);
    write_control(0, 0, 1, 0, 0, group, wire_number, 0);
    wait_capture_done();
  endtask

  task automatic read_capture(input int first, input int count);
    logic [31:0] low;
    logic [31:0] high;
    write_register(ADDR_CAPTURE_ADDR, 32'(2 * first));
    for (int i = 0; i < count; i++) begin
      read_register(ADDR_CAPTURE_DATA, low);
      read_register(ADDR_CAPTURE_DATA, high);
      capture_entry[(first + i) % 512] = {high, low};
      if (high[31:28] !== 4'b0) begin
        fail($sformatf("capture entry %0d has upper bits set (0x%08h)", (first + i) % 512, high));
      end
    end
    shadow[ADDR_CAPTURE_ADDR] = 32'((2 * (first + count)) % 1024);
  endtask

  function automatic logic [383:0] driven_at(input int driven_cycle);
    return driven_samples[((driven_cycle % HISTORY) + HISTORY) % HISTORY];
  endfunction

  // the cycle in which afe_rx_sample carried the first of count entries, or -1
  function automatic int find_capture_cycle(input int first, input int count, input int group, input int wire_number);
    bit all_match;
    for (int back = 1; back < HISTORY - 64; back++) begin
      all_match = 1;
      for (int i = 0; i < count && all_match; i++) begin
        if (entry_samples(capture_entry[(first + i) % 512]) != wire_samples(driven_at(cycle - back + i), group, wire_number)) begin
          all_match = 0;
        end
      end
      if (all_match) begin
        return cycle - back;
      end
    end
    return -1;
  endfunction

  // residual less the far die's level, over entries of a finished capture
  task automatic check_capture_residual(input string what, input int group, input int wire_number, input bit expect_small);
    int first_cycle;
    int error;
    int total;
    int worst;
    int counted;
    logic [127:0] far;
    logic [63:0] entry;

    read_capture(0, 32);
    first_cycle = find_capture_cycle(0, 32, group, wire_number);
    if (first_cycle < 0) begin
      fail($sformatf("%s: captured samples match no 32 consecutive cycles of group %0d wire %0d", what, group, wire_number));
      return;
    end
    total = 0;
    worst = 0;
    counted = 0;
    for (int i = 0; i < 32; i++) begin
      far = far_symbols[(first_cycle + i) % HISTORY];
      entry = capture_entry[i];
      for (int u = 0; u < 4; u++) begin
        error = residual_error(entry, far, group, wire_number, u, amplitude);
        if (expect_small && entry[15 * u + 14] != (error < 0)) begin
          fail($sformatf("%s: entry %0d UI %0d error sign %0d, residual error %0d", what, i, u, entry[15 * u + 14], error));
        end
        total += (error < 0) ? -error : error;
        if (((error < 0) ? -error : error) > worst) begin
          worst = (error < 0) ? -error : error;
        end
        counted++;
      end
    end
    $display("NOTE %s: residual error over %0d samples of group %0d wire %0d: mean %0.2f, largest %0d", what, counted, group,
             wire_number, real'(total) / real'(counted), worst);
    if (expect_small && (worst > 4 || real'(total) / real'(counted) > 1.5)) begin
      fail($sformatf("%s: residual not cancelled (mean %0.2f, largest %0d)", what, real'(total) / real'(counted), worst));
    end
    if (!expect_small && real'(total) / real'(counted) < 2.0) begin
      fail($sformatf("%s: uncancelled reflection not seen in the residual (mean %0.2f)", what, real'(total) / real'(counted)));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // workload

  task automatic measure_throughput(input int window);
    real rx_rate;
    real tx_rate;
    u_rx.clear_measurement();
    u_tx.clear_measurement();
    u_rx.measuring = 1;
    u_tx.measuring = 1;
    link_cycles(window);
    u_rx.measuring = 0;
    u_tx.measuring = 0;
    rx_rate = (u_rx.measured_cycles == 0) ? 0.0 : real'(u_rx.correct_bits) / real'(u_rx.measured_cycles);
    tx_rate = (u_tx.measured_cycles == 0) ? 0.0 : real'(u_tx.correct_bits) / real'(u_tx.measured_cycles);
    $display("NOTE measured over %0d link cycles: %0d received bits and %0d sent bits correct", window, u_rx.correct_bits,
             u_tx.correct_bits);
    $display("FIGURE rx_bits_per_clock %0.3f", rx_rate);
    $display("FIGURE tx_bits_per_clock %0.3f", tx_rate);
    if (rx_rate < 48.0 || tx_rate < 48.0) begin
      fail($sformatf("throughput %0.3f received, %0.3f sent bits per clock, below 48", rx_rate, tx_rate));
    end
  endtask

  task automatic test_workload(input int trip, input int cross_echo, input int window);
    set_channel(trip, 1, cross_echo);
    start_up();
    program_groups(5, 0, 3, 37, 301, 6);
    train();
    link_cycles(100);
    check_receive_latency();
    measure_throughput(window);
  endtask

  // ---------------------------------------------------------------------------------------------
  // floating windows over every delay residue

  task automatic check_window_taps(input int group, input int wire_number, input int offset0, input int target0, input int offset1,
                                   input int target1);
    for (int k = 0; k < 4; k++) begin
      check_tap("window 0", group, wire_number, 6 * DENSE_TAPS + k, (k == offset0) ? target0 : 0, 1);
      check_tap("window 1", group, wire_number, 6 * DENSE_TAPS + 4 + k, (k == offset1) ? target1 : 0, 1);
    end
  endtask

  task automatic test_windows();
    int first_delay [11] = '{20, 21, 22, 23, 24, 25, 26, 27, 510, 511, 100};
    int second_delay [11] = '{511, 510, 44, 45, 46, 47, 48, 49, 50, 51, 20};
    int offset0;
    int offset1;
    int value;
    bit completed;

    // A light echo and no NEXT keep the samples inside their 6 bits with both reflections on.
    amplitude = 6;
    set_channel(13, 0, 0);
    u_channel.echo_taps = '{1, 0, 0, 0};
    u_channel.reflection_amplitude = '{0, 0};
    start_up();
    program_groups(5, 0, 0, 100, 200, 6);
    train();

    // A disabled window leaves its reflection in the residual and its taps untouched. The uncancelled reflection narrows the
    // eye, so the data is not checked until the windows have converged.
    u_rx.checking = 0;
    u_channel.reflection_delay = '{100, 200};
    u_channel.reflection_amplitude = '{2, 0};
    link_cycles(200);
    capture_wire(1, 2);
    check_capture_residual("window disabled", 1, 2, 0);
    for (int k = 0; k < 8; k++) begin
      read_coefficient(1, 2, 6 * DENSE_TAPS + k, value);
      if (value != 0) begin
        fail($sformatf("tap %0d of a window that was never enabled holds %0d", k, value));
      end
    end

    for (int round = 0; round < 11; round++) begin
      offset0 = round % 4;
      offset1 = (round + 2) % 4;
      u_channel.reflection_amplitude = '{0, 0};

      // The data is checked once the taps have settled on the new delays.
      u_rx.checking = 0;

      // Each group gets a passing delay first and its final one back to back, so the copy must end on the last write.
      u_ahb.clear_list();
      for (int g = 0; g < 4; g++) begin
        u_ahb.add(1, cfg1_address(g), cfg1_value(first_delay[round] ^ 9'h0A5, second_delay[round] ^ 9'h15A));
        u_ahb.add(1, cfg0_address(g), shadow[cfg0_address(g)] | (32'd3 << 18));
        u_ahb.add(1, cfg1_address(g), cfg1_value(first_delay[round], second_delay[round]));
      end
      u_ahb.run_list(completed);
      for (int i = 0; i < u_ahb.list_count; i++) begin
        if (u_ahb.list_error[i] || !completed) begin
          fail($sformatf("window delay write %0d of round %0d not completed with OKAY", i, round));
        end
      end
      for (int g = 0; g < 4; g++) begin
        shadow[cfg0_address(g)] = shadow[cfg0_address(g)] | (32'd3 << 18);
        shadow[cfg1_address(g)] = cfg1_value(first_delay[round], second_delay[round]);
      end

      link_cycles(64);
      u_channel.reflection_delay = '{first_delay[round] + offset0, second_delay[round] + offset1};
      u_channel.reflection_amplitude = '{3, -2};
      set_step(3);
      link_cycles(300);
      set_step(2);
      link_cycles(100);
      u_rx.restart_alignment();
      u_rx.checking = 1;
      link_cycles(100);
      check_window_taps(1, round % 4, offset0, 3, offset1, -2);
      check_window_taps((round + 2) % 4, (round + 1) % 4, offset0, 3, offset1, -2);
      if (round == 0) begin
        capture_wire(1, 0);
        check_capture_residual("window enabled", 1, 0, 1);
      end
      $display("NOTE window delays %0d and %0d: taps checked", first_delay[round], second_delay[round]);
    end
    check_all_registers();
  endtask

  // ---------------------------------------------------------------------------------------------
  // NEXT from one neighbour wire at the first and last lag of the dense window

  task automatic test_next();
    set_channel(13, 0, 0);
    u_channel.echo_taps = '{0, 0, 0, 0};
    u_channel.reflection_amplitude = '{0, 0};
    for (int phase = 0; phase < 2; phase++) begin
      u_channel.west_amplitude = 4;
      u_channel.east_amplitude = -3;
      u_channel.west_lag = (phase == 0) ? 0 : DENSE_TAPS - 1;
      u_channel.east_lag = (phase == 0) ? DENSE_TAPS - 1 : 0;
      if (phase == 0) begin
        start_up();
        program_groups(5, 0, 0, 40, 80, 6);
      end
      link_cycles(400);
      settle_taps();
      for (int g = 0; g < 4; g++) begin
        for (int k = 0; k < DENSE_TAPS; k++) begin
          if (g > 0) begin
            check_tap("NEXT west", g, 0, 4 * DENSE_TAPS + k, (k == u_channel.west_lag) ? 4 : 0, 1);
          end else begin
            check_tap("disabled west neighbour", g, 0, 4 * DENSE_TAPS + k, 0, 0);
          end
          if (g < 3) begin
            check_tap("NEXT east", g, 3, 5 * DENSE_TAPS + k, (k == u_channel.east_lag) ? -3 : 0, 1);
          end else begin
            check_tap("disabled east neighbour", g, 3, 5 * DENSE_TAPS + k, 0, 0);
          end
        end
      end
      set_step(5);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // configuration copy: back-to-back writes in every fabric cycle of a pending copy

  task automatic test_copy();
    logic [383:0] samples;
    logic [31:0] value [2];
    logic [31:0] written [$];
    logic [31:0] status;
    logic [31:0] data;
    int first_cycle;
    int entries;
    int newest;
    int index;
    int id;
    int position;
    int observed [$];
    int selection;
    bit error;
    bit completed;

    // each wire carries its own number in UI 0 and its complement in UI 1
    samples = '0;
    for (int g = 0; g < 4; g++) begin
      for (int w = 0; w < 4; w++) begin
        samples[96 * g + w * 6 +: 6] = 6'(4 * g + w);
        samples[96 * g + (4 + w) * 6 +: 6] = 6'(-(4 * g + w) - 1);
        samples[96 * g + (8 + w) * 6 +: 6] = 6'(5);
        samples[96 * g + (12 + w) * 6 +: 6] = 6'(-5);
      end
    end
    set_channel(13, 0, 0);
    u_channel.override_samples = samples;
    u_channel.override_on = 1;
    start_up();

    // trigger mode, running round the buffer
    write_control(0, 0, 0, 1, 0, 0, 0, 0);
    write_control(0, 0, 1, 1, 0, 0, 0, 0);
    written.push_back(shadow[ADDR_CONTROL]);
    wait_copy_done();
    first_cycle = cycle;

    // Both values change the training bit and both capture select fields, so a torn copy shows a pair never written.
    value[0] = control_value(0, 0, 1, 1, 0, 1, 2, 0);
    value[1] = control_value(1, 0, 1, 1, 0, 2, 1, 0);
    write_control(0, 0, 1, 1, 0, 1, 2, 0);
    written.push_back(value[0]);
    read_register(ADDR_STATUS, status);
    if (!status[1]) begin
      fail("STATUS.copy_pending clear just after a write to CONTROL");
    end
    for (int gap = 0; gap < 14; gap++) begin
      if (gap == 0) begin
        u_ahb.clear_list();
        u_ahb.add(1, ADDR_CONTROL, value[1]);
        u_ahb.add(1, ADDR_CONTROL, value[0]);
        u_ahb.add(1, ADDR_CONTROL, value[1]);
        u_ahb.run_list(completed);
        for (int i = 0; i < 3; i++) begin
          if (u_ahb.list_error[i] || !completed) begin
            fail("back-to-back write to CONTROL ended with ERROR");
          end
          if (i > 0 && u_ahb.list_waits[i] == 0) begin
            fail("a back-to-back write to CONTROL while a copy is pending completed without wait states");
          end
          written.push_back(value[(i + 1) % 2]);
        end
        shadow[ADDR_CONTROL] = value[1] & CONTROL_MASK;
        continue;
      end
      write_control(0, 0, 1, 1, 0, 1, 2, 0);
      written.push_back(value[0]);
      fabric_cycles(gap - 1);
      #(real'(random_range(0, 900)) / 1000.0);
      u_ahb.write(ADDR_CONTROL, value[1], error);
      if (error) begin
        fail("second write of a pair ended with ERROR");
      end
      shadow[ADDR_CONTROL] = value[1] & CONTROL_MASK;
      written.push_back(value[1]);
    end
    write_control(0, 0, 1, 1, 0, 3, 3, 0);
    written.push_back(shadow[ADDR_CONTROL]);
    wait_copy_done();
    link_cycles(20);
    write_control(0, 0, 1, 1, 1, 3, 3, 8);
    wait_copy_done();
    entries = cycle - first_cycle;
    wait_capture_done();

    // walk back from the newest entry to the first write, over entries written since arming only
    read_link_status(status);
    newest = (int'(status[16:8]) + 511) % 512;
    if (entries > 500) begin
      entries = 500;
    end
    for (int i = entries - 1; i >= 0; i--) begin
      index = (newest - i + 512) % 512;
      write_register(ADDR_CAPTURE_ADDR, 32'(2 * index));
      read_register(ADDR_CAPTURE_DATA, data);
      id = int'(data[5:0]);
      if (id > 15 || data[20:15] != 6'(-id - 1)) begin
        fail($sformatf("capture entry %0d holds samples 0x%02h 0x%02h of no wire", index, data[5:0], data[20:15]));
        continue;
      end
      observed.push_back(id);
    end
    shadow[ADDR_CAPTURE_ADDR] = 32'(2 * newest + 1);

    // The group select acts at the top and the wire select in the partitions, one port register later, so each field is
    // followed on its own: every value seen is a whole written value, in written order, ending at the last.
    for (int field = 0; field < 2; field++) begin
      position = 0;
      foreach (observed[i]) begin
        while (position < written.size()) begin
          selection = (field == 0) ? int'(written[position][9:8]) : int'(written[position][11:10]);
          if (selection == ((field == 0) ? observed[i] / 4 : observed[i] % 4)) begin
            break;
          end
          position++;
        end
        if (position == written.size()) begin
          fail($sformatf("capture %s select %0d seen in entry %0d is no written value in order", (field == 0) ? "group" : "wire",
                         (field == 0) ? observed[i] / 4 : observed[i] % 4, i));
          break;
        end
      end
    end
    if (observed.size() == 0 || observed[$] != 15) begin
      fail("the link copy did not end at the last written capture selection");
    end
    $display("NOTE %0d writes to CONTROL, %0d capture entries followed", written.size(), observed.size());

    // final link copy: training off, so ready is high every cycle
    expect_ready_every_cycle("after the last copy turned training off");
    check_all_registers();
  endtask

  // ---------------------------------------------------------------------------------------------
  // resets

  // training off in the file: ready must be high in every one of 30 cycles
  task automatic expect_ready_every_cycle(input string what);
    int count;
    link_cycles(10);
    count_ready(30, count);
    if (count != 30) begin
      fail($sformatf("%s: adapter_tx_ready high in %0d of 30 cycles", what, count));
    end
  endtask

  task automatic expect_ready_never(input string what);
    int count;
    link_cycles(10);
    count_ready(30, count);
    if (count != 0) begin
      fail($sformatf("%s: adapter_tx_ready high in %0d of 30 cycles with training on", what, count));
    end
  endtask

  // An ERROR to a pending link-backed read must end at most 8 fabric periods after link_rst_n falls: link_ready falls at the
  // second fabric edge, the ERROR starts within 4 cycles of that, and its two response cycles follow.
  task automatic read_across_link_reset(input logic [11:0] address, input logic [31:0] expected, input bit any_value,
                                        input real offset_ns, input bit stop_clock);
    logic [31:0] data;
    bit error;
    realtime asserted;
    asserted = 0;
    fork
      begin
        u_ahb.read(address, data, error);
      end
      begin
        @(posedge fabric_clk);
        #(offset_ns);
        link_rst_n = 0;
        u_rx.valid_allowed = 0;
        asserted = $realtime;
        if (stop_clock) begin
          link_clock_running = 0;
        end
      end
    join
    if (u_ahb.last_end() > asserted) begin
      if (error) begin
        if (u_ahb.last_end() - asserted > 8.0 * fabric_period_ns) begin
          fail($sformatf("ERROR to a read of 0x%03h came %0.2f ns after link reset, more than 8 fabric cycles", address,
                         u_ahb.last_end() - asserted));
        end
      end else if (!any_value && data !== expected) begin
        fail($sformatf("read of 0x%03h in flight at link reset returned 0x%08h with OKAY, expected 0x%08h or ERROR", address, data,
                       expected));
      end
    end else if (error || (!any_value && data !== expected)) begin
      fail($sformatf("read of 0x%03h before link reset returned 0x%08h (ERROR %0d)", address, data, error));
    end
  endtask

  // the clock runs again, then the link reset ends after its minimum length
  task automatic release_link_reset();
    fabric_cycles(4);
    link_clock_running = 1;
    link_cycles(16);
    #(link_period_ns * 0.3);
    link_rst_n = 1;
  endtask

  task automatic check_first_read_after_link_reset();
    logic [31:0] data;
    bit error;
    @(posedge link_rst_n);
    u_ahb.read(ADDR_LINK_STATUS, data, error, 1);
    if (!error) begin
      fail($sformatf("LINK_STATUS read in the first fabric cycle after link reset returned OKAY (0x%08h)", data));
    end
  endtask

  task automatic check_first_read_after_fabric_reset();
    logic [31:0] data;
    bit error;
    @(posedge fabric_rst_n);
    u_ahb.read(ADDR_ID, data, error, 1);
    if (error || data !== ID_VALUE) begin
      fail($sformatf("ID read in the first fabric cycle after fabric reset returned 0x%08h (ERROR %0d)", data, error));
    end
  endtask

  task automatic check_reset_values();
    logic [31:0] status;
    check_all_registers();
    wait_link_ready();
    read_link_status(status);
    if (status[7:0] !== 8'h00) begin
      fail($sformatf("LINK_STATUS 0x%08h after reset: trained, capture or locked bits set", status));
    end
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] status_before;
    bit error;
    int own;
    int other;
    int first;
    int second;

    // both resets at their minimum lengths from a random start, and an access in the first cycle after
    set_channel(13, 1, 0);
    shadow_reset();
    fork
      assert_resets(1, 1, 16, 16);
      check_first_read_after_fabric_reset();
    join
    check_reset_values();
    program_groups(5, 0, 3, 37, 301, 6);
    train();
    link_cycles(200);

    // link reset alone in mid-traffic
    fork
      assert_resets(1, 0, 16, 0);
      begin
        @(negedge link_rst_n);
        fabric_cycles(5);
        read_register(ADDR_STATUS, status);
        if (status[0]) begin
          fail("STATUS.link_ready still set 5 fabric cycles into a link reset");
        end
        check_first_read_after_link_reset();
      end
    join
    u_rx.checking = 0;
    wait_link_ready();
    read_link_status(status);
    if (status[0]) begin
      fail("LINK_STATUS.trained still set after a link reset");
    end
    expect_ready_every_cycle("after link reset");
    link_cycles(100);

    // training again: the copies from the file must hold the programmed echo delay
    train();
    link_cycles(200);
    read_coefficient(2, 1, DENSE_TAPS * 1, own);
    read_coefficient(2, 1, DENSE_TAPS * 2, other);
    if (coefficient_of(own) - coefficient_of(other) < 1 || coefficient_of(own) - coefficient_of(other) > 3) begin
      fail($sformatf("after link reset the first echo tap is %0d against %0d on another wire; the echo delay was not copied",
                     coefficient_of(own), coefficient_of(other)));
    end

    // fabric reset alone in mid-traffic, during a link-backed read, with the taps frozen in the file
    for (int g = 0; g < 4; g++) begin
      write_register(cfg0_address(g), shadow[cfg0_address(g)] | 32'hF0);
    end
    link_cycles(40);
    u_rx.valid_required = 1;
    fork
      u_ahb.read(ADDR_LINK_STATUS, data, error);
      begin
        fabric_cycles(3);
        assert_resets(0, 1, 0, 16);
      end
      check_first_read_after_fabric_reset();
    join
    u_rx.checking = 0;
    check_all_registers();
    wait_link_ready();
    expect_ready_every_cycle("after fabric reset");
    read_coefficient(2, 1, DENSE_TAPS * 1, first);
    link_cycles(50);
    read_coefficient(2, 1, DENSE_TAPS * 1, second);
    if (first == second) begin
      fail("after fabric reset the taps stay frozen, so the reset file was not copied to the link");
    end
    program_groups(5, 0, 3, 37, 301, 6);
    link_cycles(200);
    settle_taps();
    u_rx.restart_alignment();
    u_rx.checking = 1;
    link_cycles(200);
    u_rx.valid_required = 0;

    // both resets together in mid-traffic
    fork
      assert_resets(1, 1, 16, 16);
      check_first_read_after_fabric_reset();
    join
    u_rx.checking = 0;
    check_reset_values();
    program_groups(5, 0, 3, 37, 301, 6);
    train();
    link_cycles(100);
    u_rx.checking = 0;

    // link reset edge in each cycle of a configuration copy
    for (int k = 0; k < 10; k++) begin
      fork
        write_control(k % 2, 0, 0, 0, 0, k % 4, (k + 1) % 4, 0);
        begin
          @(posedge fabric_clk);
          link_cycles(k);
          assert_resets(1, 0, 16, 0);
        end
      join
      wait_link_ready();
      if (k % 2) begin
        expect_ready_never($sformatf("link reset %0d cycles into a copy", k));
      end else begin
        expect_ready_every_cycle($sformatf("link reset %0d cycles into a copy", k));
      end
    end
    write_control(0);
    wait_link_ready();

    // link reset edge in each cycle of a link-backed read
    for (int k = 0; k < 20; k++) begin
      read_link_status(status_before);
      read_across_link_reset(ADDR_LINK_STATUS, status_before, 0, 0.05 + 0.6 * real'(k), 0);
      release_link_reset();
      wait_link_ready();
    end

    // fabric reset edge in each cycle of a copy
    for (int k = 0; k < 8; k++) begin
      fork
        u_ahb.write(ADDR_CONTROL, control_value(1, 0, 0, 0, 0, 2, 2, 0), error);
        begin
          @(posedge fabric_clk);
          fabric_cycles(k);
          assert_resets(0, 1, 0, 16);
        end
        check_first_read_after_fabric_reset();
      join
      wait_link_ready();
      expect_ready_every_cycle($sformatf("fabric reset %0d cycles into a copy", k));
    end
    check_all_registers();
  endtask

  // ---------------------------------------------------------------------------------------------
  // link reset with the link clock stopped

  task automatic test_linkstop();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] status_before;
    logic [11:0] linked [3] = '{ADDR_LINK_STATUS, ADDR_COEF_VALUE, ADDR_CAPTURE_DATA};
    bit error;
    int first;
    int second;

    set_channel(13, 1, 0);
    start_up();
    program_groups(5, 0, 3, 37, 301, 6);
    train();
    link_cycles(100);

    // a coefficient read waiting when the link stops
    write_register(ADDR_COEF_INDEX, {22'b0, 2'd1, 2'd0, 6'd0});
    u_rx.checking = 0;
    read_across_link_reset(ADDR_COEF_VALUE, 32'h0, 1, 1.0, 1);

    // link stopped and in reset: link-backed reads end with ERROR, copied writes reach the file
    for (int i = 0; i < 3; i++) begin
      u_ahb.read(linked[i], data, error);
      if (!error || u_ahb.last_waits() > 4) begin
        fail($sformatf("read of 0x%03h with the link in reset: ERROR %0d after %0d waits", linked[i], error, u_ahb.last_waits()));
      end
    end
    read_register(ADDR_STATUS, status);
    if (status[0]) begin
      fail("STATUS.link_ready set with the link in reset and its clock stopped");
    end
    write_control(1);
    for (int g = 0; g < 4; g++) begin
      write_register(cfg0_address(g), shadow[cfg0_address(g)] | 32'hF0);
    end
    check_all_registers();
    fabric_cycles(100);

    // clock back, reset released: the whole file is copied
    release_link_reset();
    wait_link_ready();
    u_tx.ready_forbidden = 1;
    expect_ready_never("after a stopped link reset with training on in the file");
    read_coefficient(1, 0, 0, first);
    link_cycles(100);
    read_coefficient(1, 0, 0, second);
    if (first != second) begin
      fail($sformatf("taps frozen in the file still move after the link reset (%0d, then %0d)", first, second));
    end
    u_tx.ready_forbidden = 0;

    // the link is back in service
    for (int g = 0; g < 4; g++) begin
      write_register(cfg0_address(g), shadow[cfg0_address(g)] & ~32'hF0);
    end
    write_control(0);
    train();
    link_cycles(100);

    // link reset edge swept over a pending read, with the clock running and stopped
    u_rx.checking = 0;
    for (int k = 0; k < 16; k++) begin
      read_link_status(status_before);
      read_across_link_reset(ADDR_LINK_STATUS, status_before, 0, 0.05 + 0.37 * real'(k), k % 4 == 3);
      release_link_reset();
      wait_link_ready();
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // far end silent, then late: no lock on our own echo, and a broken stream unlocks its group

  // locked bits that stayed set in every LINK_STATUS read over about most_cycles link cycles
  task automatic watch_locked(input int most_cycles, output logic [3:0] stayed);
    logic [31:0] status;
    int start;
    int reads;
    start = cycle;
    stayed = 4'hF;
    reads = 0;
    while (cycle - start < most_cycles) begin
      read_link_status(status);
      stayed &= status[7:4];
      reads++;
    end
    if (reads < 3) begin
      fail($sformatf("only %0d LINK_STATUS reads in %0d link cycles", reads, most_cycles));
    end
  endtask

  // A flipped bit 0 of a group word breaks the recurrence in its own cycle and, as b[n-18] and b[n-23], in the next one
  // (bits 6 and 11). Flips in two adjacent cycles therefore give three error cycles, and two flips ten cycles apart four.
  // A training start restarts every source from all ones, and group g holds the sequence's first word until 8g cycles
  // after group 0 starts to advance. Restarted sources that simply resumed would still keep group g 8g cycles behind
  // group 0, which the transmit scoreboard checks, so the held first words are looked for here.
  task automatic check_training_restart(input int order);
    logic [22:0] ones;
    logic [11:0] first;
    logic [11:0] word;
    int run [4];
    int longest [4];

    ones = '1;
    first = prbs_word(order, ones);
    run = '{0, 0, 0, 0};
    longest = '{0, 0, 0, 0};
    repeat (300) begin
      @(posedge link_clk);
      #(link_period_ns * 0.25);
      for (int g = 0; g < 4; g++) begin
        run[g] = (decode_group(afe_tx_symbol[32 * g +: 32], word) && word == first) ? run[g] + 1 : 0;
        longest[g] = (run[g] > longest[g]) ? run[g] : longest[g];
      end
    end
    for (int g = 1; g < 4; g++) begin
      if (longest[g] < 8 * g) begin
        fail($sformatf("training restart: group %0d sent the first PRBS%0d word 0x%03h for at most %0d cycles in a row, expected %0d",
                       g, order, first, longest[g], 8 * g));
      end
    end
  endtask

  task automatic check_unlock();
    logic [3:0] stayed;
    logic [31:0] status;
    int start;

    // three error cycles in a window of 64: every group stays locked
    link_cycles(100);
    u_channel.flip_cycles[2] = 2;
    watch_locked(120, stayed);
    if (stayed != 4'hF) begin
      fail($sformatf("three error cycles of group 2 unlocked groups 0b%04b", ~stayed));
    end

    // four error cycles: group 2 alone unlocks, and locks again once 64 cycles in a row are clean
    u_channel.flip_cycles[2] = 1;
    link_cycles(10);
    u_channel.flip_cycles[2] = 1;
    watch_locked(60, stayed);
    if (stayed != 4'b1011) begin
      fail($sformatf("after four error cycles of group 2 the groups that stayed locked are 0b%04b, expected 0b1011", stayed));
    end
    start = cycle;
    forever begin
      read_link_status(status);
      if (status[7:4] == 4'hF) begin
        break;
      end
      if (cycle - start > 200) begin
        fail($sformatf("group 2 not locked again %0d cycles after its errors ended (locked 0b%04b)", cycle - start, status[7:4]));
        break;
      end
    end

    // a broken stream on group 3 while training ends: the trained flag stays clear
    u_channel.flip_cycles[3] = 1 << 30;
    link_cycles(40);
    read_link_status(status);
    if (status[7:4] != 4'b0111) begin
      fail($sformatf("groups locked 0b%04b with group 3's stream broken, expected 0b0111", status[7:4]));
    end
    u_tx.check_prbs = 0;
    u_tx.ready_forbidden = 0;
    write_control(0);
    wait_copy_done();
    link_cycles(10);
    read_link_status(status);
    if (status[0]) begin
      fail($sformatf("LINK_STATUS.trained set although group 3 was not locked when training ended (0x%08h)", status));
    end
    link_cycles(100);
    u_channel.flip_cycles[3] = 0;
    fork
      check_training_restart(15);
    join_none
    start_training();
    wait_locked(1000);
  endtask

  task automatic test_silent();
    logic [31:0] status;
    set_channel(13, 1, 0);
    u_channel.echo_taps = '{4, -1, 0, 0};
    u_channel.reflection_amplitude = '{0, 0};
    u_channel.far_mode = 0;
    start_up();
    program_groups(5, 0, 0, 40, 80, 6);
    start_training();
    repeat (15) begin
      link_cycles(40);
      read_link_status(status);
      if (status[7:4] != 4'h0) begin
        fail($sformatf("groups 0b%04b locked with the far end silent", status[7:4]));
      end
    end
    u_channel.start_far_training(cycle + 2);
    wait_locked(2000);
    settle_taps();
    check_unlock();
    finish_training();
    link_cycles(300);
  endtask

  // ---------------------------------------------------------------------------------------------
  // AHB target and capture buffer

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size, input string what);
    bit completed;
    u_ahb.clear_list();
    u_ahb.add(write, address, random32(), size);
    u_ahb.run_list(completed);
    if (!u_ahb.list_error[0] || !completed) begin
      fail($sformatf("%s at 0x%03h size %0d: no ERROR response", what, address, size));
    end
  endtask

  task automatic test_ahb();
    logic [11:0] unmapped [15] = '{12'h020, 12'h024, 12'h03C, 12'h04C, 12'h05C, 12'h06C, 12'h07C, 12'h080, 12'h0FC, 12'h100,
                                   12'h800, 12'hFFC, 12'h002, 12'h005, 12'h041};
    logic [11:0] writable [$];
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] pattern;
    logic [2:0] sizes [4] = '{3'b000, 3'b001, 3'b011, 3'b100};
    bit completed;
    bit error;
    int first_cycle;
    int next_entry;
    int newest_cycle;

    set_channel(13, 1, 0);
    start_up();

    // reset values
    check_all_registers();
    read_register(ADDR_STATUS, status);
    expect_equal("STATUS after reset", status, 32'h1);

    // unmapped addresses and other sizes: two-cycle ERROR, nothing changes
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i], HSIZE_WORD, "read of an unmapped address");
      expect_error(1, unmapped[i], HSIZE_WORD, "write to an unmapped address");
    end
    foreach (sizes[i]) begin
      expect_error(1, ADDR_CONTROL, sizes[i], "write of another size");
      expect_error(0, ADDR_ID, sizes[i], "read of another size");
      expect_error(1, cfg1_address(2), sizes[i], "write of another size");
    end
    check_all_registers();

    // every writable register: ones, zeros and a random pattern, read back through the mask
    foreach (shadow[address]) begin
      writable.push_back(12'(address));
    end
    foreach (writable[i]) begin
      write_register(writable[i], 32'hFFFF_FFFF);
      check_register(writable[i]);
      write_register(writable[i], 32'h0);
      check_register(writable[i]);
      pattern = random32();
      write_register(writable[i], pattern);
      check_register(writable[i]);
    end

    // read-only registers ignore writes
    u_ahb.write(ADDR_ID, 32'h0, error);
    u_ahb.write(ADDR_STATUS, 32'hFFFF_FFFF, error);
    read_register(ADDR_ID, data);
    expect_equal("ID after a write", data, ID_VALUE);
    check_all_registers();

    // IDLE, BUSY and unselected transfers: zero-wait OKAY, nothing written
    u_ahb.clear_list();
    u_ahb.add(1, ADDR_CONTROL, ~shadow[ADDR_CONTROL], HSIZE_WORD, HTRANS_IDLE);
    u_ahb.add(1, ADDR_COEF_INDEX, ~shadow[ADDR_COEF_INDEX], HSIZE_WORD, HTRANS_BUSY);
    u_ahb.add(1, ADDR_CAPTURE_ADDR, ~shadow[ADDR_CAPTURE_ADDR], HSIZE_WORD, HTRANS_NONSEQ, 0);
    u_ahb.add(0, ADDR_LINK_STATUS, 0, HSIZE_WORD, HTRANS_NONSEQ, 0);
    u_ahb.run_list(completed);
    check_all_registers();

    // an address phase while another target holds the bus is not taken
    u_ahb.withdrawn_write(ADDR_COEF_INDEX, ~shadow[ADDR_COEF_INDEX], 3);
    check_register(ADDR_COEF_INDEX);

    // back-to-back transfers, with an ERROR in the middle
    u_ahb.clear_list();
    u_ahb.add(1, ADDR_COEF_INDEX, 32'h0000_02A5);
    u_ahb.add(0, ADDR_COEF_INDEX, 0);
    u_ahb.add(1, ADDR_CAPTURE_ADDR, 32'h0000_0155);
    u_ahb.add(0, ADDR_ID, 0);
    u_ahb.add(0, 12'h030, 0);
    u_ahb.add(0, ADDR_CAPTURE_ADDR, 0);
    u_ahb.add(1, cfg2_address(1), 32'h0000_0003);
    u_ahb.add(0, cfg2_address(1), 0);
    u_ahb.add(0, ADDR_STATUS, 0);
    u_ahb.add(1, cfg2_address(1), 32'h0000_0006);
    u_ahb.add(0, cfg2_address(1), 0);
    u_ahb.run_list(completed);
    expect_equal("back-to-back COEF_INDEX", u_ahb.list_rdata[1], 32'h0000_02A5);
    expect_equal("back-to-back ID", u_ahb.list_rdata[3], ID_VALUE);
    expect_equal("back-to-back CAPTURE_ADDR after an ERROR", u_ahb.list_rdata[5], 32'h0000_0155);
    expect_equal("back-to-back GROUP1_CFG2", u_ahb.list_rdata[7], 32'h0000_0003);
    expect_equal("back-to-back GROUP1_CFG2 again", u_ahb.list_rdata[10], 32'h0000_0006);
    if (!u_ahb.list_error[4] || u_ahb.list_error[5] || !completed) begin
      fail("back-to-back list: ERROR not where expected");
    end
    if (u_ahb.list_waits[9] == 0) begin
      fail("back-to-back write to a copied register while a copy is pending completed without wait states");
    end
    shadow[ADDR_COEF_INDEX] = 32'h0000_02A5;
    shadow[ADDR_CAPTURE_ADDR] = 32'h0000_0155;
    shadow[cfg2_address(1)] = 32'h6;

    // coefficient readback: an index beyond the last tap reads zero
    program_groups(5, 0, 3, 37, 301, 6);
    link_cycles(200);
    for (int tap = TAPS_PER_WIRE; tap < 64; tap += 7) begin
      read_coefficient(1, 2, tap, data);
      if (data != 0) begin
        fail($sformatf("tap index %0d beyond the last tap reads %0d", tap, int'(data)));
      end
    end

    // capture in count mode: ERROR while running, then 512 consecutive cycles of the selected wire
    write_control(0, 0, 0, 0, 0, 2, 1, 0);
    write_control(0, 0, 1, 0, 0, 2, 1, 0);
    read_link_status(status);
    if (!status[2]) begin
      fail($sformatf("LINK_STATUS.capture_running clear just after arming (0x%08h)", status));
    end
    u_ahb.read(ADDR_CAPTURE_DATA, data, error);
    if (!error) begin
      fail("CAPTURE_DATA read while the capture runs returned OKAY");
    end
    check_register(ADDR_CAPTURE_ADDR);
    wait_capture_done();
    read_link_status(status);
    if (status[16:8] != 0) begin
      fail($sformatf("next capture entry %0d after a count-mode capture, expected 0", status[16:8]));
    end
    read_capture(0, 16);
    first_cycle = find_capture_cycle(0, 16, 2, 1);
    if (first_cycle < 0) begin
      fail("count-mode capture entries 0 to 15 match no consecutive samples of group 2 wire 1");
    end
    read_capture(508, 4);
    if (find_capture_cycle(508, 4, 2, 1) != first_cycle + 508) begin
      fail("count-mode capture entries 508 to 511 are not 508 cycles after entry 0");
    end
    read_register(ADDR_CAPTURE_ADDR, data);
    expect_equal("CAPTURE_ADDR after the last entry", data, 32'h0);

    // trigger mode: the buffer runs round until the trigger, then 40 entries more
    write_control(0, 0, 0, 1, 0, 0, 3, 40);
    write_control(0, 0, 1, 1, 0, 0, 3, 40);
    link_cycles(700);
    read_link_status(status);
    if (!status[2] || status[1]) begin
      fail($sformatf("trigger-mode capture not running before its trigger (LINK_STATUS 0x%08h)", status));
    end
    write_control(0, 0, 1, 1, 1, 0, 3, 40);
    wait_capture_done();
    read_link_status(status);
    next_entry = int'(status[16:8]);
    read_capture((next_entry + 504) % 512, 8);
    newest_cycle = find_capture_cycle((next_entry + 504) % 512, 8, 0, 3) + 7;
    read_capture(next_entry, 8);
    if (newest_cycle < 7 || find_capture_cycle(next_entry, 8, 0, 3) != newest_cycle - 511) begin
      fail($sformatf("trigger-mode buffer around entry %0d does not hold the last 512 cycles in order", next_entry));
    end

    // arming again while capturing restarts at entry 0
    write_control(0, 0, 0, 0, 0, 1, 1, 0);
    write_control(0, 0, 1, 0, 0, 1, 1, 0);
    link_cycles(300);
    write_control(0, 0, 0, 0, 0, 1, 1, 0);
    write_control(0, 0, 1, 0, 0, 1, 1, 0);
    read_link_status(status);
    if (!status[2] || status[16:8] > 120) begin
      fail($sformatf("capture not restarted by arming again (LINK_STATUS 0x%08h)", status));
    end
    wait_capture_done();
    write_register(ADDR_CAPTURE_ADDR, 32'h3FF);
    read_register(ADDR_CAPTURE_DATA, data);
    read_register(ADDR_CAPTURE_ADDR, data);
    expect_equal("CAPTURE_ADDR wraps at 1024", data, 32'h0);
    shadow[ADDR_CAPTURE_ADDR] = 0;
    check_all_registers();
  endtask


  // ---------------------------------------------------------------------------------------------
  // LMS loop latency from the capture buffer

  // Wire 0 of group 0 adapts alone on constant samples while group 0 sends 000 and 111 by turns, so its taps swing in a limit
  // cycle, either with all four UIs together or with UIs 0 and 2 against 1 and 3. A sign-sign loop that first acts on the
  // samples L cycles after an error flips the sign of that mode's error sum every 2L - 1 cycles, whatever its offset, and
  // cycles in which the sum is zero only sit inside a half period. The specification's pipeline makes L = 8 (error sign
  // register at t + 6, coefficient register at t + 8), so the error sign to coefficient latency is L - 6.
  task automatic test_latency();
    logic [383:0] samples;
    logic [63:0] entry;
    int uniform [96];
    int alternating [96];
    int mode [96];
    int uniform_activity;
    int alternating_activity;
    int onsets [$];
    int last_sign;
    int sign;
    int half_period;
    int loop;
    int started;

    started = cycle;
    set_channel(13, 0, 0);
    samples = '0;
    for (int u = 0; u < 4; u++) begin
      samples[(4 * u) * 6 +: 6] = 6'(31);
      for (int w = 1; w < 4; w++) begin
        samples[(4 * u + w) * 6 +: 6] = 6'(-31);
      end
    end
    u_channel.override_samples = samples;
    u_channel.override_on = 1;
    u_tx.constant_words = 1;
    u_tx.constant_word = {24'h000, 12'h924, 12'hE38};
    start_up();
    for (int g = 0; g < 4; g++) begin
      write_register(cfg0_address(g), cfg0_value(9, (g == 0) ? 4'b1110 : 4'b1111, 13, cfg0_reset(g) >> 16, 0, amplitude));
      write_register(cfg2_address(g), 0);
    end
    link_cycles(300);
    capture_wire(0, 0);
    read_capture(0, 96);

    for (int i = 0; i < 96; i++) begin
      if (entry_samples(capture_entry[i]) != {4{6'(31)}}) begin
        fail($sformatf("capture entry %0d holds samples 0x%06h, driven 31 in every UI", i, entry_samples(capture_entry[i])));
      end
    end

    // error sums of both modes
    uniform_activity = 0;
    alternating_activity = 0;
    for (int i = 0; i < 96; i++) begin
      entry = capture_entry[i];
      uniform[i] = 0;
      alternating[i] = 0;
      for (int u = 0; u < 4; u++) begin
        uniform[i] += entry[15 * u + 14] ? -1 : 1;
        alternating[i] += (entry[15 * u + 14] ? -1 : 1) * ((u % 2) ? -1 : 1);
      end
      uniform_activity += (uniform[i] < 0) ? -uniform[i] : uniform[i];
      alternating_activity += (alternating[i] < 0) ? -alternating[i] : alternating[i];
    end
    for (int i = 0; i < 96; i++) begin
      mode[i] = (alternating_activity > uniform_activity) ? alternating[i] : uniform[i];
    end

    // onsets of the runs of one sign, zeros skipped
    last_sign = 0;
    for (int i = 0; i < 96; i++) begin
      sign = (mode[i] > 0) ? 1 : (mode[i] < 0) ? -1 : 0;
      if (sign != 0 && sign != last_sign) begin
        if (last_sign != 0) begin
          onsets.push_back(i);
        end
        last_sign = sign;
      end
    end
    if (onsets.size() < 4) begin
      fail($sformatf("LMS loop not measurable: %0d sign changes of the error sum in 96 cycles", onsets.size()));
      return;
    end
    half_period = onsets[1] - onsets[0];
    for (int i = 2; i < onsets.size(); i++) begin
      if (onsets[i] - onsets[i - 1] != half_period) begin
        fail($sformatf("error sum flips after %0d and %0d cycles: the LMS loop has no single latency", half_period,
                       onsets[i] - onsets[i - 1]));
        return;
      end
    end
    loop = (half_period + 1) / 2;
    $display("FIGURE lms_loop_cycles %0d", loop);
    $display("NOTE error sum of the %s mode flips every %0d cycles (%0d flips); error sign register to coefficient %0d cycles",
             (alternating_activity > uniform_activity) ? "alternating" : "uniform", half_period, onsets.size(), loop - 6);
    if (half_period % 2 == 0 || loop != 8) begin
      fail($sformatf("errors of the samples in cycle t first act on the samples of cycle t+%0d (half period %0d), expected t+8",
                     loop, half_period));
    end
    if (loop - 6 > 6) begin
      fail($sformatf("error sign to updated coefficient takes %0d cycles, more than 6", loop - 6));
    end
    check_lms_arithmetic(started);
  endtask

  // ---------------------------------------------------------------------------------------------
  // LMS arithmetic of group 1 at a known sign sum

  // Group 1 is driven at -32 on every wire with its reference level at 0, so every error sign is negative. In the first
  // phase every UI carries one codeword, so the four sign products of a tap agree and it moves by 4 each cycle at step 0.
  // The neighbour taps are cleared and the window taps have never run, so these start at 0 and stay under 1024 in size,
  // with coefficients of 0 or -1. The own-group taps start where the cycles before the freeze left them, and the captured
  // error signs show that the residuals stay negative all the same. In the second phase UIs 2 and 3 carry the complement,
  // so any four consecutive UIs of an aggressor hold two symbols of each sign. Every sign sum is then zero and only the
  // leak may move a tap.
  localparam logic [2:0] LMS_CODEWORD [4] = '{3'b000, 3'b010, 3'b111, 3'b000};

  function automatic logic [47:0] lms_word(input bit balanced);
    logic [47:0] word;
    logic [2:0] later;
    for (int g = 0; g < 4; g++) begin
      later = balanced ? ~LMS_CODEWORD[g] : LMS_CODEWORD[g];
      word[12 * g +: 12] = {later, later, LMS_CODEWORD[g], LMS_CODEWORD[g]};
    end
    return word;
  endfunction

  // change in size of a tap over a number of cycles; a leak may only shrink it
  task automatic leak_over(input int wire_number, input int tap, input int cycles, output int shrink);
    int first;
    int last;
    read_coefficient(1, wire_number, tap, first);
    link_cycles(cycles);
    read_coefficient(1, wire_number, tap, last);
    shrink = ((first < 0) ? -first : first) - ((last < 0) ? -last : last);
    if ((first < 0) != (last < 0) || (last != first && shrink <= 0)) begin
      fail($sformatf("group 1 wire %0d tap %0d went from %0d to %0d with a zero sign sum", wire_number, tap, first, last));
    end
  endtask

  task automatic check_lms_arithmetic(input int started);
    logic [383:0] samples;
    int value;
    int size;
    int shrink;
    int allowed;
    int wire_number;
    int tap;
    int west_last;

    // neighbour taps cleared, then the first phase
    freeze_all(4'hF);
    samples = u_channel.override_samples;
    samples[96 +: 96] = {16{6'b100000}};
    u_channel.override_samples = samples;
    u_tx.constant_word = lms_word(0);
    write_register(cfg0_address(1), cfg0_value(0, 0, 13, 0, 0, 0));
    wait_copy_done();
    link_cycles(20);
    write_register(cfg0_address(1), cfg0_value(0, 0, 13, 3, 3, 0));
    wait_copy_done();
    link_cycles(150);

    // second phase: the taps that started at 0 have moved, and the captured residuals are rebuilt from the taps
    u_tx.constant_word = lms_word(1);
    link_cycles(40);
    for (int w = 0; w < 4; w++) begin
      for (int k = 0; k < TAPS_PER_WIRE; k++) begin
        read_coefficient(1, w, k, tap_first[1][w][k]);
        size = (tap_first[1][w][k] < 0) ? -tap_first[1][w][k] : tap_first[1][w][k];
        if (k >= 4 * DENSE_TAPS && (size < 200 || size > 1023)) begin
          fail($sformatf("group 1 wire %0d tap %0d holds %0d after the first phase, expected 200 to 1023 in size", w, k,
                         tap_first[1][w][k]));
        end
      end
    end
    for (int w = 0; w < 4; w++) begin
      check_capture_exact(1, w, 3, 3, 20, 20, 0, 4, cycle - 64);
      for (int i = 0; i < 4; i++) begin
        for (int u = 0; u < 4; u++) begin
          if (!capture_entry[i][15 * u + 14]) begin
            fail($sformatf("group 1 wire %0d: captured residual %0d in UI %0d is not negative", w,
                           int'(signed'(capture_entry[i][15 * u + 6 +: 8])), u));
          end
        end
      end
    end

    // At a zero sign sum no step moves a tap. The west tap next to the window is read twice at each step.
    west_last = 4 * DENSE_TAPS + DENSE_TAPS - 1;
    for (int step = 1; step < 16; step++) begin
      write_register(cfg0_address(1), cfg0_value(step, 0, 13, 3, 3, 0));
      wait_copy_done();
      link_cycles(8);
      for (int look = 0; look < 3; look++) begin
        wire_number = (look == 1) ? (step + 1) % 4 : 0;
        tap = (look == 1) ? (7 * step) % TAPS_PER_WIRE : west_last;
        read_coefficient(1, wire_number, tap, value);
        if (value != tap_first[1][wire_number][tap]) begin
          fail($sformatf("step %0d: group 1 wire %0d tap %0d moved from %0d to %0d with a zero sign sum", step, wire_number,
                         tap, tap_first[1][wire_number][tap], value));
        end
      end
    end

    // Leak setting 1 acts every 256 cycles, so 2048 cycles take 8 or 9 steps of 1 at step 0.
    write_register(cfg0_address(1), cfg0_value(0, 0, 13, 3, 3, 0));
    write_register(cfg2_address(1), 1);
    wait_copy_done();
    leak_over(0, 0, 2048, shrink);
    $display("NOTE leak setting 1: a tap shrank by %0d in 2048 cycles", shrink);
    if (shrink < 7 || shrink > 9) begin
      fail($sformatf("leak setting 1 shrank a tap by %0d in 2048 cycles, expected 8 or 9", shrink));
    end

    // Every other setting acts at most once in 100 cycles, and off, 9 to 15 not at all this soon after reset.
    for (int setting = 0; setting < 16; setting++) begin
      if (setting == 1) begin
        continue;
      end
      write_register(cfg2_address(1), setting);
      wait_copy_done();
      allowed = (setting == 0 || cycle - started < (1 << (setting + 7)) - 200) ? 0 : 1;
      leak_over(0, 0, 100, shrink);
      if (shrink > allowed) begin
        fail($sformatf("leak setting %0d shrank a tap by %0d in 100 cycles, at most %0d expected", setting, shrink, allowed));
      end
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // random start with windows disabled and taps frozen

  task automatic test_randstart();
    logic [31:0] status;
    int value;
    int first;
    int second;

    set_channel(13, 1, 0);
    u_channel.reflection_delay = '{30, 60};
    u_channel.reflection_amplitude = '{2, -1};
    shadow_reset();
    link_rst_n = 0;
    u_rx.valid_allowed = 0;
    fork
      assert_resets(0, 1, 0, 16);
      begin
        link_cycles(24);
      end
    join
    read_register(ADDR_STATUS, status);
    if (status[0]) begin
      fail("STATUS.link_ready set while the link is in reset");
    end
    for (int g = 0; g < 4; g++) begin
      write_register(cfg0_address(g), cfg0_value(5, 4'hF, 13, cfg0_reset(g) >> 16, 0, amplitude));
      write_register(cfg1_address(g), cfg1_value(30, 60));
    end
    #(link_period_ns * 0.3);
    link_rst_n = 1;
    wait_link_ready();

    // Link reset must reach every window tap through its closed clock gate.
    for (int g = 0; g < 4; g++) begin
      for (int w = 0; w < 4; w++) begin
        for (int k = 0; k < 8; k++) begin
          read_coefficient(g, w, 6 * DENSE_TAPS + k, value);
          if (value != 0) begin
            fail($sformatf("window tap %0d of group %0d wire %0d holds %0d after link reset", k, g, w, value));
          end
        end
      end
    end
    read_coefficient(1, 0, 0, first);
    link_cycles(60);
    read_coefficient(1, 0, 0, second);
    if (first != second) begin
      fail($sformatf("a frozen tap moved from %0d to %0d", first, second));
    end

    program_groups(5, 0, 3, 30, 60, 6);
    train();
    link_cycles(300);
  endtask

  // ---------------------------------------------------------------------------------------------
  // every tap read back, and the captured residual rebuilt from the taps

  localparam int EXACT_ENTRIES = 32;

  // afe_tx_symbol by the cycle in which it is held, as the channel sees it
  logic [127:0] sent_symbols [HISTORY];

  always @(posedge link_clk) begin
    sent_symbols[cycle % HISTORY] = afe_tx_symbol;
  end

  int tap_first [4][4][TAPS_PER_WIRE];
  int tap_second [4][4][TAPS_PER_WIRE];

  task automatic read_all_taps(input bit second);
    int value;
    for (int g = 0; g < 4; g++) begin
      for (int w = 0; w < 4; w++) begin
        for (int tap = 0; tap < TAPS_PER_WIRE; tap++) begin
          read_coefficient(g, w, tap, value);
          if (second) begin
            tap_second[g][w][tap] = value;
          end else begin
            tap_first[g][w][tap] = value;
          end
        end
      end
    end
  endtask

  task automatic freeze_all(input int freeze);
    for (int g = 0; g < 4; g++) begin
      write_register(cfg0_address(g), (shadow[cfg0_address(g)] & ~32'hF0) | 32'(freeze << 4));
    end
    wait_copy_done();
  endtask

  // level of aggressor a of a group in UI n; the ends of the row are tied to the symbol 00
  function automatic int sent_level(input int group, input int aggressor, input int ui);
    int wire_index;
    logic [127:0] symbols;
    wire_index = (aggressor < 4) ? 4 * group + aggressor : (aggressor == 4) ? 4 * group - 1 : 4 * group + 4;
    if (wire_index < 0 || wire_index > 15) begin
      return 1;
    end
    symbols = sent_symbols[((ui / 4) % HISTORY + HISTORY) % HISTORY];
    return symbol_level(symbols[32 * (wire_index / 4) + 8 * (ui % 4) + 2 * (wire_index % 4) +: 2]);
  endfunction

  // residual of one UI from the driven sample, the sent symbols and the read-back taps
  function automatic int model_residual(input int group, input int wire_number, input int driven_cycle, input int u,
                                        input int neighbours, input int float_enable, input int delay0, input int delay1);
    int ui;
    int replica;
    int value;
    int delay [2];
    logic [383:0] samples;
    delay[0] = delay0;
    delay[1] = delay1;
    // samples driven in cycle c are in the port register in cycle c + 1
    ui = 4 * (driven_cycle + 1) + u - round_trip;
    replica = 0;
    for (int a = 0; a < 6; a++) begin
      if (a < 4 || ((neighbours >> (a - 4)) & 1) == 1) begin
        for (int k = 0; k < DENSE_TAPS; k++) begin
          replica += coefficient_of(tap_first[group][wire_number][a * DENSE_TAPS + k]) * sent_level(group, a, ui - k);
        end
      end
    end
    for (int f = 0; f < 2; f++) begin
      if (((float_enable >> f) & 1) == 1) begin
        for (int k = 0; k < 4; k++) begin
          replica += coefficient_of(tap_first[group][wire_number][6 * DENSE_TAPS + 4 * f + k])
                     * sent_level(group, wire_number, ui - delay[f] - k);
        end
      end
    end
    samples = driven_at(driven_cycle);
    value = int'(signed'(samples[96 * group + (4 * u + wire_number) * 6 +: 6])) - replica;
    if (value > 127) begin
      value = 127;
    end
    if (value < -128) begin
      value = -128;
    end
    return value;
  endfunction

  // count mode on one wire, keeping the die role
  task automatic capture_wire_as(input bit role, input int group, input int wire_number);
    write_control(0, role, 0, 0, 0, group, wire_number, 0);
    write_control(0, role, 1, 0, 0, group, wire_number, 0);
    wait_capture_done();
  endtask

  // Every field of every entry is rebuilt: the decision comes from the four rebuilt residuals of the group, so the error
  // sign does not rest on the far die's symbols. Where every cycle drives the same samples, the entries cannot be placed by
  // their samples, so the caller gives the driven cycle of the first entry (aligned_cycle), and every entry must then match it.
  task automatic check_capture_exact(input int group, input int wire_number, input int neighbours, input int float_enable,
                                     input int delay0, input int delay1, input int reference = -1,
                                     input int entries = EXACT_ENTRIES, input int aligned_cycle = -1);
    int first_cycle;
    int residual [4];
    int level;
    int got;
    int mismatches;
    logic [2:0] bits;
    logic [7:0] symbols;
    logic [63:0] entry;
    bit error_bit;

    if (reference < 0) begin
      reference = amplitude;
    end
    capture_wire_as(0, group, wire_number);
    read_capture(0, entries);
    first_cycle = aligned_cycle;
    if (aligned_cycle < 0) begin
      first_cycle = find_capture_cycle(0, entries, group, wire_number);
    end
    if (first_cycle < 0) begin
      fail($sformatf("captured samples match no %0d consecutive cycles of group %0d wire %0d", entries, group, wire_number));
      return;
    end
    mismatches = 0;
    for (int i = 0; i < entries; i++) begin
      entry = capture_entry[i];
      for (int u = 0; u < 4; u++) begin
        for (int v = 0; v < 4; v++) begin
          residual[v] = model_residual(group, v, first_cycle + ((aligned_cycle < 0) ? i : 0), u, neighbours, float_enable,
                                       delay0, delay1);
        end
        bits[0] = (residual[0] + residual[1] - residual[2] - residual[3]) < 0;
        bits[1] = (residual[0] - residual[1] + residual[2] - residual[3]) < 0;
        bits[2] = (residual[0] - residual[1] - residual[2] + residual[3]) < 0;
        symbols = enrz_symbols(bits);
        level = symbol_level(symbols[2 * wire_number +: 2]);
        error_bit = (residual[wire_number] - level * reference) < 0;
        got = int'(signed'(entry[15 * u + 6 +: 8]));
        if (got != residual[wire_number] || entry[15 * u + 14] != error_bit) begin
          mismatches++;
          if (mismatches <= 3) begin
            fail($sformatf("group %0d wire %0d capture entry %0d UI %0d: residual %0d error %0d, expected residual %0d error %0d",
                           group, wire_number, i, u, got, entry[15 * u + 14], residual[wire_number], error_bit));
          end
        end
      end
    end
    if (mismatches > 3) begin
      fail($sformatf("group %0d wire %0d: %0d of %0d captured UIs differ from the rebuilt residual", group, wire_number,
                     mismatches, 4 * entries));
    end
    $display("NOTE group %0d wire %0d: %0d of %0d captured UIs match the rebuilt residual and error sign", group, wire_number,
             4 * entries - mismatches, 4 * entries);
  endtask

  // Own-wire taps at one lag are known only up to a common value, because the levels of a codeword sum to zero, so they are
  // compared as differences. Dither and truncation allow 1 LSB on each tap.
  task automatic check_taps_against_channel(input int delay0, input int delay1);
    int expected [26];
    int own;
    int got;
    for (int g = 0; g < 4; g++) begin
      for (int w = 0; w < 4; w++) begin
        for (int tap = 0; tap < TAPS_PER_WIRE; tap++) begin
          expected[tap] = 0;
        end
        for (int k = 0; k < DENSE_TAPS; k++) begin
          expected[w * DENSE_TAPS + k] = u_channel.echo_taps[k];
        end
        expected[((w + 1) % 4) * DENSE_TAPS + 1] += u_channel.cross_tap;
        if (w == 0 && g > 0) begin
          expected[4 * DENSE_TAPS + u_channel.west_lag] = u_channel.west_amplitude;
        end
        if (w == 3 && g < 3) begin
          expected[5 * DENSE_TAPS + u_channel.east_lag] = u_channel.east_amplitude;
        end
        expected[6 * DENSE_TAPS + u_channel.reflection_delay[0] - delay0] = u_channel.reflection_amplitude[0];
        expected[6 * DENSE_TAPS + 4 + u_channel.reflection_delay[1] - delay1] = u_channel.reflection_amplitude[1];

        for (int k = 0; k < DENSE_TAPS; k++) begin
          own = coefficient_of(tap_first[g][w][w * DENSE_TAPS + k]);
          for (int a = 0; a < 4; a++) begin
            got = coefficient_of(tap_first[g][w][a * DENSE_TAPS + k]) - own;
            if (a != w && (got < expected[a * DENSE_TAPS + k] - expected[w * DENSE_TAPS + k] - 2
                           || got > expected[a * DENSE_TAPS + k] - expected[w * DENSE_TAPS + k] + 2)) begin
              fail($sformatf("group %0d wire %0d: own-wire tap %0d less tap %0d is %0d, expected %0d +- 2", g, w,
                             a * DENSE_TAPS + k, w * DENSE_TAPS + k, got,
                             expected[a * DENSE_TAPS + k] - expected[w * DENSE_TAPS + k]));
            end
          end
        end
        for (int tap = 4 * DENSE_TAPS; tap < TAPS_PER_WIRE; tap++) begin
          got = coefficient_of(tap_first[g][w][tap]);
          if ((g == 0 && tap < 5 * DENSE_TAPS) || (g == 3 && tap >= 5 * DENSE_TAPS && tap < 6 * DENSE_TAPS)) begin
            if (tap_first[g][w][tap] != 0) begin
              fail($sformatf("group %0d wire %0d: tap %0d of a disabled neighbour holds %0d", g, w, tap, tap_first[g][w][tap]));
            end
          end else if (got < expected[tap] - 1 || got > expected[tap] + 1) begin
            fail($sformatf("group %0d wire %0d: tap %0d is %0d, expected %0d +- 1", g, w, tap, got, expected[tap]));
          end
        end
      end
    end
  endtask

  // Each register is written with a pattern and its complement, the group's first register last, and the whole file is read
  // after every write.
  task automatic check_group_registers();
    logic [31:0] pattern [2] = '{32'h5A5A_A5A5, 32'hA5A5_5A5A};
    for (int g = 0; g < 4; g++) begin
      for (int p = 0; p < 2; p++) begin
        write_register(cfg1_address(g), pattern[p]);
        check_all_registers();
        write_register(cfg2_address(g), pattern[p]);
        check_all_registers();
        write_register(cfg0_address(g), pattern[p]);
        check_all_registers();
      end
    end
  endtask

  // After a link reset the window rows read as the symbol 00 until they are written again. The adapter sends one codeword
  // in every UI, which is 00 on three wires, so there the written rows equal the unwritten ones. Window 0 at delay 21
  // reads only rows written since the reset, and window 1 at delay 510 reads unwritten rows for the first 125 cycles, so
  // all eight window taps of those wires take the same updates until they are frozen. For the 160 cycles before the
  // reset the complement goes out, which is -1 on the same wires and fills every row of the memories. An unwritten row
  // that is read as an old one therefore shows as window taps that differ.
  task automatic check_unwritten_rows(input logic [2:0] codeword, input int other_wire);
    int released;
    int first_window;
    int value;
    int moved;

    for (int g = 0; g < 4; g++) begin
      write_register(cfg1_address(g), cfg1_value(21, 510));
    end
    u_tx.constant_word = {16{~codeword}};
    u_tx.constant_words = 1;
    link_cycles(160);
    u_tx.constant_word = {16{codeword}};
    link_cycles(2);
    assert_resets(1, 0, 16, 0);
    released = cycle;
    wait_link_ready();
    if (cycle - released < 200) begin
      link_cycles(200 - (cycle - released));
    end
    freeze_all(4'hF);
    u_tx.constant_words = 0;
    $display("NOTE codeword %03b: taps frozen %0d cycles after the link reset", codeword, cycle - released);

    moved = 0;
    for (int g = 0; g < 4; g++) begin
      for (int w = 0; w < 4; w++) begin
        if (w == other_wire) begin
          continue;
        end
        read_coefficient(g, w, 6 * DENSE_TAPS, first_window);
        moved += (first_window != 0);
        for (int k = 1; k < 8; k++) begin
          read_coefficient(g, w, 6 * DENSE_TAPS + k, value);
          if (value != first_window) begin
            fail($sformatf("codeword %03b, group %0d wire %0d: window tap %0d is %0d and tap 0 is %0d, though every row holds 00",
                           codeword, g, w, k, value, first_window));
          end
        end
      end
    end
    if (moved == 0) begin
      fail($sformatf("codeword %03b: no window tap was updated after the link reset", codeword));
    end
  endtask

  task automatic test_taps();
    int neighbours [4];
    int earlier [4][4][2];
    int tied [2][DENSE_TAPS];
    int value;
    int moved;

    // The first reflection lands on window tap 2 at 4 LSB, so that the exact residual meets a tap off the window's start
    // whose triple and single value differ in their middle bits.
    watchdog_us = 200.0;
    set_channel(13, 1, 1);
    u_channel.reflection_delay = '{39, 301};
    u_channel.reflection_amplitude = '{4, -1};
    start_up();
    check_group_registers();
    program_groups(5, 0, 3, 37, 301, 6);

    // The far die sends PRBS15, so the checkers run on the second polynomial.
    u_channel.far_order = 15;
    u_channel.start_far_training(cycle + 2);
    write_control(1, 1);
    u_rx.checking = 0;
    fork
      begin
        link_cycles(40);
        u_tx.ready_forbidden = 1;
        u_tx.prbs_order = 23;
        u_tx.check_prbs = 1;
      end
    join_none
    wait_locked(3000);
    settle_taps();
    finish_training();
    link_cycles(100);

    // frozen: taps against the channel, the residual rebuilt bit for bit, and no tap moves
    freeze_all(4'hF);
    read_all_taps(0);
    check_taps_against_channel(37, 301);
    for (int g = 0; g < 4; g++) begin
      neighbours[g] = int'(cfg0_reset(g) >> 16) & 3;
      for (int w = 0; w < 4; w++) begin
        check_capture_exact(g, w, neighbours[g], 3, 37, 301);
      end
    end
    read_all_taps(1);
    for (int g = 0; g < 4; g++) begin
      for (int w = 0; w < 4; w++) begin
        for (int tap = 0; tap < TAPS_PER_WIRE; tap++) begin
          if (tap_first[g][w][tap] != tap_second[g][w][tap]) begin
            fail($sformatf("group %0d wire %0d: frozen tap %0d moved from %0d to %0d", g, w, tap, tap_first[g][w][tap],
                           tap_second[g][w][tap]));
          end
        end
      end
    end

    // each wire frozen alone: only its own taps stay
    for (int w = 0; w < 4; w++) begin
      freeze_all(1 << w);
      for (int g = 0; g < 4; g++) begin
        for (int v = 0; v < 4; v++) begin
          read_coefficient(g, v, v * DENSE_TAPS, earlier[g][v][0]);
          read_coefficient(g, v, 6 * DENSE_TAPS, earlier[g][v][1]);
        end
      end
      link_cycles(60);
      for (int g = 0; g < 4; g++) begin
        for (int v = 0; v < 4; v++) begin
          // A settled tap can read the same value again later, because sign-sign LMS adds nothing in three cycles
          // out of eight and the tap wanders back. A wire that is not frozen gets up to four more looks, 60 cycles
          // apart, before it counts as stopped.
          moved = 0;
          for (int look = 0; look < ((v == w) ? 1 : 5) && moved == 0; look++) begin
            if (look > 0) begin
              link_cycles(60);
            end
            read_coefficient(g, v, v * DENSE_TAPS, value);
            moved += (value != earlier[g][v][0]);
            read_coefficient(g, v, 6 * DENSE_TAPS, value);
            moved += (value != earlier[g][v][1]);
          end
          if (v == w && moved != 0) begin
            fail($sformatf("group %0d wire %0d: %0d taps moved while the wire is frozen", g, v, moved));
          end
          if (v != w && moved == 0) begin
            fail($sformatf("group %0d wire %0d: no tap moved while only wire %0d is frozen", g, v, w));
          end
        end
      end
    end
    freeze_all(0);

    // The tied ends enabled: their three taps on a wire see the same symbol in every UI, so they must stay equal.
    write_register(cfg0_address(0), shadow[cfg0_address(0)] | (32'd3 << 16));
    write_register(cfg0_address(3), shadow[cfg0_address(3)] | (32'd3 << 16));
    link_cycles(400);
    freeze_all(4'hF);
    for (int w = 0; w < 4; w++) begin
      for (int k = 0; k < DENSE_TAPS; k++) begin
        read_coefficient(0, w, 4 * DENSE_TAPS + k, tied[0][k]);
        read_coefficient(3, w, 5 * DENSE_TAPS + k, tied[1][k]);
      end
      if (tied[0][1] != tied[0][0] || tied[0][2] != tied[0][0] || tied[1][1] != tied[1][0] || tied[1][2] != tied[1][0]) begin
        fail($sformatf("wire %0d: taps on a tied neighbour differ, west %0d %0d %0d, east %0d %0d %0d", w, tied[0][0], tied[0][1],
                       tied[0][2], tied[1][0], tied[1][1], tied[1][2]));
      end
      $display("NOTE wire %0d: tied neighbour accumulators west %0d, east %0d", w, tied[0][0], tied[1][0]);
    end

    // disabled again: cleared at the first update
    write_register(cfg0_address(0), (shadow[cfg0_address(0)] & ~32'h3_00F0) | (32'd2 << 16));
    write_register(cfg0_address(3), (shadow[cfg0_address(3)] & ~32'h3_00F0) | (32'd1 << 16));
    freeze_all(0);
    link_cycles(20);
    for (int w = 0; w < 4; w++) begin
      for (int k = 0; k < DENSE_TAPS; k++) begin
        read_coefficient(0, w, 4 * DENSE_TAPS + k, value);
        if (value != 0) begin
          fail($sformatf("group 0 wire %0d: west tap %0d holds %0d after the neighbour was disabled", w, k, value));
        end
        read_coefficient(3, w, 5 * DENSE_TAPS + k, value);
        if (value != 0) begin
          fail($sformatf("group 3 wire %0d: east tap %0d holds %0d after the neighbour was disabled", w, k, value));
        end
      end
    end

    // unwritten window rows after a link reset, with wire 1 and then wire 0 carrying the codeword's -3
    u_rx.checking = 0;
    check_unwritten_rows(3'b111, 0);
    freeze_all(0);
    check_unwritten_rows(3'b001, 1);
    check_all_registers();
  endtask

  // ---------------------------------------------------------------------------------------------
  // first leak at setting 15, outside the sign-off's twelve runs

  // The leak counter restarts at the partition's reset release, and setting 15 acts once every 2^22 cycles, so the first
  // leak comes about 4.2 million cycles after the link reset. Every wire sees -32 against a reference level of 0 and the
  // balanced words of the LMS check, so no sign sum moves a dense tap and only the leak may. The window taps stay off.
  localparam int LEAK15_PERIOD = 1 << 22;

  int leak_start [4][4][6 * DENSE_TAPS];
  int leak_now [4][4][6 * DENSE_TAPS];

  function automatic bit dense_tap_used(input int group, input int tap);
    int neighbours;
    neighbours = int'(cfg0_reset(group) >> 16) & 3;
    return tap < 4 * DENSE_TAPS || ((neighbours >> ((tap / DENSE_TAPS) - 4)) & 1) == 1;
  endfunction

  task automatic read_dense_taps();
    for (int g = 0; g < 4; g++) begin
      for (int w = 0; w < 4; w++) begin
        for (int k = 0; k < 6 * DENSE_TAPS; k++) begin
          if (dense_tap_used(g, k)) begin
            read_coefficient(g, w, k, leak_now[g][w][k]);
          end
        end
      end
    end
  endtask

  task automatic test_leak15();
    int released;
    int first_leak;
    int value;
    int moved;
    int nonzero;
    int expected;

    watchdog_us = 4300.0;
    set_channel(13, 0, 0);
    u_channel.override_samples = '0;
    for (int g = 0; g < 4; g++) begin
      for (int i = 0; i < 16; i++) begin
        u_channel.override_samples[96 * g + 6 * i +: 6] = 6'b100000;
      end
    end
    u_channel.override_on = 1;
    u_tx.constant_words = 1;
    u_tx.constant_word = lms_word(0);
    fork
      begin
        @(posedge link_rst_n);
        released = cycle;
      end
    join_none
    start_up();
    first_leak = released + LEAK15_PERIOD;

    // every UI of a group carries one codeword, so each dense tap moves by 4 a cycle until the words are balanced
    for (int g = 0; g < 4; g++) begin
      write_register(cfg0_address(g), cfg0_value(0, 0, 13, cfg0_reset(g) >> 16, 0, 0));
      write_register(cfg2_address(g), 0);
    end
    wait_copy_done();
    link_cycles(150);
    u_tx.constant_word = lms_word(1);
    link_cycles(40);
    for (int g = 0; g < 4; g++) begin
      write_register(cfg2_address(g), 15);
    end
    wait_copy_done();
    read_dense_taps();
    leak_start = leak_now;
    nonzero = 0;
    for (int g = 0; g < 4; g++) begin
      for (int w = 0; w < 4; w++) begin
        for (int k = 0; k < 6 * DENSE_TAPS; k++) begin
          nonzero += (dense_tap_used(g, k) && leak_start[g][w][k] != 0);
        end
      end
    end
    $display("NOTE leak15: %0d dense taps in use are not zero; the first leak is due in cycle %0d", nonzero, first_leak);
    if (nonzero < 200) begin
      fail($sformatf("only %0d dense taps moved off zero in the first phase", nonzero));
    end

    // no tap moves until the leak is due
    link_cycles(first_leak - 30000 - cycle);
    read_dense_taps();
    if (cycle > first_leak - 300) begin
      fail($sformatf("the taps were read until cycle %0d, too close to the leak", cycle));
    end
    moved = 0;
    for (int g = 0; g < 4; g++) begin
      for (int w = 0; w < 4; w++) begin
        for (int k = 0; k < 6 * DENSE_TAPS; k++) begin
          if (dense_tap_used(g, k) && leak_now[g][w][k] != leak_start[g][w][k]) begin
            moved++;
            fail($sformatf("group %0d wire %0d tap %0d moved from %0d to %0d before the first leak", g, w, k,
                           leak_start[g][w][k], leak_now[g][w][k]));
          end
        end
      end
    end
    link_cycles(first_leak - 200 - cycle);
    read_coefficient(1, 0, 0, value);
    if (value != leak_start[1][0][0]) begin
      fail($sformatf("group 1 wire 0 tap 0 moved from %0d to %0d within 200 cycles of the leak", leak_start[1][0][0], value));
    end

    // one step of 1 toward zero for every tap that is not zero, and in every group
    link_cycles(first_leak + 200 - cycle);
    read_dense_taps();
    moved = 0;
    for (int g = 0; g < 4; g++) begin
      for (int w = 0; w < 4; w++) begin
        for (int k = 0; k < 6 * DENSE_TAPS; k++) begin
          if (!dense_tap_used(g, k)) begin
            continue;
          end
          expected = leak_start[g][w][k] - ((leak_start[g][w][k] > 0) ? 1 : (leak_start[g][w][k] < 0) ? -1 : 0);
          moved += (leak_now[g][w][k] != leak_start[g][w][k]);
          if (leak_now[g][w][k] != expected) begin
            fail($sformatf("group %0d wire %0d tap %0d holds %0d after the first leak at setting 15, expected %0d", g, w, k,
                           leak_now[g][w][k], expected));
          end
        end
      end
    end
    $display("NOTE leak15: %0d taps took one leak step by cycle %0d", moved, cycle);
  endtask

  // ---------------------------------------------------------------------------------------------

  initial begin
    #0.001;
    shadow_reset();
    u_channel.far_mode = 2;
    u_ahb.trace = $test$plusargs("trace");
    case (test_name)
      "workload": test_workload(13, 0, 1000);
      "roundtrip16": test_workload(16, 1, 400);
      "windows": test_windows();
      "next": test_next();
      "copy": test_copy();
      "resets": test_resets();
      "linkstop": test_linkstop();
      "silent": test_silent();
      "ahb": test_ahb();
      "latency": test_latency();
      "randstart": test_randstart();
      "taps": test_taps();
      "leak15": test_leak15();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
