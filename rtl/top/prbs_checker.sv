// Recurrence checker of one group's received training words.
// Every received bit is checked against the expected polynomial from the 23
// bits before it. The checker locks after 64 error-free cycles in a row and
// unlocks once 4 of the last 64 cycles had an error. An all-zero stream
// satisfies every recurrence, so 23 zeros in a row also count as an error;
// neither PRBS sends more than 22. The error count holds the cycles with an
// error while count_enable is set; only the link reset and a clearing read
// change it otherwise, so it holds while training is off.
module prbs_checker (
  input  logic        link_clk,
  input  logic        link_rst_sync_n,
  input  logic        enable,
  input  logic        use_prbs23,
  input  logic [11:0] word,
  output logic        locked,
  input  logic        count_enable,
  input  logic        count_clear,
  output logic [15:0] error_count
);

  logic [22:0] history;
  logic [11:0] predicted;
  logic [11:0] reversed;
  logic        error;
  logic [5:0]  clean_count;
  logic [63:0] error_window;
  logic [6:0]  window_errors;
  logic [6:0]  window_errors_next;

  prbs_predict u_predict (
    .history    (history),
    .use_prbs23 (use_prbs23),
    .predicted  (predicted)
  );

  always_comb begin
    for (int index = 0; index < 12; index++) begin
      reversed[index] = word[11 - index];
    end
  end

  assign error              = (|(word ^ predicted)) | ({history[10:0], word} == 23'd0);
  assign window_errors_next = window_errors + {6'd0, error} - {6'd0, error_window[63]};

  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n | !enable) begin
      history       <= 23'd0;
      clean_count   <= 6'd0;
      error_window  <= 64'd0;
      window_errors <= 7'd0;
      locked        <= 1'b0;
    end else begin
      history       <= {history[10:0], reversed};
      error_window  <= {error_window[62:0], error};
      window_errors <= window_errors_next;

      if (error) begin
        clean_count <= 6'd0;
      end else if (clean_count != 6'd63) begin
        clean_count <= clean_count + 6'd1;
      end

      if (!locked & !error & (clean_count == 6'd63)) begin
        locked <= 1'b1;
      end else if (locked & (window_errors_next >= 7'd4)) begin
        locked <= 1'b0;
      end
    end
  end

  // An error in the clearing cycle starts the next count
  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n) begin
      error_count <= 16'd0;
    end else if (count_clear) begin
      error_count <= {15'd0, count_enable & error};
    end else if (count_enable & error & (error_count != 16'hFFFF)) begin
      error_count <= error_count + 16'd1;
    end
  end

endmodule
