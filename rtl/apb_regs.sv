// APB3 slave on pclk with a toggle handshake into the core clock domain.
module apb_regs (
  input  logic        pclk,               // after the scan mux
  input  logic        apb_reset,          // apb_presetn, pclk domain
  input  logic        core_reset_apb,     // rst_n, pclk domain
  input  logic        apb_presetn,        // port, holds the response during reset
  input  logic [11:2] apb_paddr,          // byte address, bits 1:0 ignored
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_clk,           // ungated clk_core
  input  logic        core_reset,
  input  logic        apb_reset_core,     // apb_presetn, core domain
  output logic        bus_request,
  output logic        bus_write,
  output logic [11:2] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_response,
  input  logic [31:0] bus_read_data,
  input  logic        bus_error
);

  localparam logic [5:0] TIME_OUT_LAST = 6'd63;

  logic        handshake_reset;
  logic        request_toggle;
  logic [11:2] request_address;
  logic        request_write;
  logic [31:0] request_data;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        acknowledge_edge;
  logic        waiting;
  logic        stale;               // a timed-out request has not been answered
  logic [5:0]  timer;
  logic        setup;
  logic        launch;
  logic [31:0] read_data;
  logic        error;

  logic        core_handshake_reset;
  logic        request_sync;
  logic        request_seen;
  logic        busy;
  logic        acknowledge_toggle;
  logic [31:0] core_read_data;
  logic        core_error;

  // PCLK SIDE

  assign handshake_reset = apb_reset || core_reset_apb;
  assign setup = apb_psel && !apb_penable && !waiting;
  assign acknowledge_edge = acknowledge_sync != acknowledge_seen;
  assign launch = setup && !core_reset_apb && !(stale && !acknowledge_edge);

  sync_2ff acknowledge_synchronizer (
    .clk      (pclk),
    .reset    (handshake_reset),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_sync)
  );

  // Every access is decided at the end of its setup phase, so that a refused
  // one completes in its first access cycle. While the core is in reset the
  // handshake is held clear and every access ends with PSLVERR.
  // A setup phase seen while the reset synchronizer still asserts is refused
  // as well, because the port may already be released when it completes.
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      waiting <= 1'b0;
      stale <= 1'b0;
      request_toggle <= 1'b0;
      acknowledge_seen <= 1'b0;
      timer <= 6'd0;
      error <= apb_psel && !apb_penable;
    end else begin
      error <= 1'b0;
      if (core_reset_apb) begin
        request_toggle <= 1'b0;
        acknowledge_seen <= 1'b0;
        stale <= 1'b0;
        waiting <= 1'b0;
        if (waiting || setup) begin
          error <= 1'b1;
        end
      end else begin
        acknowledge_seen <= acknowledge_sync;
        if (waiting) begin
          if (acknowledge_edge) begin
            waiting <= 1'b0;
            error <= core_error;
          end else if (timer == TIME_OUT_LAST) begin
            waiting <= 1'b0;
            error <= 1'b1;
            stale <= 1'b1;
          end else begin
            timer <= timer + 6'd1;
          end
        end else begin
          if (acknowledge_edge) begin
            stale <= 1'b0;
          end
          if (launch) begin
            request_toggle <= !request_toggle;
            waiting <= 1'b1;
            timer <= 6'd0;
          end else if (setup) begin
            error <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request_address <= 10'd0;
      request_write <= 1'b0;
      request_data <= 32'd0;
      read_data <= 32'd0;
    end else begin
      if (launch) begin
        request_address <= apb_paddr;
        request_write <= apb_pwrite;
        request_data <= apb_pwdata;
      end
      if (waiting && acknowledge_edge && !core_reset_apb) begin
        read_data <= core_read_data;
      end
    end
  end

  // The reset port itself forces the idle response, because the reset
  // synchronizer takes two pclk edges to assert.
  assign apb_pready = !waiting || !apb_presetn;
  assign apb_pslverr = error && apb_presetn;
  assign apb_prdata = read_data;

  // CORE SIDE

  assign core_handshake_reset = core_reset || apb_reset_core;

  sync_2ff request_synchronizer (
    .clk      (core_clk),
    .reset    (core_handshake_reset),
    .data_in  (request_toggle),
    .data_out (request_sync)
  );

  // The request fields have been stable for the two synchronizer cycles.
  always_ff @(posedge core_clk) begin
    if (core_handshake_reset) begin
      request_seen <= 1'b0;
      busy <= 1'b0;
      bus_request <= 1'b0;
      bus_write <= 1'b0;
      bus_address <= 10'd0;
      bus_write_data <= 32'd0;
      acknowledge_toggle <= 1'b0;
      core_read_data <= 32'd0;
      core_error <= 1'b0;
    end else begin
      request_seen <= request_sync;
      bus_request <= 1'b0;
      if (request_sync != request_seen && !busy) begin
        bus_request <= 1'b1;
        bus_write <= request_write;
        bus_address <= request_address;
        bus_write_data <= request_data;
        busy <= 1'b1;
      end
      if (busy && bus_response) begin
        busy <= 1'b0;
        core_read_data <= bus_read_data;
        core_error <= bus_error;
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

endmodule
