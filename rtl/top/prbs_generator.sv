// Training PRBS source of one group, twelve bits a cycle
module prbs_generator (
  input  logic        link_clk,
  input  logic        link_rst_sync_n,
  input  logic        restart,
  input  logic        advance,
  input  logic        use_prbs23,
  output logic [11:0] word
);

  logic [22:0] state;
  logic [11:0] reversed;

  prbs_predict u_predict (
    .history    (state),
    .use_prbs23 (use_prbs23),
    .predicted  (word)
  );

  always_comb begin
    for (int index = 0; index < 12; index++) begin
      reversed[index] = word[11 - index];
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n) begin
      state <= '1;
    end else if (restart) begin
      state <= '1;
    end else if (advance) begin
      state <= {state[10:0], reversed};
    end
  end

endmodule
