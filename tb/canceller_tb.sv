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
    report_rounds();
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
      shadow[cfg2_address(g)] = 32'(LEAK_RESET);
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
    if (status[23:17] !== '0) begin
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

  // The replica takes acc[17:7] rounded by acc[6], in 32nds of a sample LSB, so a sample LSB is acc[17:12]. The largest
  // accumulator keeps the largest coefficient.
  localparam int FRACTION_BITS = 5;

  function automatic int coefficient_of(input int accumulator);
    return accumulator >>> (7 + FRACTION_BITS);
  endfunction

  function automatic int replica_coefficient_of(input int accumulator);
    int rounded;
    rounded = (accumulator + 64) >>> 7;
    return (rounded > 1023) ? 1023 : rounded;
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

  int link_released = 0;

  always @(posedge link_rst_n) begin
    link_released = cycle;
  end

  task automatic assert_resets(input bit link, input bit fabric, input int link_edges, input int fabric_edges,
                               input bit stop_link_clock = 0, input bit at_once = 0);
    if (!at_once) begin
      #(real'(random_range(50, 400)) / 1000.0);
    end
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
    if (!status[3]) begin
      fail($sformatf("LINK_STATUS.aligned not set after a training that set trained (0x%08h)", status));
    end
    check_deskew(status);
    u_rx.restart_alignment();
    u_rx.checking = 1;
  endtask

  // deskew delays of LINK_STATUS against the channel's skews
  task automatic check_deskew(input logic [31:0] status);
    int spread;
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
  endtask

  // Sign-sign LMS with 26 taps a wire dithers each tap by up to 1 LSB at step 7, which costs a few bit errors in a thousand
  // words, so the step comes down to the step table's entry for the reference level before the data is checked.
  task automatic settle_taps();
    set_step(5);
    link_cycles(200);
    set_step(table_step(amplitude));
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
    program_groups(7, 0, 3, 37, 301, LEAK_RESET);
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
    program_groups(7, 0, 0, 100, 200, LEAK_RESET);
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
      set_step(5);
      link_cycles(300);
      set_step(table_step(amplitude));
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
        program_groups(7, 0, 0, 40, 80, LEAK_RESET);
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
      set_step(7);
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

  // Once the reset file's copy has landed, no training stands and no word is valid.
  task automatic expect_untrained(input string what);
    logic [31:0] status;
    u_rx.valid_allowed = 0;
    read_link_status(status);
    if (status[0] || status[3]) begin
      fail($sformatf("%s: LINK_STATUS 0x%08h, trained or aligned still set after the copy of the reset file", what, status));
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
    program_groups(7, 0, 3, 37, 301, LEAK_RESET);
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

    // Fabric reset alone in mid-traffic, during a link-backed read, with the taps frozen in the file. Valid words go on
    // through the reset, and the copy of the reset file then ends the training.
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
        u_rx.valid_required = 0;
      end
      check_first_read_after_fabric_reset();
    join
    u_rx.checking = 0;
    check_all_registers();
    wait_link_ready();
    expect_untrained("after fabric reset");
    expect_ready_every_cycle("after fabric reset");
    read_coefficient(2, 1, DENSE_TAPS * 1, first);
    link_cycles(50);
    read_coefficient(2, 1, DENSE_TAPS * 1, second);
    if (first == second) begin
      fail("after fabric reset the taps stay frozen, so the reset file was not copied to the link");
    end
    program_groups(7, 0, 3, 37, 301, LEAK_RESET);
    train();
    link_cycles(200);

    // both resets together in mid-traffic
    fork
      assert_resets(1, 1, 16, 16);
      check_first_read_after_fabric_reset();
    join
    u_rx.checking = 0;
    check_reset_values();
    program_groups(7, 0, 3, 37, 301, LEAK_RESET);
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
    program_groups(7, 0, 3, 37, 301, LEAK_RESET);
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

    // A broken stream on group 3 while training ends: this training has set its delays, so aligned stands and trained is
    // set. Words are not checked, since group 3's are flipped by the channel.
    u_channel.flip_cycles[3] = 1 << 30;
    link_cycles(40);
    read_link_status(status);
    if (status[7:4] != 4'b0111) begin
      fail($sformatf("groups locked 0b%04b with group 3's stream broken, expected 0b0111", status[7:4]));
    end
    if (!status[3]) begin
      fail($sformatf("LINK_STATUS.aligned cleared when group 3 unlocked after this training had set its delays (0x%08h)", status));
    end
    u_tx.check_prbs = 0;
    u_tx.ready_forbidden = 0;
    u_rx.valid_allowed = 1;
    write_control(0);
    wait_copy_done();
    link_cycles(10);
    read_link_status(status);
    if (!status[0]) begin
      fail($sformatf("LINK_STATUS.trained clear after a training that had set aligned, group 3 unlocked at its end (0x%08h)",
                     status));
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
    program_groups(7, 0, 0, 40, 80, LEAK_RESET);
    start_training();
    repeat (15) begin
      link_cycles(40);
      read_link_status(status);
      if (status[7:4] != 4'h0) begin
        fail($sformatf("groups 0b%04b locked with the far end silent", status[7:4]));
      end
      if (status[3]) begin
        fail($sformatf("LINK_STATUS 0x%08h: aligned set with the far end silent", status));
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
    logic [11:0] unmapped [15] = '{12'h028, 12'h02C, 12'h03C, 12'h04C, 12'h05C, 12'h06C, 12'h07C, 12'h080, 12'h0FC, 12'h100,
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
    program_groups(7, 0, 3, 37, 301, LEAK_RESET);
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
    int residual;
    int error;
    int zero_errors;

    started = cycle;
    zero_errors = 0;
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
      write_register(cfg0_address(g), cfg0_value(11, (g == 0) ? 4'b1110 : 4'b1111, 13, cfg0_reset(g) >> 16, 0, amplitude));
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

    // Error sums of both modes. The capture bit reads 0 for a zero error as for +1, so each error is rebuilt from its
    // residual. Wires 1 to 3 sit near -31 on frozen taps, so the group decides 000 while wire 0's residual is above
    // -3 * ref_level, and below it the error is -1 at either decision. Every error is thus sgn(residual - 3 * ref_level).
    uniform_activity = 0;
    alternating_activity = 0;
    for (int i = 0; i < 96; i++) begin
      entry = capture_entry[i];
      uniform[i] = 0;
      alternating[i] = 0;
      for (int u = 0; u < 4; u++) begin
        residual = int'(signed'(entry[15 * u + 6 +: 8]));
        error = (residual > 3 * amplitude) ? 1 : (residual < 3 * amplitude) ? -1 : 0;
        if (entry[15 * u + 14] != (error < 0)) begin
          fail($sformatf("capture entry %0d UI %0d: error bit %0d for residual %0d against target %0d", i, u,
                         entry[15 * u + 14], residual, 3 * amplitude));
        end
        zero_errors += (error == 0);
        uniform[i] += error;
        alternating[i] += error * ((u % 2) ? -1 : 1);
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
    $display("NOTE error sum of the %s mode flips every %0d cycles (%0d flips, %0d zero errors); %s %0d cycles",
             (alternating_activity > uniform_activity) ? "alternating" : "uniform", half_period, onsets.size(), zero_errors,
             "error sign register to coefficient", loop - 6);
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
  // a quarter of an LSB. The own-group taps start where the cycles before the freeze left them, and the captured error signs
  // show that the residuals stay negative all the same. In the second phase UIs 2 and 3 carry the complement, so any four
  // consecutive UIs of an aggressor hold two symbols of each sign. Every sign sum is then zero and only the leak may move
  // a tap.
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

  // Leak updates of a setting at the edges that leave cycle in (first, last]. The partition leaves reset at the second
  // edge after link_rst_n rises, and its first update out of reset, at the third, is a leak update.
  function automatic int leak_updates(input int setting, input int first, input int last);
    int period;
    int start;
    int upto [2];
    int bound [2];
    if (setting == 0 || last <= first) begin
      return 0;
    end
    period = 1 << (setting + 3);
    start = link_released + 3;
    bound = '{first, last};
    for (int i = 0; i < 2; i++) begin
      upto[i] = (bound[i] < start) ? 0 : (bound[i] - start) / period + 1;
    end
    return upto[1] - upto[0];
  endfunction

  // Change in size of a tap over a number of cycles, against the leak updates that can fall between the two readbacks.
  // A readback takes its value in some cycle of its own AHB accesses, so the fewest count over the cycles certainly
  // between them and the most over the cycles that may be, with two cycles more on each side.
  task automatic leak_over(input int setting, input int wire_number, input int tap, input int cycles, output int shrink,
                           output int fewest, output int most);
    int first;
    int last;
    int first_cycles [2];
    int last_cycles [2];
    first_cycles[0] = cycle;
    read_coefficient(1, wire_number, tap, first);
    first_cycles[1] = cycle;
    link_cycles(cycles);
    last_cycles[0] = cycle;
    read_coefficient(1, wire_number, tap, last);
    last_cycles[1] = cycle;
    fewest = leak_updates(setting, first_cycles[1] + 2, last_cycles[0] - 2);
    most = leak_updates(setting, first_cycles[0] - 2, last_cycles[1] + 2);
    shrink = ((first < 0) ? -first : first) - ((last < 0) ? -last : last);
    if ((first < 0) != (last < 0) || (last != first && shrink <= 0)) begin
      fail($sformatf("group 1 wire %0d tap %0d went from %0d to %0d with a zero sign sum", wire_number, tap, first, last));
    end
    if (((first < 0) ? -first : first) <= most) begin
      fail($sformatf("group 1 wire %0d tap %0d holds %0d, too close to zero for %0d leak steps", wire_number, tap, first, most));
    end
  endtask

  task automatic check_lms_arithmetic(input int started);
    logic [383:0] samples;
    int value;
    int size;
    int shrink;
    int fewest;
    int most;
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

    // Leak setting 1 acts every 16 cycles, so 2048 cycles take about 128 steps of 1 at step 0.
    write_register(cfg0_address(1), cfg0_value(0, 0, 13, 3, 3, 0));
    write_register(cfg2_address(1), 1);
    wait_copy_done();
    leak_over(1, 0, 0, 2048, shrink, fewest, most);
    $display("NOTE leak setting 1: a tap shrank by %0d in 2048 cycles, %0d to %0d leak cycles between the readbacks", shrink,
             fewest, most);
    if (shrink < fewest || shrink > most) begin
      fail($sformatf("leak setting 1 shrank a tap by %0d in 2048 cycles, expected %0d to %0d", shrink, fewest, most));
    end

    // Every other setting over 100 cycles. Off, and the long intervals this soon after reset, leave the tap alone.
    for (int setting = 0; setting < 16; setting++) begin
      if (setting == 1) begin
        continue;
      end
      write_register(cfg2_address(1), setting);
      wait_copy_done();
      leak_over(setting, 0, 0, 100, shrink, fewest, most);
      if (shrink < fewest || shrink > most) begin
        fail($sformatf("leak setting %0d shrank a tap by %0d in 100 cycles, expected %0d to %0d", setting, shrink, fewest,
                       most));
      end
    end
    $display("NOTE leak settings 0 and 2 to 15 checked over 100 cycles each, %0d cycles after the test started",
             cycle - started);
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
      write_register(cfg0_address(g), cfg0_value(7, 4'hF, 13, cfg0_reset(g) >> 16, 0, amplitude));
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

    program_groups(7, 0, 3, 30, 60, LEAK_RESET);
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

  // residual of one UI from the driven sample, the sent symbols and the read-back taps; the replica is summed in 32nds of
  // an LSB and only the difference is rounded, half up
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
          replica += replica_coefficient_of(tap_first[group][wire_number][a * DENSE_TAPS + k]) * sent_level(group, a, ui - k);
        end
      end
    end
    for (int f = 0; f < 2; f++) begin
      if (((float_enable >> f) & 1) == 1) begin
        for (int k = 0; k < 4; k++) begin
          replica += replica_coefficient_of(tap_first[group][wire_number][6 * DENSE_TAPS + 4 * f + k])
                     * sent_level(group, wire_number, ui - delay[f] - k);
        end
      end
    end
    samples = driven_at(driven_cycle);
    value = ((int'(signed'(samples[96 * group + (4 * u + wire_number) * 6 +: 6])) << FRACTION_BITS) - replica
             + (1 << (FRACTION_BITS - 1))) >>> FRACTION_BITS;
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

  // After a link reset the window rows read as the symbol 00 until they are written again. For the 160 cycles before the
  // reset the adapter sends old_word and its complement by turns, UI by UI, which fills every row of the memories with
  // symbols whose sign alternates from UI to UI on every wire. Window 1 at delay 510 reads only unwritten rows for the
  // first 125 cycles after the reset, and every wire is frozen before then, so its four taps take the same updates. Read
  // as old ones, its rows would give each tap the alternating signs one UI apart, and the taps would differ. Window 0 at
  // delay 21 reads only rows written since the reset, which hold the codeword of data 000 that goes out before the first
  // adapter word and then codeword. Both have wire 0 positive, like 00, and the updates take only the symbols' signs, so
  // on wire 0 all eight window taps take the same updates. The codeword is not that of data 000, so that the transmit
  // checker can tell the first adapter word from the cycles before it.
  task automatic check_unwritten_rows(input logic [2:0] old_word, input logic [2:0] codeword);
    int released;
    int first_tap;
    int value;
    int moved;

    for (int g = 0; g < 4; g++) begin
      write_register(cfg1_address(g), cfg1_value(21, 510));
    end
    u_tx.constant_word = {4{~old_word, old_word, ~old_word, old_word}};
    u_tx.constant_words = 1;
    link_cycles(160);
    u_tx.constant_word = {16{codeword}};
    link_cycles(2);
    assert_resets(1, 0, 16, 0);
    released = cycle;
    wait_link_ready();

    // The windows update from about 25 cycles after the reset, once the copy has set their delays.
    if (cycle - released < 45) begin
      link_cycles(45 - (cycle - released));
    end
    freeze_all(4'hF);
    u_tx.constant_words = 0;
    $display("NOTE old words %03b and %03b, then codeword %03b: taps frozen %0d cycles after the link reset", old_word, ~old_word,
             codeword, cycle - released);
    if (cycle - released > 125) begin
      fail($sformatf("taps frozen %0d cycles after the link reset, when window 1 may already read written rows", cycle - released));
    end

    moved = 0;
    for (int g = 0; g < 4; g++) begin
      for (int w = 0; w < 4; w++) begin
        read_coefficient(g, w, 6 * DENSE_TAPS + 4, first_tap);
        moved += (first_tap != 0);
        for (int k = (w == 0) ? 0 : 4; k < 8; k++) begin
          if (k == 4) begin
            continue;
          end
          read_coefficient(g, w, 6 * DENSE_TAPS + k, value);
          if (value != first_tap) begin
            fail($sformatf("old words %03b, group %0d wire %0d: window tap %0d is %0d and window 1's first tap is %0d",
                           old_word, g, w, k, value, first_tap));
          end
        end
      end
    end
    if (moved == 0) begin
      fail($sformatf("old words %03b: no tap of window 1 was updated after the link reset", old_word));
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
    program_groups(7, 0, 3, 37, 301, LEAK_RESET);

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
          // A settled tap can read the same value again later, because its sign sum is often zero and the tap
          // wanders back. A wire that is not frozen gets up to four more looks, 60 cycles apart, before it counts as
          // stopped.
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

    // unwritten window rows after a link reset, with two patterns in the memories before it
    u_rx.checking = 0;
    check_unwritten_rows(3'b111, 3'b100);
    freeze_all(0);
    check_unwritten_rows(3'b001, 3'b010);
    check_all_registers();
  endtask

  // ---------------------------------------------------------------------------------------------
  // error counts

  // The reference counts flagged cycles from the checker's definition, never from the design's counters. A held group's far
  // word is the same in every cycle, so it is flagged in every training cycle from the third, and those cycles are taken
  // from adapter_tx_ready, which is low exactly while the link copy has training on. The other groups' counts are rebuilt
  // from the far words they were sent.
  int model_count [4] = '{0, 0, 0, 0};
  int stream_mark [4] = '{0, 0, 0, 0};
  int expected_order = 23;
  bit ready_seen = 0;
  int training_run = 0;
  int counting_cycles = 0;

  // Our training start is the first cycle with training on, the cycle in which the checkers restart. While armed, the far
  // die starts far_lag cycles after it.
  int training_start = 0;
  int far_lag = 0;
  bit far_start_armed = 0;

  always @(posedge link_clk) begin
    if (!link_rst_n) begin
      ready_seen = 0;
      training_run = 0;
      model_count = '{0, 0, 0, 0};
    end else if (adapter_tx_ready) begin
      ready_seen = 1;
      training_run = 0;
    end else if (ready_seen) begin
      training_run++;
      if (training_run == 1) begin
        training_start = cycle;
        if (far_start_armed) begin
          u_channel.prbs_start = cycle + far_lag;
          far_start_armed = 0;
        end
      end
      if (training_run >= 3) begin
        counting_cycles++;
        for (int g = 0; g < 4; g++) begin
          if (u_channel.hold[g] && model_count[g] < 32'hFFFF) begin
            model_count[g]++;
          end
        end
      end
    end
  end

  function automatic logic [11:0] far_group_word(input int far_cycle, input int group);
    logic [47:0] word;
    word = far_words[((far_cycle % HISTORY) + HISTORY) % HISTORY];
    return word[12 * group +: 12];
  endfunction

  // flagged words of one group's far stream, far cycles first to last
  function automatic int stream_flags(input int group, input int first, input int last);
    logic [22:0] history;
    logic [11:0] word;
    int flags;
    history = prbs_shift(prbs_shift('0, far_group_word(first - 2, group)), far_group_word(first - 1, group));
    flags = 0;
    for (int f = first; f <= last; f++) begin
      word = far_group_word(f, group);
      flags += int'(checker_flags(expected_order, history, word));
      history = prbs_shift(history, word);
    end
    return flags;
  endfunction

  // The far words that a checker sees in a link cycle were sent 6 to 12 cycles before it. A read samples between its
  // start and its end, and training starts or stops a few cycles after the write, so the streams must be clean over the
  // last STREAM_GUARD cycles when their flags are taken into the reference.
  localparam int STREAM_GUARD = 60;

  task automatic account_streams(input bit add);
    int point;
    point = cycle - STREAM_GUARD / 2;
    for (int g = 0; g < 4; g++) begin
      if (!u_channel.hold[g]) begin
        if (stream_flags(g, cycle - STREAM_GUARD, cycle) != 0) begin
          fail($sformatf("group %0d was sent errors within %0d cycles of a read or a training edge", g, STREAM_GUARD));
        end
        if (add && point - stream_mark[g] > HISTORY - 64) begin
          fail($sformatf("group %0d: far words since the last read are no longer recorded", g));
        end else if (add) begin
          model_count[g] += stream_flags(g, stream_mark[g] + 1, point);
          if (model_count[g] > 32'hFFFF) begin
            model_count[g] = 32'hFFFF;
          end
        end
      end
      stream_mark[g] = point;
    end
  endtask

  task automatic count_training(input bit on, input bit role = 0);
    write_control(on, role);
    wait_copy_done();
    link_cycles(10);
    account_streams(!on);
  endtask

  function automatic logic [11:0] count_address(input int pair);
    return pair ? ADDR_ERROR_COUNT23 : ADDR_ERROR_COUNT01;
  endfunction

  // A read returns both counts of its pair and clears them. A held group that counts during the read returns a value
  // between the reference at the start and at the end of the read, and keeps what it counted from its sampling cycle on.
  // With settled set, training must have stopped before the sampling cycle, so the value is the reference at the end.
  task automatic check_count_read(input string what, input int pair, input bit settled = 0);
    logic [31:0] data;
    int earlier [4];
    int value;
    int group;
    bit error;
    bit counting;
    earlier = model_count;
    counting = training_run > 0;
    u_ahb.read(count_address(pair), data, error);
    counting = (counting || training_run > 0) && !settled;
    if (error) begin
      fail($sformatf("%s: read of 0x%03h ended with ERROR", what, count_address(pair)));
      return;
    end
    account_streams(1);
    $display("NOTE %s: ERROR_COUNT%s 0x%08h in link cycle %0d", what, pair ? "23" : "01", data, cycle);
    for (int k = 0; k < 2; k++) begin
      group = 2 * pair + k;
      value = int'(data[16 * k +: 16]);
      if (u_channel.hold[group] && counting) begin
        if (value < earlier[group] || value > model_count[group]) begin
          fail($sformatf("%s: group %0d count %0d, expected %0d to %0d", what, group, value, earlier[group], model_count[group]));
        end
        model_count[group] = (value > model_count[group]) ? 0 : model_count[group] - value;
      end else begin
        if (value != model_count[group]) begin
          fail($sformatf("%s: group %0d count %0d, expected %0d", what, group, value, model_count[group]));
        end
        model_count[group] = 0;
      end
    end
  endtask

  task automatic check_counts(input string what, input bit settled = 0);
    check_count_read(what, 0, settled);
    check_count_read(what, 1, settled);
  endtask

  // A held word must fail the recurrence against copies of itself, or the reference would not count it.
  task automatic hold_words(input bit hold0, input logic [11:0] word0, input bit hold1, input logic [11:0] word1,
                            input bit hold2, input logic [11:0] word2, input bit hold3, input logic [11:0] word3);
    bit on [4];
    logic [11:0] word [4];
    on = '{hold0, hold1, hold2, hold3};
    word = '{word0, word1, word2, word3};
    for (int g = 0; g < 4; g++) begin
      u_channel.hold[g] = on[g];
      u_channel.held_word[g] = word[g];
      if (on[g] && !checker_flags(expected_order, prbs_shift(prbs_shift('0, word[g]), word[g]), word[g])) begin
        fail($sformatf("held word 0x%03h of group %0d passes the PRBS%0d recurrence", word[g], g, expected_order));
      end
    end
    link_cycles(STREAM_GUARD);
  endtask

  // Only the far die's own signal reaches the samples, so the taps stay near zero and every word decodes as it was sent,
  // from reset on.
  task automatic start_counts();
    set_channel(13, 0, 0);
    u_channel.echo_taps = '{0, 0, 0, 0};
    u_channel.reflection_amplitude = '{0, 0};
    start_up();
    program_groups(4, 0, 0, 40, 80, LEAK_RESET);
    u_rx.valid_allowed = 1;
    u_channel.far_order = 23;
    expected_order = 23;
    u_channel.start_far_training(cycle + 2);
    link_cycles(2 * STREAM_GUARD);
    account_streams(0);
  endtask

  // one bit error in each group at the given positions, in the same far cycle, then a read of both pairs
  task automatic isolated_errors(input int position [4]);
    int target;
    int flagged;
    target = cycle + 10;
    for (int g = 0; g < 4; g++) begin
      u_channel.flip_mask[g] = 12'(1 << position[g]);
      u_channel.flip_at[g] = target;
    end
    link_cycles(STREAM_GUARD + 20);
    for (int g = 0; g < 4; g++) begin
      flagged = stream_flags(g, target - 4, target + 4);
      if (flagged != isolated_error_adds(expected_order, position[g])) begin
        fail($sformatf("reference: a bit error at position %0d of PRBS%0d flags %0d cycles, the table of added counts gives %0d",
                       position[g], expected_order, flagged, isolated_error_adds(expected_order, position[g])));
      end
    end
    check_counts($sformatf("PRBS%0d bit errors at positions %0d %0d %0d %0d", expected_order, position[0], position[1],
                           position[2], position[3]));
  endtask

  task automatic test_counts();
    logic [31:0] data;
    logic [2:0] sizes [3] = '{3'b000, 3'b001, 3'b011};
    logic [11:0] refused [5] = '{12'h028, 12'h02C, 12'h021, 12'h022, 12'h026};
    logic [35:0] stream;
    int position [4];
    int lone [4];
    int bit_position;
    int first;
    bit error;

    start_counts();
    read_register(ADDR_ID, data);
    expect_equal("ID", data, ID_VALUE);
    check_counts("after reset");

    // groups 0 and 3 stuck, 1 and 2 clean: two training runs, held in between
    hold_words(1, 12'h5A3, 0, 0, 0, 0, 1, 12'h000);
    count_training(1);
    link_cycles(150);
    count_training(0);
    link_cycles(100);
    count_training(1);
    link_cycles(97);
    count_training(0);
    link_cycles(80);

    // the registers ignore writes, refuse other sizes, and their neighbours stay unmapped
    for (int pair = 0; pair < 2; pair++) begin
      u_ahb.write(count_address(pair), 32'hFFFF_FFFF, error);
      if (error) begin
        fail($sformatf("write to 0x%03h ended with ERROR", count_address(pair)));
      end
      foreach (sizes[i]) begin
        expect_error(0, count_address(pair), sizes[i], "count read of another size");
        expect_error(1, count_address(pair), sizes[i], "count write of another size");
      end
    end
    foreach (refused[i]) begin
      expect_error(0, refused[i], HSIZE_WORD, "read next to the count registers");
    end
    check_all_registers();
    if (model_count[0] == 0 || model_count[3] != model_count[0]) begin
      fail($sformatf("reference: held groups at %0d and %0d after two training runs", model_count[0], model_count[3]));
    end
    check_counts("two training runs");
    check_counts("second read");

    // reads while every cycle is flagged: each flagged cycle is returned by exactly one read
    count_training(1);
    link_cycles(20);
    for (int i = 0; i < 12; i++) begin
      check_count_read("read while counting", i % 2);
    end
    u_ahb.clear_list();
    for (int i = 0; i < 6; i++) begin
      u_ahb.add(0, count_address(i % 2), 0);
    end
    first = counting_cycles;
    u_ahb.run_list(error);
    for (int i = 0; i < 6; i++) begin
      model_count[3 * (i % 2)] -= int'(u_ahb.list_rdata[i][16 * (i % 2) +: 16]);
      if (u_ahb.list_error[i] || u_ahb.list_rdata[i][16 * (1 - i % 2) +: 16] != 0) begin
        fail($sformatf("back-to-back count read %0d: 0x%08h, ERROR %0d", i, u_ahb.list_rdata[i], u_ahb.list_error[i]));
      end
    end
    count_training(0);
    check_counts("after reads while counting");
    hold_words(0, 0, 0, 0, 0, 0, 0, 0);

    // isolated bit errors, PRBS23
    count_training(1);
    check_counts("clean PRBS23");
    for (int k = 0; k < 12; k++) begin
      position = '{k, (k + 5) % 12, (k + 10) % 12, (k + 3) % 12};
      isolated_errors(position);
    end

    // The lone one between runs of 22 and 17 zeros, at position 7 and then 0, is word 200 of a restarted sequence. Lost, it
    // adds 3 at every position but 0.
    for (int round = 0; round < 2; round++) begin
      bit_position = (round == 0) ? 7 : 0;
      u_channel.start_far_training(cycle + 2, prbs_back(23, {1'b1, 22'b0}, 12 * 200 + bit_position));
      for (int g = 0; g < 4; g++) begin
        lone[g] = u_channel.prbs_start + 168 + 8 * g;
        u_channel.flip_mask[g] = 12'(1 << bit_position);
        u_channel.flip_at[g] = lone[g];
      end
      link_cycles(STREAM_GUARD + 10);
      check_counts("far PRBS restarted");
      wait (cycle > lone[3] + STREAM_GUARD + 20);
      for (int g = 0; g < 4; g++) begin
        stream = {far_group_word(lone[g], g) ^ u_channel.flip_mask[g], far_group_word(lone[g] - 1, g),
                  far_group_word(lone[g] - 2, g)};
        if (stream[24 + bit_position -: 23] != 23'h40_0000) begin
          fail($sformatf("group %0d: far cycle %0d does not hold the lone one at position %0d", g, lone[g], bit_position));
        end
        if (stream_flags(g, lone[g] - 4, lone[g] + 4) != ((bit_position == 0) ? 2 : 3)) begin
          fail($sformatf("reference: the lost lone one at position %0d flags %0d cycles, expected %0d", bit_position,
                         stream_flags(g, lone[g] - 4, lone[g] + 4), (bit_position == 0) ? 2 : 3));
        end
      end
      check_counts($sformatf("lone one lost at position %0d", bit_position));
    end

    // isolated bit errors, PRBS15
    count_training(0);
    u_channel.far_order = 15;
    expected_order = 15;
    u_channel.start_far_training(cycle + 2);
    write_control(0, 1);
    link_cycles(STREAM_GUARD);
    account_streams(0);
    count_training(1, 1);
    check_counts("clean PRBS15");
    for (int k = 0; k < 12; k++) begin
      position = '{(k + 7) % 12, (k + 2) % 12, (k + 9) % 12, k};
      isolated_errors(position);
    end

    // The die role changed while training: the checkers go on counting against the other polynomial, which the PRBS15
    // stream fails in all but about one cycle in 4,096. The interval is known to a cycle or two, from the two writes.
    write_control(1, 0);
    first = cycle;
    link_cycles(150);
    write_control(1, 1);
    first = cycle - first;
    link_cycles(STREAM_GUARD);
    for (int pair = 0; pair < 2; pair++) begin
      u_ahb.read(count_address(pair), data, error);
      $display("NOTE die role 0 for %0d cycles while training on PRBS15: ERROR_COUNT%s 0x%08h", first, pair ? "23" : "01", data);
      for (int k = 0; k < 2; k++) begin
        if (error || int'(data[16 * k +: 16]) < first - 4 || int'(data[16 * k +: 16]) > first + 2) begin
          fail($sformatf("group %0d counted %0d cycles of PRBS15 checked as PRBS23 for %0d cycles (ERROR %0d)", 2 * pair + k,
                         data[16 * k +: 16], first, error));
        end
      end
    end
    account_streams(0);
    link_cycles(STREAM_GUARD);
    count_training(0, 1);
    check_counts("after the die role change");
  endtask

  // fabric edge that took the last address phase
  realtime address_taken = 0;
  bit address_shown = 0;

  always @(negedge fabric_clk) begin
    address_shown = ahb_hsel && ahb_htrans[1] && ahb_hready;
  end

  always @(posedge fabric_clk) begin
    if (address_shown && fabric_rst_n) begin
      address_taken = $realtime;
    end
  end

  // a training run with bit errors in the clean groups, so that no two counts are alike
  task automatic four_counts(input int errors1, input int errors2, input int errors3);
    int errors [4];
    errors = '{0, errors1, errors2, errors3};
    count_training(1);
    for (int i = 0; i < 6; i++) begin
      for (int g = 1; g < 4; g++) begin
        u_channel.flip_mask[g] = 12'(1 << random_range(0, 11));
        u_channel.flip_at[g] = (i < errors[g] && !u_channel.hold[g]) ? cycle + 10 : -1;
      end
      link_cycles(30);
    end
    link_cycles(STREAM_GUARD);
    count_training(0);
  endtask

  task automatic test_countresets();
    logic [31:0] data;
    int expected [4];
    int pair;
    bit error;
    bit lost;
    int at_reset [4];
    string outcome;
    realtime started;
    realtime asserted;

    start_counts();
    hold_words(1, 12'h3C6, 0, 0, 0, 0, 1, 12'hFFF);

    // link reset alone while counting; training resumes at the copy that follows link-ready
    count_training(1);
    link_cycles(120);
    fork
      assert_resets(1, 0, 16, 0);
      begin
        @(posedge link_rst_n);
        u_ahb.read(ADDR_ERROR_COUNT01, data, error, 1);
        if (!error) begin
          fail($sformatf("count read in the first fabric cycle after link reset returned OKAY (0x%08h)", data));
        end
      end
    join
    do begin
      read_register(ADDR_STATUS, data);
    end while (!data[0]);
    check_count_read("first read after link reset", 0);
    account_streams(0);
    link_cycles(80);
    check_count_read("read after link reset", 1);
    count_training(0);
    check_counts("training off after link reset");

    // link reset alone with training off: the counts are cleared, and stay zero
    four_counts(1, 2, 0);
    assert_resets(1, 0, 16, 0);
    wait_link_ready();
    account_streams(0);
    check_counts("link reset with training off");

    // fabric reset alone while counting: the counts hold, and training stops at the copy of the reset file
    count_training(1);
    link_cycles(100);
    fork
      assert_resets(0, 1, 0, 16);
      begin
        @(posedge fabric_rst_n);
        u_ahb.read(ADDR_ERROR_COUNT23, data, error, 1);
        if (!error) begin
          fail($sformatf("count read in the first fabric cycle after fabric reset returned OKAY (0x%08h)", data));
        end
      end
    join
    do begin
      read_register(ADDR_STATUS, data);
    end while (!data[0]);
    check_count_read("first read after fabric reset", 1, 1);
    link_cycles(10);
    account_streams(0);
    check_count_read("second read after fabric reset", 0, 1);
    program_groups(4, 0, 0, 40, 80, LEAK_RESET);

    // A fabric reset in each fabric cycle of a count read. The target takes the address at the edge after the master shows
    // it, decodes in the next cycle and raises the request at the edge after that. A reset that falls before that edge
    // loses nothing; one after it loses the selected pair, unless the read had already ended. The reset is asserted at
    // once, without the usual random lead, because that lead can carry it past the next edge and so into another case.
    hold_words(1, 12'h3C6, 0, 0, 0, 0, 0, 0);
    for (int k = 0; k < 13; k++) begin
      four_counts(1, 3, 6);
      link_cycles(40);
      pair = k % 2;
      expected = model_count;
      lost = 0;
      fork
        u_ahb.read(count_address(pair), data, error);
        begin
          @(posedge fabric_clk);
          started = $realtime;
          fabric_cycles(k);
          #(fabric_period_ns * real'(random_range(20, 80)) / 100.0);
          lost = $realtime > started + 3.0 * fabric_period_ns;
          assert_resets(0, 1, 0, 16, 0, 1);
        end
      join
      if (k > 0 && (address_taken < started + 0.99 * fabric_period_ns || address_taken > started + 1.01 * fabric_period_ns)) begin
        fail($sformatf("count read %0d: the address phase was not taken at the edge after it was shown", k));
      end
      if (!error) begin
        for (int h = 0; h < 2; h++) begin
          if (int'(data[16 * h +: 16]) != expected[2 * pair + h]) begin
            fail($sformatf("count read ended before a fabric reset %0d cycles in: group %0d count %0d, expected %0d", k,
                           2 * pair + h, data[16 * h +: 16], expected[2 * pair + h]));
          end
        end
        lost = 1;
      end
      if (lost) begin
        model_count[2 * pair] = 0;
        model_count[2 * pair + 1] = 0;
      end
      outcome = !error ? "read ended" : lost ? "pair lost" : "nothing lost";
      wait_link_ready();
      program_groups(4, 0, 0, 40, 80, LEAK_RESET);
      check_counts($sformatf("fabric reset %0d cycles into a read of pair %0d, %s", k, pair, outcome));
    end

    // A link reset in each cycle of a count read while counting: ERROR, or OKAY with the counts as sampled. The counts
    // are cleared, and the next read returns only what was counted after the copy that follows link-ready.
    hold_words(1, 12'h3C6, 0, 0, 0, 0, 1, 12'hFFF);
    count_training(1);
    for (int k = 0; k < 12; k++) begin
      link_cycles(40);
      pair = k % 2;
      expected = model_count;
      fork
        u_ahb.read(count_address(pair), data, error);
        begin
          @(posedge fabric_clk);
          #(0.05 + 0.8 * real'(k));
          asserted = $realtime;
          at_reset = model_count;
          link_rst_n = 0;
          u_rx.valid_allowed = 0;
        end
      join
      $display("NOTE link reset %0.2f ns into a read of ERROR_COUNT%s: %s 0x%08h", 0.05 + 0.8 * real'(k), pair ? "23" : "01",
               error ? "ERROR" : "OKAY", data);
      if (error && u_ahb.last_end() - asserted > 8.0 * fabric_period_ns) begin
        fail($sformatf("ERROR to a count read came %0.2f ns after link reset", u_ahb.last_end() - asserted));
      end
      for (int h = 0; h < 2 && !error; h++) begin
        if (int'(data[16 * h +: 16]) < expected[2 * pair + h] || int'(data[16 * h +: 16]) > at_reset[2 * pair + h]) begin
          fail($sformatf("count read with link reset %0.2f ns in: group %0d count %0d with OKAY, expected %0d to %0d",
                         0.05 + 0.8 * real'(k), 2 * pair + h, data[16 * h +: 16], expected[2 * pair + h],
                         at_reset[2 * pair + h]));
        end
      end
      release_link_reset();
      wait_link_ready();
      u_rx.valid_allowed = 1;
      link_cycles(10);
      account_streams(0);
      check_count_read($sformatf("after a link reset %0.2f ns into a count read", 0.05 + 0.8 * real'(k)), 1 - pair);
    end
    count_training(0);
    check_counts("after link resets during count reads");
  endtask

  // A count of 64,998 is read whole, then two groups pass 0xFFFF and stay there until read. The long run takes 62 us of
  // link time.
  task automatic test_countsat();
    logic [31:0] data;
    int first;
    bit error;

    watchdog_us = 75.0;
    start_counts();
    hold_words(1, 12'h0F0, 1, 12'h001, 1, 12'h800, 0, 0);
    count_training(1);
    first = counting_cycles;
    while (counting_cycles < first + 65000) begin
      link_cycles(1000);
      account_streams(1);
    end
    count_training(0);
    if (model_count[2] < 65000 || model_count[2] > 65100) begin
      fail($sformatf("reference: group 2 at %0d after the long run", model_count[2]));
    end
    check_count_read("long run", 1);

    count_training(1);
    link_cycles(700);
    count_training(0);
    if (model_count[0] != 32'hFFFF || model_count[2] < 690) begin
      fail($sformatf("reference: groups 0 and 2 at %0d and %0d after the second run", model_count[0], model_count[2]));
    end
    check_counts("saturated");
    u_ahb.read(ADDR_ERROR_COUNT01, data, error);
    if (error || data != 0) begin
      fail($sformatf("second read of saturated counts returned 0x%08h (ERROR %0d)", data, error));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // acquisition

  // Group g's checker sees the far word of far cycle f in cycle f + skew[g] + 7, six cycles from the sample port register to
  // rx_data and one more to the checker. From our training start R it sees all-zero words, which the zero run flags, up to
  // the far sequence's second word. That word fails the recurrence, because the checker's history holds zeros where the far
  // generator started from ones, and the words after it are clean. The second word arrives in cycle
  // prbs_start + 8g + 1 + skew[g] + 7 and counting starts in R + 2, so the count is prbs_start - R + 8g + skew[g] + 7,
  // or 0 when that word arrives before R + 2.
  function automatic int acquisition_count(input int group);
    int second_word;
    second_word = u_channel.prbs_start + 8 * group + 1 + u_channel.skew[group] + 7;
    return (second_word >= training_start + 2) ? second_word - training_start - 1 : 0;
  endfunction

  task automatic expect_pairs(input string what, input int expected [4]);
    logic [31:0] data;
    bit error;
    for (int pair = 0; pair < 2; pair++) begin
      u_ahb.read(count_address(pair), data, error);
      $display("NOTE %s: ERROR_COUNT%s 0x%08h", what, pair ? "23" : "01", data);
      if (error) begin
        fail($sformatf("%s: read of 0x%03h ended with ERROR", what, count_address(pair)));
      end
      for (int k = 0; k < 2; k++) begin
        if (int'(data[16 * k +: 16]) != expected[2 * pair + k]) begin
          fail($sformatf("%s: group %0d count %0d, expected %0d", what, 2 * pair + k, data[16 * k +: 16],
                         expected[2 * pair + k]));
        end
      end
    end
  endtask

  // Group g gets 3 + g isolated bit errors, 14 cycles apart, so each adds what the plan's table gives for its position.
  task automatic errors_after_lock(output int added [4]);
    int target;
    int adds [4];
    added = '{0, 0, 0, 0};
    for (int k = 0; k < 6; k++) begin
      target = cycle + 10;
      for (int g = 0; g < 4; g++) begin
        u_channel.flip_mask[g] = 12'(1 << ((5 * k + 3 * g) % 12));
        u_channel.flip_at[g] = (k < 3 + g) ? target : -1;
        adds[g] = (k < 3 + g) ? isolated_error_adds(expected_order, (5 * k + 3 * g) % 12) : 0;
        added[g] += adds[g];
      end
      link_cycles(14);
      for (int g = 0; g < 4; g++) begin
        if (stream_flags(g, target - 4, target + 4) != adds[g]) begin
          fail($sformatf("reference: group %0d flags %0d cycles around far cycle %0d, the table gives %0d", g,
                         stream_flags(g, target - 4, target + 4), target, adds[g]));
        end
      end
    end
    link_cycles(30);
  endtask

  // Firmware reads both pairs once all four groups are locked. That read returns the acquisition and clears it, and a
  // later read returns only the errors after it.
  task automatic acquire(input string what, input int expected [4]);
    int added [4];
    wait_locked(600);
    expect_pairs($sformatf("%s, first read after lock", what), expected);
    expect_pairs($sformatf("%s, read again", what), '{0, 0, 0, 0});
    errors_after_lock(added);
    expect_pairs($sformatf("%s, bit errors after the first read", what), added);
  endtask

  task automatic test_acquisition();
    int expected [4];

    set_channel(13, 0, 0);
    u_channel.echo_taps = '{0, 0, 0, 0};
    u_channel.reflection_amplitude = '{0, 0};
    u_channel.skew = '{1, 0, 3, 2};
    u_channel.hold = '{0, 0, 0, 0};
    start_up();
    program_groups(4, 0, 0, 40, 80, LEAK_RESET);
    u_rx.valid_allowed = 1;

    // PRBS23 with the far die 5 cycles behind us and skews 1 0 3 2: 5 + 8g + skew + 7 flagged cycles
    u_channel.far_order = 23;
    expected_order = 23;
    u_channel.start_far_acquisition(32'h3FFF_FFFF);
    far_lag = 5;
    far_start_armed = 1;
    write_control(1);
    acquire("PRBS23 acquisition, far die 5 cycles late", '{13, 20, 31, 38});
    if (u_channel.prbs_start != training_start + 5) begin
      fail($sformatf("far die started in cycle %0d, our training in %0d", u_channel.prbs_start, training_start));
    end

    // PRBS15 with the far die starting 12 cycles before the write, so that group 0's sequence arrives before counting
    // starts. The far words are all zero for 40 cycles before its start.
    write_control(0, 1);
    wait_copy_done();
    u_channel.far_order = 15;
    expected_order = 15;
    u_channel.skew = '{2, 3, 0, 1};
    u_channel.start_far_acquisition(32'h3FFF_FFFF);
    link_cycles(40);
    u_channel.start_far_acquisition(cycle + 4);
    link_cycles(16);
    write_control(1, 1);
    wait_copy_done();
    link_cycles(4);
    if (training_start < u_channel.prbs_start + 12) begin
      fail($sformatf("our training started in cycle %0d, before the write", training_start));
    end
    for (int g = 0; g < 4; g++) begin
      expected[g] = acquisition_count(g);
    end
    if (expected[0] != 0) begin
      fail("reference: group 0's sequence does not arrive before counting starts");
    end
    $display("NOTE PRBS15 acquisition: far die %0d cycles ahead, skews 2 3 0 1, counts %0d %0d %0d %0d expected",
             training_start - u_channel.prbs_start, expected[0], expected[1], expected[2], expected[3]);
    acquire("PRBS15 acquisition, far die ahead", expected);
    write_control(0, 1);
  endtask

  // ---------------------------------------------------------------------------------------------
  // first leak at setting 15, outside the sign-off's twelve runs

  // The leak counter restarts at the partition's reset release, and setting 15 acts once every 2^18 cycles, the counter's
  // whole length, so the first leak after the one at the release comes about 262,000 cycles after the link reset. Every
  // wire sees -32 against a reference level of 0 and the balanced words of the LMS check, so no sign sum moves a dense
  // tap and only the leak may. The window taps stay off.
  // The taps are walked by one flat index of more than 64 steps, so that the loops stay loops in the built bench.
  localparam int LEAK15_PERIOD = 1 << 18;
  localparam int LEAK15_TAPS = 4 * 4 * 6 * DENSE_TAPS;

  int leak_start [LEAK15_TAPS];
  int leak_now [LEAK15_TAPS];

  function automatic bit dense_tap_used(input int index);
    int group;
    int tap;
    int neighbours;
    group = index / (4 * 6 * DENSE_TAPS);
    tap = index % (6 * DENSE_TAPS);
    neighbours = int'(cfg0_reset(group) >> 16) & 3;
    return tap < 4 * DENSE_TAPS || ((neighbours >> ((tap / DENSE_TAPS) - 4)) & 1) == 1;
  endfunction

  function automatic string dense_tap_name(input int index);
    return $sformatf("group %0d wire %0d tap %0d", index / (4 * 6 * DENSE_TAPS), (index / (6 * DENSE_TAPS)) % 4,
                     index % (6 * DENSE_TAPS));
  endfunction

  task automatic read_dense_taps();
    for (int i = 0; i < LEAK15_TAPS; i++) begin
      if (dense_tap_used(i)) begin
        read_coefficient(i / (4 * 6 * DENSE_TAPS), (i / (6 * DENSE_TAPS)) % 4, i % (6 * DENSE_TAPS), leak_now[i]);
      end
    end
  endtask

  // taps that differ from leak_start less the given number of leak steps toward zero
  task automatic compare_dense_taps(input string when, input int steps, output int moved);
    int expected;
    moved = 0;
    for (int i = 0; i < LEAK15_TAPS; i++) begin
      if (!dense_tap_used(i)) begin
        continue;
      end
      expected = leak_start[i] - steps * ((leak_start[i] > 0) ? 1 : (leak_start[i] < 0) ? -1 : 0);
      moved += (leak_now[i] != leak_start[i]);
      if (leak_now[i] != expected) begin
        fail($sformatf("%s holds %0d %s, expected %0d", dense_tap_name(i), leak_now[i], when, expected));
      end
    end
  endtask

  task automatic test_leak15();
    int first_leak;
    int value;
    int moved;
    int nonzero;

    watchdog_us = 300.0;
    set_channel(13, 0, 0);
    u_channel.override_samples = '0;
    for (int i = 0; i < 64; i++) begin
      u_channel.override_samples[6 * i +: 6] = 6'b100000;
    end
    u_channel.override_on = 1;
    u_tx.constant_words = 1;
    u_tx.constant_word = lms_word(0);
    start_up();
    first_leak = link_released + LEAK15_PERIOD;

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
    for (int i = 0; i < LEAK15_TAPS; i++) begin
      nonzero += (dense_tap_used(i) && leak_start[i] != 0);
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
    compare_dense_taps("before the first leak", 0, moved);
    link_cycles(first_leak - 200 - cycle);
    read_coefficient(1, 0, 0, value);
    if (value != leak_start[4 * 6 * DENSE_TAPS]) begin
      fail($sformatf("group 1 wire 0 tap 0 moved from %0d to %0d within 200 cycles of the leak", leak_start[4 * 6 * DENSE_TAPS],
                     value));
    end

    // one step of 1 toward zero for every tap that is not zero, and in every group
    link_cycles(first_leak + 200 - cycle);
    read_dense_taps();
    compare_dense_taps("after the first leak at setting 15", 1, moved);
    $display("NOTE leak15: %0d taps took one leak step by cycle %0d", moved, cycle);
  endtask

  // ---------------------------------------------------------------------------------------------
  // the cycle between training and data

  // The far die sends ENRZ at 8 LSB on a clean channel. With a large step the common value of a victim's four own-wire taps
  // at one delay wanders far, because the levels of a codeword sum to zero and no error sign sees that value. Once the wires
  // are frozen, a cycle that is not a codeword on afe_tx_symbol would put it into the replica.
  task automatic test_idle_codeword();
    logic [31:0] data;
    logic [31:0] status;
    int large_step;
    int learning;
    int value;
    int common;
    int largest;
    int checked_before;

    watchdog_us = 100.0;
    amplitude = 8;
    set_channel(13, 0, 0);
    u_channel.echo_taps = '{0, 0, 0, 0};
    u_channel.reflection_amplitude = '{0, 0};
    u_channel.noise_rms = 0.3;
    start_up();
    large_step = random_range(9, 11);
    learning = random_range(3000, 6000);
    program_groups(4, 0, 0, 40, 80, LEAK_RESET);
    u_channel.start_far_training(cycle + 2);
    start_training();
    wait_locked(3000);
    set_step(large_step);
    link_cycles(learning);
    set_step(table_step(amplitude));
    link_cycles(2500);
    freeze_all(4'hF);

    // training stays clean with the wires frozen
    read_register(ADDR_ERROR_COUNT01, data);
    read_register(ADDR_ERROR_COUNT23, data);
    link_cycles(2000);
    read_register(ADDR_ERROR_COUNT01, data);
    expect_equal("ERROR_COUNT01 over 2,000 cycles of training with the wires frozen", data, 32'h0);
    read_register(ADDR_ERROR_COUNT23, data);
    expect_equal("ERROR_COUNT23 over 2,000 cycles of training with the wires frozen", data, 32'h0);

    // common value of the own-wire taps at each delay
    largest = 0;
    for (int g = 0; g < 4; g++) begin
      for (int w = 0; w < 4; w++) begin
        for (int k = 0; k < DENSE_TAPS; k++) begin
          common = 0;
          for (int a = 0; a < 4; a++) begin
            read_coefficient(g, w, a * DENSE_TAPS + k, value);
            common += coefficient_of(value);
          end
          largest = ((common < 0) ? -common : common) > largest ? ((common < 0) ? -common : common) : largest;
        end
      end
    end
    $display("NOTE step %0d for %0d cycles after lock: the largest common value of four own-wire taps is %0d LSB", large_step,
             learning, largest);

    // training off, every valid word checked from the first; the far die goes on with its PRBS, then sends data
    u_tx.check_prbs = 0;
    u_tx.ready_forbidden = 0;
    u_rx.valid_allowed = 1;
    u_rx.restart_alignment();
    u_rx.checking = 1;
    checked_before = u_rx.checked_words;
    write_control(0);
    wait_copy_done();
    link_cycles(300);
    u_channel.far_mode = 2;
    link_cycles(600);
    read_link_status(status);
    if (!status[0]) begin
      fail($sformatf("LINK_STATUS.trained not set after training (0x%08h)", status));
    end
    if (u_rx.checked_words - checked_before < 800) begin
      fail($sformatf("only %0d valid words checked after training", u_rx.checked_words - checked_before));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // retraining with new skews, and train_en cleared at a status read

  // Training on, the far die restarts its PRBS with the given skews, and firmware polls LINK_STATUS back to back. With
  // wait_aligned set it clears train_en at the first read with aligned set, as the interface specification asks, otherwise
  // extra fabric cycles after the first read with all four groups locked. The far die goes on with its PRBS, then sends
  // data, and every valid word is checked against its words from the first.
  task automatic train_with_skews(input int skews [4], input bit wait_aligned, input int extra, output bit trained);
    logic [31:0] status;
    bit aligned_read;
    int start;
    int valid_before;
    int checked_before;
    string awaited;
    string read_showed;

    // adapter_rx_valid is low once the copy is done, so the skews change under no valid word
    start_training();
    wait_copy_done();
    u_channel.skew = skews;
    u_channel.start_far_training(cycle + 2);

    start = cycle;
    forever begin
      read_link_status(status);
      if (status[3] && status[7:4] != 4'hF) begin
        fail($sformatf("LINK_STATUS 0x%08h: aligned with groups 0b%04b locked while training", status, status[7:4]));
      end
      if (wait_aligned ? status[3] : (status[7:4] == 4'hF)) begin
        break;
      end
      if (cycle - start > 2000) begin
        awaited = "all four groups locked";
        if (wait_aligned) begin
          awaited = "aligned";
        end
        fail($sformatf("skews %0d %0d %0d %0d: LINK_STATUS 0x%08h %0d cycles into training, waiting for %s", skews[0], skews[1],
                       skews[2], skews[3], status, cycle - start, awaited));
        finish_test();
      end
    end
    aligned_read = status[3];
    read_showed = "all groups locked";
    if (aligned_read) begin
      read_showed = "aligned set";
    end
    fabric_cycles(extra);

    u_tx.check_prbs = 0;
    u_tx.ready_forbidden = 0;
    u_rx.valid_allowed = 1;
    u_rx.restart_alignment();
    u_rx.checking = 1;
    valid_before = u_rx.valid_cycles;
    checked_before = u_rx.checked_words;
    write_control(0);
    wait_copy_done();
    link_cycles(150);
    u_channel.far_mode = 2;
    link_cycles(150);

    read_link_status(status);
    trained = status[0];
    $display("NOTE skews %0d %0d %0d %0d, train_en cleared %0d fabric cycles after a read with %s: LINK_STATUS 0x%08h",
             skews[0], skews[1], skews[2], skews[3], extra, read_showed, status);
    if (trained) begin
      if (!status[3]) begin
        fail($sformatf("LINK_STATUS 0x%08h: trained without aligned", status));
      end
      check_deskew(status);
      if (u_rx.checked_words - checked_before < 250) begin
        fail($sformatf("only %0d valid words checked after training", u_rx.checked_words - checked_before));
      end
    end else begin
      if (aligned_read) begin
        fail($sformatf("train_en cleared after a read with aligned set, but trained is clear (0x%08h)", status));
      end
      if (u_rx.valid_cycles != valid_before) begin
        fail($sformatf("adapter_rx_valid high in %0d cycles with trained clear", u_rx.valid_cycles - valid_before));
      end
    end
  endtask

  // 1 when two sets of skews need the same deskew delays
  function automatic bit same_delays(input int skews [4], input int other [4]);
    int latest;
    int other_latest;
    latest = 0;
    other_latest = 0;
    for (int g = 0; g < 4; g++) begin
      latest = (skews[g] > latest) ? skews[g] : latest;
      other_latest = (other[g] > other_latest) ? other[g] : other_latest;
    end
    for (int g = 0; g < 4; g++) begin
      if (latest - skews[g] != other_latest - other[g]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // skews whose deskew delays differ from those of the given skews
  task automatic new_skews(input int previous [4], output int skews [4]);
    do begin
      for (int g = 0; g < 4; g++) begin
        skews[g] = random_range(0, 3);
      end
    end while (same_delays(skews, previous));
  endtask

  // Channel skews are cycles of delay, so 3 0 0 1 is the lag pattern 0 -3 -3 -2 relative to group 0 and needs delays
  // 0 3 3 2. It follows skews whose delays are 1 0 3 0, and 2 2 2 0 (lags 1 1 1 -1, delays 0 0 0 2) follows delays 0 1 0 3.
  task automatic test_retrain();
    int series [5][4] = '{'{1, 3, 0, 2}, '{2, 3, 0, 3}, '{3, 0, 0, 1}, '{3, 2, 3, 0}, '{2, 2, 2, 0}};
    int skews [4];
    int previous [4];
    bit trained;

    watchdog_us = 100.0;
    set_channel(13, 0, 0);
    u_channel.echo_taps = '{0, 0, 0, 0};
    u_channel.reflection_amplitude = '{0, 0};
    start_up();
    program_groups(4, 0, 0, 40, 80, LEAK_RESET);
    for (int k = 0; k < 9; k++) begin
      if (k < 5) begin
        skews = series[k];
      end else begin
        new_skews(previous, skews);
      end
      train_with_skews(skews, 1, 0, trained);
      if (!trained) begin
        fail($sformatf("training %0d: trained clear although train_en was cleared once aligned was set", k));
      end
      previous = skews;
    end
  endtask

  // The copy that clears train_en lands from about the last lock to some 20 link cycles after it, around the point where
  // the deskew sets its delays. A training that ends before then must leave trained clear, and the bench trains again.
  task automatic test_early_clear();
    int skews [4];
    int previous [4];
    int ended_trained;
    int ended_untrained;
    bit trained;

    watchdog_us = 200.0;
    set_channel(13, 0, 0);
    u_channel.echo_taps = '{0, 0, 0, 0};
    u_channel.reflection_amplitude = '{0, 0};
    start_up();
    program_groups(4, 0, 0, 40, 80, LEAK_RESET);
    previous = '{0, 0, 0, 0};
    ended_trained = 0;
    ended_untrained = 0;
    for (int k = 0; k < 24; k++) begin
      new_skews(previous, skews);
      train_with_skews(skews, 0, k % 6, trained);
      if (trained) begin
        ended_trained++;
      end else begin
        ended_untrained++;
        train_with_skews(skews, 1, 0, trained);
        if (!trained) begin
          fail($sformatf("training %0d again: trained clear although train_en was cleared once aligned was set", k));
        end
      end
      previous = skews;
    end
    $display("NOTE %0d trainings cleared at the first read with all groups locked: %0d trained, %0d left untrained",
             ended_trained + ended_untrained, ended_trained, ended_untrained);
    if (ended_trained < 4 || ended_untrained < 4) begin
      fail($sformatf("the sweep ended %0d trainings trained and %0d untrained, so it missed one side of the deskew's point",
                     ended_trained, ended_untrained));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // transfers taken at the two edges after a fabric reset

  // Fabric reset at its minimum length, released a fraction of the fabric period after the last edge in reset (edge 0). The
  // transfer list is shown at once and taken at edge 1, or shown after edge 1 and taken at edge 2, where the synchronized
  // reset still holds the target. On a bus with more than one target the bus ready is high at those edges, because no data
  // phase of this target is open. With the target alone on the bus its own ready holds the list off.
  task automatic access_after_fabric_reset(input bit shared, input real fraction, input int taken_edge, input int kind);
    logic [31:0] value;
    realtime edge0;
    bit completed;
    string bus;
    string transfers;
    string what;

    value = (random32() & COEF_INDEX_MASK) | 32'h1;
    bus = "single-target";
    if (shared) begin
      bus = "shared";
    end
    case (kind)
      0: transfers = "ID read";
      1: transfers = "COEF_INDEX read";
      2: transfers = "COEF_INDEX write";
      default: transfers = "COEF_INDEX write and read";
    endcase
    what = $sformatf("%s bus, release at %0.2f of a period, %s shown for edge %0d", bus, fraction, transfers, taken_edge);
    u_ahb.shared_bus = shared;
    #(real'(random_range(50, 400)) / 1000.0);
    fabric_rst_n = 0;
    fabric_reset_seen = 1;
    fabric_cycles(16);
    edge0 = $realtime;
    #(fabric_period_ns * fraction);
    fabric_rst_n = 1;
    shadow_reset();
    if (taken_edge == 2) begin
      @(posedge fabric_clk);
      #(0.1);
    end

    u_ahb.clear_list();
    case (kind)
      0: u_ahb.add(0, ADDR_ID, 0);
      1: u_ahb.add(0, ADDR_COEF_INDEX, 0);
      2: u_ahb.add(1, ADDR_COEF_INDEX, value);
      default: begin
        u_ahb.add(1, ADDR_COEF_INDEX, value);
        u_ahb.add(0, ADDR_COEF_INDEX, 0);
      end
    endcase
    u_ahb.run_list(completed, 1);
    if (!completed) begin
      fail($sformatf("%s: list not completed", what));
    end
    for (int i = 0; i < u_ahb.list_count; i++) begin
      if (u_ahb.list_error[i]) begin
        fail($sformatf("%s: transfer %0d ended with ERROR", what, i));
      end
    end
    if (u_ahb.list_waits[0] < 1) begin
      fail($sformatf("%s: answered without a wait cycle", what));
    end
    if (shared && (u_ahb.list_taken[0] < edge0 + real'(taken_edge) * fabric_period_ns - 0.05
                   || u_ahb.list_taken[0] > edge0 + real'(taken_edge) * fabric_period_ns + 0.05)) begin
      fail($sformatf("%s: address phase taken %0.3f ns after edge 0", what, u_ahb.list_taken[0] - edge0));
    end
    case (kind)
      0: expect_equal(what, u_ahb.list_rdata[0], ID_VALUE);
      1: expect_equal(what, u_ahb.list_rdata[0], 32'h0);
      3: expect_equal(what, u_ahb.list_rdata[1], value);
      default: ;
    endcase
    if (kind >= 2) begin
      shadow[ADDR_COEF_INDEX] = value;
    end
    check_register(ADDR_COEF_INDEX);
  endtask

  task automatic test_fabric_release();
    real fractions [6] = '{0.05, 0.3, 0.45, 0.6, 0.8, 0.95};

    set_channel(13, 0, 0);
    start_up();
    for (int bus = 0; bus < 2; bus++) begin
      for (int p = 0; p < 6; p++) begin
        for (int edge_number = 1; edge_number <= 2; edge_number++) begin
          for (int kind = 0; kind < 4; kind++) begin
            access_after_fabric_reset(bus == 0, fractions[p], edge_number, kind);
          end
        end
      end
    end
    u_ahb.shared_bus = 0;
    wait_link_ready();
    check_all_registers();
  endtask

  // ---------------------------------------------------------------------------------------------
  // clean channel at a unit level of 4 LSB

  // Far-end ENRZ at 4 LSB with Gaussian noise of 0.5 LSB rms and no echo or NEXT, from both dies trained on. The samples
  // alone slice to the far die's words, which the channel counts, so the adapted replica must not turn any into a wrong word.
  task automatic test_clean_channel();
    int first;
    int wrong_before;

    watchdog_us = 100.0;
    amplitude = 4;
    set_channel(13, 0, 0);
    u_channel.echo_taps = '{0, 0, 0, 0};
    u_channel.reflection_amplitude = '{0, 0};
    u_channel.noise_rms = 0.5;
    start_up();
    program_groups(6, 0, 0, 40, 80, LEAK_RESET);
    u_channel.start_far_training(cycle + 2);
    start_training();
    wait_locked(3000);
    finish_training();
    u_channel.slice_check = 1;
    first = u_rx.checked_words;
    wrong_before = u_rx.word_errors;
    while (u_rx.checked_words - first < 30000) begin
      link_cycles(1000);
    end
    u_channel.slice_check = 0;
    $display("NOTE %0d valid words checked, %0d wrong; %0d group words sliced from the samples alone, %0d wrong",
             u_rx.checked_words - first, u_rx.word_errors - wrong_before, u_channel.sliced_words, u_channel.sliced_wrong);
    if (u_channel.sliced_wrong != 0) begin
      fail($sformatf("the samples alone slice %0d of %0d group words wrong, so the channel is not clean", u_channel.sliced_wrong,
                     u_channel.sliced_words));
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // repeated words, fabric reset alone, far die ending its training first

  // Training as the interface gives it: train_en set, LINK_STATUS polled until aligned, train_en cleared.
  task automatic poll_aligned(input int most_cycles);
    logic [31:0] status;
    int start;
    start = cycle;
    forever begin
      read_link_status(status);
      if (status[3]) begin
        break;
      end
      if (cycle - start > most_cycles) begin
        fail($sformatf("training: LINK_STATUS 0x%08h, aligned not set after %0d cycles", status, cycle - start));
        finish_test();
      end
    end
  endtask

  task automatic train_by_procedure();
    u_channel.start_far_training(cycle + 2);
    start_training();
    poll_aligned(3000);
    finish_training();
  endtask

  // valid words until the given number are checked
  task automatic check_words(input int count);
    int first;
    first = u_rx.checked_words;
    while (u_rx.checked_words - first < count) begin
      link_cycles(100);
    end
  endtask

  // Group 0 sends data 3 in every UI and the others data 0, so group 1 repeats the codeword of data 000 with level 3 on
  // wire 3 of group 0 and on wire 0 of group 2.
  localparam logic [47:0] LEVEL3_WORD = 48'h0000_0000_06DB;

  // data whose codeword puts level 3 on wire 3 or on wire 0
  localparam logic [2:0] WEST_LEVEL3_DATA [2] = '{3'd3, 3'd4};
  localparam logic [2:0] EAST_LEVEL3_DATA [2] = '{3'd0, 3'd7};

  // one codeword on the victim group in every UI, level 3 on both of its neighbour wires, the fourth group random
  function automatic logic [47:0] neighbours_word(input int victim);
    logic [47:0] word;
    logic [2:0] data;
    word = random48();
    data = 3'(random_range(0, 7));
    word[12 * victim +: 12] = {4{data}};
    data = WEST_LEVEL3_DATA[random_range(0, 1)];
    word[12 * (victim - 1) +: 12] = {4{data}};
    data = EAST_LEVEL3_DATA[random_range(0, 1)];
    word[12 * (victim + 1) +: 12] = {4{data}};
    return word;
  endfunction

  // runs of word 0 and of random constant words, each followed by 100 to 400 cycles of random words
  task automatic plain_runs(input int count);
    for (int k = 0; k < count; k++) begin
      u_tx.constant_word = (k % 4 == 3) ? random48() : '0;
      u_tx.constant_words = 1;
      link_cycles(random_range(70, 400));
      u_tx.constant_words = 0;
      link_cycles(random_range(100, 400));
    end
  endtask

  // Word 0x06DB and words of its family on groups 1 and 2 by turns, each followed by 300 cycles of random words. Every
  // other run is 8 to 40 cycles long, because the replica first overshoots some 8 cycles into a run.
  task automatic neighbour_runs(input int count);
    int shortest;
    int longest;
    int length;
    shortest = 400;
    longest = 0;
    for (int k = 0; k < count; k++) begin
      u_tx.constant_word = (k % 3 == 0) ? LEVEL3_WORD : neighbours_word(k % 3);
      length = (k % 2 == 0) ? random_range(8, 40) : random_range(41, 400);
      shortest = (length < shortest) ? length : shortest;
      longest = (length > longest) ? length : longest;
      u_tx.constant_words = 1;
      link_cycles(length);
      u_tx.constant_words = 0;
      link_cycles(300);
    end
    $display("NOTE %0d runs with level 3 on both neighbour wires of a group, %0d to %0d cycles", count, shortest, longest);
  endtask

  task automatic expect_clean_channel();
    if (u_channel.sliced_wrong != 0) begin
      fail($sformatf("the samples alone slice %0d of %0d group words wrong, so the channel is not clean", u_channel.sliced_wrong,
                     u_channel.sliced_words));
    end
  endtask

  // A clean channel at the reset configuration, which firmware does not change. Once the link is live, our adapter sends
  // runs of one word, so every UI of a run carries the same codeword, and then runs with level 3 on both neighbour wires
  // of a group. Six trainings follow, each started while the far die sends zero words, so that the counts must be the
  // acquisition's alone, and each is followed by one more run.
  task automatic test_repeated_words();
    int wrong_before;
    int first;
    int expected [4];
    logic [31:0] data;

    watchdog_us = 150.0;
    amplitude = 8;
    set_channel(13, 0, 0);
    u_channel.echo_taps = '{0, 0, 0, 0};
    u_channel.reflection_amplitude = '{0, 0};
    u_channel.noise_rms = 0.3;
    start_up();
    train_by_procedure();
    u_channel.slice_check = 1;
    first = u_rx.checked_words;
    wrong_before = u_rx.word_errors;
    check_words(2000);
    plain_runs(16);
    neighbour_runs(18);

    for (int k = 0; k < 6; k++) begin
      read_register(count_address(0), data);
      read_register(count_address(1), data);
      u_channel.far_order = 23;
      expected_order = 23;
      u_channel.start_far_acquisition(32'h3FFF_FFFF);
      link_cycles(40);
      far_lag = random_range(2, 12);
      far_start_armed = 1;
      start_training();
      wait_locked(1000);
      for (int g = 0; g < 4; g++) begin
        expected[g] = acquisition_count(g);
      end
      expect_pairs($sformatf("training %0d at the reset configuration, far die %0d cycles late", k, far_lag), expected);
      poll_aligned(500);
      finish_training();
      check_words(300);
      u_tx.constant_word = '0;
      u_tx.constant_words = 1;
      link_cycles(random_range(70, 400));
      u_tx.constant_words = 0;
      check_words(300);
    end
    u_channel.slice_check = 0;
    $display("NOTE %0d valid words checked, %0d wrong; %0d group words sliced from the samples alone, %0d wrong",
             u_rx.checked_words - first, u_rx.word_errors - wrong_before, u_channel.sliced_words, u_channel.sliced_wrong);
    expect_clean_channel();
  endtask

  // The DENSE_TAPS 3 row of the step table on a clean channel. After training at the reset configuration, each entry in
  // turn sets ref_level and the far die's unit level to its level and the step to its step. The adapter then sends 2,000
  // cycles of random words and the runs of test_repeated_words. +ref_level and +step select one entry alone.
  task automatic test_repeated_table();
    int levels [$];
    int steps [$];
    int level;
    int step;
    int first;
    int checked_before;
    int wrong_before;
    int random_wrong;
    int runs_wrong;

    if ($value$plusargs("ref_level=%d", level)) begin
      if (!$value$plusargs("step=%d", step)) begin
        step = table_step(level);
      end
      levels.push_back(level);
      steps.push_back(step);
    end else begin
      for (int i = 0; i < STEP_ROW_ENTRIES; i++) begin
        levels.push_back(STEP_ROW_LEVEL[i]);
        steps.push_back(STEP_ROW_STEP[i]);
      end
    end
    watchdog_us = 30.0 + 40.0 * real'(levels.size());

    amplitude = 8;
    set_channel(13, 0, 0);
    u_channel.echo_taps = '{0, 0, 0, 0};
    u_channel.reflection_amplitude = '{0, 0};
    u_channel.noise_rms = 0.3;
    start_up();
    train_by_procedure();
    u_channel.slice_check = 1;
    first = u_rx.checked_words;

    for (int i = 0; i < levels.size(); i++) begin
      for (int g = 0; g < 4; g++) begin
        write_register(cfg0_address(g), (shadow[cfg0_address(g)] & ~32'h1F00_000F) | (32'(levels[i]) << 24) | 32'(steps[i]));
      end
      wait_copy_done();
      amplitude = levels[i];
      u_channel.amplitude = levels[i];

      // random words first, then the runs
      checked_before = u_rx.checked_words;
      wrong_before = u_rx.word_errors;
      link_cycles(2000);
      random_wrong = u_rx.word_errors - wrong_before;
      if (u_rx.checked_words - checked_before < 1900) begin
        fail($sformatf("ref_level %0d step %0d: only %0d valid words checked in 2,000 cycles", levels[i], steps[i],
                       u_rx.checked_words - checked_before));
      end
      wrong_before = u_rx.word_errors;
      plain_runs(4);
      neighbour_runs(60);
      runs_wrong = u_rx.word_errors - wrong_before;
      $display("NOTE ref_level %0d step %0d: %0d valid words checked, %0d wrong in the random words, %0d wrong in the runs",
               levels[i], steps[i], u_rx.checked_words - checked_before, random_wrong, runs_wrong);
      if (random_wrong + runs_wrong != 0) begin
        fail($sformatf("ref_level %0d step %0d: %0d wrong valid words with random words, %0d with repeated words", levels[i],
                       steps[i], random_wrong, runs_wrong));
      end
    end
    u_channel.slice_check = 0;
    $display("NOTE %0d valid words checked over %0d entries; %0d group words sliced from the samples alone, %0d wrong",
             u_rx.checked_words - first, levels.size(), u_channel.sliced_words, u_channel.sliced_wrong);
    expect_clean_channel();
  endtask

  // Echo and NEXT that the samples alone cannot be sliced through, an echo delay and a reference level of firmware's own,
  // and a fabric reset alone while the link is live. The reset file reaches the link, so the training must end there.
  task automatic program_echo_delay();
    for (int g = 0; g < 4; g++) begin
      write_register(cfg0_address(g), (cfg0_reset(g) & ~32'h1F00_3F00) | (32'(amplitude) << 24) | (32'(round_trip) << 8));
    end
  endtask

  task automatic test_fabric_reset_alone();
    logic [31:0] status;
    int valid_before;

    watchdog_us = 120.0;
    amplitude = 6;
    set_channel(13, 1, 1);
    u_channel.echo_taps = '{3, -1, 1, 0};
    u_channel.reflection_amplitude = '{0, 0};
    u_channel.noise_rms = 0.3;
    start_up();
    program_echo_delay();
    train_by_procedure();
    u_channel.slice_check = 1;
    check_words(2100);
    u_channel.slice_check = 0;
    $display("NOTE %0d group words sliced from the samples alone, %0d wrong", u_channel.sliced_words, u_channel.sliced_wrong);
    if (u_channel.sliced_wrong == 0) begin
      fail("the samples alone slice every group word right, so the channel does not need the taps' configuration");
    end

    assert_resets(0, 1, 0, 16);
    wait_link_ready();
    expect_untrained("fabric reset alone");
    valid_before = u_rx.valid_cycles;
    link_cycles(3000);
    read_link_status(status);
    if (status[0] || status[3]) begin
      fail($sformatf("LINK_STATUS 0x%08h 3000 cycles after a fabric reset alone, trained or aligned set", status));
    end
    if (u_rx.valid_cycles != valid_before) begin
      fail($sformatf("adapter_rx_valid high in %0d cycles after the copy of the reset file", u_rx.valid_cycles - valid_before));
    end

    // firmware programs the file again and trains, and the far die trains with it
    program_echo_delay();
    train_by_procedure();
    check_words(2000);
  endtask

  // Both dies train. Ours reads aligned, then the far die ends its own training and sends data k cycles before our write
  // of train_en = 0. In the second half the far die stops before our firmware's first read of aligned, once the deskew has
  // had time to set its delays.
  task automatic test_far_stops_first();
    int lead [10] = '{4, 9, 27, 54, 90, 181, 4, 30, 120, 181};
    logic [31:0] status;

    watchdog_us = 150.0;
    set_channel(13, 0, 0);
    u_channel.echo_taps = '{0, 0, 0, 0};
    u_channel.reflection_amplitude = '{0, 0};
    start_up();
    program_groups(4, 0, 0, 40, 80, LEAK_RESET);
    for (int k = 0; k < 10; k++) begin
      for (int g = 0; g < 4; g++) begin
        u_channel.skew[g] = random_range(0, 3);
      end
      u_channel.start_far_training(cycle + 2);
      start_training();
      if (k < 6) begin
        poll_aligned(3000);
        u_channel.far_mode = 2;
      end else begin
        wait_locked(3000);
        link_cycles(60);
        u_channel.far_mode = 2;
        poll_aligned(300);
      end
      link_cycles(lead[k]);
      u_tx.check_prbs = 0;
      u_tx.ready_forbidden = 0;
      u_rx.valid_allowed = 1;
      write_control(0);
      wait_copy_done();
      read_link_status(status);
      $display("NOTE training %0d: far die sent data %0d cycles before our write of train_en = 0, LINK_STATUS 0x%08h", k,
               lead[k], status);
      if (!status[0] || !status[3]) begin
        fail($sformatf("training %0d: LINK_STATUS 0x%08h, trained or aligned clear after a training that read aligned", k,
                       status));
      end
      check_deskew(status);
      u_rx.restart_alignment();
      u_rx.checking = 1;
      check_words(400);
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // long runs of one word at the reset configuration with both windows on

  // The clean channel of test_repeated_words, and the reset configuration with both floating windows on at delays drawn
  // for each group. Once the link is live our adapter sends 2,000 cycles of random words, then six rounds, each one
  // random word for 1,000 to 4,000 cycles and random words for 1,000 cycles. +float_delay0 and +float_delay1 put one
  // window delay in every group, so that a failing draw can be run again.
  localparam int LONG_ROUNDS = 6;
  localparam int LONG_RANDOM_CYCLES = 1000;

  logic [47:0] round_word [LONG_ROUNDS];
  int round_length [LONG_ROUNDS];
  int round_checked [LONG_ROUNDS][3];
  int round_wrong [LONG_ROUNDS][3];
  int rounds_started = 0;

  // Each round's counts are taken at its start, at its first random word and at its end. The verdict reports every round
  // started, so a run stopped by its errors gives the counts so far.
  task automatic mark_round(input int round, input int point);
    round_checked[round][point] = u_rx.checked_words;
    round_wrong[round][point] = u_rx.word_errors;
  endtask

  function automatic int round_count(input int marks [3], input int now, input int first, input int last);
    if (marks[first] < 0) begin
      return 0;
    end
    return ((marks[last] < 0) ? now : marks[last]) - marks[first];
  endfunction

  task automatic report_rounds();
    string stopped;
    for (int k = 0; k < rounds_started; k++) begin
      stopped = (round_checked[k][2] < 0) ? ", stopped there" : "";
      $display("NOTE round %0d: word 0x%012h for %0d cycles, %0d of %0d valid words wrong; %s, %0d of %0d wrong%s", k,
               round_word[k], round_length[k], round_count(round_wrong[k], u_rx.word_errors, 0, 1),
               round_count(round_checked[k], u_rx.checked_words, 0, 1), "random words after it",
               round_count(round_wrong[k], u_rx.word_errors, 1, 2), round_count(round_checked[k], u_rx.checked_words, 1, 2),
               stopped);
    end
  endtask

  task automatic test_long_runs();
    int delay [4][2];
    int fixed [2];
    bit use_fixed [2];
    int checked_before;
    int wrong_before;
    int wrong;
    logic [31:0] leak;

    watchdog_us = 60.0;
    amplitude = 8;
    set_channel(13, 0, 0);
    u_channel.echo_taps = '{0, 0, 0, 0};
    u_channel.reflection_amplitude = '{0, 0};
    u_channel.noise_rms = 0.3;

    // window delays: one draw a group, then any fixed delay in place of the draws
    use_fixed[0] = $value$plusargs("float_delay0=%d", fixed[0]);
    use_fixed[1] = $value$plusargs("float_delay1=%d", fixed[1]);
    for (int f = 0; f < 2; f++) begin
      if (use_fixed[f] && (fixed[f] < 20 || fixed[f] > 511)) begin
        fail($sformatf("+float_delay%0d=%0d is outside 20 to 511", f, fixed[f]));
        finish_test();
      end
      if (use_fixed[f]) begin
        $display("NOTE float_delay%0d %0d in every group, from the plusarg", f, fixed[f]);
      end
    end
    for (int g = 0; g < 4; g++) begin
      for (int f = 0; f < 2; f++) begin
        delay[g][f] = random_range(20, 511);
        if (use_fixed[f]) begin
          delay[g][f] = fixed[f];
        end
      end
      $display("NOTE group %0d: float_delay0 %0d, float_delay1 %0d", g, delay[g][0], delay[g][1]);
    end

    start_up();
    for (int g = 0; g < 4; g++) begin
      write_register(cfg0_address(g), cfg0_reset(g) | (32'd3 << 18));
      write_register(cfg1_address(g), cfg1_value(delay[g][0], delay[g][1]));
    end
    read_register(cfg2_address(0), leak);
    $display("NOTE reset configuration with both windows on: step %0d, ref_level %0d, leak %0d", cfg0_reset(0) & 32'hF,
             (cfg0_reset(0) >> 24) & 32'h1F, leak);
    train_by_procedure();
    u_channel.slice_check = 1;

    // random words
    checked_before = u_rx.checked_words;
    wrong_before = u_rx.word_errors;
    link_cycles(2000);
    wrong = u_rx.word_errors - wrong_before;
    $display("NOTE 2,000 cycles of random words: %0d of %0d valid words wrong", wrong, u_rx.checked_words - checked_before);
    if (u_rx.checked_words - checked_before < 1900) begin
      fail($sformatf("only %0d valid words checked in 2,000 cycles of random words", u_rx.checked_words - checked_before));
    end
    if (wrong != 0) begin
      fail($sformatf("%0d wrong valid words in 2,000 cycles of random words", wrong));
    end

    // rounds
    for (int k = 0; k < LONG_ROUNDS; k++) begin
      round_word[k] = random48();
      round_length[k] = random_range(1000, 4000);
      round_checked[k] = '{-1, -1, -1};
      round_wrong[k] = '{-1, -1, -1};
      mark_round(k, 0);
      rounds_started = k + 1;
      u_tx.constant_word = round_word[k];
      u_tx.constant_words = 1;
      link_cycles(round_length[k]);
      u_tx.constant_words = 0;
      mark_round(k, 1);
      link_cycles(LONG_RANDOM_CYCLES);
      mark_round(k, 2);
      if (round_checked[k][2] - round_checked[k][0] < round_length[k] + LONG_RANDOM_CYCLES - 100) begin
        fail($sformatf("round %0d: only %0d valid words checked in %0d cycles", k, round_checked[k][2] - round_checked[k][0],
                       round_length[k] + LONG_RANDOM_CYCLES));
      end
      if (round_wrong[k][2] != round_wrong[k][0]) begin
        fail($sformatf("round %0d: %0d wrong valid words in word 0x%012h for %0d cycles and the random words after it", k,
                       round_wrong[k][2] - round_wrong[k][0], round_word[k], round_length[k]));
      end
    end
    u_channel.slice_check = 0;
    $display("NOTE %0d group words sliced from the samples alone, %0d wrong", u_channel.sliced_words, u_channel.sliced_wrong);
    expect_clean_channel();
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
      // The error count checks share the AHB run, as the bench is held to
      // twelve runs. Each starts from a reset of both domains.
      "ahb": begin
        test_ahb();
        test_counts();
        test_countresets();
        test_acquisition();
      end
      "latency": test_latency();
      "randstart": test_randstart();
      "taps": test_taps();
      "leak15": test_leak15();
      "counts": test_counts();
      "countresets": test_countresets();
      "countsat": test_countsat();
      "acquisition": test_acquisition();
      "idlecodeword": test_idle_codeword();
      "retrain": test_retrain();
      "earlyclear": test_early_clear();
      "fabricrelease": test_fabric_release();
      "cleanchannel": test_clean_channel();
      "repeatedwords": test_repeated_words();
      "repeatedtable": test_repeated_table();
      "fabricreset": test_fabric_reset_alone();
      "farstopsfirst": test_far_stops_first();
      "longruns": test_long_runs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
