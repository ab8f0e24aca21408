// AHB-Lite target and register file.
// The address phase is registered and every accepted transfer is decoded in
// its first data-phase cycle with ahb_hreadyout low, so all outputs but the
// ready after reset come from registers. A write is taken from ahb_hwdata,
// which the master holds through the data phase, into the register file in
// that cycle, or later if a copy is in flight. Link-backed reads wait for the
// read crossing. A transfer taken while the synchronized reset still holds
// the target is decoded in the first cycle out of reset.
module ahb_target
  import canceller_pkg::*;
(
  input  logic           fabric_clk,
  input  logic           fabric_rst_n,
  input  logic           fabric_rst_sync_n,

  input  logic           ahb_hsel,
  input  logic [11:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [31:0]    ahb_hwdata,
  input  logic           ahb_hready,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,

  output copied_config_t config_file,
  output logic           copy_write,
  input  logic           copy_in_flight,
  input  logic           copy_pending,
  input  logic           link_ready,

  output logic           read_start,
  output logic [1:0]     read_kind,
  output logic [7:0]     coef_index,
  output logic [1:0]     coef_group,
  output logic [9:0]     capture_address,
  output logic           read_pair,
  input  logic           read_idle,
  input  logic           read_done,
  input  logic [31:0]    read_data,
  input  logic           read_error
);

  localparam logic [31:0] ID_VALUE = 32'h4543_0101;

  // Register indices in the first 32 bytes
  localparam logic [2:0] INDEX_ID           = 3'd0;
  localparam logic [2:0] INDEX_CONTROL      = 3'd1;
  localparam logic [2:0] INDEX_STATUS       = 3'd2;
  localparam logic [2:0] INDEX_LINK_STATUS  = 3'd3;
  localparam logic [2:0] INDEX_COEF_INDEX   = 3'd4;
  localparam logic [2:0] INDEX_COEF_VALUE   = 3'd5;
  localparam logic [2:0] INDEX_CAPTURE_ADDR = 3'd6;
  localparam logic [2:0] INDEX_CAPTURE_DATA = 3'd7;

  typedef enum logic [2:0] {
    AHB_IDLE,
    AHB_DECODE,
    AHB_WRITE,
    AHB_LINK_START,
    AHB_LINK_WAIT,
    AHB_ERROR
  } ahb_state_t;

  ahb_state_t  state;
  logic [11:0] address;
  logic        write;
  logic [2:0]  size;

  // Address decode
  logic       low_block;
  logic       group_block;
  logic       count_block;
  logic       access_valid;
  logic [2:0] low_index;
  logic [1:0] group_index;
  logic [1:0] group_register;
  logic       copied;
  logic       link_backed;
  logic       capture_data_read;
  logic       address_phase;
  logic       write_waits;
  logic       register_write;
  logic       capture_advance;

  assign low_index         = address[4:2];
  assign group_index       = address[5:4];
  assign group_register    = address[3:2];
  assign low_block         = (address[11:5] == 7'd0);
  assign group_block       = (address[11:6] == 6'd1) & (group_register != 2'd3);
  assign count_block       = (address[11:3] == 9'd4);
  assign access_valid      = (low_block | group_block | count_block) & (address[1:0] == 2'd0) & (size == 3'b010);
  assign copied            = group_block | (low_block & (low_index == INDEX_CONTROL));
  assign link_backed       = count_block | (low_block & (
                               (low_index == INDEX_LINK_STATUS) |
                               (low_index == INDEX_COEF_VALUE) |
                               (low_index == INDEX_CAPTURE_DATA)));
  assign capture_data_read = low_index == INDEX_CAPTURE_DATA;
  assign address_phase     = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign write_waits       = copied & link_ready & copy_in_flight;

  // Read kind of the link-backed register being read
  always_comb begin
    if (count_block) begin
      read_kind = READ_COUNT;
    end else begin
      case (low_index)
        INDEX_COEF_VALUE:   read_kind = READ_COEF;
        INDEX_CAPTURE_DATA: read_kind = READ_CAPTURE;
        default:            read_kind = READ_STATUS;
      endcase
    end
  end

  assign read_pair = address[2];

  assign read_start = (state == AHB_LINK_START) & link_ready & !copy_pending & read_idle;
  assign copy_write = register_write & copied;

  // Fabric register read
  group_config_t selected_group;
  logic [31:0]   group_read_value;
  logic [31:0]   control_read_value;
  logic [31:0]   fabric_read_value;

  assign selected_group = config_file.group[group_index];

  assign control_read_value = {
    7'd0,
    config_file.control.capture_post,
    4'd0,
    config_file.control.capture_wire,
    config_file.control.capture_group,
    1'b0,
    config_file.control.capture_trigger,
    config_file.control.capture_mode,
    config_file.control.capture_arm,
    2'd0,
    config_file.control.die_role,
    config_file.control.train_en
  };

  always_comb begin
    case (group_register)
      2'd0: group_read_value = {
              3'd0,
              selected_group.ref_level,
              4'd0,
              selected_group.float_en,
              selected_group.nbr_en,
              2'd0,
              selected_group.echo_delay,
              selected_group.freeze,
              selected_group.step
            };
      2'd1: group_read_value = {
              7'd0,
              selected_group.float_delay1,
              7'd0,
              selected_group.float_delay0
            };
      default: group_read_value = {28'd0, selected_group.leak};
    endcase
  end

  always_comb begin
    if (group_block) begin
      fabric_read_value = group_read_value;
    end else begin
      case (low_index)
        INDEX_ID:           fabric_read_value = ID_VALUE;
        INDEX_CONTROL:      fabric_read_value = control_read_value;
        INDEX_STATUS:       fabric_read_value = {30'd0, copy_pending, link_ready};
        INDEX_COEF_INDEX:   fabric_read_value = {22'd0, coef_group, coef_index};
        INDEX_CAPTURE_ADDR: fabric_read_value = {22'd0, capture_address};
        default:            fabric_read_value = 32'd0;
      endcase
    end
  end

  // Ready after reset
  // While fabric_rst_n is low the target shows ready, as AHB-Lite asks. At
  // the two edges after it rises the synchronized reset still holds the
  // target, and ready stays low. On a bus with several targets the bus ready
  // comes from another target then, so a transfer can still be taken at
  // those edges. The address-phase registers take it and keep it in
  // AHB_DECODE, with ready low, until the register file is out of reset.
  logic hreadyout_q;

  assign ahb_hreadyout = ~fabric_rst_n | (fabric_rst_sync_n & hreadyout_q);

  // Transfer state
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_sync_n) begin
      ahb_hresp  <= 1'b0;
      ahb_hrdata <= 32'd0;
      if (address_phase) begin
        address     <= ahb_haddr;
        write       <= ahb_hwrite;
        size        <= ahb_hsize;
        hreadyout_q <= 1'b0;
        state       <= AHB_DECODE;
      end else if ((state != AHB_DECODE) | ahb_hready) begin
        address     <= 12'd0;
        write       <= 1'b0;
        size        <= 3'd0;
        hreadyout_q <= 1'b1;
        state       <= AHB_IDLE;
      end
    end else begin
      case (state)
        AHB_IDLE: begin
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            address       <= ahb_haddr;
            write         <= ahb_hwrite;
            size          <= ahb_hsize;
            hreadyout_q <= 1'b0;
            state         <= AHB_DECODE;
          end
        end

        AHB_DECODE: begin
          if (!access_valid | (link_backed & !write & !link_ready)) begin
            ahb_hresp <= 1'b1;
            state     <= AHB_ERROR;
          end else if (write & write_waits) begin
            state <= AHB_WRITE;
          end else if (write) begin
            hreadyout_q <= 1'b1;
            state         <= AHB_IDLE;
          end else if (link_backed) begin
            state <= AHB_LINK_START;
          end else begin
            ahb_hrdata    <= fabric_read_value;
            hreadyout_q <= 1'b1;
            state         <= AHB_IDLE;
          end
        end

        AHB_WRITE: begin
          if (!write_waits) begin
            hreadyout_q <= 1'b1;
            state         <= AHB_IDLE;
          end
        end

        AHB_LINK_START: begin
          if (!link_ready) begin
            ahb_hresp <= 1'b1;
            state     <= AHB_ERROR;
          end else if (read_start) begin
            state <= AHB_LINK_WAIT;
          end
        end

        AHB_LINK_WAIT: begin
          if (!link_ready | (read_done & read_error)) begin
            ahb_hresp <= 1'b1;
            state     <= AHB_ERROR;
          end else if (read_done) begin
            ahb_hrdata    <= read_data;
            hreadyout_q <= 1'b1;
            state         <= AHB_IDLE;
          end
        end

        default: begin
          hreadyout_q <= 1'b1;
          state         <= AHB_IDLE;
        end
      endcase
    end
  end

  // Register file

  assign register_write  = !write_waits & (
                             ((state == AHB_DECODE) & access_valid & write) |
                             (state == AHB_WRITE));
  assign capture_advance = (state == AHB_LINK_WAIT) & link_ready & read_done & !read_error & capture_data_read;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_sync_n) begin
      config_file     <= CONFIG_RESET;
      coef_index      <= 8'd0;
      coef_group      <= 2'd0;
      capture_address <= 10'd0;
    end else begin
      if (register_write & group_block) begin
        case (group_register)
          2'd0: begin
            config_file.group[group_index].step       <= ahb_hwdata[3:0];
            config_file.group[group_index].freeze     <= ahb_hwdata[7:4];
            config_file.group[group_index].echo_delay <= ahb_hwdata[13:8];
            config_file.group[group_index].nbr_en     <= ahb_hwdata[17:16];
            config_file.group[group_index].float_en   <= ahb_hwdata[19:18];
            config_file.group[group_index].ref_level  <= ahb_hwdata[28:24];
          end
          2'd1: begin
            config_file.group[group_index].float_delay0 <= ahb_hwdata[8:0];
            config_file.group[group_index].float_delay1 <= ahb_hwdata[24:16];
          end
          default: begin
            config_file.group[group_index].leak <= ahb_hwdata[3:0];
          end
        endcase
      end

      if (register_write & low_block & (low_index == INDEX_CONTROL)) begin
        config_file.control.train_en        <= ahb_hwdata[0];
        config_file.control.die_role        <= ahb_hwdata[1];
        config_file.control.capture_arm     <= ahb_hwdata[4];
        config_file.control.capture_mode    <= ahb_hwdata[5];
        config_file.control.capture_trigger <= ahb_hwdata[6];
        config_file.control.capture_group   <= ahb_hwdata[9:8];
        config_file.control.capture_wire    <= ahb_hwdata[11:10];
        config_file.control.capture_post    <= ahb_hwdata[24:16];
      end

      if (register_write & low_block & (low_index == INDEX_COEF_INDEX)) begin
        coef_index <= ahb_hwdata[7:0];
        coef_group <= ahb_hwdata[9:8];
      end

      if (register_write & low_block & (low_index == INDEX_CAPTURE_ADDR)) begin
        capture_address <= ahb_hwdata[9:0];
      end else if (capture_advance) begin
        capture_address <= capture_address + 10'd1;
      end
    end
  end

endmodule
