`timescale 1ns/1ps

module apb_driver (
  input  logic        pclk,
  input  logic        presetn,
  output logic [11:0] paddr,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int TimeoutCycles = 72;    // the slave must end every access within 64 cycles

  bit      busy = 1'b0;
  int      cycles = 0;                  // access-phase cycles of the last transfer
  bit      aborted = 1'b0;              // last transfer cut short by apb_presetn
  realtime end_time = -1.0;
  int      fault_count = 0;

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  // With immediate set, the setup phase is driven at once, so that a caller that has just
  // released a reset gets its request into the first clock cycle after the release.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error,
                          input bit immediate = 1'b0);
    while (busy)
      @(posedge pclk);
    busy = 1'b1;

    // SETUP
    if (!immediate && $realtime != end_time) begin
      @(posedge pclk);
      #1;
    end
    paddr = address;
    pwrite = write;
    pwdata = write ? data : $urandom();
    psel = 1'b1;
    penable = 1'b0;
    @(posedge pclk);
    #1;

    // ACCESS
    penable = 1'b1;
    cycles = 0;
    aborted = 1'b0;
    forever begin
      @(posedge pclk);
      cycles++;
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready === 1'b1)
        break;
      if (cycles >= TimeoutCycles) begin
        fault_count++;
        $display("BENCH FAIL: APB %s of 0x%03h got no PREADY in %0d cycles at %0d ns",
                 write ? "write" : "read", address, cycles, $time);
        $error("APB access without answer");
        break;
      end
    end
    read_data = prdata;
    error = (pslverr === 1'b1);
    if (pslverr !== 1'b0 && pslverr !== 1'b1) begin
      fault_count++;
      $display("BENCH FAIL: APB PSLVERR unknown at 0x%03h at %0d ns", address, $time);
      $error("unknown PSLVERR");
    end
    #1;
    psel = 1'b0;
    penable = 1'b0;
    end_time = $realtime;
    busy = 1'b0;
  endtask

  // A request held while apb_presetn is low must see PREADY high and PSLVERR low.
  task automatic request_in_reset(input logic [11:0] address, input logic [31:0] data,
                                  input int hold_cycles);
    while (busy)
      @(posedge pclk);
    busy = 1'b1;
    @(posedge pclk);
    #1;
    paddr = address;
    pwrite = 1'b1;
    pwdata = data;
    psel = 1'b1;
    penable = 1'b0;
    repeat (hold_cycles) begin
      @(posedge pclk);
      if (pready !== 1'b1 || pslverr !== 1'b0) begin
        fault_count++;
        $display("BENCH FAIL: PREADY %b PSLVERR %b while apb_presetn is low at %0d ns",
                 pready, pslverr, $time);
        $error("APB slave not idle in reset");
      end
      #1;
      penable = 1'b1;
    end
    psel = 1'b0;
    penable = 1'b0;
    end_time = -1.0;
    busy = 1'b0;
  endtask

endmodule
