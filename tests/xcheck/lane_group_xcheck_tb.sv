// lane_group against the reference model's vectors, cycle by cycle
module lane_group_xcheck_tb;

  localparam int MaxCycles = 65536;
  localparam int MaxReports = 10;

  // One line of a .stim.hex file, each field padded to whole hex digits
  typedef struct packed {
    logic [3:0]  link_rst_n;
    logic [95:0] afe_rx_sample;
    logic [47:0] tx_symbol;
    logic [3:0]  cfg_step;
    logic [3:0]  cfg_freeze;
    logic [7:0]  cfg_echo_delay;
    logic [11:0] cfg_float_delay0;
    logic [11:0] cfg_float_delay1;
    logic [3:0]  cfg_float_en;
    logic [7:0]  cfg_ref_level;
    logic [3:0]  cfg_nbr_en;
    logic [3:0]  cfg_capture_wire;
    logic [3:0]  cfg_leak;
    logic [7:0]  coef_index;
  } stimulus_t;

  // One line of a .expect.hex file
  typedef struct packed {
    logic [2:0]  check_spare;
    logic        check_far;
    logic        check_coef;
    logic        check_afe;
    logic        check_capture;
    logic        check_rx;
    logic [15:0] since_reset;
    logic [11:0] far_data;
    logic [11:0] rx_data;
    logic [59:0] capture_data;
    logic [31:0] afe_tx_symbol;
    logic [19:0] coef_value;
  } expected_t;

  localparam int StimulusBits = $bits(stimulus_t);
  localparam int ExpectedBits = $bits(expected_t);

  logic        link_clk;
  logic        link_rst_n;
  logic [95:0] afe_rx_sample;
  logic [31:0] afe_tx_symbol;
  logic [47:0] tx_symbol;
  logic [11:0] rx_data;
  logic [59:0] capture_data;
  logic [3:0]  cfg_step;
  logic [3:0]  cfg_freeze;
  logic [5:0]  cfg_echo_delay;
  logic [8:0]  cfg_float_delay0;
  logic [8:0]  cfg_float_delay1;
  logic [1:0]  cfg_float_en;
  logic [4:0]  cfg_ref_level;
  logic [1:0]  cfg_nbr_en;
  logic [1:0]  cfg_capture_wire;
  logic [3:0]  cfg_leak;
  logic [7:0]  coef_index;
  logic [17:0] coef_value;
  logic [3:0]  scan_out;

  lane_group dut (
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .afe_rx_sample    (afe_rx_sample),
    .afe_tx_symbol    (afe_tx_symbol),
    .tx_symbol        (tx_symbol),
    .rx_data          (rx_data),
    .capture_data     (capture_data),
    .cfg_step         (cfg_step),
    .cfg_freeze       (cfg_freeze),
    .cfg_echo_delay   (cfg_echo_delay),
    .cfg_float_delay0 (cfg_float_delay0),
    .cfg_float_delay1 (cfg_float_delay1),
    .cfg_float_en     (cfg_float_en),
    .cfg_ref_level    (cfg_ref_level),
    .cfg_nbr_en       (cfg_nbr_en),
    .cfg_capture_wire (cfg_capture_wire),
    .cfg_leak         (cfg_leak),
    .coef_index       (coef_index),
    .coef_value       (coef_value),
    .scan_en          (1'b0),
    .scan_in          (4'b0),
    .scan_out         (scan_out)
  );

  initial begin
    link_clk = 1'b0;
    forever begin
      #5 link_clk = ~link_clk;
    end
  end

  logic [StimulusBits-1:0] stimulus_lines [MaxCycles];
  logic [ExpectedBits-1:0] expected_lines [MaxCycles];

  int passed;
  int failed;

  task automatic apply(input stimulus_t line);
    link_rst_n       = line.link_rst_n[0];
    afe_rx_sample    = line.afe_rx_sample;
    tx_symbol        = line.tx_symbol;
    cfg_step         = line.cfg_step;
    cfg_freeze       = line.cfg_freeze;
    cfg_echo_delay   = line.cfg_echo_delay[5:0];
    cfg_float_delay0 = line.cfg_float_delay0[8:0];
    cfg_float_delay1 = line.cfg_float_delay1[8:0];
    cfg_float_en     = line.cfg_float_en[1:0];
    cfg_ref_level    = line.cfg_ref_level[4:0];
    cfg_nbr_en       = line.cfg_nbr_en[1:0];
    cfg_capture_wire = line.cfg_capture_wire[1:0];
    cfg_leak         = line.cfg_leak;
    coef_index       = line.coef_index;
  endtask

  // Checks of one line, and their failures in the current case
  localparam int Checks = 6;
  localparam int CheckRx = 0;
  localparam int CheckCapture = 1;
  localparam int CheckAfe = 2;
  localparam int CheckCoef = 3;
  localparam int CheckCodeword = 4;
  localparam int CheckFar = 5;
  localparam string CheckNames [Checks] = '{"rx_data", "capture_data", "afe_tx_symbol", "coef_value",
                                            "codewords", "far end"};

  int check_failures [Checks];
  int mismatches;

  function automatic void report(input string name, input int cycle, input expected_t line, input int check,
                                 input string text);
    if (mismatches < MaxReports) begin
      $display("  %s cycle %0d (%0d after reset): %s", name, cycle, line.since_reset, text);
    end
    mismatches++;
    check_failures[check]++;
  endfunction

  // afe_tx_symbol byte of the ENRZ codeword of data bits d, wire 0 in the low bits
  function automatic logic [7:0] codeword_symbols(input logic [2:0] data);
    int subchannel [3];
    int level [4];
    logic [7:0] symbols;

    for (int k = 0; k < 3; k++) begin
      subchannel[k] = data[k] ? -1 : 1;
    end
    level[0] = subchannel[0] + subchannel[1] + subchannel[2];
    level[1] = subchannel[0] - subchannel[1] - subchannel[2];
    level[2] = -subchannel[0] + subchannel[1] - subchannel[2];
    level[3] = -subchannel[0] - subchannel[1] + subchannel[2];
    for (int wire_index = 0; wire_index < 4; wire_index++) begin
      symbols[2*wire_index +: 2] = {level[wire_index] < 0, level[wire_index] == 3 || level[wire_index] == -3};
    end
    return symbols;
  endfunction

  function automatic bit all_codewords(input logic [31:0] symbols);
    for (int ui = 0; ui < 4; ui++) begin
      bit found;

      found = 0;
      for (int data = 0; data < 8; data++) begin
        found |= symbols[8*ui +: 8] === codeword_symbols(3'(data));
      end
      if (!found) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Read both files and check that each holds exactly `cycles` lines
  function automatic bit load(input string directory, input string name, input int cycles);
    string stimulus_path;
    string expected_path;
    int handle;
    stimulus_t last_stimulus;
    expected_t last_expected;

    stimulus_path = {directory, "/", name, ".stim.hex"};
    expected_path = {directory, "/", name, ".expect.hex"};
    foreach (stimulus_lines[i]) begin
      stimulus_lines[i] = '1;
      expected_lines[i] = '1;
    end

    handle = $fopen(stimulus_path, "r");
    if (handle == 0) begin
      $display("  cannot open %s", stimulus_path);
      return 0;
    end
    $fclose(handle);
    handle = $fopen(expected_path, "r");
    if (handle == 0) begin
      $display("  cannot open %s", expected_path);
      return 0;
    end
    $fclose(handle);

    $readmemh(stimulus_path, stimulus_lines);
    $readmemh(expected_path, expected_lines);

    last_stimulus = stimulus_lines[cycles-1];
    last_expected = expected_lines[cycles-1];
    if (last_stimulus.link_rst_n[3:1] != 3'b0 || last_expected.coef_value[19:18] != 2'b0) begin
      $display("  %s holds fewer than %0d lines", name, cycles);
      return 0;
    end
    if (cycles < MaxCycles && (stimulus_lines[cycles] != '1 || expected_lines[cycles] != '1)) begin
      $display("  %s holds more than %0d lines", name, cycles);
      return 0;
    end
    return 1;
  endfunction

  task automatic run_case(input string directory, input string name, input int cycles);
    expected_t line;
    string counts;
    int compared;
    int judged;

    mismatches = 0;
    compared = 0;
    judged = 0;
    check_failures = '{default: 0};
    if (cycles < 1 || cycles > MaxCycles || !load(directory, name, cycles)) begin
      $display("case %s: not run", name);
      failed++;
      return;
    end

    // The model starts every case with the synchronizer cleared
    link_rst_n = 1'b0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge link_clk);
      line = expected_lines[cycle];

      if (line.check_rx) begin
        compared++;
        if (rx_data !== line.rx_data) begin
          report(name, cycle, line, CheckRx, $sformatf("rx_data expected %h got %h", line.rx_data, rx_data));
        end
      end
      if (line.check_capture) begin
        compared++;
        if (capture_data !== line.capture_data) begin
          report(name, cycle, line, CheckCapture, $sformatf("capture_data expected %h got %h",
                 line.capture_data, capture_data));
        end
      end
      if (line.check_afe) begin
        compared++;
        if (afe_tx_symbol !== line.afe_tx_symbol) begin
          report(name, cycle, line, CheckAfe, $sformatf("afe_tx_symbol expected %h got %h",
                 line.afe_tx_symbol, afe_tx_symbol));
        end
      end
      if (line.check_coef) begin
        compared++;
        if (coef_value !== line.coef_value[17:0]) begin
          report(name, cycle, line, CheckCoef, $sformatf("coef_value expected %h got %h",
                 line.coef_value[17:0], coef_value));
        end
      end

      // The requirements themselves, whatever the model gives: a codeword in every UI,
      // in reset and out of it, and the far end's word in the cycles that a case judges.
      if (line.check_afe && !all_codewords(afe_tx_symbol)) begin
        report(name, cycle, line, CheckCodeword, $sformatf("afe_tx_symbol %h is not a codeword in every UI",
               afe_tx_symbol));
      end
      if (line.check_far) begin
        judged++;
        if (rx_data !== line.far_data) begin
          report(name, cycle, line, CheckFar, $sformatf("rx_data %h differs from the far end's word %h",
                 rx_data, line.far_data));
        end
      end

      apply(stimulus_lines[cycle]);
    end

    if (mismatches == 0 && compared > 0) begin
      $display("case %s: %0d cycles, %0d port values compared, %0d far-end words judged, passed", name, cycles,
               compared, judged);
      passed++;
    end else begin
      counts = $sformatf("%s %0d", CheckNames[0], check_failures[0]);
      for (int check = 1; check < Checks; check++) begin
        counts = {counts, $sformatf(", %s %0d", CheckNames[check], check_failures[check])};
      end
      $display("case %s: %0d cycles, %0d port values compared, %0d far-end words judged, %0d mismatches (%s)",
               name, cycles, compared, judged, mismatches, counts);
      failed++;
    end
  endtask

  initial begin
    string directory;
    string manifest_path;
    string text;
    string name;
    int cycles;
    int handle;

    passed = 0;
    failed = 0;

    // Start high so that the first case's reset is a real falling edge
    link_rst_n = 1'b1;
    #1;

    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases";
    end
    manifest_path = {directory, "/xcheck_cases.txt"};
    handle = $fopen(manifest_path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", manifest_path);
    end

    while ($fgets(text, handle) != 0) begin
      if (text.len() < 2 || text.substr(0, 1) == "//") begin
        continue;
      end
      if ($sscanf(text, "%s %d", name, cycles) != 2) begin
        $fatal(1, "bad manifest line: %s", text);
      end
      run_case(directory, name, cycles);
    end
    $fclose(handle);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) begin
      $display("BENCH FAIL");
      $fatal(1, "cross-check failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
