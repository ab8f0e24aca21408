// Write row of the window memories, and a flag once every row has been written
module row_pointer (
  input  logic       clk,
  input  logic       reset,
  output logic [6:0] write_pointer,
  output logic       wrapped
);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      wrapped       <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'd1;
      if (write_pointer == 7'd127) begin
        wrapped <= 1'b1;
      end
    end
  end

endmodule
