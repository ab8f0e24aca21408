// Replica adder tree of one wire and one UI.
// The tree adds the sample and the negated product of every tap in 32nds of a sample
// LSB, rounds the difference to whole LSB and saturates it to the 8-bit residual. A
// product is c or 3c, inverted for a positive symbol, with its +1 in the free low bit of
// a carry vector. Four compressor levels sit in the first cycle, the rest in the second,
// and the final add in the third.
module replica_tree #(
  parameter int TAPS = 32
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [TAPS-1:0][23:0] coef_pair,
  input  logic [TAPS-1:0][2:0]  tap_select,
  input  logic [5:0]            sample,
  output logic [7:0]            residual
);

  function automatic int reduced_count(input int count, input int layers);
    int remaining;
    remaining = count;
    for (int layer = 0; layer < layers; layer++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int groups_used(input int count, input int layers);
    int remaining;
    int groups;
    remaining = count;
    groups = 0;
    for (int layer = 0; layer < layers; layer++) begin
      groups = groups + remaining / 3;
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return groups;
  endfunction

  function automatic int layers_to_two(input int count);
    int remaining;
    int layers;
    remaining = count;
    layers = 0;
    while (remaining > 2) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
      layers = layers + 1;
    end
    return layers;
  endfunction

  function automatic int bits_for(input int value);
    int bits;
    bits = 0;
    while ((1 << bits) <= value) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int PRODUCT_WIDTH = 13;
  localparam int SAMPLE_WIDTH  = 11;
  localparam int FIRST_LAYERS  = 4;
  localparam int OPERANDS      = TAPS + 1;

  // Width of each operand in the first stage: a sum is as wide as its widest input and
  // a carry one bit wider than the second widest, so no register bit is constant.
  function automatic int operand_width(input int level, input int index);
    int groups;
    int first;
    int second;
    int third;
    int widest;
    int middle;
    if (level == 0) begin
      return (index < TAPS) ? PRODUCT_WIDTH : SAMPLE_WIDTH;
    end
    groups = reduced_count(OPERANDS, level - 1) / 3;
    if (index >= 2 * groups) begin
      return operand_width(level - 1, 3 * groups + index - 2 * groups);
    end
    first  = operand_width(level - 1, 3 * (index % groups));
    second = operand_width(level - 1, 3 * (index % groups) + 1);
    third  = operand_width(level - 1, 3 * (index % groups) + 2);
    widest = (first > second) ? first : second;
    widest = (third > widest) ? third : widest;
    middle = first + second + third - widest - ((first < second) ? ((first < third) ? first : third) : ((second < third) ? second : third));
    return (index < groups) ? widest : middle + 1;
  endfunction

  // The second stage is wide enough for the offset's magnitude as well as for
  // the sum, so that the offset alone, which the stage registers give after
  // reset, reads as a negative difference at every tap count.
  localparam int WIDTH         = bits_for(TAPS * 4096 + 1024) + 1;

  // Operands carry an inverted top bit instead of a sign extension, which adds 2^12 to
  // each product and 2^10 to the sample. This constant takes the sum of those back and
  // adds half an LSB, so that dropping the five fraction bits rounds the difference.
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'((1 << WIDTH) - TAPS * 4096 - 1024 + 16);

  localparam int HELD_COUNT    = reduced_count(OPERANDS, FIRST_LAYERS);
  localparam int FIRST_GROUPS  = groups_used(OPERANDS, FIRST_LAYERS);
  localparam int LATE_CARRIES  = TAPS - FIRST_GROUPS;
  localparam int SECOND_COUNT  = HELD_COUNT + 1;
  localparam int SECOND_LAYERS = layers_to_two(SECOND_COUNT);

  logic [TAPS-1:0][PRODUCT_WIDTH-1:0] product_operand;
  logic [SAMPLE_WIDTH-1:0]            sample_operand;
  logic [TAPS-1:0]                    product_negative;

  // partial products
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_product
    logic [12:0] single;
    logic [12:0] triple;
    logic [12:0] magnitude;
    logic [12:0] ones;

    assign single    = {{2{coef_pair[tap][10]}}, coef_pair[tap][10:0]};
    assign triple    = coef_pair[tap][23:11];
    assign magnitude = ({13{tap_select[tap][1]}} & triple) | ({13{tap_select[tap][0]}} & single);
    assign ones      = magnitude ^ {13{tap_select[tap][2]}};

    assign product_operand[tap]  = {~ones[12], ones[11:0]};
    assign product_negative[tap] = tap_select[tap][2];
  end

  // 32 times the sample, whose zero fraction bits need no cells in the compressors
  assign sample_operand = {~sample[5], sample[4:0], 5'b00000};

  // First carry-save stage. Level k holds the operands after k compressor levels, each
  // group's sum first, then their carries, then the operands left over.
  for (genvar level = 0; level <= FIRST_LAYERS; level++) begin : g_first
    localparam int COUNT = reduced_count(OPERANDS, level);

    for (genvar index = 0; index < COUNT; index++) begin : g_operand
      localparam int BITS = operand_width(level, index);

      logic [BITS-1:0] value;

      if (level == 0) begin : g_source
        if (index < TAPS) begin : g_tap
          assign value = product_operand[index];
        end else begin : g_sample
          assign value = sample_operand;
        end
      end else begin : g_source
        localparam int GROUPS = reduced_count(OPERANDS, level - 1) / 3;
        localparam int GROUP  = index % GROUPS;
        localparam int BASE   = groups_used(OPERANDS, level - 1);

        if (index < GROUPS) begin : g_sum
          assign value = BITS'(g_first[level-1].g_operand[3*GROUP].value)
                       ^ BITS'(g_first[level-1].g_operand[3*GROUP+1].value)
                       ^ BITS'(g_first[level-1].g_operand[3*GROUP+2].value);
        end else if (index < 2 * GROUPS) begin : g_carry
          logic [BITS-2:0] first;
          logic [BITS-2:0] second;
          logic [BITS-2:0] third;

          assign first  = (BITS-1)'(g_first[level-1].g_operand[3*GROUP].value);
          assign second = (BITS-1)'(g_first[level-1].g_operand[3*GROUP+1].value);
          assign third  = (BITS-1)'(g_first[level-1].g_operand[3*GROUP+2].value);
          assign value  = {(first & second) | (first & third) | (second & third), product_negative[BASE + GROUP]};
        end else begin : g_rest
          assign value = g_first[level-1].g_operand[3*GROUPS + index - 2*GROUPS].value;
        end
      end
    end
  end

  // first stage register
  logic [LATE_CARRIES-1:0]            late_negative;
  logic [SECOND_COUNT-1:0][WIDTH-1:0] second_operand;

  for (genvar index = 0; index < HELD_COUNT; index++) begin : g_held
    localparam int BITS = operand_width(FIRST_LAYERS, index);

    logic [BITS-1:0] held;

    always_ff @(posedge clk) begin
      if (reset) begin
        held <= '0;
      end else begin
        held <= g_first[FIRST_LAYERS].g_operand[index].value;
      end
    end

    assign second_operand[index] = WIDTH'(held);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      late_negative <= '0;
    end else begin
      late_negative <= product_negative[TAPS-1:FIRST_GROUPS];
    end
  end

  assign second_operand[SECOND_COUNT-1] = OFFSET;

  // second carry-save stage, in modulo 2^WIDTH
  for (genvar layer = 0; layer < SECOND_LAYERS; layer++) begin : g_second
    localparam int COUNT  = reduced_count(SECOND_COUNT, layer);
    localparam int GROUPS = COUNT / 3;
    localparam int REST   = COUNT % 3;
    localparam int BASE   = groups_used(SECOND_COUNT, layer);

    logic [COUNT-1:0][WIDTH-1:0]  operand;
    logic [GROUPS-1:0][WIDTH-1:0] sum;
    logic [GROUPS-1:0][WIDTH-1:0] carry;

    if (layer == 0) begin : g_source
      assign operand = second_operand;
    end else begin : g_source
      assign operand = g_second[layer-1].g_next.reduced;
    end

    csa_layer #(
      .GROUPS      (GROUPS),
      .WIDTH       (WIDTH),
      .CARRY_WIDTH (WIDTH)
    ) u_layer (
      .operand  (operand[3*GROUPS-1:0]),
      .carry_in (late_negative[BASE +: GROUPS]),
      .sum      (sum),
      .carry    (carry)
    );

    if (layer < SECOND_LAYERS - 1) begin : g_next
      logic [2*GROUPS+REST-1:0][WIDTH-1:0] reduced;

      for (genvar index = 0; index < GROUPS; index++) begin : g_group
        assign reduced[index]        = sum[index];
        assign reduced[GROUPS+index] = carry[index];
      end

      for (genvar index = 0; index < REST; index++) begin : g_rest
        assign reduced[2*GROUPS+index] = operand[3*GROUPS+index];
      end
    end
  end

  // second stage register
  logic [WIDTH-1:0] second_sum;
  logic [WIDTH-1:0] second_carry;

  always_ff @(posedge clk) begin
    if (reset) begin
      second_sum   <= '0;
      second_carry <= '0;
    end else begin
      second_sum   <= g_second[SECOND_LAYERS-1].sum[0];
      second_carry <= g_second[SECOND_LAYERS-1].carry[0];
    end
  end

  // final add, rounding and saturation
  logic [WIDTH-1:0] difference;
  logic             in_range;
  logic [7:0]       limited;

  assign difference = second_sum + second_carry;
  assign in_range   = (difference[WIDTH-1:12] == '0) || (difference[WIDTH-1:12] == '1);

  always_comb begin
    if (in_range) begin
      limited = difference[12:5];
    end else if (difference[WIDTH-1]) begin
      limited = 8'h80;
    end else begin
      limited = 8'h7F;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      residual <= '0;
    end else begin
      residual <= limited;
    end
  end

endmodule
