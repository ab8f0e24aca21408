// Adapter word source and transmit checker: every taken word leaves once, in order, on afe_tx_symbol
module tx_scoreboard
  import bench_pkg::*;
(
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  int           cycle,
  input  logic         adapter_tx_ready,
  input  logic [127:0] afe_tx_symbol,
  output logic [47:0]  adapter_tx_data
);

  localparam int MOST_LATENCY = 12;

  // settings, written by the test
  bit constant_words = 0;
  logic [47:0] constant_word = '0;
  bit ready_forbidden = 0;
  bit check_prbs = 0;
  int prbs_order = 15;

  // taken words waiting to leave
  logic [47:0] pending_word [$];
  int pending_cycle [$];
  int latency = 0;
  int first_latency = 0;

  int reset_edges = 0;
  int edges_since_release = 1000;
  bit reset_seen = 0;
  int reset_symbol_errors = 0;
  logic [127:0] reset_symbol_seen;
  int words_taken = 0;
  int words_sent = 0;
  int words_lost = 0;
  int ready_cycles = 0;

  // throughput window
  bit measuring = 0;
  longint measured_cycles = 0;
  longint correct_bits = 0;

  // training pattern history per group
  logic [11:0] group_words [4][64];
  logic [22:0] group_history [4];
  int prbs_cycles = 0;
  int prbs_errors = 0;

  initial begin
    adapter_tx_data = random48();
    for (int g = 0; g < 4; g++) begin
      group_history[g] = '0;
      for (int i = 0; i < 64; i++) begin
        group_words[g][i] = '0;
      end
    end
  end

  function automatic logic [47:0] next_word();
    return constant_words ? constant_word : random48();
  endfunction

  task automatic clear_measurement();
    measured_cycles = 0;
    correct_bits = 0;
  endtask

  always @(posedge link_clk) begin
    int now;
    logic [47:0] word;
    logic [11:0] part;
    bit valid;
    bit in_reset;

    now = cycle;
    in_reset = !link_rst_n;

    if (in_reset) begin
      reset_edges++;
      edges_since_release = 0;
      reset_seen = 1;
    end else begin
      if (reset_edges > 0) begin
        edges_since_release = 1;
      end else if (edges_since_release < 1000) begin
        edges_since_release++;
      end
      reset_edges = 0;
    end

    // ready: low from the first edge in reset to the sixth edge after release
    if (adapter_tx_ready) begin
      if (reset_edges >= 2) begin
        fail($sformatf("adapter_tx_ready high in link reset (cycle %0d)", now));
      end else if (!in_reset && edges_since_release <= 6) begin
        fail($sformatf("adapter_tx_ready high %0d cycles after link reset (cycle %0d)", edges_since_release, now));
      end else if (ready_forbidden) begin
        fail($sformatf("adapter_tx_ready high while training (cycle %0d)", now));
      end
    end

    // A word presented at an edge inside reset is not sent, so it counts as lost.
    if (adapter_tx_ready && link_rst_n) begin
      pending_word.push_back(adapter_tx_data);
      pending_cycle.push_back(now);
      words_taken++;
      ready_cycles++;
      adapter_tx_data <= next_word();
    end

    // afe_tx_symbol in reset: the codeword of data 000 in every UI, judged once for each reset when it ends
    if (reset_edges >= 2 && afe_tx_symbol !== encode_word('0)) begin
      if (reset_symbol_errors == 0) begin
        reset_symbol_seen = afe_tx_symbol;
      end
      reset_symbol_errors++;
    end
    if (!in_reset && edges_since_release == 1 && reset_symbol_errors > 0) begin
      fail($sformatf("afe_tx_symbol not the codeword of data 000 in %0d cycles of the link reset ended in cycle %0d (0x%032h)",
                     reset_symbol_errors, now, reset_symbol_seen));
      reset_symbol_errors = 0;
    end

    // A codeword in every group and UI once reset is over. The top's and the partitions' reset synchronizers release at the
    // second edge after link_rst_n rises, and the partitions' port and output registers take the top's symbols at the third
    // and fourth, so the value held after the fourth edge is the first one judged. This process sees at each edge the
    // value held before it.
    if (reset_seen && !in_reset && edges_since_release >= 5 && !decode_word(afe_tx_symbol, word)) begin
      fail($sformatf("cycle %0d: afe_tx_symbol 0x%032h is not a codeword in every group and UI", now, afe_tx_symbol));
    end

    if (in_reset) begin
      words_lost += pending_word.size();
      pending_word.delete();
      pending_cycle.delete();
    end else begin
      valid = decode_word(afe_tx_symbol, word);
      if (pending_word.size() > 0 && latency == 0) begin
        if (valid && word == pending_word[0] && now > pending_cycle[0]) begin
          latency = now - pending_cycle[0];
          if (first_latency == 0) begin
            first_latency = latency;
            $display("NOTE transmit latency %0d cycles from adapter_tx_ready to afe_tx_symbol", latency);
          end else if (latency != first_latency) begin
            fail($sformatf("transmit latency %0d after reset, %0d before", latency, first_latency));
          end
        end else if (now - pending_cycle[0] > MOST_LATENCY) begin
          fail($sformatf("adapter word 0x%012h taken in cycle %0d never left", pending_word[0], pending_cycle[0]));
          pending_word.pop_front();
          pending_cycle.pop_front();
        end
      end
      if (latency != 0 && pending_word.size() > 0) begin
        if (pending_cycle[0] + latency < now) begin
          fail($sformatf("adapter word taken in cycle %0d was skipped", pending_cycle[0]));
          pending_word.pop_front();
          pending_cycle.pop_front();
        end
      end
      if (latency != 0 && pending_word.size() > 0 && pending_cycle[0] + latency == now) begin
        if (!valid || word != pending_word[0]) begin
          fail($sformatf("cycle %0d: afe_tx_symbol carries 0x%012h (codeword %0d), expected word 0x%012h taken in cycle %0d",
                         now, word, valid, pending_word[0], pending_cycle[0]));
        end else begin
          words_sent++;
          if (measuring) begin
            correct_bits += 48;
          end
        end
        pending_word.pop_front();
        pending_cycle.pop_front();
      end
      if (measuring) begin
        measured_cycles++;
      end

      // training pattern of each group, and group g equal to group 0 of 8g cycles before
      if (check_prbs) begin
        for (int g = 0; g < 4; g++) begin
          valid = decode_group(afe_tx_symbol[32 * g +: 32], part);
          if (prbs_cycles >= 2 && (!valid || !prbs_follows(prbs_order, group_history[g], part))) begin
            prbs_errors++;
            fail($sformatf("cycle %0d: group %0d transmit word 0x%03h breaks the PRBS%0d recurrence", now, g, part, prbs_order));
          end
          if (prbs_cycles >= 8 * g + 1 && g > 0 && part != group_words[0][(now - 8 * g) % 64]) begin
            prbs_errors++;
            fail($sformatf("cycle %0d: group %0d training word 0x%03h differs from group 0 of %0d cycles before (0x%03h)",
                           now, g, part, 8 * g, group_words[0][(now - 8 * g) % 64]));
          end
          group_words[g][now % 64] = part;
          group_history[g] = prbs_shift(group_history[g], part);
        end
        prbs_cycles++;
      end else begin
        prbs_cycles = 0;
      end
    end
    if (in_reset) begin
      latency = 0;
    end
  end

endmodule
