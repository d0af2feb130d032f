// APB master bus-functional model

module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 64;

  int failures = 0;
  int longest = 0;

  // The bench may raise the time-out when the core clock runs slow.
  int timeout_cycles = TIMEOUT_CYCLES;

  // back_to_back tells whether the last transfer's setup phase came in the
  // cycle right after the previous transfer's end, with no idle cycle:
  // its setup edge is the first rising edge after the previous end. The
  // falling edges are counted, since the rising ones would race the task.
  bit     back_to_back = 0;
  longint falling_edges = 0;
  longint last_end_edge = -10;

  always @(negedge pclk)
    falling_edges++;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  // Run one transfer. With idle_after clear it returns at the rising edge
  // that ends the transfer, and the caller must start the next one at once,
  // because the bus is left selected. An APB reset ends it with aborted set.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          input bit idle_after, output logic [31:0] read_data, output bit error,
                          output realtime start_time, output realtime end_time, output bit aborted);
    int cycles;
    aborted = 0;
    error = 0;
    read_data = '0;
    @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = write ? data : $urandom;
    @(posedge pclk);
    start_time = $realtime;
    back_to_back = falling_edges == last_end_edge + 1;
    cycles = 1;
    aborted = !presetn;
    if (!aborted) begin
      @(negedge pclk);
      penable = 1;
    end
    while (!aborted) begin
      @(posedge pclk);
      cycles++;
      if (!presetn) begin
        aborted = 1;
        break;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        break;
      end
      if (cycles > timeout_cycles) begin
        failures++;
        $display("BENCH FAIL: APB access to 0x%03h got no pready in %0d cycles", address, cycles);
        $error("APB time-out");
        aborted = 1;
        break;
      end
    end
    end_time = $realtime;
    last_end_edge = aborted ? -10 : falling_edges;
    if (!aborted && cycles > longest)
      longest = cycles;
    if (idle_after || aborted) begin
      @(negedge pclk);
      psel = 0;
      penable = 0;
      pwrite = 0;
      paddr = $urandom;
    end
  endtask
endmodule
