// Scan flush of the assembled canceller netlist
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 20;
  localparam int FIRST_FABRIC_CHAIN = 18;
  localparam real PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 8;

  // Bits compared on every chain beyond its own length
  localparam int WINDOW = 512;

  logic        link_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        link_rst_n = 1'b0;
  logic        fabric_rst_n = 1'b0;
  logic        scan_en = 1'b1;
  logic [19:0] scan_in = '0;
  wire  [19:0] scan_out;

  wire [127:0] afe_tx_symbol;
  wire         adapter_tx_ready;
  wire [47:0]  adapter_rx_data;
  wire         adapter_rx_valid;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  canceller dut (
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .fabric_clk       (fabric_clk),
    .fabric_rst_n     (fabric_rst_n),
    .afe_rx_sample    (384'd0),
    .afe_tx_symbol    (afe_tx_symbol),
    .adapter_tx_data  (48'd0),
    .adapter_tx_ready (adapter_tx_ready),
    .adapter_rx_data  (adapter_rx_data),
    .adapter_rx_valid (adapter_rx_valid),
    .ahb_hsel         (1'b0),
    .ahb_haddr        (12'd0),
    .ahb_htrans       (2'd0),
    .ahb_hwrite       (1'b0),
    .ahb_hsize        (3'd0),
    .ahb_hwdata       (32'd0),
    .ahb_hready       (1'b1),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Shift clocks, both at the shift-mode period
  always #(PERIOD_NS / 2) link_clk = ~link_clk;
  always #(PERIOD_NS / 2) fabric_clk = ~fabric_clk;

  // Expected chains, from the netlist trace
  int length [CHAINS];
  bit inverted [CHAINS];

  task automatic read_chains(input string path);
    int file;
    int chain;
    int flops;
    int inversion;
    bit seen [CHAINS];
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain file %s", path);
    while ($fscanf(file, "%d %d %d", chain, flops, inversion) == 3) begin
      if (chain < 0 || chain >= CHAINS || seen[chain] || flops < 1 || inversion > 1)
        $fatal(1, "bad chain line: %0d %0d %0d", chain, flops, inversion);
      seen[chain] = 1'b1;
      length[chain] = flops;
      inverted[chain] = inversion[0];
    end
    $fclose(file);
    foreach (seen[chain]) if (!seen[chain]) $fatal(1, "chain %0d missing from %s", chain, path);
  endtask

  // Pattern and response of each chain
  // Every chain gets its own xorshift sequence, so that a short, long or
  // swapped chain shows as a mismatch.
  bit   pattern [CHAINS][$];
  logic response [CHAINS][$];
  bit [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  // Input changes on the falling edge, and the output is sampled just before,
  // so a chain of N flops returns the bit driven N falling edges earlier.
  task automatic shift(input bit fabric, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (fabric) @(negedge fabric_clk);
      else @(negedge link_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ((chain >= FIRST_FABRIC_CHAIN) != fabric) continue;
        response[chain].push_back(scan_out[chain]);
        pattern[chain].push_back(next_bit(chain));
        scan_in[chain] = pattern[chain][$];
      end
    end
  endtask

  function automatic int longest(input bit fabric);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if ((chain >= FIRST_FABRIC_CHAIN) == fabric && length[chain] > cycles) cycles = length[chain];
    return cycles;
  endfunction

  // Compare each chain with its pattern, delayed and inverted as traced
  function automatic int judge(int chain);
    int compared = 0;
    int wrong = 0;
    int unknown = 0;
    int first_wrong = -1;
    int steps = 0;
    string verdict;
    for (int bit_index = 0; bit_index + length[chain] < response[chain].size(); bit_index++) begin
      logic expected = pattern[chain][bit_index] ^ inverted[chain];
      logic seen = response[chain][bit_index + length[chain]];
      compared++;
      if ($isunknown(seen)) unknown++;
      if (seen !== expected) begin
        wrong++;
        if (first_wrong < 0) first_wrong = bit_index;
      end
    end
    // A pattern without transitions could not tell one length from the next
    for (int bit_index = 1; bit_index < compared; bit_index++)
      if (pattern[chain][bit_index] != pattern[chain][bit_index - 1]) steps++;
    verdict = (wrong == 0 && compared >= WINDOW && steps > 0) ? "PASS" : "FAIL";
    $display("%s chain %2d  %4d flops  %s  %4d bits compared, %0d transitions, %0d mismatches, %0d unknown%s",
             verdict, chain, length[chain], inverted[chain] ? "inverted" : "true    ", compared, steps,
             wrong, unknown, first_wrong < 0 ? "" : $sformatf(", first at bit %0d", first_wrong));
    return verdict == "PASS" ? 0 : 1;
  endfunction

  initial begin
    string path;
    int failed;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    read_chains(path);
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));

    // Both resets pulse once with the scan enable already high, then stay
    // released while shifting: the chains hold no reset flop, and the
    // synchronizers off the chains then sit still.
    // The window memories see scan data on their enables and addresses while
    // shifting, so the memory model's read-write check is off for this run.
    $assertoff(0, dut);

    repeat (RESET_CYCLES) @(negedge link_clk);
    link_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(negedge link_clk);

    fork
      shift(1'b0, longest(1'b0) + WINDOW);
      shift(1'b1, longest(1'b1) + WINDOW);
    join

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) failed += judge(chain);
    if (failed) $fatal(1, "SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
