// Link-backed reads of LINK_STATUS, COEF_VALUE, CAPTURE_DATA and the error
// counts.
// The fabric raises a request with the read kind and holds the index
// registers stable. The link side performs the read, holds the result and
// raises the acknowledge, and both sides then return to zero. A coefficient
// read sends the index to the partitions and waits for the value to return.
module readback_crossing
  import canceller_pkg::*;
(
  input  logic               fabric_clk,
  input  logic               fabric_rst_sync_n,
  input  logic               link_ready,
  input  logic               read_start,
  input  logic [1:0]         read_kind,
  input  logic [7:0]         read_coef_index,
  input  logic [1:0]         read_coef_group,
  input  logic [9:0]         read_capture_address,
  input  logic               read_pair,
  output logic               read_idle,
  output logic               read_done,
  output logic [31:0]        read_data,
  output logic               read_error,

  input  logic               link_clk,
  input  logic               link_rst_sync_n,
  input  logic               link_alive,
  input  logic [31:0]        link_status,
  output logic [7:0]         coef_index,
  input  logic [3:0][17:0]   coef_value,
  input  logic               capture_busy,
  output logic               capture_read,
  output logic [8:0]         capture_read_entry,
  input  logic [63:0]        capture_read_data,
  input  logic [3:0][15:0]   error_count,
  output logic [1:0]         count_clear
);

  logic       read_request;
  logic [1:0] request_kind;
  logic       request_pair;
  logic       read_acknowledge;

  // Fabric side
  logic acknowledge_synced;

  synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (fabric_clk),
    .async_in (read_acknowledge),
    .sync_out (acknowledge_synced)
  );

  assign read_idle = !read_request & !acknowledge_synced;
  assign read_done = read_request & acknowledge_synced & link_ready;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_sync_n) begin
      read_request <= 1'b0;
    end else begin
      if (!link_ready) begin
        read_request <= 1'b0;
      end else if (read_start) begin
        read_request <= 1'b1;
      end else if (acknowledge_synced) begin
        read_request <= 1'b0;
      end
    end
  end

  // The kind and the pair select have no reset. A fabric reset that clears a
  // request after the link side may have seen it must not change what the
  // link side reads and clears.
  always_ff @(posedge fabric_clk) begin
    if (link_ready & read_start) begin
      request_kind <= read_kind;
      request_pair <= read_pair;
    end
  end

  // Link side
  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_COEF,
    LINK_CAPTURE,
    LINK_DONE
  } link_state_t;

  logic              request_synced;
  link_state_t       link_state;
  logic [1:0]        wait_count;
  logic [1:0]        coef_group;
  logic              upper_half;
  logic [3:0][17:0]  coef_arrival;
  logic              start;
  logic              coef_ready;
  logic              capture_ready;
  logic              capture_refused;

  synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (link_clk),
    .async_in (read_request),
    .sync_out (request_synced)
  );

  // A request left in the synchronizer while link_clk was stopped in reset
  // is not taken before link_alive.
  assign start           = request_synced & (link_state == LINK_IDLE) & link_alive;
  assign capture_refused = start & (request_kind == READ_CAPTURE) & capture_busy;
  assign capture_read    = start & (request_kind == READ_CAPTURE) & !capture_busy;
  assign capture_read_entry = read_capture_address[9:1];
  assign count_clear[0]     = start & (request_kind == READ_COUNT) & !request_pair;
  assign count_clear[1]     = start & (request_kind == READ_COUNT) & request_pair;

  // coef_value leaves the partition two cycles after coef_index and is
  // registered here on arrival, so the result is taken four cycles on.
  assign coef_ready    = (link_state == LINK_COEF) & (wait_count == 2'd3);
  assign capture_ready = (link_state == LINK_CAPTURE) & (wait_count == 2'd1);

  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n) begin
      coef_arrival <= '0;
    end else begin
      coef_arrival <= coef_value;
    end
  end

  always_ff @(posedge link_clk) begin
    if (!link_rst_sync_n) begin
      link_state       <= LINK_IDLE;
      read_acknowledge <= 1'b0;
      wait_count       <= 2'd0;
      coef_index       <= 8'd0;
      coef_group       <= 2'd0;
      upper_half       <= 1'b0;
    end else begin
      case (link_state)
        LINK_IDLE: begin
          wait_count <= 2'd0;
          if (start) begin
            if (request_kind == READ_COEF) begin
              coef_index <= read_coef_index;
              coef_group <= read_coef_group;
              link_state <= LINK_COEF;
            end else if (capture_read) begin
              upper_half <= read_capture_address[0];
              link_state <= LINK_CAPTURE;
            end else begin
              read_acknowledge <= 1'b1;
              link_state       <= LINK_DONE;
            end
          end
        end

        LINK_COEF,
        LINK_CAPTURE: begin
          wait_count <= wait_count + 2'd1;
          if (coef_ready | capture_ready) begin
            read_acknowledge <= 1'b1;
            link_state       <= LINK_DONE;
          end
        end

        default: begin
          if (!request_synced) begin
            read_acknowledge <= 1'b0;
            link_state       <= LINK_IDLE;
          end
        end
      endcase
    end
  end

  // Result
  // The result has no reset. A link reset must not replace a result that
  // the fabric may still be taking before it sees link_ready fall.
  always_ff @(posedge link_clk) begin
    if (start & (request_kind == READ_STATUS)) begin
      read_data  <= link_status;
      read_error <= 1'b0;
    end else if (start & (request_kind == READ_COUNT)) begin
      read_data  <= request_pair ? {error_count[3], error_count[2]} : {error_count[1], error_count[0]};
      read_error <= 1'b0;
    end else if (capture_refused) begin
      read_data  <= 32'd0;
      read_error <= 1'b1;
    end else if (coef_ready) begin
      read_data  <= {{14{coef_arrival[coef_group][17]}}, coef_arrival[coef_group]};
      read_error <= 1'b0;
    end else if (capture_ready) begin
      read_data  <= upper_half ? capture_read_data[63:32] : capture_read_data[31:0];
      read_error <= 1'b0;
    end
  end

endmodule
