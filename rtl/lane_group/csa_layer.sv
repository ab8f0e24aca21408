// One level of 3:2 carry-save compressors
module csa_layer #(
  parameter int GROUPS      = 1,
  parameter int WIDTH       = 8,
  parameter int CARRY_WIDTH = WIDTH + 1
) (
  input  logic [3*GROUPS-1:0][WIDTH-1:0]    operand,
  input  logic [GROUPS-1:0]                 carry_in,
  output logic [GROUPS-1:0][WIDTH-1:0]      sum,
  output logic [GROUPS-1:0][CARRY_WIDTH-1:0] carry
);

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [WIDTH-1:0] first;
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] third;

    assign first  = operand[3*group];
    assign second = operand[3*group+1];
    assign third  = operand[3*group+2];

    assign sum[group] = first ^ second ^ third;

    // The shifted carry has a free lowest bit, which takes one more bit of weight one.
    assign carry[group][0] = carry_in[group];

    for (genvar position = 1; position < CARRY_WIDTH; position++) begin : g_carry
      assign carry[group][position] = (first[position-1] & second[position-1])
                                    | (first[position-1] & third[position-1])
                                    | (second[position-1] & third[position-1]);
    end
  end

endmodule
