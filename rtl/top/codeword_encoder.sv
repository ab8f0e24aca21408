// ENRZ encoder from the adapter word, or the training PRBS, to wire symbols.
// A word is taken at an edge where adapter_tx_ready is high and leaves the
// encoder output register two cycles later. A cycle with neither a word nor
// training sends data 000, so every wire carries a codeword in every cycle.
// Each partition gets its own four wires and the adjacent wire of each
// neighbour group.
module codeword_encoder (
  input  logic             link_clk,
  input  logic             link_rst_sync_n,
  input  logic             link_alive_next,
  input  logic             train_en,
  input  logic             train_en_next,
  input  logic [47:0]      adapter_tx_data,
  output logic             adapter_tx_ready,
  input  logic [47:0]      prbs_word,
  output logic [3:0][47:0] tx_symbol
);

  // Wire symbol {sign, magnitude} from the three subchannel bits as seen by
  // one wire: the sign is the majority and the magnitude is 3 when all agree.
  function automatic logic [1:0] wire_symbol(input logic [2:0] bits);
    logic sign;
    logic magnitude;
    sign      = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]);
    magnitude = (bits[0] == bits[1]) & (bits[1] == bits[2]);
    return {sign, magnitude};
  endfunction

  // Input register
  // take_word is a copy of adapter_tx_ready, so that the port register
  // drives the port alone and not the enables of the input register.
  logic        take_word;
  logic        word_valid;
  logic [47:0] word;

  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n) begin
      adapter_tx_ready <= 1'b0;
      take_word        <= 1'b0;
      word_valid       <= 1'b0;
      word             <= 48'd0;
    end else begin
      adapter_tx_ready <= link_alive_next & !train_en_next;
      take_word        <= link_alive_next & !train_en_next;
      word_valid       <= take_word;
      if (take_word) begin
        word <= adapter_tx_data;
      end
    end
  end

  // Encode
  // The codeword of data 000 is 01 10 10 10 on wires 0 to 3 (levels +3, -1,
  // -1, -1), the byte 0xA9 in each UI. It is also the reset value, because
  // symbol 00 on every wire is no codeword.
  localparam logic [127:0] IDLE_SYMBOL = {16{8'hA9}};

  logic [47:0]  source;
  logic [127:0] symbol_next;
  logic [127:0] symbol;

  always_comb begin
    if (word_valid) begin
      source = word;
    end else if (train_en) begin
      source = prbs_word;
    end else begin
      source = 48'd0;
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int ui = 0; ui < 4; ui++) begin
        logic [2:0] data;
        data = source[12 * group + 3 * ui +: 3];
        symbol_next[32 * group + 8 * ui + 0 +: 2] = wire_symbol(data);
        symbol_next[32 * group + 8 * ui + 2 +: 2] = wire_symbol({~data[2], ~data[1], data[0]});
        symbol_next[32 * group + 8 * ui + 4 +: 2] = wire_symbol({~data[2], data[1], ~data[0]});
        symbol_next[32 * group + 8 * ui + 6 +: 2] = wire_symbol({data[2], ~data[1], ~data[0]});
      end
    end
  end

  // Output register
  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n) begin
      symbol <= IDLE_SYMBOL;
    end else begin
      symbol <= symbol_next;
    end
  end

  // Partition buses
  // Aggressor 4 is wire 3 of the west group and aggressor 5 wire 0 of the
  // east group. The missing neighbours of the end groups are tied to 00.
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int ui = 0; ui < 4; ui++) begin
        tx_symbol[group][12 * ui +: 8] = symbol[32 * group + 8 * ui +: 8];
        if (group == 0) begin
          tx_symbol[group][12 * ui + 8 +: 2] = 2'b00;
        end else begin
          tx_symbol[group][12 * ui + 8 +: 2] = symbol[32 * (group - 1) + 8 * ui + 6 +: 2];
        end
        if (group == 3) begin
          tx_symbol[group][12 * ui + 10 +: 2] = 2'b00;
        end else begin
          tx_symbol[group][12 * ui + 10 +: 2] = symbol[32 * (group + 1) + 8 * ui +: 2];
        end
      end
    end
  end

endmodule
