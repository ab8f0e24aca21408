// Copy of the copied register set from the fabric to the link domain.
// The fabric raises a request and holds the set stable, the link loads its
// copy in one cycle and acknowledges, and both sides return to zero before
// the next copy. A copy is owed after fabric reset, after link_ready rises
// and after a write made while link_ready was low. The first copy that lands
// after a fabric reset begins is flagged to the link, which then drops its
// training. A copy in flight at the reset can be that copy.
module config_crossing
  import canceller_pkg::*;
(
  input  logic           fabric_clk,
  input  logic           fabric_rst_sync_n,
  input  logic           link_ready,
  input  logic           copy_write,
  input  copied_config_t config_fabric,
  output logic           copy_in_flight,
  output logic           copy_pending,

  input  logic           link_clk,
  input  logic           link_rst_sync_n,
  input  logic           link_alive,
  output logic           config_load,
  output logic           reset_copy_load,
  output copied_config_t config_link
);

  logic copy_request;
  logic copy_acknowledge;

  // Fabric side
  logic acknowledge_synced;
  logic copy_owed;
  logic link_ready_last;
  logic copy_start;

  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (fabric_clk),
    .async_in (copy_acknowledge),
    .sync_out (acknowledge_synced)
  );

  assign copy_in_flight = copy_request | acknowledge_synced;
  assign copy_pending   = copy_in_flight | copy_owed;
  assign copy_start     = link_ready & !copy_in_flight & (copy_write | copy_owed);

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_sync_n) begin
      copy_request    <= 1'b0;
      copy_owed       <= 1'b1;
      link_ready_last <= 1'b0;
    end else begin
      link_ready_last <= link_ready;

      if (!link_ready) begin
        copy_request <= 1'b0;
      end else if (copy_start) begin
        copy_request <= 1'b1;
      end else if (acknowledge_synced) begin
        copy_request <= 1'b0;
      end

      if (copy_start) begin
        copy_owed <= 1'b0;
      end else if (copy_write | (link_ready & !link_ready_last)) begin
        copy_owed <= 1'b1;
      end
    end
  end

  // Reset copy flag
  // The flag is held from the fabric reset until a copy has landed, so the
  // link reads it stable with the file on its synchronized request.
  logic reset_copy;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_sync_n) begin
      reset_copy <= 1'b1;
    end else if (copy_request & acknowledge_synced) begin
      reset_copy <= 1'b0;
    end
  end

  // Link side
  // Requests are ignored until link_alive, so that a request left in the
  // synchronizer while link_clk was stopped in reset is not taken.
  logic request_synced;

  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (link_clk),
    .async_in (copy_request),
    .sync_out (request_synced)
  );

  assign config_load     = request_synced & !copy_acknowledge & link_alive;
  assign reset_copy_load = config_load & reset_copy;

  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n) begin
      copy_acknowledge <= 1'b0;
      config_link      <= CONFIG_RESET;
    end else begin
      if (config_load) begin
        config_link      <= config_fabric;
        copy_acknowledge <= 1'b1;
      end else if (!request_synced) begin
        copy_acknowledge <= 1'b0;
      end
    end
  end

endmodule
