// Receive checker: adapter_rx_data against the far die's words, after deskew
module rx_scoreboard
  import bench_pkg::*;
(
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  int          cycle,
  input  logic [47:0] adapter_rx_data,
  input  logic        adapter_rx_valid
);

  localparam int MOST_LATENCY = 40;
  localparam int ALIGN_WORDS = 8;

  // settings, written by the test
  bit valid_allowed = 0;
  bit valid_required = 0;
  bit checking = 0;

  int latency = 0;
  int group_latency [4] = '{0, 0, 0, 0};
  int reset_edges = 0;
  int valid_cycles = 0;
  int word_errors = 0;
  int bit_errors = 0;
  int checked_words = 0;

  // first words after the checker starts, used to find the latency
  logic [47:0] align_data [ALIGN_WORDS];
  int align_cycle [ALIGN_WORDS];
  int align_count = 0;

  // throughput window
  bit measuring = 0;
  longint measured_cycles = 0;
  longint correct_bits = 0;

  task automatic clear_measurement();
    measured_cycles = 0;
    correct_bits = 0;
  endtask

  task automatic restart_alignment();
    align_count = 0;
    latency = 0;
  endtask

  function automatic logic [47:0] far_word(input int far_cycle);
    return far_words[((far_cycle % HISTORY) + HISTORY) % HISTORY];
  endfunction

  // the one latency at which every buffered word matches, per group
  function automatic int find_latency(input int group);
    int found;
    int match_count;
    bit all_match;
    logic [47:0] sent;
    found = 0;
    match_count = 0;
    for (int lag = 1; lag <= MOST_LATENCY; lag++) begin
      all_match = 1;
      for (int i = 0; i < ALIGN_WORDS; i++) begin
        sent = far_word(align_cycle[i] - lag);
        if (align_data[i][12 * group +: 12] != sent[12 * group +: 12]) begin
          all_match = 0;
        end
      end
      if (all_match) begin
        found = lag;
        match_count++;
      end
    end
    return (match_count == 1) ? found : -match_count;
  endfunction

  always @(posedge link_clk) begin
    int now;
    logic [47:0] expected;
    logic [47:0] difference;
    int wrong;

    now = cycle;
    if (!link_rst_n) begin
      reset_edges++;
      valid_allowed = 0;
      restart_alignment();
    end else begin
      reset_edges = 0;
    end

    if (reset_edges >= 2 && (adapter_rx_valid !== 1'b0 || adapter_rx_data !== '0)) begin
      fail($sformatf("adapter_rx_valid %b, adapter_rx_data 0x%012h in link reset", adapter_rx_valid, adapter_rx_data));
    end

    if (valid_required && link_rst_n && !adapter_rx_valid) begin
      fail($sformatf("adapter_rx_valid fell in cycle %0d although the link domain was not reset", now));
    end

    if (adapter_rx_valid && link_rst_n) begin
      valid_cycles++;
      if (!valid_allowed) begin
        fail($sformatf("adapter_rx_valid high in cycle %0d without training completed since link reset", now));
      end
    end

    if (checking && link_rst_n && adapter_rx_valid && latency == 0) begin
      align_data[align_count] = adapter_rx_data;
      align_cycle[align_count] = now;
      align_count++;
      if (align_count == ALIGN_WORDS) begin
        for (int g = 0; g < 4; g++) begin
          group_latency[g] = find_latency(g);
        end
        if (group_latency[0] > 0 && group_latency[1] == group_latency[0] && group_latency[2] == group_latency[0]
            && group_latency[3] == group_latency[0]) begin
          latency = group_latency[0];
          $display("NOTE receive words aligned: far die cycle to adapter_rx_data %0d cycles", latency);
        end else begin
          fail($sformatf("received groups not aligned to the far die's words: latencies %0d %0d %0d %0d (0: none, negative: several)",
                         group_latency[0], group_latency[1], group_latency[2], group_latency[3]));
          align_count = 0;
        end
      end
    end else if (checking && link_rst_n && latency != 0) begin
      if (measuring) begin
        measured_cycles++;
      end
      if (adapter_rx_valid) begin
        expected = far_word(now - latency);
        difference = expected ^ adapter_rx_data;
        wrong = $countones(difference);
        checked_words++;
        if (measuring) begin
          correct_bits += 48 - wrong;
        end
        if (wrong != 0) begin
          word_errors++;
          bit_errors += wrong;
          if (word_errors <= 10) begin
            fail($sformatf("cycle %0d: adapter_rx_data 0x%012h, far die sent 0x%012h (%0d bits wrong)", now, adapter_rx_data,
                           expected, wrong));
          end else begin
            error_count++;
          end
        end
      end
    end
  end

endmodule
