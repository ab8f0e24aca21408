// Capture bus: sample, residual and error sign of the selected wire
module capture_path (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [1:0]           capture_wire,
  input  logic [3:0][3:0][5:0] sample,
  input  logic [3:0][3:0][7:0] residual,
  input  logic [3:0][3:0]      error_sign,
  output logic [59:0]          capture_data
);

  // The wire selected with the samples travels with them, so that one entry never mixes wires.
  logic [1:0]      wire_select [6];
  logic [3:0][5:0] sample_held [5];
  logic [3:0][7:0] residual_selected;

  always_ff @(posedge clk) begin
    if (reset) begin
      wire_select       <= '{default: '0};
      sample_held       <= '{default: '0};
      residual_selected <= '0;
    end else begin
      wire_select[0] <= capture_wire;
      for (int stage = 1; stage < 6; stage++) begin
        wire_select[stage] <= wire_select[stage-1];
      end
      sample_held[0] <= sample[wire_select[0]];
      for (int stage = 1; stage < 5; stage++) begin
        sample_held[stage] <= sample_held[stage-1];
      end
      residual_selected <= residual[wire_select[4]];
    end
  end

  // capture register
  logic [3:0] error_selected;

  assign error_selected = error_sign[wire_select[5]];

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_data <= '0;
    end else begin
      for (int ui = 0; ui < 4; ui++) begin
        capture_data[15*ui +: 15] <= {error_selected[ui], residual_selected[ui], sample_held[4][ui]};
      end
    end
  end

endmodule
