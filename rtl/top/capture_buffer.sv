// Capture buffer of 512 entries of the selected group's capture bus.
// An arming edge starts writing at entry 0 after one cycle that fills the
// data path, and count mode stops after 512 entries. Trigger mode writes
// round the buffer until a trigger edge, then writes capture_post more.
// While idle, the data path is clock-gated and the memories serve reads.
module capture_buffer (
  input  logic             link_clk,
  input  logic             link_rst_sync_n,
  input  logic             scan_en,

  input  logic [3:0][59:0] capture_data,
  input  logic [1:0]       capture_group,
  input  logic             capture_arm,
  input  logic             capture_mode,
  input  logic             capture_trigger,
  input  logic [8:0]       capture_post,

  output logic             capture_running,
  output logic             capture_done,
  output logic [8:0]       next_entry,
  output logic             capture_busy,

  input  logic             read_start,
  input  logic [8:0]       read_entry,
  output logic [63:0]      read_data
);

  typedef enum logic [1:0] {
    CAPTURE_IDLE,
    CAPTURE_FILL,
    CAPTURE_WRAP,
    CAPTURE_POST
  } capture_state_t;

  capture_state_t state;
  logic           arm_last;
  logic           trigger_last;
  logic           arm_edge;
  logic           trigger_edge;
  logic           trigger_pending;
  logic           triggered;
  logic [8:0]     post_remaining;
  logic           write_entry;
  logic           stop;

  assign arm_edge        = capture_arm & !arm_last;
  assign trigger_edge    = capture_trigger & !trigger_last;
  assign triggered       = capture_mode & (trigger_edge | trigger_pending);
  assign capture_running = state != CAPTURE_IDLE;
  assign capture_busy    = capture_running | arm_edge;
  assign write_entry     = (state == CAPTURE_WRAP) | (state == CAPTURE_POST);

  always_comb begin
    if (state == CAPTURE_WRAP) begin
      if (capture_mode) begin
        stop = triggered & (capture_post == 9'd0);
      end else begin
        stop = next_entry == 9'd511;
      end
    end else begin
      stop = (state == CAPTURE_POST) & (post_remaining == 9'd1);
    end
  end

  // Control
  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n) begin
      state           <= CAPTURE_IDLE;
      arm_last        <= 1'b0;
      trigger_last    <= 1'b0;
      trigger_pending <= 1'b0;
      post_remaining  <= 9'd0;
      next_entry      <= 9'd0;
      capture_done    <= 1'b0;
    end else begin
      arm_last     <= capture_arm;
      trigger_last <= capture_trigger;

      if (arm_edge) begin
        state           <= CAPTURE_FILL;
        next_entry      <= 9'd0;
        capture_done    <= 1'b0;
        trigger_pending <= trigger_edge;
      end else begin
        if (write_entry) begin
          next_entry <= next_entry + 9'd1;
        end

        if (stop) begin
          state        <= CAPTURE_IDLE;
          capture_done <= 1'b1;
        end else if (state == CAPTURE_FILL) begin
          state           <= CAPTURE_WRAP;
          trigger_pending <= trigger_pending | trigger_edge;
        end else if ((state == CAPTURE_WRAP) & triggered) begin
          state           <= CAPTURE_POST;
          post_remaining  <= capture_post;
          trigger_pending <= 1'b0;
        end else if (state == CAPTURE_POST) begin
          post_remaining <= post_remaining - 9'd1;
        end
      end
    end
  end

  // Gated data path
  // The gate's enable includes the reset, so the gated registers are reset.
  logic                  capture_clock_enable;
  logic                  capture_clk;
  logic [3:0][59:0]      arrival;
  logic [59:0]           write_data;

  assign capture_clock_enable = capture_running | !link_rst_sync_n;

  clock_gate u_capture_gate (
    .clk         (link_clk),
    .enable      (capture_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!link_rst_sync_n) begin
      arrival    <= '0;
      write_data <= 60'd0;
    end else begin
      arrival    <= capture_data;
      write_data <= arrival[capture_group];
    end
  end

  // Memory ports
  // Writes come only while running and reads only while idle, so the two
  // never meet.
  logic [1:0]  ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic        read_upper_ram;
  logic [63:0] ram0_read_data;
  logic [63:0] ram1_read_data;

  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n) begin
      ram_enable     <= 2'b00;
      ram_write      <= 1'b0;
      ram_address    <= 8'd0;
      read_upper_ram <= 1'b0;
    end else begin
      if (write_entry) begin
        ram_enable  <= next_entry[8] ? 2'b10 : 2'b01;
        ram_write   <= 1'b1;
        ram_address <= next_entry[7:0];
      end else if (read_start) begin
        ram_enable     <= read_entry[8] ? 2'b10 : 2'b01;
        ram_write      <= 1'b0;
        ram_address    <= read_entry[7:0];
        read_upper_ram <= read_entry[8];
      end else begin
        ram_enable <= 2'b00;
        ram_write  <= 1'b0;
      end
    end
  end

  sram_256x64 u_ram0 (
    .clk     (link_clk),
    .ce_in   (ram_enable[0]),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   ({4'd0, write_data}),
    .rd_out  (ram0_read_data)
  );

  sram_256x64 u_ram1 (
    .clk     (link_clk),
    .ce_in   (ram_enable[1]),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   ({4'd0, write_data}),
    .rd_out  (ram1_read_data)
  );

  assign read_data = read_upper_ram ? ram1_read_data : ram0_read_data;

endmodule
