// Training PRBS sources and received-pattern checkers of the four groups.
// All sources restart from all ones when train_en rises, and group g starts
// to advance 8g cycles after group 0, so it sends group 0's sequence 8g
// cycles late. Die role 0 sends PRBS15 and expects PRBS23, role 1 the reverse.
module training_prbs (
  input  logic             link_clk,
  input  logic             link_rst_sync_n,
  input  logic             train_en,
  input  logic             die_role,
  output logic [47:0]      prbs_word,
  input  logic [3:0][11:0] group_word,
  output logic [3:0]       locked,
  input  logic [1:0]       count_clear,
  output logic [3:0][15:0] error_count
);

  logic       train_last;
  logic       restart;
  logic [4:0] start_count;
  logic       count_enable;

  assign restart = train_en & !train_last;

  // The checkers' history is complete from the third cycle of training
  assign count_enable = train_en & !restart & (start_count != 5'd0);

  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n) begin
      train_last  <= 1'b0;
      start_count <= 5'd0;
    end else begin
      train_last <= train_en;
      if (restart) begin
        start_count <= 5'd0;
      end else if (train_en & (start_count != 5'd24)) begin
        start_count <= start_count + 5'd1;
      end
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic advance;

    if (group == 0) begin : g_first
      assign advance = train_en;
    end else begin : g_later
      assign advance = train_en & (start_count >= 5'(8 * group));
    end

    prbs_generator u_generator (
      .link_clk        (link_clk),
      .link_rst_sync_n (link_rst_sync_n),
      .restart         (restart),
      .advance         (advance),
      .use_prbs23      (die_role),
      .word            (prbs_word[12 * group +: 12])
    );

    prbs_checker u_checker (
      .link_clk        (link_clk),
      .link_rst_sync_n (link_rst_sync_n),
      .enable          (train_en),
      .use_prbs23      (!die_role),
      .word            (group_word[group]),
      .locked          (locked[group]),
      .count_enable    (count_enable),
      .count_clear     (count_clear[group / 2]),
      .error_count     (error_count[group])
    );
  end

endmodule
