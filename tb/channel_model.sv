// Far-end die and channel: received samples from the far die's codewords and our own symbols
module channel_model
  import bench_pkg::*;
(
  input  logic         link_clk,
  input  int           cycle,
  input  logic [127:0] afe_tx_symbol,
  output logic [383:0] afe_rx_sample
);

  localparam int FAR_SILENT = 0;
  localparam int FAR_PRBS = 1;
  localparam int FAR_DATA = 2;

  // settings, written by the test
  int far_mode = FAR_DATA;
  int far_order = 23;
  int amplitude = 6;
  int round_trip = 13;
  int skew [4] = '{0, 0, 0, 0};
  int echo_taps [4] = '{0, 0, 0, 0};
  int cross_tap = 0;
  int reflection_delay [2] = '{40, 300};
  int reflection_amplitude [2] = '{0, 0};
  int west_amplitude = 0;
  int west_lag = 0;
  int east_amplitude = 0;
  int east_lag = 0;
  bit noise_on = 1;
  real noise_rms = 0.0;
  bit override_on = 0;
  logic [383:0] override_samples = '0;

  // bit 0 of group g's far word is inverted in each of its next flip_cycles[g] cycles
  int flip_cycles [4] = '{0, 0, 0, 0};

  // the bits set in flip_mask[g] are inverted in group g's far word of far cycle flip_at[g]
  logic [11:0] flip_mask [4] = '{default: '0};
  int flip_at [4] = '{-1, -1, -1, -1};

  // group g sends held_word[g] in every cycle while hold[g] is set
  bit hold [4] = '{0, 0, 0, 0};
  logic [11:0] held_word [4] = '{default: '0};

  // far die training state, restarted by start_far_training
  // The sequence is made as the groups reach it, so it runs on past HISTORY words.
  logic [22:0] far_history = '1;
  logic [11:0] prbs_sequence [HISTORY];
  int prbs_start = 0;
  int prbs_made = 0;

  // With acquisition set, group g sends all-zero words until 8g cycles after prbs_start, as the far die's generators do
  // from its training start, and all groups send all-zero words before it. Otherwise the sequence is already running.
  bit acquisition = 0;

  // our own levels by UI index
  localparam int LEVEL_DEPTH = 1024;
  logic signed [2:0] tx_level [LEVEL_DEPTH][16];

  int samples_made = 0;

  // With slice_check set, every group word that the far die sends is also sliced from the driven samples alone, without any
  // replica, and counted.
  bit slice_check = 0;
  int sliced_words = 0;
  int sliced_wrong = 0;

  initial begin
    afe_rx_sample = '0;
    for (int i = 0; i < LEVEL_DEPTH; i++) begin
      for (int wire_number = 0; wire_number < 16; wire_number++) begin
        tx_level[i][wire_number] = 1;
      end
    end
    for (int i = 0; i < HISTORY; i++) begin
      prbs_sequence[i] = '0;
      far_words[i] = '0;
      far_symbols[i] = '0;
      driven_samples[i] = '0;
      far_active[i] = 0;
    end
  end

  // The far die starts its group 0 PRBS here; group g sends it 8g cycles later.
  task automatic start_far_training(input int start_cycle, input logic [22:0] start_state = '1);
    far_history = start_state;
    prbs_start = start_cycle;
    prbs_made = 0;
    acquisition = 0;
    far_mode = FAR_PRBS;
  endtask

  task automatic start_far_acquisition(input int start_cycle);
    start_far_training(start_cycle);
    acquisition = 1;
  endtask

  function automatic int level_at(input int ui, input int wire_number);
    if (ui < 0) begin
      return 0;
    end
    return int'(tx_level[ui % LEVEL_DEPTH][wire_number]);
  endfunction

  function automatic logic [47:0] far_word_for(input int far_cycle);
    logic [47:0] word;
    int index;
    word = '0;
    for (int g = 0; g < 4; g++) begin
      index = far_cycle - prbs_start - 8 * g + (acquisition ? 0 : 32);
      if (far_mode == FAR_PRBS && index < 0 && acquisition) begin
        word[12 * g +: 12] = '0;
      end else if (far_mode == FAR_PRBS) begin
        while (prbs_made <= index) begin
          prbs_sequence[prbs_made % HISTORY] = prbs_word(far_order, far_history);
          prbs_made++;
        end
        word[12 * g +: 12] = prbs_sequence[((index % HISTORY) + HISTORY) % HISTORY];
      end else if (far_mode == FAR_DATA) begin
        word[12 * g +: 12] = 12'(random32());
      end
      if (hold[g]) begin
        word[12 * g +: 12] = held_word[g];
      end
    end
    return word;
  endfunction

  // With noise_rms set, Gaussian noise of that rms in LSB, rounded to whole LSB; otherwise -1 and +1 LSB in one draw in ten
  // each.
  function automatic int noise();
    int draw;
    real first;
    real second;
    if (!noise_on) begin
      return 0;
    end
    if (noise_rms > 0.0) begin
      first = (real'(random32()) + 1.0) / 4294967296.0;
      second = real'(random32()) / 4294967296.0;
      return int'(noise_rms * $sqrt(-2.0 * $ln(first)) * $cos(6.283185307179586 * second));
    end
    draw = random_range(0, 9);
    return (draw == 0) ? -1 : (draw == 1) ? 1 : 0;
  endfunction

  always @(posedge link_clk) begin
    int now;
    int far_cycle;
    int ui;
    int value;
    int far_level;
    int victim;
    logic [383:0] samples;
    logic [127:0] far_now;
    logic [47:0] far_word;
    logic [11:0] sliced;
    int level [4];

    now = cycle;

    // our symbols of this cycle, by UI index
    for (int u = 0; u < 4; u++) begin
      for (int wire_number = 0; wire_number < 16; wire_number++) begin
        tx_level[(4 * now + u) % LEVEL_DEPTH][wire_number] = 3'(symbol_level(afe_tx_symbol[32 * (wire_number / 4) + 8 * u + 2 * (wire_number % 4) +: 2]));
      end
    end

    // far die word for cycle now + 2
    far_cycle = now + 2;
    far_word = far_word_for(far_cycle);
    for (int g = 0; g < 4; g++) begin
      if (flip_cycles[g] > 0) begin
        far_word[12 * g] = ~far_word[12 * g];
        flip_cycles[g]--;
      end
      if (far_cycle == flip_at[g]) begin
        far_word[12 * g +: 12] ^= flip_mask[g];
      end
    end
    far_words[far_cycle % HISTORY] = far_word;
    far_active[far_cycle % HISTORY] = far_mode != FAR_SILENT;

    // samples seen in the port register in cycle now + 2, UI index 4 (now + 2) + u
    far_now = '0;
    for (int g = 0; g < 4; g++) begin
      far_word = far_words[((far_cycle - skew[g]) % HISTORY + HISTORY) % HISTORY];
      if (far_active[((far_cycle - skew[g]) % HISTORY + HISTORY) % HISTORY]) begin
        far_now[32 * g +: 32] = encode_group(far_word[12 * g +: 12]);
      end
      for (int u = 0; u < 4; u++) begin
        ui = 4 * far_cycle + u - round_trip;
        for (int w = 0; w < 4; w++) begin
          victim = 4 * g + w;
          far_level = 0;
          if (far_active[((far_cycle - skew[g]) % HISTORY + HISTORY) % HISTORY]) begin
            far_level = symbol_level(far_now[32 * g + 8 * u + 2 * w +: 2]);
          end
          value = amplitude * far_level;
          for (int k = 0; k < 4; k++) begin
            value += echo_taps[k] * level_at(ui - k, victim);
          end
          value += cross_tap * level_at(ui - 1, 4 * g + (w + 1) % 4);
          for (int r = 0; r < 2; r++) begin
            value += reflection_amplitude[r] * level_at(ui - reflection_delay[r], victim);
          end
          if (w == 0 && g > 0) begin
            value += west_amplitude * level_at(ui - west_lag, victim - 1);
          end
          if (w == 3 && g < 3) begin
            value += east_amplitude * level_at(ui - east_lag, victim + 1);
          end
          value += noise();
          if (value > 31) begin
            value = 31;
          end
          if (value < -32) begin
            value = -32;
          end
          samples[96 * g + (4 * u + w) * 6 +: 6] = 6'(value);
        end
      end
    end
    if (override_on) begin
      samples = override_samples;
    end

    // the samples alone sliced
    if (slice_check) begin
      for (int g = 0; g < 4; g++) begin
        if (far_active[((far_cycle - skew[g]) % HISTORY + HISTORY) % HISTORY]) begin
          for (int u = 0; u < 4; u++) begin
            for (int w = 0; w < 4; w++) begin
              level[w] = int'(signed'(samples[96 * g + (4 * u + w) * 6 +: 6]));
            end
            sliced[3 * u] = (level[0] + level[1] - level[2] - level[3]) < 0;
            sliced[3 * u + 1] = (level[0] - level[1] + level[2] - level[3]) < 0;
            sliced[3 * u + 2] = (level[0] - level[1] - level[2] + level[3]) < 0;
          end
          far_word = far_words[((far_cycle - skew[g]) % HISTORY + HISTORY) % HISTORY];
          sliced_words++;
          sliced_wrong += (sliced != far_word[12 * g +: 12]);
        end
      end
    end

    driven_samples[(now + 1) % HISTORY] = samples;
    far_symbols[(now + 1) % HISTORY] = far_now;
    afe_rx_sample <= samples;
    samples_made++;
  end

endmodule
