// Coefficient readback: index port register, accumulator select and value register
module coef_readback #(
  parameter int  DENSE_TAPS = 4,
  localparam int TAPS       = 6 * DENSE_TAPS + 8
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic [7:0]                 coef_index,
  input  logic [3:0][TAPS-1:0][17:0] accumulator,
  output logic [17:0]                coef_value
);

  logic [7:0]  index;
  logic [17:0] selected;

  // An index beyond the last tap of a wire reads zero.
  always_comb begin
    selected = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (index[5:0] == 6'(tap)) begin
        selected = accumulator[index[7:6]][tap];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      index      <= '0;
      coef_value <= '0;
    end else begin
      index      <= coef_index;
      coef_value <= selected;
    end
  end

endmodule
