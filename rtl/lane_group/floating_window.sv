// Floating window: four taps of each own wire at a programmable delay E.
// Every cycle the bulk-delayed own-wire row is written at the write pointer, and the
// row E/4 rows behind it is read. That row and the two before it hold the seven
// symbols that four taps need over four UIs, and E mod 4 picks them.
module floating_window (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [8:0]            delay_setting,
  input  logic                  enable,
  input  logic [6:0]            write_pointer,
  input  logic                  wrapped,
  input  logic [31:0]           write_row,
  output logic [3:0][6:0][2:0]  product_select,
  output logic [3:0][6:0]       update_sign,
  output logic                  hold
);

  // delay in rows and phase
  logic [8:0] delay;
  logic [6:0] row_delay;
  logic [1:0] phase;
  logic [7:0] distance;

  assign delay     = (delay_setting < 9'd20) ? 9'd20 : delay_setting;
  assign row_delay = delay[8:2];
  assign phase     = delay[1:0];

  // The row read in cycle c+1 is row c+2-E/4, which is in the output register of the
  // memory in cycle c+2 and serves the samples of that cycle. Rows not yet written since
  // reset are not read, so that the read never meets the write at the reset address.
  assign distance = {1'b0, write_pointer} + 8'd2 - {1'b0, row_delay};

  logic [6:0] read_address;
  logic       read_valid;
  logic       data_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_address <= '0;
      read_valid   <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      read_address <= distance[6:0];
      read_valid   <= wrapped | ~distance[7];
      data_valid   <= read_valid;
    end
  end

  // memory
  logic [63:0] read_data;

  sram_1r1w_128x64 u_memory (
    .read_clk      (clk),
    .read_enable   (read_valid),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_clk     (clk),
    .write_enable  (1'b1),
    .write_address (write_pointer),
    .write_data    ({32'h0000_0000, write_row}),
    .write_mask    ({32'h0000_0000, 32'hFFFF_FFFF})
  );

  // The row in the memory's output register and the two before it serve the samples of
  // this cycle. Their seven symbols are picked and registered for the products, and the
  // signs of all three rows are kept and picked again for the LMS six cycles later.
  logic [31:0] product_row [2];
  logic [15:0] sign_row [5];
  logic [31:0] current_row;

  assign current_row = data_valid ? read_data[31:0] : 32'h0000_0000;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_row <= '{default: '0};
      sign_row    <= '{default: '0};
    end else begin
      product_row[0] <= current_row;
      product_row[1] <= product_row[0];
      for (int position = 0; position < 16; position++) begin
        sign_row[0][position] <= product_row[1][2*position+1];
      end
      for (int index = 1; index < 5; index++) begin
        sign_row[index] <= sign_row[index-1];
      end
    end
  end

  // Window position j holds y[4t - E - 3 + j] of the samples of cycle t.
  for (genvar wire_index = 0; wire_index < 4; wire_index++) begin : g_wire
    logic [11:0][1:0] stream;
    logic [11:0]      sign_stream;

    for (genvar slot = 0; slot < 4; slot++) begin : g_stream
      assign stream[slot]   = product_row[1][8 * slot + 2 * wire_index +: 2];
      assign stream[slot+4] = product_row[0][8 * slot + 2 * wire_index +: 2];
      assign stream[slot+8] = current_row[8 * slot + 2 * wire_index +: 2];
    end

    // rows that are five to seven cycles old, picked a cycle ahead of the update
    for (genvar slot = 0; slot < 12; slot++) begin : g_sign_stream
      assign sign_stream[slot] = sign_row[4 - slot / 4][4 * (slot % 4) + wire_index];
    end

    for (genvar position = 0; position < 7; position++) begin : g_position
      logic [1:0] symbol;

      assign symbol = stream[4'(5 + position) - 4'(phase)];

      // negated product, as in the dense window, and zero while the window is off
      always_ff @(posedge clk) begin
        if (reset) begin
          product_select[wire_index][position] <= '0;
        end else begin
          product_select[wire_index][position] <= {enable & ~symbol[1], enable & symbol[0], enable & ~symbol[0]};
        end
      end

      // Picked with the phase of the cycle before, which the hold covers after a change.
      always_ff @(posedge clk) begin
        if (reset) begin
          update_sign[wire_index][position] <= 1'b0;
        end else begin
          update_sign[wire_index][position] <= sign_stream[4'(5 + position) - 4'(phase)];
        end
      end
    end
  end

  // Update hold after a change of delay. Samples of the cycle of the change and the
  // three after it meet rows of both delays, and their errors reach the taps six cycles
  // later, so the taps are held from the change for ten cycles.
  logic [8:0] delay_previous;
  logic [3:0] hold_count;
  logic       delay_changed;

  assign delay_changed = delay_setting != delay_previous;
  assign hold          = delay_changed || (hold_count != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      delay_previous <= '0;
      hold_count     <= '0;
    end else begin
      delay_previous <= delay_setting;
      if (delay_changed) begin
        hold_count <= 4'd9;
      end else if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
    end
  end

endmodule
