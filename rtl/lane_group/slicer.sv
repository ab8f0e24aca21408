// Subchannel slicer, codeword decoder and error signs.
// The signs of the three Hadamard subchannels of each UI are registered, then go to
// rx_data. In the same cycle each residual is compared with its decided wire level
// times the reference level, which gives the error sign for the LMS: -1, 0 or +1,
// held as a sign bit and a zero flag.
module slicer (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [3:0][3:0][7:0] residual,
  input  logic [4:0]           ref_level,
  output logic [11:0]          rx_data,
  output logic [3:0][3:0]      error_sign,
  output logic [3:0][3:0]      error_zero,
  output logic [3:0][3:0][7:0] residual_held
);

  // subchannel sums, w0+w1-w2-w3, w0-w1+w2-w3 and w0-w1-w2+w3
  logic [3:0][2:0] negative;

  for (genvar ui = 0; ui < 4; ui++) begin : g_sum
    logic signed [9:0] wire0;
    logic signed [9:0] wire1;
    logic signed [9:0] wire2;
    logic signed [9:0] wire3;
    logic              first;
    logic              second;
    logic              third;

    assign wire0  = 10'(signed'(residual[0][ui]));
    assign wire1  = 10'(signed'(residual[1][ui]));
    assign wire2  = 10'(signed'(residual[2][ui]));
    assign wire3  = 10'(signed'(residual[3][ui]));
    assign first  = (wire0 + wire1) < (wire2 + wire3);
    assign second = (wire0 + wire2) < (wire1 + wire3);
    assign third  = (wire0 + wire3) < (wire1 + wire2);

    always_ff @(posedge clk) begin
      if (reset) begin
        negative[ui] <= '0;
      end else begin
        negative[ui] <= {third, second, first};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      residual_held <= '0;
    end else begin
      residual_held <= residual;
    end
  end

  // decisions
  always_ff @(posedge clk) begin
    if (reset) begin
      rx_data <= '0;
    end else begin
      rx_data <= negative;
    end
  end

  // error signs against the decided wire levels
  logic [6:0] ref_triple;

  assign ref_triple = {2'b00, ref_level} + {1'b0, ref_level, 1'b0};

  for (genvar ui = 0; ui < 4; ui++) begin : g_error
    for (genvar wire_index = 0; wire_index < 4; wire_index++) begin : g_wire
      // Wire levels are s1+s2+s3, s1-s2-s3, -s1+s2-s3 and -s1-s2+s3.
      localparam logic [2:0] FLIP = (wire_index == 0) ? 3'b000
                                  : (wire_index == 1) ? 3'b110
                                  : (wire_index == 2) ? 3'b101
                                  :                     3'b011;

      logic [2:0]        term;
      logic              level_negative;
      logic              level_triple;
      logic signed [9:0] target;
      logic signed [9:0] level;
      logic signed [9:0] value;

      assign term           = negative[ui] ^ FLIP;
      assign level_negative = (term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2]);
      assign level_triple   = (term == 3'b000) || (term == 3'b111);
      assign target         = level_triple ? signed'(10'(ref_triple)) : signed'(10'(ref_level));
      assign level          = level_negative ? -target : target;
      assign value          = 10'(signed'(residual_held[wire_index][ui]));

      // A residual exactly on its target gives no update, so that a clean channel,
      // whose whole-LSB residuals sit on target in most UIs, does not push every tap
      // one way while the adapter repeats a word.
      always_ff @(posedge clk) begin
        if (reset) begin
          error_sign[wire_index][ui] <= 1'b0;
          error_zero[wire_index][ui] <= 1'b0;
        end else begin
          error_sign[wire_index][ui] <= value < level;
          error_zero[wire_index][ui] <= value == level;
        end
      end
    end
  end

endmodule
