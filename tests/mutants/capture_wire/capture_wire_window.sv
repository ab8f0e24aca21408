// Group 1 from the link copy to the capture buffer, as designed and with the reset-value fault
module capture_wire_window
  import canceller_pkg::*;
(
  input  logic                 link_clk,
  input  logic                 fabric_clk,
  input  logic                 link_rst_n,
  input  logic                 fabric_rst_n,

  input  logic                 copy_write,
  input  copied_config_t       register_file,
  input  control_t             capture_control,
  output control_t             copied_control,

  input  logic [3:0][3:0][5:0] capture_sample,
  input  logic [3:0][3:0][7:0] capture_residual,
  input  logic [3:0][3:0]      capture_error,
  input  logic [59:0]          group0_capture,
  input  logic [59:0]          group2_capture,
  input  logic [59:0]          group3_capture,
  input  logic                 read_start,
  input  logic [8:0]           read_entry
);

  // resets and link-ready
  logic link_rst_sync_n;
  logic fabric_rst_sync_n;
  logic link_alive;
  logic link_alive_next;
  logic link_ready;

  reset_synchronizer u_link_reset_sync (
    .clk         (link_clk),
    .rst_n_async (link_rst_n),
    .rst_n_sync  (link_rst_sync_n)
  );

  reset_synchronizer u_fabric_reset_sync (
    .clk         (fabric_clk),
    .rst_n_async (fabric_rst_n),
    .rst_n_sync  (fabric_rst_sync_n)
  );

  link_ready u_link_ready (
    .link_clk          (link_clk),
    .link_rst_n        (link_rst_n),
    .link_rst_sync_n   (link_rst_sync_n),
    .fabric_clk        (fabric_clk),
    .fabric_rst_sync_n (fabric_rst_sync_n),
    .link_alive        (link_alive),
    .link_alive_next   (link_alive_next),
    .link_ready        (link_ready)
  );

  // configuration copy
  copied_config_t config_link;
  logic           config_load;
  logic           copy_in_flight;
  logic           copy_pending;

  config_crossing u_config_crossing (
    .fabric_clk        (fabric_clk),
    .fabric_rst_sync_n (fabric_rst_sync_n),
    .link_ready        (link_ready),
    .copy_write        (copy_write),
    .config_fabric     (register_file),
    .copy_in_flight    (copy_in_flight),
    .copy_pending      (copy_pending),
    .link_clk          (link_clk),
    .link_rst_sync_n   (link_rst_sync_n),
    .link_alive        (link_alive),
    .config_load       (config_load),
    .config_link       (config_link)
  );

  assign copied_control = config_link.control;

  // Group 1, designed and faulty
  // Only the configuration registers and the reset synchronizer of each copy are
  // used. Their capture paths are instantiated again below with free data, so
  // that the samples, residuals and error signs can take any value.
  lane_group u_group1 (
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .afe_rx_sample    ('0),
    .afe_tx_symbol    (),
    .tx_symbol        ('0),
    .rx_data          (),
    .capture_data     (),
    .cfg_step         (config_link.group[1].step),
    .cfg_freeze       (config_link.group[1].freeze),
    .cfg_echo_delay   (config_link.group[1].echo_delay),
    .cfg_float_delay0 (config_link.group[1].float_delay0),
    .cfg_float_delay1 (config_link.group[1].float_delay1),
    .cfg_float_en     (config_link.group[1].float_en),
    .cfg_ref_level    (config_link.group[1].ref_level),
    .cfg_nbr_en       (config_link.group[1].nbr_en),
    .cfg_capture_wire (capture_control.capture_wire),
    .cfg_leak         (config_link.group[1].leak),
    .coef_index       ('0),
    .coef_value       (),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  lane_group_mutant u_group1_faulty (
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .afe_rx_sample    ('0),
    .afe_tx_symbol    (),
    .tx_symbol        ('0),
    .rx_data          (),
    .capture_data     (),
    .cfg_step         (config_link.group[1].step),
    .cfg_freeze       (config_link.group[1].freeze),
    .cfg_echo_delay   (config_link.group[1].echo_delay),
    .cfg_float_delay0 (config_link.group[1].float_delay0),
    .cfg_float_delay1 (config_link.group[1].float_delay1),
    .cfg_float_en     (config_link.group[1].float_en),
    .cfg_ref_level    (config_link.group[1].ref_level),
    .cfg_nbr_en       (config_link.group[1].nbr_en),
    .cfg_capture_wire (capture_control.capture_wire),
    .cfg_leak         (config_link.group[1].leak),
    .coef_index       ('0),
    .coef_value       (),
    .scan_en          (1'b0),
    .scan_in          (4'd0),
    .scan_out         ()
  );

  // capture paths on the copies' own reset and capture_wire register
  logic [59:0] group1_capture;
  logic [59:0] faulty_capture;

  capture_path u_capture (
    .clk          (link_clk),
    .reset        (u_group1.reset),
    .capture_wire (u_group1.capture_wire),
    .sample       (capture_sample),
    .residual     (capture_residual),
    .error_sign   (capture_error),
    .capture_data (group1_capture)
  );

  capture_path u_capture_faulty (
    .clk          (link_clk),
    .reset        (u_group1_faulty.reset),
    .capture_wire (u_group1_faulty.capture_wire),
    .sample       (capture_sample),
    .residual     (capture_residual),
    .error_sign   (capture_error),
    .capture_data (faulty_capture)
  );

  // capture buffers
  logic       running;
  logic       done;
  logic [8:0] next_entry;
  logic       busy;
  logic       faulty_running;
  logic       faulty_done;
  logic [8:0] faulty_next_entry;
  logic       faulty_busy;

  capture_buffer u_buffer (
    .link_clk        (link_clk),
    .link_rst_sync_n (link_rst_sync_n),
    .scan_en         (1'b0),
    .capture_data    ({group3_capture, group2_capture, group1_capture, group0_capture}),
    .capture_group   (capture_control.capture_group),
    .capture_arm     (capture_control.capture_arm),
    .capture_mode    (capture_control.capture_mode),
    .capture_trigger (capture_control.capture_trigger),
    .capture_post    (capture_control.capture_post),
    .capture_running (running),
    .capture_done    (done),
    .next_entry      (next_entry),
    .capture_busy    (busy),
    .read_start      (read_start),
    .read_entry      (read_entry),
    .read_data       ()
  );

  capture_buffer u_buffer_faulty (
    .link_clk        (link_clk),
    .link_rst_sync_n (link_rst_sync_n),
    .scan_en         (1'b0),
    .capture_data    ({group3_capture, group2_capture, faulty_capture, group0_capture}),
    .capture_group   (capture_control.capture_group),
    .capture_arm     (capture_control.capture_arm),
    .capture_mode    (capture_control.capture_mode),
    .capture_trigger (capture_control.capture_trigger),
    .capture_post    (capture_control.capture_post),
    .capture_running (faulty_running),
    .capture_done    (faulty_done),
    .next_entry      (faulty_next_entry),
    .capture_busy    (faulty_busy),
    .read_start      (read_start),
    .read_entry      (read_entry),
    .read_data       ()
  );

  // Equal writes
  // The pins of both memories are compared in every step, idle or not. Read
  // data is left out because it comes from the macro, which sees the same pins.
  always_comb begin
    assert (u_buffer_faulty.ram_enable == u_buffer.ram_enable);
    assert (u_buffer_faulty.ram_write == u_buffer.ram_write);
    assert (u_buffer_faulty.ram_address == u_buffer.ram_address);
    assert (u_buffer_faulty.write_data == u_buffer.write_data);
    assert (u_buffer_faulty.read_upper_ram == u_buffer.read_upper_ram);
    assert (faulty_running == running);
    assert (faulty_done == done);
    assert (faulty_next_entry == next_entry);
    assert (faulty_busy == busy);
  end

  // Reachability
  // A link reset that meets a copy in flight is marked, so that a later write
  // shows that the capture still arms and writes after such a reset.
  logic group1_write;
  logic reset_met_copy = 1'b0;

  assign group1_write = u_buffer.ram_write & (|u_buffer.ram_enable) & (capture_control.capture_group == 2'd1);

  always_ff @(posedge link_clk) begin
    if (!link_rst_n && link_ready && copy_in_flight) begin
      reset_met_copy <= 1'b1;
    end
  end

  always_comb begin
    cover (u_group1_faulty.capture_wire != u_group1.capture_wire);
    cover (link_rst_sync_n & (faulty_capture != group1_capture));
    cover (link_rst_sync_n & u_buffer.arm_edge);
    cover (group1_write);
    cover (reset_met_copy & group1_write);
  end

endmodule
