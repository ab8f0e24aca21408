// Echo and NEXT canceller partition of one group of four wires.
// The replica of each wire and UI is built from the bulk-delayed symbol history, the
// two floating windows and the tap coefficients, and subtracted from the sample in a
// pipelined adder tree. The residuals are sliced and decoded to rx_data, and their
// error signs update every tap by sign-sign LMS in every cycle.
module lane_group #(
  parameter int DENSE_TAPS = 3
) (
  input  logic        link_clk,
  input  logic        link_rst_n,
  input  logic [95:0] afe_rx_sample,
  output logic [31:0] afe_tx_symbol,
  input  logic [47:0] tx_symbol,
  output logic [11:0] rx_data,
  output logic [59:0] capture_data,
  input  logic [3:0]  cfg_step,
  input  logic [3:0]  cfg_freeze,
  input  logic [5:0]  cfg_echo_delay,
  input  logic [8:0]  cfg_float_delay0,
  input  logic [8:0]  cfg_float_delay1,
  input  logic [1:0]  cfg_float_en,
  input  logic [4:0]  cfg_ref_level,
  input  logic [1:0]  cfg_nbr_en,
  input  logic [1:0]  cfg_capture_wire,
  input  logic [3:0]  cfg_leak,
  input  logic [7:0]  coef_index,
  output logic [17:0] coef_value,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int SPAN = DENSE_TAPS + 3;
  localparam int TAPS = 6 * DENSE_TAPS + 8;

  // reset
  logic rst_n_sync;
  logic reset;

  reset_synchronizer u_reset_synchronizer (
    .clk         (link_clk),
    .rst_n_async (link_rst_n),
    .rst_n_sync  (rst_n_sync)
  );

  assign reset = ~rst_n_sync;

  // Configuration port registers. The step size and the leak interval are held
  // decoded, one bit for each value, because they reach every accumulator. Bit 0 of
  // the step is held inverted, so that the reset value, zero, stands for step 0, and
  // the leak needs no bit for 0, which turns it off.
  logic [15:0] step_code;
  logic [15:0] step_onehot;
  logic [3:0] freeze;
  logic [5:0] echo_delay;
  logic [8:0] float_delay [2];
  logic [1:0] float_enable;
  logic [4:0] ref_level;
  logic [1:0] neighbour_enable;
  logic [1:0] capture_wire;
  logic [15:1] leak_onehot;

  always_ff @(posedge link_clk) begin
    if (reset) begin
      step_code        <= '0;
      freeze           <= '0;
      echo_delay       <= '0;
      float_delay      <= '{default: '0};
      float_enable     <= '0;
      ref_level        <= '0;
      neighbour_enable <= '0;
      capture_wire     <= '0;
      leak_onehot      <= '0;
    end else begin
      step_code        <= (16'd1 << cfg_step) ^ 16'd1;
      freeze           <= cfg_freeze;
      echo_delay       <= cfg_echo_delay;
      float_delay[0]   <= cfg_float_delay0;
      float_delay[1]   <= cfg_float_delay1;
      float_enable     <= cfg_float_en;
      ref_level        <= cfg_ref_level;
      neighbour_enable <= cfg_nbr_en;
      capture_wire     <= cfg_capture_wire;
      leak_onehot      <= 15'((16'd1 << cfg_leak) >> 1);
    end
  end

  assign step_onehot = step_code ^ 16'd1;

  // sample port register, and a copy for the first cycle of the trees
  logic [95:0]          sample_port;
  logic [95:0]          sample_late;
  logic [3:0][3:0][5:0] sample;

  always_ff @(posedge link_clk) begin
    if (reset) begin
      sample_port <= '0;
      sample_late <= '0;
    end else begin
      sample_port <= afe_rx_sample;
      sample_late <= sample_port;
    end
  end

  for (genvar wire_index = 0; wire_index < 4; wire_index++) begin : g_sample
    for (genvar ui = 0; ui < 4; ui++) begin : g_ui
      assign sample[wire_index][ui] = sample_late[6 * (4*ui + wire_index) +: 6];
    end
  end

  // clock gates of the accumulators
  logic [3:0] dense_clk;
  logic [1:0] window_clk;
  logic [1:0] window_hold;

  for (genvar wire_index = 0; wire_index < 4; wire_index++) begin : g_dense_gate
    clock_gate u_gate (
      .clk         (link_clk),
      .enable      (~freeze[wire_index] | reset),
      .test_enable (scan_en),
      .gated_clk   (dense_clk[wire_index])
    );
  end

  // A window's taps also stop while the window holds after a change of its delay.
  for (genvar window = 0; window < 2; window++) begin : g_window_gate
    clock_gate u_gate (
      .clk         (link_clk),
      .enable      ((float_enable[window] & ~window_hold[window]) | reset),
      .test_enable (scan_en),
      .gated_clk   (window_clk[window])
    );
  end

  // symbols and bulk delay
  logic [31:0]                 write_row;
  logic [5:0][SPAN-1:0][2:0]   dense_select;
  logic [5:0][SPAN-1:0]        dense_sign;

  symbol_history #(
    .DENSE_TAPS (DENSE_TAPS)
  ) u_symbol_history (
    .clk              (link_clk),
    .reset            (reset),
    .tx_symbol        (tx_symbol),
    .echo_delay       (echo_delay),
    .neighbour_enable (neighbour_enable),
    .afe_tx_symbol    (afe_tx_symbol),
    .write_row        (write_row),
    .product_select   (dense_select),
    .update_sign      (dense_sign)
  );

  // floating windows
  logic [6:0]                 write_pointer;
  logic                       wrapped;
  logic [1:0][3:0][6:0][2:0]  window_select;
  logic [1:0][3:0][6:0]       window_sign;

  row_pointer u_row_pointer (
    .clk           (link_clk),
    .reset         (reset),
    .write_pointer (write_pointer),
    .wrapped       (wrapped)
  );

  for (genvar window = 0; window < 2; window++) begin : g_window
    floating_window u_window (
      .clk            (link_clk),
      .reset          (reset),
      .delay_setting  (float_delay[window]),
      .enable         (float_enable[window]),
      .write_pointer  (write_pointer),
      .wrapped        (wrapped),
      .write_row      (write_row),
      .product_select (window_select[window]),
      .update_sign    (window_sign[window]),
      .hold           (window_hold[window])
    );
  end

  // LMS leak
  logic leak;

  leak_timer u_leak_timer (
    .clk          (link_clk),
    .reset        (reset),
    .leak_onehot  (leak_onehot),
    .leak         (leak)
  );

  // replica, residual, slicer and taps
  logic [3:0][TAPS-1:0][23:0] coef_pair;
  logic [3:0][TAPS-1:0][17:0] accumulator;
  logic [3:0][3:0][7:0]       residual;
  logic [3:0][3:0][7:0]       residual_held;
  logic [3:0][3:0]            error_sign;
  logic [3:0][3:0]            error_zero;

  for (genvar wire_index = 0; wire_index < 4; wire_index++) begin : g_wire
    logic [1:0][6:0][2:0] own_window_select;
    logic [1:0][6:0]      own_window_sign;

    for (genvar window = 0; window < 2; window++) begin : g_window
      assign own_window_select[window] = window_select[window][wire_index];
      assign own_window_sign[window]   = window_sign[window][wire_index];
    end

    wire_replica #(
      .DENSE_TAPS (DENSE_TAPS)
    ) u_replica (
      .clk           (link_clk),
      .reset         (reset),
      .dense_select  (dense_select),
      .window_select (own_window_select),
      .coef_pair     (coef_pair[wire_index]),
      .sample        (sample[wire_index]),
      .residual      (residual[wire_index])
    );

    lms_tap_bank #(
      .DENSE_TAPS (DENSE_TAPS)
    ) u_taps (
      .clk              (link_clk),
      .dense_clk        (dense_clk[wire_index]),
      .window_clk       (window_clk),
      .reset            (reset),
      .neighbour_enable (neighbour_enable),
      .frozen           (freeze[wire_index]),
      .error_sign       (error_sign[wire_index]),
      .error_zero       (error_zero[wire_index]),
      .dense_sign       (dense_sign),
      .window_sign      (own_window_sign),
      .leak             (leak),
      .step_onehot      (step_onehot),
      .coef_pair        (coef_pair[wire_index]),
      .accumulator      (accumulator[wire_index])
    );
  end

  slicer u_slicer (
    .clk           (link_clk),
    .reset         (reset),
    .residual      (residual),
    .ref_level     (ref_level),
    .rx_data       (rx_data),
    .error_sign    (error_sign),
    .error_zero    (error_zero),
    .residual_held (residual_held)
  );

  // capture and readback
  capture_path u_capture (
    .clk          (link_clk),
    .reset        (reset),
    .capture_wire (capture_wire),
    .sample       (sample),
    .residual     (residual_held),
    .error_sign   (error_sign),
    .capture_data (capture_data)
  );

  coef_readback #(
    .DENSE_TAPS (DENSE_TAPS)
  ) u_readback (
    .clk         (link_clk),
    .reset       (reset),
    .coef_index  (coef_index),
    .accumulator (accumulator),
    .coef_value  (coef_value)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
