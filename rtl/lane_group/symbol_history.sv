// Symbol registers, symbol history and echo bulk delay.
// All six aggressor wires pass the symbol port and output registers, so a neighbour
// entry moves with that wire's own pins. The bulk-delayed row y[4t+u] = x[4t+u-D] is
// picked from the history with the delay of the cycle before and then shifted down a
// row a cycle, giving the tap selects of the products and the signs for the LMS.
module symbol_history #(
  parameter int  DENSE_TAPS = 4,
  localparam int SPAN       = DENSE_TAPS + 3
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic [47:0]                  tx_symbol,
  input  logic [5:0]                   echo_delay,
  input  logic [1:0]                   neighbour_enable,
  output logic [31:0]                  afe_tx_symbol,
  output logic [31:0]                  write_row,
  output logic [5:0][SPAN-1:0][2:0]    product_select,
  output logic [5:0][SPAN-1:0]         update_sign
);

  // rows of y that cover the dense taps of the four UIs
  localparam int ROWS      = (DENSE_TAPS + 6) / 4;
  localparam int SIGN_ROWS = 6;
  localparam int FIRST     = 4 * ROWS - SPAN;

  // The own wires reset to the codeword of data 000, 01 10 10 10 on wires 0 to 3, and
  // the neighbour wires to 00, so that afe_tx_symbol carries a codeword in every cycle.
  localparam logic [47:0] RESET_ROW   = {4{12'h0A9}};
  localparam logic [23:0] RESET_SIGNS = {4{6'b001110}};

  // port and output registers, then the history
  logic [47:0] symbol_port;
  logic [47:0] history [16];

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_port <= RESET_ROW;
      history     <= '{default: RESET_ROW};
    end else begin
      symbol_port <= tx_symbol;
      history[0]  <= symbol_port;
      for (int index = 1; index < 16; index++) begin
        history[index] <= history[index-1];
      end
    end
  end

  for (genvar ui = 0; ui < 4; ui++) begin : g_afe
    assign afe_tx_symbol[8*ui +: 8] = history[0][12*ui +: 8];
  end

  // bulk delay
  logic [5:0]  delay;
  logic [3:0]  quotient;
  logic [1:0]  remainder;
  logic [47:0] newer_row;
  logic [47:0] older_row;
  logic [47:0] delayed_row;

  assign delay     = (echo_delay < 6'd8) ? 6'd8 : echo_delay;
  assign quotient  = delay[5:2];
  assign remainder = delay[1:0];
  assign newer_row = history[quotient - 4'd1];
  assign older_row = history[quotient];

  for (genvar aggressor = 0; aggressor < 6; aggressor++) begin : g_delay
    logic [7:0][1:0] stream;

    for (genvar ui = 0; ui < 4; ui++) begin : g_stream
      assign stream[ui]   = older_row[12*ui + 2*aggressor +: 2];
      assign stream[ui+4] = newer_row[12*ui + 2*aggressor +: 2];
      assign delayed_row[12*ui + 2*aggressor +: 2] = stream[3'(4 + ui) - 3'(remainder)];
    end
  end

  // Delayed rows, full for the products and signs only for the LMS. Row k holds y row
  // t-k in cycle t.
  logic [47:0] product_row [ROWS];
  logic [23:0] sign_row [SIGN_ROWS];

  always_ff @(posedge clk) begin
    if (reset) begin
      product_row <= '{default: RESET_ROW};
      sign_row    <= '{default: RESET_SIGNS};
    end else begin
      product_row[0] <= delayed_row;
      for (int index = 1; index < ROWS; index++) begin
        product_row[index] <= product_row[index-1];
      end
      for (int position = 0; position < 24; position++) begin
        sign_row[0][position] <= product_row[ROWS-1][2*position+1];
      end
      for (int index = 1; index < SIGN_ROWS; index++) begin
        sign_row[index] <= sign_row[index-1];
      end
    end
  end

  for (genvar ui = 0; ui < 4; ui++) begin : g_write
    assign write_row[8*ui +: 8] = product_row[0][12*ui +: 8];
  end

  // Window position j holds y[4t - DENSE_TAPS + 1 + j] of the samples of cycle t. The
  // tap selects are decoded in cycle t and registered for the products in cycle t+1.
  for (genvar aggressor = 0; aggressor < 6; aggressor++) begin : g_select
    logic enabled;

    if (aggressor < 4) begin : g_own
      assign enabled = 1'b1;
    end else begin : g_neighbour
      assign enabled = neighbour_enable[aggressor-4];
    end

    for (genvar position = 0; position < SPAN; position++) begin : g_position
      localparam int STREAM = FIRST + position;
      localparam int AGE    = ROWS - 1 - STREAM / 4;
      localparam int SLOT   = 12 * (STREAM % 4) + 2 * aggressor;

      logic sign;
      logic magnitude;

      assign sign      = product_row[AGE][SLOT+1];
      assign magnitude = product_row[AGE][SLOT];

      // The tree adds the negated product: c for a negative symbol, -c for a positive one.
      always_ff @(posedge clk) begin
        if (reset) begin
          product_select[aggressor][position] <= '0;
        end else begin
          product_select[aggressor][position] <= {enabled & ~sign, enabled & magnitude, enabled & ~magnitude};
        end
      end

      assign update_sign[aggressor][position] = sign_row[SIGN_ROWS - 1 - STREAM / 4][6 * (STREAM % 4) + aggressor];
    end
  end

endmodule
