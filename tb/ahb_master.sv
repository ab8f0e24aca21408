// AHB-Lite master with pipelined transfers and response checks
module ahb_master
  import bench_pkg::*;
(
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  localparam int MOST_WAITS = 400;
  localparam int MOST_TRANSFERS = 64;

  // The bus ready is the target's own, unless another target is taken to stall the bus. With shared_bus set it is that of a
  // bus with more than one target, where the default target drives it while no data phase of this target is open.
  bit other_target_busy = 0;
  bit shared_bus = 0;
  logic data_phase_open = 0;

  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      data_phase_open <= 0;
    end else if (ahb_hready) begin
      data_phase_open <= ahb_hsel;
    end
  end

  assign ahb_hready = (ahb_hreadyout || (shared_bus && !data_phase_open)) && !other_target_busy;

  // a list of transfers, issued back to back
  logic [11:0] list_address [MOST_TRANSFERS];
  bit list_write [MOST_TRANSFERS];
  logic [31:0] list_wdata [MOST_TRANSFERS];
  logic [2:0] list_size [MOST_TRANSFERS];
  logic [1:0] list_trans [MOST_TRANSFERS];
  logic [31:0] list_rdata [MOST_TRANSFERS];
  bit list_error [MOST_TRANSFERS];
  bit list_done [MOST_TRANSFERS];
  int list_waits [MOST_TRANSFERS];
  bit list_select [MOST_TRANSFERS];
  realtime list_end [MOST_TRANSFERS];
  realtime list_taken [MOST_TRANSFERS];
  int list_count = 0;

  bit trace = 0;

  int transfers = 0;
  int hung = 0;

  // fabric-clock edges since reset, for bounds on responses
  int fabric_edges = 0;

  initial begin
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 0;
    ahb_hsize = HSIZE_WORD;
    ahb_hwdata = '0;
  end

  always @(posedge fabric_clk) begin
    fabric_edges++;
  end

  // The target's outputs are registered, so they are sampled mid-cycle. A process that resumes at a rising edge may already
  // see the values that the target's registers take at that edge.
  logic sampled_ready = 1;
  logic sampled_response = 0;
  logic [31:0] sampled_rdata = '0;

  always @(negedge fabric_clk) begin
    sampled_ready = ahb_hready;
    sampled_response = ahb_hresp;
    sampled_rdata = ahb_hrdata;
  end

  // The target's ready falls when fabric_rst_n rises, which may come after the falling edge.
  always @(posedge fabric_rst_n) begin
    #(0.01);
    sampled_ready = ahb_hready;
  end

  // Outputs go idle at once in reset, as a master's do.
  always @(negedge fabric_rst_n) begin
    ahb_hsel <= 0;
    ahb_htrans <= HTRANS_IDLE;
  end

  task automatic clear_list();
    list_count = 0;
  endtask

  task automatic add(input bit write, input logic [11:0] address, input logic [31:0] data,
                     input logic [2:0] size = HSIZE_WORD, input logic [1:0] trans = HTRANS_NONSEQ, input bit select = 1);
    list_address[list_count] = address;
    list_write[list_count] = write;
    list_wdata[list_count] = data;
    list_size[list_count] = size;
    list_trans[list_count] = trans;
    list_rdata[list_count] = '0;
    list_error[list_count] = 0;
    list_done[list_count] = 0;
    list_waits[list_count] = 0;
    list_select[list_count] = select;
    list_end[list_count] = 0;
    list_taken[list_count] = 0;
    list_count++;
  endtask

  // Outputs change a little after the rising edge. A process started from an initial block may run its non-blocking
  // assignments as blocking ones, which would race with the target's registers at the edge.
  localparam real HOLD_NS = 0.1;

  task automatic drive_address(input int index);
    if (index < list_count) begin
      ahb_hsel = list_select[index];
      ahb_haddr = list_address[index];
      ahb_htrans = list_trans[index];
      ahb_hwrite = list_write[index];
      ahb_hsize = list_size[index];
    end else begin
      ahb_hsel = 0;
      ahb_htrans = HTRANS_IDLE;
      ahb_hwrite = 0;
    end
  endtask

  // The list runs in the engine's own process, so the tasks that callers use stay small when a simulator inlines them.
  bit engine_start = 0;
  bit engine_done = 0;
  bit engine_at_once = 0;
  bit engine_completed = 0;

  initial begin
    forever begin
      wait (engine_start);
      engine_start = 0;
      run_engine(engine_completed, engine_at_once);
      engine_done = 1;
    end
  end

  task automatic run_engine(output bit completed, input bit at_once);
    int address_index;
    int data_index;
    bit data_active;
    bit ready;
    bit response;
    bit error_first;
    int waits;

    completed = 0;
    if (!at_once) begin
      @(posedge fabric_clk);
      #(HOLD_NS);
    end
    if (!fabric_rst_n) begin
      return;
    end
    address_index = 0;
    data_index = -1;
    data_active = 0;
    error_first = 0;
    waits = 0;
    drive_address(0);
    forever begin
      @(posedge fabric_clk);
      ready = sampled_ready;
      response = sampled_response;
      #(HOLD_NS);
      if (!fabric_rst_n) begin
        drive_address(list_count);
        return;
      end

      // data phase
      if (data_active) begin
        if (!ready) begin
          waits++;
          if (response) begin
            if (error_first) begin
              fail($sformatf("ERROR response to 0x%03h held for more than one wait cycle", list_address[data_index]));
            end
            error_first = 1;
          end else if (error_first) begin
            fail($sformatf("ERROR response to 0x%03h withdrawn before its second cycle", list_address[data_index]));
            error_first = 0;
          end
          if (waits > MOST_WAITS) begin
            hung++;
            fail($sformatf("AHB transfer to 0x%03h (write %0d) has no response after %0d fabric cycles",
                           list_address[data_index], list_write[data_index], waits));
            drive_address(list_count);
            return;
          end
        end else begin
          if (response && !error_first) begin
            fail($sformatf("one-cycle ERROR response to 0x%03h", list_address[data_index]));
          end
          if (!response && error_first) begin
            fail($sformatf("ERROR response to 0x%03h ended with OKAY", list_address[data_index]));
          end
          list_rdata[data_index] = sampled_rdata;
          list_error[data_index] = response;
          list_done[data_index] = 1;
          list_waits[data_index] = waits;
          list_end[data_index] = $realtime;
          if (trace) begin
            $display("TRACE %0t ahb %s 0x%03h data 0x%08h %s after %0d waits", $time, list_write[data_index] ? "write" : "read ",
                     list_address[data_index], list_write[data_index] ? list_wdata[data_index] : sampled_rdata,
                     response ? "ERROR" : "OKAY", waits);
          end
          if ((list_trans[data_index] != HTRANS_NONSEQ || !list_select[data_index]) && (waits != 0 || response)) begin
            fail($sformatf("IDLE, BUSY or unselected transfer at 0x%03h answered with %0d waits, ERROR %0d",
                           list_address[data_index], waits, response));
          end
          transfers++;
          data_active = 0;
          error_first = 0;
          waits = 0;
        end
      end

      // address phase taken at this edge
      if (ready && address_index < list_count) begin
        data_active = 1;
        data_index = address_index;
        list_taken[address_index] = $realtime - HOLD_NS;
        ahb_hwdata = list_wdata[address_index];
        address_index++;
        drive_address(address_index);
      end

      if (!data_active && address_index >= list_count) begin
        completed = 1;
        return;
      end
    end
  endtask

  // Runs the list from the next fabric_clk edge, or shows the first address phase at once. Returns 0 if a fabric reset cut it
  // short.
  task automatic run_list(output bit completed, input bit at_once = 0);
    engine_at_once = at_once;
    engine_done = 0;
    engine_start = 1;
    wait (engine_done);
    completed = engine_completed;
  endtask

  // a write address phase shown only while another target holds the bus, then withdrawn
  task automatic withdrawn_write(input logic [11:0] address, input logic [31:0] data, input int cycles);
    @(posedge fabric_clk);
    #(HOLD_NS);
    other_target_busy = 1;
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1;
    ahb_hsize = HSIZE_WORD;
    ahb_hwdata = data;
    repeat (cycles) @(posedge fabric_clk);
    #(HOLD_NS);
    ahb_hsel = 0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 0;
    @(posedge fabric_clk);
    #(HOLD_NS);
    other_target_busy = 0;
    @(posedge fabric_clk);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    bit completed;
    clear_list();
    add(1, address, data);
    run_list(completed);
    error = list_error[0] || !completed;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error, input bit at_once = 0);
    bit completed;
    clear_list();
    add(0, address, '0);
    run_list(completed, at_once);
    data = list_rdata[0];
    error = list_error[0] || !completed;
  endtask

  // wait states and end time of the last single transfer
  function automatic int last_waits();
    return list_waits[0];
  endfunction

  function automatic realtime last_end();
    return list_end[0];
  endfunction

endmodule
