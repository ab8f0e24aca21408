// Four-state reset of the whole canceller from all X, with the windows off and the taps frozen across reset
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real LINK_PERIOD_NS = 0.941;
  localparam real FABRIC_PERIOD_NS = 1.25;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 4;
  localparam int FROZEN_CYCLES = 300;
  localparam int TRAFFIC_CYCLES = 1500;
  localparam int MOST_WAITS = 400;

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_LINK_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_COEF_INDEX = 12'h010;
  localparam logic [11:0] ADDR_COEF_VALUE = 12'h014;

  logic         link_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         link_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic [383:0] afe_rx_sample = '0;
  logic [47:0]  adapter_tx_data = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;

  wire [127:0] afe_tx_symbol;
  wire         adapter_tx_ready;
  wire [47:0]  adapter_rx_data;
  wire         adapter_rx_valid;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [19:0]  scan_out;

  canceller dut (
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .afe_rx_sample    (afe_rx_sample),
    .afe_tx_symbol    (afe_tx_symbol),
    .adapter_tx_data  (adapter_tx_data),
    .adapter_tx_ready (adapter_tx_ready),
    .adapter_rx_data  (adapter_rx_data),
    .adapter_rx_valid (adapter_rx_valid),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (1'b0),
    .scan_in          (20'd0),
    .scan_out         (scan_out)
  );

  always #(LINK_PERIOD_NS / 2) link_clk = ~link_clk;
  always #(FABRIC_PERIOD_NS / 2) fabric_clk = ~fabric_clk;

  // Accumulators of the four partitions
  // The netlist keeps each register bit as a flop of its RTL name, so the
  // include file lists the accumulator flops and the power-up state by name.
`ifdef GATES
  `include "accumulators.svh"
`else
  // 4 wires of 6 * DENSE_TAPS + 8 taps, 18 bits each, at DENSE_TAPS = 3
  localparam int ACCUMULATOR_BITS = 4 * (6 * 3 + 8) * 18;

  wire [ACCUMULATOR_BITS-1:0] accumulators [4];
  assign accumulators[0] = dut.u_group0.accumulator;
  assign accumulators[1] = dut.u_group1.accumulator;
  assign accumulators[2] = dut.u_group2.accumulator;
  assign accumulators[3] = dut.u_group3.accumulator;

  task automatic hold_power_up_state(bit hold);
    if (hold) begin
      force dut.u_group0.float_enable = '0;
      force dut.u_group1.float_enable = '0;
      force dut.u_group2.float_enable = '0;
      force dut.u_group3.float_enable = '0;
      force dut.u_group0.freeze = '1;
      force dut.u_group1.freeze = '1;
      force dut.u_group2.freeze = '1;
      force dut.u_group3.freeze = '1;
    end else begin
      release dut.u_group0.float_enable;
      release dut.u_group1.float_enable;
      release dut.u_group2.float_enable;
      release dut.u_group3.float_enable;
      release dut.u_group0.freeze;
      release dut.u_group1.freeze;
      release dut.u_group2.freeze;
      release dut.u_group3.freeze;
    end
  endtask
`endif

  // Signals judged, and what was seen of each
  typedef enum int {
    AFE_TX_SYMBOL, ADAPTER_TX_READY, ADAPTER_RX_DATA, ADAPTER_RX_VALID, SCAN_OUT,
    RX_DATA0, RX_DATA1, RX_DATA2, RX_DATA3,
    COEF_VALUE0, COEF_VALUE1, COEF_VALUE2, COEF_VALUE3,
    CAPTURE_DATA0, CAPTURE_DATA1, CAPTURE_DATA2, CAPTURE_DATA3,
    ACCUMULATORS0, ACCUMULATORS1, ACCUMULATORS2, ACCUMULATORS3,
    AHB_HRDATA, AHB_HREADYOUT, AHB_HRESP,
    READ_STATUS, READ_LINK_STATUS, READ_COEF_VALUE,
    SIGNALS
  } signal_t;

  int      checked [SIGNALS];
  int      unknown [SIGNALS];
  realtime first_unknown [SIGNALS];

  function automatic void note(signal_t signal, logic unknown_now);
    checked[signal]++;
    if (unknown_now !== 1'b0) begin
      if (unknown[signal] == 0) first_unknown[signal] = $realtime;
      unknown[signal]++;
    end
  endfunction

  // Each domain is judged from a few of its own cycles after its reset is
  // released, on every falling edge, when the registered outputs are steady.
  bit link_judged = 1'b0;
  bit fabric_judged = 1'b0;

  always @(negedge link_clk) begin
    if (link_judged) begin
      note(AFE_TX_SYMBOL, $isunknown(afe_tx_symbol));
      note(ADAPTER_TX_READY, $isunknown(adapter_tx_ready));
      note(ADAPTER_RX_DATA, $isunknown(adapter_rx_data));
      note(ADAPTER_RX_VALID, $isunknown(adapter_rx_valid));
      note(SCAN_OUT, $isunknown(scan_out));
      note(RX_DATA0, $isunknown(dut.u_group0.rx_data));
      note(RX_DATA1, $isunknown(dut.u_group1.rx_data));
      note(RX_DATA2, $isunknown(dut.u_group2.rx_data));
      note(RX_DATA3, $isunknown(dut.u_group3.rx_data));
      note(COEF_VALUE0, $isunknown(dut.u_group0.coef_value));
      note(COEF_VALUE1, $isunknown(dut.u_group1.coef_value));
      note(COEF_VALUE2, $isunknown(dut.u_group2.coef_value));
      note(COEF_VALUE3, $isunknown(dut.u_group3.coef_value));
      note(CAPTURE_DATA0, $isunknown(dut.u_group0.capture_data));
      note(CAPTURE_DATA1, $isunknown(dut.u_group1.capture_data));
      note(CAPTURE_DATA2, $isunknown(dut.u_group2.capture_data));
      note(CAPTURE_DATA3, $isunknown(dut.u_group3.capture_data));
      note(ACCUMULATORS0, $isunknown(accumulators[0]));
      note(ACCUMULATORS1, $isunknown(accumulators[1]));
      note(ACCUMULATORS2, $isunknown(accumulators[2]));
      note(ACCUMULATORS3, $isunknown(accumulators[3]));
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_judged) begin
      note(AHB_HRDATA, $isunknown(ahb_hrdata));
      note(AHB_HREADYOUT, $isunknown(ahb_hreadyout));
      note(AHB_HRESP, $isunknown(ahb_hresp));
    end
  end

  // Traffic: random samples and adapter words on every link cycle
  bit traffic = 1'b0;

  always @(negedge link_clk) begin
    if (traffic) begin
      for (int word = 0; word < 12; word++) afe_rx_sample[32*word +: 32] = $urandom;
      adapter_tx_data = {$urandom, $urandom};
    end
  end

  // AHB-Lite transfers, one at a time, driven and sampled on the falling edge
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output logic error);
    int waits = 0;
    @(negedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) begin
      if (++waits > MOST_WAITS) $fatal(1, "bus not ready for a transfer to 0x%03h", address);
      @(negedge fabric_clk);
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'b010;
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = write_data;
    while (ahb_hreadyout !== 1'b1) begin
      if (++waits > MOST_WAITS) $fatal(1, "transfer to 0x%03h never ended", address);
      @(negedge fabric_clk);
    end
    read_data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    logic error;
    transfer(1'b1, address, value, ignored, error);
    if (error !== 1'b0) $fatal(1, "write of 0x%08h to 0x%03h answered %b", value, address, error);
  endtask

  task automatic read_register(input logic [11:0] address, input signal_t signal, output logic [31:0] value);
    logic error;
    transfer(1'b0, address, '0, value, error);
    note(signal, $isunknown(value) || $isunknown(error));
    if (error !== 1'b0) $fatal(1, "read of 0x%03h answered %b", address, error);
  endtask

  // GROUPn_CFG0 with the reset values of step, echo delay, neighbours and level
  function automatic logic [31:0] group_config0(int group, logic [3:0] freeze, logic [1:0] float_enable);
    logic [1:0] neighbours = group == 0 ? 2'b10 : group == 3 ? 2'b01 : 2'b11;
    return {3'd0, 5'd8, 4'd0, float_enable, neighbours, 2'd0, 6'd16, freeze, 4'd4};
  endfunction

  task automatic wait_link_copy();
    logic [31:0] status;
    for (int poll = 0; poll < MOST_WAITS; poll++) begin
      read_register(ADDR_STATUS, READ_STATUS, status);
      if (status[0] === 1'b1 && status[1] === 1'b0) return;
    end
    $fatal(1, "link_ready or the configuration copy never came");
  endtask

  task automatic link_cycles(int cycles);
    repeat (cycles) @(negedge link_clk);
  endtask

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  logic [31:0] value;
  logic [3:0][$bits(accumulators[0])-1:0] frozen_state;
  int moved;
  int failed;
  string verdict;

  initial begin
`ifndef GATES
    if ($bits(dut.u_group0.accumulator) != ACCUMULATOR_BITS)
      $fatal(1, "the partition has %0d accumulator bits, not %0d", $bits(dut.u_group0.accumulator), ACCUMULATOR_BITS);
`endif

    // With +windows_off_at_power_up the partitions' window enables start off
    // and their freeze bits on, as a chip may power up, until reset has
    // reached them. Their clock gates are then closed from the first edge,
    // where an X enable would let the X clock edges clear the taps anyway.
    if ($test$plusargs("windows_off_at_power_up")) begin
      hold_power_up_state(1'b1);
      fork
        begin
          repeat (RESET_CYCLES / 2) @(negedge link_clk);
          hold_power_up_state(1'b0);
        end
      join_none
    end

    // Both resets from time zero, with the clocks running over the X state
    #0.1;
    link_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge fabric_clk);
    fabric_judged = 1'b1;

    // Windows off and every wire frozen while the link is still in reset
    for (int group = 0; group < 4; group++)
      write_register(12'h040 + 12'h010 * group, group_config0(group, 4'hF, 2'b00));
    link_cycles(RESET_CYCLES);
    link_rst_n = 1'b1;
    link_cycles(SETTLE_CYCLES);
    link_judged = 1'b1;
    traffic = 1'b1;
    wait_link_copy();

    link_cycles(FROZEN_CYCLES);
    frozen_state = {accumulators[3], accumulators[2], accumulators[1], accumulators[0]};

    // Windows on at delays of 30 and 60 UI, taps free
    for (int group = 0; group < 4; group++) begin
      write_register(12'h044 + 12'h010 * group, {7'd0, 9'd60, 7'd0, 9'd30});
      write_register(12'h040 + 12'h010 * group, group_config0(group, 4'h0, 2'b11));
    end
    wait_link_copy();
    link_cycles(TRAFFIC_CYCLES);

    // Link status and a window tap of every group, read back over the bus
    read_register(ADDR_LINK_STATUS, READ_LINK_STATUS, value);
    for (int group = 0; group < 4; group++) begin
      write_register(ADDR_COEF_INDEX, {22'd0, 2'(group), 8'd18});
      read_register(ADDR_COEF_VALUE, READ_COEF_VALUE, value);
    end
    link_cycles(8);

    moved = 0;
    for (int group = 0; group < 4; group++) moved += $countones(accumulators[group] ^ frozen_state[group]);

    failed = 0;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      verdict = (checked[signal] > 0 && unknown[signal] == 0) ? "PASS" : "FAIL";
      if (verdict == "FAIL") failed++;
      $display("%s %s %6d samples, %6d with X or Z%s", verdict, padded(signal_t'(signal).name(), 17), checked[signal],
               unknown[signal], unknown[signal] ? $sformatf(", first at %0.3f ns", first_unknown[signal]) : "");
    end
    $display("accumulator bits: %0d a partition, %0d changed once the taps were free", $bits(accumulators[0]), moved);
    if (moved == 0) begin
      $display("FAIL no accumulator moved under traffic");
      failed++;
    end
    if (failed) $fatal(1, "RESET XCHECK FAIL: %0d items", failed);
    $display("RESET XCHECK PASS");
    $finish;
  end

endmodule
