// Free-running leak counter and the leak cycle flag
module leak_timer (
  input  logic        clk,
  input  logic        reset,
  input  logic [15:1] leak_onehot,
  output logic        leak
);

  logic [17:0] counter;
  logic [15:1] low_bits_set;

  // Bit n of low_bits_set tells whether any of the low n+3 bits of the counter is set. It
  // is kept beside the counter so that the flag is a plain select, since it reaches
  // every tap.
  always_ff @(posedge clk) begin
    if (reset) begin
      counter <= '0;
    end else begin
      counter <= counter + 18'd1;
    end
  end

  for (genvar setting = 1; setting < 16; setting++) begin : g_set
    always_ff @(posedge clk) begin
      if (reset) begin
        low_bits_set[setting] <= 1'b0;
      end else begin
        low_bits_set[setting] <= ~&counter[setting+2:0];
      end
    end
  end

  assign leak = |(leak_onehot & ~low_bits_set);

endmodule
