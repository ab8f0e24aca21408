// Gladstone-EC top level: four lane_group partitions and the top logic
module canceller
  import canceller_pkg::*;
(
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic [383:0] afe_rx_sample,
  output logic [127:0] afe_tx_symbol,

  input  logic [47:0]  adapter_tx_data,
  output logic         adapter_tx_ready,
  output logic [47:0]  adapter_rx_data,
  output logic         adapter_rx_valid,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Resets
  logic link_rst_sync_n;
  logic fabric_rst_sync_n;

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

  // Link-ready
  logic link_alive;
  logic link_alive_next;
  logic link_ready;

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

  // AHB target and register file
  copied_config_t config_file;
  copied_config_t config_link;
  logic           config_load;
  logic           reset_copy_load;
  logic           copy_write;
  logic           copy_in_flight;
  logic           copy_pending;
  logic           read_start;
  logic [1:0]     read_kind;
  logic [7:0]     read_coef_index;
  logic [1:0]     read_coef_group;
  logic [9:0]     read_capture_address;
  logic           read_pair;
  logic           read_idle;
  logic           read_done;
  logic [31:0]    read_data;
  logic           read_error;

  ahb_target u_ahb_target (
    .fabric_clk        (fabric_clk),
    .fabric_rst_n      (fabric_rst_n),
    .fabric_rst_sync_n (fabric_rst_sync_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .config_file       (config_file),
    .copy_write        (copy_write),
    .copy_in_flight    (copy_in_flight),
    .copy_pending      (copy_pending),
    .link_ready        (link_ready),
    .read_start        (read_start),
    .read_kind         (read_kind),
    .coef_index        (read_coef_index),
    .coef_group        (read_coef_group),
    .capture_address   (read_capture_address),
    .read_pair         (read_pair),
    .read_idle         (read_idle),
    .read_done         (read_done),
    .read_data         (read_data),
    .read_error        (read_error)
  );

  // Configuration crossing
  config_crossing u_config_crossing (
    .fabric_clk        (fabric_clk),
    .fabric_rst_sync_n (fabric_rst_sync_n),
    .link_ready        (link_ready),
    .copy_write        (copy_write),
    .config_fabric     (config_file),
    .copy_in_flight    (copy_in_flight),
    .copy_pending      (copy_pending),
    .link_clk          (link_clk),
    .link_rst_sync_n   (link_rst_sync_n),
    .link_alive        (link_alive),
    .config_load       (config_load),
    .reset_copy_load   (reset_copy_load),
    .config_link       (config_link)
  );

  // Readback crossing
  logic [31:0]      link_status;
  logic [7:0]       coef_index;
  logic [3:0][17:0] coef_value;
  logic             capture_busy;
  logic             capture_read;
  logic [8:0]       capture_read_entry;
  logic [63:0]      capture_read_data;
  logic             capture_running;
  logic             capture_done;
  logic [8:0]       capture_next_entry;
  logic             trained;
  logic             aligned;
  logic [3:0]       locked;
  logic [1:0]       count_clear;
  logic [3:0][15:0] error_count;
  logic [3:0][1:0]  deskew_delay;

  assign link_status = {
    deskew_delay,
    7'd0,
    capture_next_entry,
    locked,
    aligned,
    capture_running,
    capture_done,
    trained
  };

  readback_crossing u_readback_crossing (
    .fabric_clk           (fabric_clk),
    .fabric_rst_sync_n    (fabric_rst_sync_n),
    .link_ready           (link_ready),
    .read_start           (read_start),
    .read_kind            (read_kind),
    .read_coef_index      (read_coef_index),
    .read_coef_group      (read_coef_group),
    .read_capture_address (read_capture_address),
    .read_pair            (read_pair),
    .read_idle            (read_idle),
    .read_done            (read_done),
    .read_data            (read_data),
    .read_error           (read_error),
    .link_clk             (link_clk),
    .link_rst_sync_n      (link_rst_sync_n),
    .link_alive           (link_alive),
    .link_status          (link_status),
    .coef_index           (coef_index),
    .coef_value           (coef_value),
    .capture_busy         (capture_busy),
    .capture_read         (capture_read),
    .capture_read_entry   (capture_read_entry),
    .capture_read_data    (capture_read_data),
    .error_count          (error_count),
    .count_clear          (count_clear)
  );

  // Transmit path
  // The ready register looks one cycle ahead at train_en, so that no word is
  // taken in a cycle in which the link copy has training on.
  logic             train_en_next;
  logic [47:0]      prbs_word;
  logic [3:0][47:0] tx_symbol;

  assign train_en_next = config_load ? config_file.control.train_en : config_link.control.train_en;

  codeword_encoder u_codeword_encoder (
    .link_clk         (link_clk),
    .link_rst_sync_n  (link_rst_sync_n),
    .link_alive_next  (link_alive_next),
    .train_en         (config_link.control.train_en),
    .train_en_next    (train_en_next),
    .adapter_tx_data  (adapter_tx_data),
    .adapter_tx_ready (adapter_tx_ready),
    .prbs_word        (prbs_word),
    .tx_symbol        (tx_symbol)
  );

  // Training
  logic [3:0][11:0] rx_data;
  logic [3:0][11:0] group_word;

  training_prbs u_training_prbs (
    .link_clk        (link_clk),
    .link_rst_sync_n (link_rst_sync_n),
    .train_en        (config_link.control.train_en),
    .die_role        (config_link.control.die_role),
    .prbs_word       (prbs_word),
    .group_word      (group_word),
    .locked          (locked),
    .count_clear     (count_clear),
    .error_count     (error_count)
  );

  // Receive path
  group_deskew u_group_deskew (
    .link_clk         (link_clk),
    .link_rst_sync_n  (link_rst_sync_n),
    .rx_data          (rx_data),
    .train_en         (config_link.control.train_en),
    .all_locked       (&locked),
    .reset_copy_load  (reset_copy_load),
    .group_word       (group_word),
    .deskew_delay     (deskew_delay),
    .aligned          (aligned),
    .trained          (trained),
    .adapter_rx_data  (adapter_rx_data),
    .adapter_rx_valid (adapter_rx_valid)
  );

  // Capture buffer
  logic [3:0][59:0] capture_data;

  capture_buffer u_capture_buffer (
    .link_clk        (link_clk),
    .link_rst_sync_n (link_rst_sync_n),
    .scan_en         (scan_en),
    .capture_data    (capture_data),
    .capture_group   (config_link.control.capture_group),
    .capture_arm     (config_link.control.capture_arm),
    .capture_mode    (config_link.control.capture_mode),
    .capture_trigger (config_link.control.capture_trigger),
    .capture_post    (config_link.control.capture_post),
    .capture_running (capture_running),
    .capture_done    (capture_done),
    .next_entry      (capture_next_entry),
    .capture_busy    (capture_busy),
    .read_start      (capture_read),
    .read_entry      (capture_read_entry),
    .read_data       (capture_read_data)
  );

  // Partitions

  lane_group u_group0 (
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .afe_rx_sample    (afe_rx_sample[95:0]),
    .afe_tx_symbol    (afe_tx_symbol[31:0]),
    .tx_symbol        (tx_symbol[0]),
    .rx_data          (rx_data[0]),
    .capture_data     (capture_data[0]),
    .cfg_step         (config_link.group[0].step),
    .cfg_freeze       (config_link.group[0].freeze),
    .cfg_echo_delay   (config_link.group[0].echo_delay),
    .cfg_float_delay0 (config_link.group[0].float_delay0),
    .cfg_float_delay1 (config_link.group[0].float_delay1),
    .cfg_float_en     (config_link.group[0].float_en),
    .cfg_ref_level    (config_link.group[0].ref_level),
    .cfg_nbr_en       (config_link.group[0].nbr_en),
    .cfg_capture_wire (config_link.control.capture_wire),
    .cfg_leak         (config_link.group[0].leak),
    .coef_index       (coef_index),
    .coef_value       (coef_value[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  lane_group u_group1 (
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .afe_rx_sample    (afe_rx_sample[191:96]),
    .afe_tx_symbol    (afe_tx_symbol[63:32]),
    .tx_symbol        (tx_symbol[1]),
    .rx_data          (rx_data[1]),
    .capture_data     (capture_data[1]),
    .cfg_step         (config_link.group[1].step),
    .cfg_freeze       (config_link.group[1].freeze),
    .cfg_echo_delay   (config_link.group[1].echo_delay),
    .cfg_float_delay0 (config_link.group[1].float_delay0),
    .cfg_float_delay1 (config_link.group[1].float_delay1),
    .cfg_float_en     (config_link.group[1].float_en),
    .cfg_ref_level    (config_link.group[1].ref_level),
    .cfg_nbr_en       (config_link.group[1].nbr_en),
    .cfg_capture_wire (config_link.control.capture_wire),
    .cfg_leak         (config_link.group[1].leak),
    .coef_index       (coef_index),
    .coef_value       (coef_value[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  lane_group u_group2 (
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .afe_rx_sample    (afe_rx_sample[287:192]),
    .afe_tx_symbol    (afe_tx_symbol[95:64]),
    .tx_symbol        (tx_symbol[2]),
    .rx_data          (rx_data[2]),
    .capture_data     (capture_data[2]),
    .cfg_step         (config_link.group[2].step),
    .cfg_freeze       (config_link.group[2].freeze),
    .cfg_echo_delay   (config_link.group[2].echo_delay),
    .cfg_float_delay0 (config_link.group[2].float_delay0),
    .cfg_float_delay1 (config_link.group[2].float_delay1),
    .cfg_float_en     (config_link.group[2].float_en),
    .cfg_ref_level    (config_link.group[2].ref_level),
    .cfg_nbr_en       (config_link.group[2].nbr_en),
    .cfg_capture_wire (config_link.control.capture_wire),
    .cfg_leak         (config_link.group[2].leak),
    .coef_index       (coef_index),
    .coef_value       (coef_value[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  lane_group u_group3 (
    .link_clk         (link_clk),
    .link_rst_n       (link_rst_n),
    .afe_rx_sample    (afe_rx_sample[383:288]),
    .afe_tx_symbol    (afe_tx_symbol[127:96]),
    .tx_symbol        (tx_symbol[3]),
    .rx_data          (rx_data[3]),
    .capture_data     (capture_data[3]),
    .cfg_step         (config_link.group[3].step),
    .cfg_freeze       (config_link.group[3].freeze),
    .cfg_echo_delay   (config_link.group[3].echo_delay),
    .cfg_float_delay0 (config_link.group[3].float_delay0),
    .cfg_float_delay1 (config_link.group[3].float_delay1),
    .cfg_float_en     (config_link.group[3].float_en),
    .cfg_ref_level    (config_link.group[3].ref_level),
    .cfg_nbr_en       (config_link.group[3].nbr_en),
    .cfg_capture_wire (config_link.control.capture_wire),
    .cfg_leak         (config_link.group[3].leak),
    .coef_index       (coef_index),
    .coef_value       (coef_value[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // Top scan chains
  // The top's own chains, 16 and 17 in the link domain and 18 and 19 in the
  // fabric domain, are stitched after synthesis.
  assign scan_out[19:16] = 4'd0;

endmodule
