// Clocks and interface rules around the capture-wire window
module capture_wire_proof #(
  parameter RESET_MINIMUM = 1,
  parameter COPY_RULE     = 1,
  parameter TIMED         = 0,
  parameter LINK_PS       = 941,
  parameter FABRIC_PS     = 1250
) (
  input          fabric_waveform,
  input          link_rst_n,
  input          fabric_rst_n,
  input          copy_write,
  input  [197:0] register_file,
  input  [17:0]  capture_control,
  input  [95:0]  capture_sample,
  input  [127:0] capture_residual,
  input  [15:0]  capture_error,
  input  [59:0]  group0_capture,
  input  [59:0]  group2_capture,
  input  [59:0]  group3_capture,
  input          read_start,
  input  [8:0]   read_entry
);

  // Clocks
  // Untimed, the link clock rises every second step and the fabric clock
  // follows a free input, so it rises at most once a link period, in either
  // half, or not at all. Timed, every second step is an edge of the clock
  // whose next edge comes first, or of both, at the stated periods and a free
  // phase, where lead is the fabric's next edge time less the link's.
  reg               first_step = 1'b1;
  reg               edge_step = 1'b0;
  reg signed [12:0] lead;
  reg               fabric_clk_last = 1'b0;

  wire link_fires   = edge_step && lead >= 0;
  wire fabric_fires = edge_step && lead <= 0;
  wire link_clk     = TIMED ? link_fires : edge_step;
  wire fabric_clk   = TIMED ? fabric_fires : fabric_waveform;
  wire link_edge    = link_clk;
  wire fabric_edge  = fabric_clk && !fabric_clk_last;

  always @($global_clock) begin
    first_step      <= 1'b0;
    edge_step       <= !edge_step;
    fabric_clk_last <= fabric_clk;
    if (edge_step) begin
      lead <= lead + (fabric_fires ? FABRIC_PS : 0) - (link_fires ? LINK_PS : 0);
    end
  end

  // edges seen while the link reset is low
  reg       link_rst_n_last = 1'b0;
  reg [4:0] link_edges_low = 5'd0;
  reg [2:0] fabric_edges_low = 3'd0;

  always @($global_clock) begin
    link_rst_n_last <= link_rst_n;
    if (link_rst_n) begin
      link_edges_low   <= 5'd0;
      fabric_edges_low <= 3'd0;
    end else begin
      if (link_edge && link_edges_low != 5'd31) begin
        link_edges_low <= link_edges_low + 5'd1;
      end
      if (fabric_edge && fabric_edges_low != 3'd7) begin
        fabric_edges_low <= fabric_edges_low + 3'd1;
      end
    end
  end

  wire [17:0] copied_control;

  // Rules
  // The trace starts with both clocks low and the link reset applied. The
  // reset minimum counts the edges of both clocks while link_rst_n is low. The
  // copy rule makes the capture controls that the buffer and the partitions
  // see those of the link copy, which change only when a copy is loaded.
  always @* begin
    if (first_step) begin
      assume (!link_rst_n);
      assume (!fabric_waveform);
      assume (lead > -LINK_PS && lead < FABRIC_PS);
    end
    if (RESET_MINIMUM && !first_step && link_rst_n && !link_rst_n_last) begin
      assume (link_edges_low >= 5'd16);
      assume (fabric_edges_low >= 3'd4);
    end
    if (COPY_RULE) begin
      assume (capture_control == copied_control);
    end
  end

  capture_wire_window u_window (
    .link_clk         (link_clk),
    .fabric_clk       (fabric_clk),
    .link_rst_n       (link_rst_n),
    .fabric_rst_n     (fabric_rst_n),
    .copy_write       (copy_write),
    .register_file    (register_file),
    .capture_control  (capture_control),
    .copied_control   (copied_control),
    .capture_sample   (capture_sample),
    .capture_residual (capture_residual),
    .capture_error    (capture_error),
    .group0_capture   (group0_capture),
    .group2_capture   (group2_capture),
    .group3_capture   (group3_capture),
    .read_start       (read_start),
    .read_entry       (read_entry)
  );

endmodule
