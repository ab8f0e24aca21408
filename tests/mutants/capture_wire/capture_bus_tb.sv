// Group 1's capture bus after a link reset, as designed and with the reset-value fault
`timescale 1ns/1ps

module capture_bus_tb;

  localparam int RESETS = 4;
  localparam int WATCHED_EDGES = 40;
  localparam int FAULT_EDGE = 9;

  logic link_clk = 1'b0;
  logic link_rst_n = 1'b0;
  logic [95:0] afe_rx_sample = '0;
  logic [47:0] tx_symbol = '0;
  logic [59:0] designed_capture;
  logic [59:0] faulty_capture;

  always #0.4705 link_clk = ~link_clk;

  // Group 1 with the configuration that the link copy holds after a link reset
  lane_group u_designed (
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .afe_rx_sample    (afe_rx_sample),
    .afe_tx_symbol    (),
    .tx_symbol        (tx_symbol),
    .rx_data          (),
    .capture_data     (designed_capture),
    .cfg_step         (4'd4),
    .cfg_freeze       (4'h0),
    .cfg_echo_delay   (6'd16),
    .cfg_float_delay0 (9'd20),
    .cfg_float_delay1 (9'd20),
    .cfg_float_en     (2'b00),
    .cfg_ref_level    (5'd8),
    .cfg_nbr_en       (2'b11),
    .cfg_capture_wire (2'd0),
    .cfg_leak         (4'd6),
    .coef_index       (8'd0),
    .coef_value       (),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         ()
  );

`ifdef SAME_DESIGN
  lane_group u_faulty (
`else
  lane_group_mutant u_faulty (
`endif
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .afe_rx_sample    (afe_rx_sample),
    .afe_tx_symbol    (),
    .tx_symbol        (tx_symbol),
    .rx_data          (),
    .capture_data     (faulty_capture),
    .cfg_step         (4'd4),
    .cfg_freeze       (4'h0),
    .cfg_echo_delay   (6'd16),
    .cfg_float_delay0 (9'd20),
    .cfg_float_delay1 (9'd20),
    .cfg_float_en     (2'b00),
    .cfg_ref_level    (5'd8),
    .cfg_nbr_en       (2'b11),
    .cfg_capture_wire (2'd0),
    .cfg_leak         (4'd6),
    .coef_index       (8'd0),
    .coef_value       (),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  // Edges are counted from the release of link_rst_n. Each reset is 16 cycles
  // long and the inputs are random from the release on.
  int failures = 0;

  initial begin
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int reset = 0; reset < RESETS; reset++) begin
      link_rst_n = 1'b0;
      repeat (16) @(negedge link_clk);
      link_rst_n = 1'b1;

      for (int edge_count = 1; edge_count <= WATCHED_EDGES; edge_count++) begin
        @(posedge link_clk);
        #0.1;
        if (faulty_capture !== designed_capture) begin
          $display("reset %0d, edge %0d: designed %h, faulty %h", reset, edge_count, designed_capture, faulty_capture);
          if (edge_count != FAULT_EDGE) begin
            failures++;
            $display("FAIL reset %0d: the capture buses differ at edge %0d", reset, edge_count);
          end
        end else if (edge_count == FAULT_EDGE) begin
          failures++;
          $display("FAIL reset %0d: the capture buses agree at edge %0d", reset, edge_count);
        end
        @(negedge link_clk);
        afe_rx_sample = {$urandom, $urandom, $urandom};
        tx_symbol = {$urandom, $urandom};
      end
    end

    if (failures == 0) begin
      $display("CAPTURE BUS PASS");
    end else begin
      $display("CAPTURE BUS FAIL (%0d)", failures);
    end
    $finish;
  end

  initial begin
    #2000;
    $display("CAPTURE BUS FAIL (watchdog)");
    $finish;
  end

endmodule
