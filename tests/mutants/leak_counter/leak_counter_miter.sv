// Reference leak_timer beside a copy with one counter bit inverted at its loads
module leak_counter_miter #(
  parameter int MUTATED_BIT = 17
) (
  input logic        clk,
  input logic        reset,
  input logic [15:1] leak_onehot
);

  logic leak_reference;
  logic leak_mutant;

  leak_timer u_reference (
    .clk,
    .reset,
    .leak_onehot,
    .leak(leak_reference)
  );

  leak_timer_mutant u_mutant (
    .clk,
    .reset,
    .leak_onehot,
    .leak(leak_mutant)
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) begin
      first_reset: assume (reset);
    end
  end

  // Lemmas
  // After reset the mutant's stored count equals the true count while that
  // is even, and differs from it in the inverted bit while it is odd. The
  // flags then agree, because every setting that spans the inverted bit
  // also needs bit 0 set, and the mutant sees the true count in those cycles.
  logic [17:0] counter_expected;

  assign counter_expected = u_reference.counter ^ (18'(u_reference.counter[0]) << MUTATED_BIT);

`ifndef OUTPUT_ONLY
  always_comb begin
    if (started) begin
      counter_relation: assert (u_mutant.counter == counter_expected);
      flags_equal: assert (u_mutant.low_bits_set == u_reference.low_bits_set);
    end
  end
`endif

  // Output
  leak_equal: assert property (@(posedge clk) !started || leak_mutant == leak_reference);

endmodule
