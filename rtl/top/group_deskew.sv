// Receive deskew of the four groups' decoded words into adapter_rx_data.
// While training with all checkers locked, each group's word is compared
// with group 0's history at its intended offset of 8g cycles plus a lag of
// -3 to +3. A lag that matches for 15 cycles in a row is taken, and each
// group is then delayed by 0 to 3 cycles so that all groups leave aligned.
// The aligned flag tells that this training has set the delays, and trained
// is only set when training ends with the flag set. The first configuration
// copy that lands after a fabric reset begins clears both.
module group_deskew (
  input  logic             link_clk,
  input  logic             link_rst_sync_n,
  input  logic [3:0][11:0] rx_data,
  input  logic             train_en,
  input  logic             all_locked,
  input  logic             reset_copy_load,
  output logic [3:0][11:0] group_word,
  output logic [3:0][1:0]  deskew_delay,
  output logic             aligned,
  output logic             trained,
  output logic [47:0]      adapter_rx_data,
  output logic             adapter_rx_valid
);

  // Arrival and delay registers
  logic [3:0][3:1][11:0] delayed_word;

  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n) begin
      group_word   <= '0;
      delayed_word <= '0;
    end else begin
      group_word <= rx_data;
      for (int group = 0; group < 4; group++) begin
        delayed_word[group][1] <= group_word[group];
        delayed_word[group][2] <= delayed_word[group][1];
        delayed_word[group][3] <= delayed_word[group][2];
      end
    end
  end

  // Group 0 history
  // history[j] holds group 0's arrival word of j cycles before.
  logic [27:1][11:0] history;

  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n) begin
      history <= '0;
    end else begin
      history <= {history[26:1], group_word[0]};
    end
  end

  // Lag measurement
  // Lags are kept as an index from 0 to 6, the lag plus 3.
  logic                  measure;
  logic [3:1][6:0][3:0]  streak;
  logic [3:1]            lag_found;
  logic [3:1][2:0]       lag_index;
  logic [3:1]            found_next;
  logic [3:1][2:0]       index_next;

  assign measure = train_en & all_locked;

  always_comb begin
    for (int group = 1; group < 4; group++) begin
      found_next[group] = 1'b0;
      index_next[group] = 3'd0;
      for (int index = 6; index >= 0; index--) begin
        if (streak[group][index] == 4'd15) begin
          found_next[group] = 1'b1;
          index_next[group] = 3'(index);
        end
      end
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n | !measure) begin
      streak    <= '0;
      lag_found <= '0;
      lag_index <= '0;
    end else begin
      for (int group = 1; group < 4; group++) begin
        for (int index = 0; index < 7; index++) begin
          if (group_word[group] != history[8 * group + index - 3]) begin
            streak[group][index] <= 4'd0;
          end else if (streak[group][index] != 4'd15) begin
            streak[group][index] <= streak[group][index] + 4'd1;
          end
        end
      end
      lag_found <= found_next;
      lag_index <= index_next;
    end
  end

  // Delays
  // The latest group gets delay 0. Delays are only set when the lags span at
  // most 3 cycles, and they stay fixed while training is off.
  logic [2:0]      latest;
  logic [2:0]      earliest;
  logic [3:0][2:0] index_of;

  always_comb begin
    index_of[0] = 3'd3;
    index_of[1] = lag_index[1];
    index_of[2] = lag_index[2];
    index_of[3] = lag_index[3];
    latest      = 3'd3;
    earliest    = 3'd3;
    for (int group = 1; group < 4; group++) begin
      if (index_of[group] > latest) begin
        latest = index_of[group];
      end
      if (index_of[group] < earliest) begin
        earliest = index_of[group];
      end
    end
  end

  logic delay_set;

  assign delay_set = measure & (&lag_found) & ((latest - earliest) <= 3'd3);

  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n) begin
      deskew_delay <= '0;
    end else if (delay_set) begin
      for (int group = 0; group < 4; group++) begin
        deskew_delay[group] <= 2'(latest - index_of[group]);
      end
    end
  end

  // Aligned flag
  // The flag is cleared in the first cycle of each training and set with this
  // training's delays. It then stands until the next training even if the
  // groups unlock, because the far die can end its own training and stop its
  // PRBS before our firmware has read the flag or cleared train_en.
  logic train_last;
  logic delays_aligned;

  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n) begin
      delays_aligned <= 1'b0;
    end else if (reset_copy_load | (train_en & !train_last)) begin
      delays_aligned <= 1'b0;
    end else if (delay_set) begin
      delays_aligned <= 1'b1;
    end
  end

  assign aligned = delays_aligned;

  // Trained flag and output registers
  // In the cycle in which train_en falls, trained still holds the value of
  // the training before, so adapter_rx_valid waits one cycle for the new one.
  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n) begin
      train_last       <= 1'b0;
      trained          <= 1'b0;
      adapter_rx_valid <= 1'b0;
      adapter_rx_data  <= 48'd0;
    end else begin
      train_last       <= train_en;
      adapter_rx_valid <= trained & !train_en & !train_last;
      if (reset_copy_load) begin
        trained <= 1'b0;
      end else if (train_last & !train_en) begin
        trained <= delays_aligned;
      end
      for (int group = 0; group < 4; group++) begin
        case (deskew_delay[group])
          2'd0:    adapter_rx_data[12 * group +: 12] <= group_word[group];
          2'd1:    adapter_rx_data[12 * group +: 12] <= delayed_word[group][1];
          2'd2:    adapter_rx_data[12 * group +: 12] <= delayed_word[group][2];
          default: adapter_rx_data[12 * group +: 12] <= delayed_word[group][3];
        endcase
      end
    end
  end

endmodule
