// Sign-sign LMS tap: 18-bit accumulator and its coefficient registers.
// The update adds S' * 2^step, where S' is the sum of the four sign products less the
// leak, and a zero error gives a zero product. The three bits from the step bit upward
// take S', and their carry or borrow increments or decrements the bits above, whose runs
// of ones and zeros come from the accumulator alone. Bits below the step bit never
// change.
module lms_tap (
  input  logic        clk,
  input  logic        accumulator_clk,
  input  logic        reset,
  input  logic        clear,
  input  logic        update,
  input  logic [3:0]  error_sign,
  input  logic [3:0]  error_zero,
  input  logic [3:0]  symbol_sign,
  input  logic        leak,
  input  logic [15:0] step_onehot,
  output logic [17:0] accumulator,
  output logic [23:0] coef_pair
);

  // sum of the sign products
  logic [3:0]        product_sign;
  logic [3:0]        agree;
  logic [3:0]        disagree;
  logic [2:0]        agree_count;
  logic [2:0]        disagree_count;
  logic signed [4:0] sign_sum;

  assign product_sign   = error_sign ^ symbol_sign;
  assign agree          = ~product_sign & ~error_zero;
  assign disagree       = product_sign & ~error_zero;
  assign agree_count    = 3'(agree[0]) + 3'(agree[1]) + 3'(agree[2]) + 3'(agree[3]);
  assign disagree_count = 3'(disagree[0]) + 3'(disagree[1]) + 3'(disagree[2]) + 3'(disagree[3]);
  assign sign_sum       = signed'({2'b00, agree_count}) - signed'({2'b00, disagree_count});

  // leak toward zero, and the three bits from the step bit upward
  logic              nonzero;
  logic signed [1:0] leak_term;
  logic [19:0]       extended;
  logic [2:0]        window;
  logic signed [4:0] base;
  logic signed [4:0] low_sum;
  logic              carry_up;
  logic              borrow;

  assign nonzero   = |accumulator;
  assign leak_term = (leak && nonzero) ? (accumulator[17] ? -2'sd1 : 2'sd1) : 2'sd0;
  assign extended  = {{2{accumulator[17]}}, accumulator};

  always_comb begin
    window = '0;
    for (int position = 0; position < 16; position++) begin
      window = window | ({3{step_onehot[position]}} & extended[position +: 3]);
    end
  end

  // The sign products arrive last, so everything else is summed first.
  assign base     = update ? signed'({2'b00, window}) - 5'(leak_term) : signed'({2'b00, window});
  assign low_sum  = update ? base + sign_sum : base;
  assign borrow   = low_sum[4];
  assign carry_up = ~low_sum[4] & low_sum[3];

  // runs of ones and zeros from three bits above the step bit
  logic [19:0] run_start;
  logic [19:0] ones_run;
  logic [19:0] zeros_run;

  assign run_start = {1'b0, step_onehot, 3'b000};

  assign ones_run[0]  = run_start[0];
  assign zeros_run[0] = run_start[0];

  for (genvar position = 1; position < 20; position++) begin : g_run
    assign ones_run[position]  = run_start[position] | (ones_run[position-1] & extended[position-1]);
    assign zeros_run[position] = run_start[position] | (zeros_run[position-1] & ~extended[position-1]);
  end

  // new value and saturation
  logic [19:0] step_bit;
  logic [19:0] window_mask;
  logic [19:0] deposit;
  logic [19:0] result;
  logic        overflow;
  logic [17:0] next_accumulator;

  assign step_bit    = {4'b0000, step_onehot};
  assign window_mask = step_bit | (step_bit << 1) | (step_bit << 2);
  assign deposit     = (step_bit & {20{low_sum[0]}})
                     | ((step_bit << 1) & {20{low_sum[1]}})
                     | ((step_bit << 2) & {20{low_sum[2]}});

  assign result = (extended & ~window_mask)
                ^ deposit
                ^ ({20{carry_up}} & ones_run)
                ^ ({20{borrow}} & zeros_run);

  assign overflow = (result[19] != result[18]) || (result[18] != result[17]);

  always_comb begin
    if (!overflow) begin
      next_accumulator = result[17:0];
    end else if (result[19]) begin
      next_accumulator = 18'h20000;
    end else begin
      next_accumulator = 18'h1FFFF;
    end
  end

  // The accumulator sits behind its wire's or window's clock gate, which opens in reset.
  always_ff @(posedge accumulator_clk) begin
    if (reset || clear) begin
      accumulator <= '0;
    end else begin
      accumulator <= next_accumulator;
    end
  end

  // Coefficient c, in 32nds of a sample LSB, a cycle after the accumulator, and c
  // with 3c a cycle later for the products, which are formed in the cycle after their
  // samples. The coefficient is rounded, so that an accumulator that the leak holds
  // within half a coefficient step of zero gives zero on either side of it.
  logic [10:0] coef;
  logic        round_up;
  logic [10:0] rounded;
  logic [12:0] triple;

  assign round_up = accumulator[6] && (accumulator[17:7] != 11'h3FF);
  assign rounded  = accumulator[17:7] + 11'(round_up);
  assign triple   = {{2{coef[10]}}, coef} + {coef[10], coef, 1'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      coef      <= '0;
      coef_pair <= '0;
    end else begin
      coef      <= rounded;
      coef_pair <= {triple, coef};
    end
  end

endmodule
