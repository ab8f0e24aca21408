// LMS taps of one victim wire
module lms_tap_bank #(
  parameter int  DENSE_TAPS = 4,
  localparam int SPAN       = DENSE_TAPS + 3,
  localparam int TAPS       = 6 * DENSE_TAPS + 8
) (
  input  logic                  clk,
  input  logic                  dense_clk,
  input  logic [1:0]            window_clk,
  input  logic                  reset,
  input  logic [1:0]            neighbour_enable,
  input  logic                  frozen,
  input  logic [3:0]            error_sign,
  input  logic [3:0]            error_zero,
  input  logic [5:0][SPAN-1:0]  dense_sign,
  input  logic [1:0][6:0]       window_sign,
  input  logic                  leak,
  input  logic [15:0]           step_onehot,
  output logic [TAPS-1:0][23:0] coef_pair,
  output logic [TAPS-1:0][17:0] accumulator
);

  // dense taps
  for (genvar aggressor = 0; aggressor < 6; aggressor++) begin : g_dense
    logic clear;

    // A disabled neighbour's taps are cleared in every update.
    if (aggressor < 4) begin : g_own
      assign clear = 1'b0;
    end else begin : g_neighbour
      assign clear = ~neighbour_enable[aggressor-4];
    end

    for (genvar tap = 0; tap < DENSE_TAPS; tap++) begin : g_tap
      logic [3:0] symbol_sign;

      for (genvar ui = 0; ui < 4; ui++) begin : g_ui
        assign symbol_sign[ui] = dense_sign[aggressor][ui - tap + DENSE_TAPS - 1];
      end

      lms_tap u_tap (
        .clk             (clk),
        .accumulator_clk (dense_clk),
        .reset           (reset),
        .clear           (clear),
        .update          (1'b1),
        .error_sign      (error_sign),
        .error_zero      (error_zero),
        .symbol_sign     (symbol_sign),
        .leak            (leak),
        .step_onehot     (step_onehot),
        .accumulator     (accumulator[aggressor*DENSE_TAPS + tap]),
        .coef_pair       (coef_pair[aggressor*DENSE_TAPS + tap])
      );
    end
  end

  // Window taps sit behind their window's gate, so the wire's freeze stops them here.
  for (genvar window = 0; window < 2; window++) begin : g_window
    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      logic [3:0] symbol_sign;

      for (genvar ui = 0; ui < 4; ui++) begin : g_ui
        assign symbol_sign[ui] = window_sign[window][ui - tap + 3];
      end

      lms_tap u_tap (
        .clk             (clk),
        .accumulator_clk (window_clk[window]),
        .reset           (reset),
        .clear           (1'b0),
        .update          (~frozen),
        .error_sign      (error_sign),
        .error_zero      (error_zero),
        .symbol_sign     (symbol_sign),
        .leak            (leak),
        .step_onehot     (step_onehot),
        .accumulator     (accumulator[6*DENSE_TAPS + 4*window + tap]),
        .coef_pair       (coef_pair[6*DENSE_TAPS + 4*window + tap])
      );
    end
  end

endmodule
