// Next twelve PRBS bits from the last 23, for PRBS15 or PRBS23
module prbs_predict (
  input  logic [22:0] history,
  input  logic        use_prbs23,
  output logic [11:0] predicted
);

  // history[0] is the newest bit and predicted[0] the oldest new one. Every
  // new bit depends on history alone, because both taps lie beyond 12 bits.
  always_comb begin
    for (int index = 0; index < 12; index++) begin
      if (use_prbs23) begin
        predicted[index] = history[22 - index] ^ history[17 - index];
      end else begin
        predicted[index] = history[14 - index] ^ history[13 - index];
      end
    end
  end

endmodule
