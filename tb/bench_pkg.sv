// Shared definitions of the canceller testbench
package bench_pkg;

  // register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CONTROL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_LINK_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_COEF_INDEX   = 12'h010;
  localparam logic [11:0] ADDR_COEF_VALUE   = 12'h014;
  localparam logic [11:0] ADDR_CAPTURE_ADDR = 12'h018;
  localparam logic [11:0] ADDR_CAPTURE_DATA = 12'h01C;
  localparam logic [11:0] ADDR_ERROR_COUNT01 = 12'h020;
  localparam logic [11:0] ADDR_ERROR_COUNT23 = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h4543_0101;

  localparam logic [31:0] CONTROL_MASK = 32'h01FF_0F73;
  localparam logic [31:0] COEF_INDEX_MASK = 32'h0000_03FF;
  localparam logic [31:0] CAPTURE_ADDR_MASK = 32'h0000_03FF;
  localparam logic [31:0] CFG0_MASK = 32'h1F0F_3FFF;
  localparam logic [31:0] CFG1_MASK = 32'h01FF_01FF;
  localparam logic [31:0] CFG2_MASK = 32'h0000_000F;

  // control fields
  localparam int TRAIN_EN_BIT = 0;
  localparam int DIE_ROLE_BIT = 1;
  localparam int CAPTURE_ARM_BIT = 4;
  localparam int CAPTURE_MODE_BIT = 5;
  localparam int CAPTURE_TRIGGER_BIT = 6;

  // the partition's default, which the bench never overrides
  localparam int DENSE_TAPS = 3;
  localparam int TAPS_PER_WIRE = 6 * DENSE_TAPS + 8;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  localparam int HISTORY = 4096;

  function automatic logic [11:0] cfg0_address(input int group);
    return 12'h040 + 12'(group * 16);
  endfunction

  function automatic logic [11:0] cfg1_address(input int group);
    return 12'h044 + 12'(group * 16);
  endfunction

  function automatic logic [11:0] cfg2_address(input int group);
    return 12'h048 + 12'(group * 16);
  endfunction

  function automatic logic [31:0] cfg0_reset(input int group);
    logic [1:0] neighbours;
    neighbours = (group == 0) ? 2'b10 : (group == 3) ? 2'b01 : 2'b11;
    return {3'b0, 5'd8, 4'b0, 2'b00, neighbours, 2'b0, 6'd16, 4'd0, 4'd3};
  endfunction

  // leak field of every GROUPn_CFG2 at reset, a leak cycle every 32 cycles
  localparam int LEAK_RESET = 2;

  function automatic logic [31:0] cfg0_value(input int step, input int freeze, input int echo_delay,
                                             input int neighbours, input int float_enable, input int ref_level);
    logic [31:0] value;
    value = '0;
    value[3:0] = 4'(step);
    value[7:4] = 4'(freeze);
    value[13:8] = 6'(echo_delay);
    value[17:16] = 2'(neighbours);
    value[19:18] = 2'(float_enable);
    value[28:24] = 5'(ref_level);
    return value;
  endfunction

  function automatic logic [31:0] cfg1_value(input int delay0, input int delay1);
    return {7'b0, 9'(delay1), 7'b0, 9'(delay0)};
  endfunction

  function automatic logic [31:0] control_value(input bit train, input bit role, input bit arm, input bit trigger_mode,
                                                input bit trigger, input int group, input int wire_number, input int post);
    logic [31:0] value;
    value = '0;
    value[TRAIN_EN_BIT] = train;
    value[DIE_ROLE_BIT] = role;
    value[CAPTURE_ARM_BIT] = arm;
    value[CAPTURE_MODE_BIT] = trigger_mode;
    value[CAPTURE_TRIGGER_BIT] = trigger;
    value[9:8] = 2'(group);
    value[11:10] = 2'(wire_number);
    value[24:16] = 9'(post);
    return value;
  endfunction

  // random numbers
  // The bench keeps its own generator so that a run repeats whatever the simulator seeds.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(input int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h5851_F42D, seed};
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random32();
    longint unsigned x;
    x = random_state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state = x;
    return x[47:16];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [47:0] random48();
    return {random32(), random32()} >> 16;
  endfunction

  // symbols and ENRZ codewords
  function automatic int symbol_level(input logic [1:0] symbol);
    int level;
    level = symbol[0] ? 3 : 1;
    return symbol[1] ? -level : level;
  endfunction

  function automatic logic [7:0] enrz_symbols(input logic [2:0] bits);
    int s1;
    int s2;
    int s3;
    int level [4];
    logic [7:0] symbols;
    s1 = bits[0] ? -1 : 1;
    s2 = bits[1] ? -1 : 1;
    s3 = bits[2] ? -1 : 1;
    level[0] = s1 + s2 + s3;
    level[1] = s1 - s2 - s3;
    level[2] = -s1 + s2 - s3;
    level[3] = -s1 - s2 + s3;
    for (int w = 0; w < 4; w++) begin
      symbols[2 * w + 1] = level[w] < 0;
      symbols[2 * w] = (level[w] == 3) || (level[w] == -3);
    end
    return symbols;
  endfunction

  // 1 when the four symbols are a codeword
  function automatic bit enrz_decode(input logic [7:0] symbols, output logic [2:0] bits);
    int level [4];
    for (int w = 0; w < 4; w++) begin
      level[w] = symbol_level(symbols[2 * w +: 2]);
    end
    bits[0] = (level[0] + level[1] - level[2] - level[3]) < 0;
    bits[1] = (level[0] - level[1] + level[2] - level[3]) < 0;
    bits[2] = (level[0] - level[1] - level[2] + level[3]) < 0;
    return enrz_symbols(bits) == symbols;
  endfunction

  function automatic logic [31:0] encode_group(input logic [11:0] word);
    logic [31:0] symbols;
    for (int u = 0; u < 4; u++) begin
      symbols[8 * u +: 8] = enrz_symbols(word[3 * u +: 3]);
    end
    return symbols;
  endfunction

  function automatic bit decode_group(input logic [31:0] symbols, output logic [11:0] word);
    bit valid;
    logic [2:0] bits;
    valid = 1;
    for (int u = 0; u < 4; u++) begin
      valid &= enrz_decode(symbols[8 * u +: 8], bits);
      word[3 * u +: 3] = bits;
    end
    return valid;
  endfunction

  function automatic logic [127:0] encode_word(input logic [47:0] word);
    logic [127:0] symbols;
    for (int g = 0; g < 4; g++) begin
      symbols[32 * g +: 32] = encode_group(word[12 * g +: 12]);
    end
    return symbols;
  endfunction

  function automatic bit decode_word(input logic [127:0] symbols, output logic [47:0] word);
    bit valid;
    logic [11:0] part;
    valid = 1;
    for (int g = 0; g < 4; g++) begin
      valid &= decode_group(symbols[32 * g +: 32], part);
      word[12 * g +: 12] = part;
    end
    return valid;
  endfunction

  // training PRBS
  // history[k-1] is the bit k places back, and bit 0 of a word is the oldest.
  function automatic logic [11:0] prbs_word(input int order, inout logic [22:0] history);
    logic [11:0] word;
    logic bit_value;
    for (int i = 0; i < 12; i++) begin
      bit_value = (order == 23) ? (history[22] ^ history[17]) : (history[14] ^ history[13]);
      word[i] = bit_value;
      history = {history[21:0], bit_value};
    end
    return word;
  endfunction

  // 1 when every bit of the word follows the recurrence from the bits before it
  function automatic bit prbs_follows(input int order, input logic [22:0] history, input logic [11:0] word);
    logic [22:0] expected_history;
    expected_history = history;
    return prbs_word(order, expected_history) == word;
  endfunction

  function automatic logic [22:0] prbs_shift(input logic [22:0] history, input logic [11:0] word);
    logic [22:0] shifted;
    shifted = history;
    for (int i = 0; i < 12; i++) begin
      shifted = {shifted[21:0], word[i]};
    end
    return shifted;
  endfunction

  // The training checker flags a word that breaks the recurrence in any bit, or in which a run of 23 zeros ends.
  function automatic bit checker_flags(input int order, input logic [22:0] history, input logic [11:0] word);
    int zeros;
    zeros = 0;
    while (zeros < 23 && history[zeros] == 1'b0) begin
      zeros++;
    end
    for (int i = 0; i < 12; i++) begin
      zeros = word[i] ? 0 : zeros + 1;
      if (zeros >= 23) begin
        return 1;
      end
    end
    return !prbs_follows(order, history, word);
  endfunction

  // the state of a PRBS generator a number of bits earlier, from b[n - order] = b[n] xor b[n - order + tap]
  function automatic logic [22:0] prbs_back(input int order, input logic [22:0] history, input int bits);
    logic oldest;
    for (int i = 0; i < bits; i++) begin
      if (order == 23) begin
        oldest = history[0] ^ history[18];
        history = {oldest, history[22:1]};
      end else begin
        oldest = history[0] ^ history[14];
        history = {8'b0, oldest, history[14:1]};
      end
    end
    return history;
  endfunction

  // added count of one isolated bit error at position p, bit 0 being the oldest
  function automatic int isolated_error_adds(input int order, input int position);
    if (order == 23) begin
      return (position >= 1 && position <= 5) ? 3 : 2;
    end
    return (position == 9) ? 3 : 2;
  endfunction

  // capture entries and driven samples
  // residual of one UI less the far die's level
  function automatic int residual_error(input logic [63:0] entry, input logic [127:0] far_sent, input int group, input int wire_number,
                                        input int u, input int unit);
    /*verilator no_inline_task*/
    int far_level;
    far_level = symbol_level(far_sent[32 * group + 8 * u + 2 * wire_number +: 2]);
    return int'(signed'(entry[15 * u + 6 +: 8])) - far_level * unit;
  endfunction

  function automatic logic [23:0] wire_samples(input logic [383:0] samples, input int group, input int wire_number);
    /*verilator no_inline_task*/
    logic [23:0] picked;
    for (int u = 0; u < 4; u++) begin
      picked[6 * u +: 6] = samples[96 * group + (4 * u + wire_number) * 6 +: 6];
    end
    return picked;
  endfunction

  function automatic logic [23:0] entry_samples(input logic [63:0] entry);
    /*verilator no_inline_task*/
    logic [23:0] picked;
    for (int u = 0; u < 4; u++) begin
      picked[6 * u +: 6] = entry[15 * u +: 6];
    end
    return picked;
  endfunction

  // shared records of what the far die sent and what the channel drove
  logic [47:0] far_words [HISTORY];
  logic [383:0] driven_samples [HISTORY];
  logic [127:0] far_symbols [HISTORY];
  bit far_active [HISTORY];

  // failures
  int error_count = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR at %0t ps: %s", $time, message);
    end
  endfunction

  // step table, DENSE_TAPS 3 row, for ref_level equal to the far die's unit level
  localparam int STEP_ROW_ENTRIES = 9;
  localparam int STEP_ROW_LEVEL [STEP_ROW_ENTRIES] = '{2, 3, 4, 5, 6, 7, 8, 9, 10};
  localparam int STEP_ROW_STEP [STEP_ROW_ENTRIES] = '{0, 1, 1, 1, 4, 4, 4, 4, 4};

  function automatic int table_step(input int ref_level);
    for (int i = 0; i < STEP_ROW_ENTRIES; i++) begin
      if (STEP_ROW_LEVEL[i] == ref_level) begin
        return STEP_ROW_STEP[i];
      end
    end
    fail($sformatf("ref_level %0d is outside the step table", ref_level));
    return 0;
  endfunction

  function automatic void expect_equal(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      fail($sformatf("%s: got 0x%08h, expected 0x%08h", what, got, expected));
    end
  endfunction

endpackage
