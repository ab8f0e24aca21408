// Link-alive level and its crossing into the fabric domain as link_ready
module link_ready (
  input  logic link_clk,
  input  logic link_rst_n,
  input  logic link_rst_sync_n,
  input  logic fabric_clk,
  input  logic fabric_rst_sync_n,
  output logic link_alive,
  output logic link_alive_next,
  output logic link_ready
);

  // Link side
  logic [1:0] alive_count;

  assign link_alive_next = link_alive | (alive_count == 2'd3);

  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n) begin
      alive_count <= 2'd0;
    end else if (!link_alive) begin
      alive_count <= alive_count + 2'd1;
    end
  end

  // link_alive clears asynchronously with the link reset, so that a link reset
  // with link_clk stopped cannot leave a stale level for the fabric side to
  // pick up after the reset ends. It stays off the scan chains.
  always_ff @(posedge link_clk or negedge link_rst_sync_n) begin
    if (!link_rst_sync_n) begin
      link_alive <= 1'b0;
    end else begin
      link_alive <= link_alive_next;
    end
  end

  // Fabric side
  // The link reset is seen through a reset synchronizer of its own, so that
  // link_ready falls at once even with link_clk stopped.
  logic link_released;
  logic alive_synced;
  logic ready_stage;

  reset_synchronizer u_link_released (
    .clk         (fabric_clk),
    .rst_n_async (link_rst_n),
    .rst_n_sync  (link_released)
  );

  synchronizer #(
    .WIDTH (1)
  ) u_alive_sync (
    .clk      (fabric_clk),
    .async_in (link_alive),
    .sync_out (alive_synced)
  );

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_sync_n) begin
      ready_stage <= 1'b0;
      link_ready  <= 1'b0;
    end else begin
      ready_stage <= link_released & alive_synced;
      link_ready  <= ready_stage;
    end
  end

endmodule
