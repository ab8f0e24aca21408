// Replica trees of one victim wire, one for each UI
module wire_replica #(
  parameter int  DENSE_TAPS = 4,
  localparam int SPAN       = DENSE_TAPS + 3,
  localparam int TAPS       = 6 * DENSE_TAPS + 8
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic [5:0][SPAN-1:0][2:0] dense_select,
  input  logic [1:0][6:0][2:0]      window_select,
  input  logic [TAPS-1:0][23:0]     coef_pair,
  input  logic [3:0][5:0]           sample,
  output logic [3:0][7:0]           residual
);

  for (genvar ui = 0; ui < 4; ui++) begin : g_ui
    logic [TAPS-1:0][2:0] tap_select;

    // Dense tap k of aggressor a multiplies y_a[N - k], window tap k multiplies y_w[N - E - k].
    for (genvar aggressor = 0; aggressor < 6; aggressor++) begin : g_dense
      for (genvar tap = 0; tap < DENSE_TAPS; tap++) begin : g_tap
        assign tap_select[aggressor*DENSE_TAPS + tap] = dense_select[aggressor][ui - tap + DENSE_TAPS - 1];
      end
    end

    for (genvar window = 0; window < 2; window++) begin : g_window
      for (genvar tap = 0; tap < 4; tap++) begin : g_tap
        assign tap_select[6*DENSE_TAPS + 4*window + tap] = window_select[window][ui - tap + 3];
      end
    end

    replica_tree #(
      .TAPS (TAPS)
    ) u_tree (
      .clk        (clk),
      .reset      (reset),
      .coef_pair  (coef_pair),
      .tap_select (tap_select),
      .sample     (sample[ui]),
      .residual   (residual[ui])
    );
  end

endmodule
