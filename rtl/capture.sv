// Capture channel: FIFO from clk_cap into the core and the sample writer of one lane.
module capture (
  input  logic        cap_clk,            // gated clk_cap of the write sides
  input  logic        cap_free_clk,       // ungated clk_cap
  input  logic        cap_reset,          // cap_rst_n or rst_n, clk_cap domain
  input  logic        capture_window,     // clk_cap domain
  input  logic        frame_start,        // marks the sample in the input register
  input  logic        cap_valid,
  input  logic [15:0] cap_i,
  input  logic [15:0] cap_q,
  input  logic        core_clk,           // gclk_fifo_read
  input  logic        core_free_clk,      // ungated clk_core
  input  logic        core_reset,         // rst_n, core domain
  input  logic        cap_reset_core,     // cap_rst_n, core domain
  input  logic        arm,
  input  logic        fault_clear,
  output logic        done,
  output logic        fault,
  output logic        fault_sticky,
  output logic [15:0] drop_count,
  output logic        write_enable,
  output logic [8:0]  write_index,
  output logic [31:0] write_data,
  output logic        write_clock_enable, // clk_cap domain
  output logic        read_clock_enable   // core domain
);

  logic        sample_valid;
  logic [31:0] sample_data;
  logic        sample_gap;
  logic        fifo_full;
  logic        fifo_write;
  logic        fifo_empty;
  logic [32:0] fifo_data;
  logic        drop;
  logic [3:0]  drop_binary;
  logic [3:0]  drop_gray;
  logic [3:0]  gap_binary;
  logic [3:0]  gap_gray;

  logic        read_reset;
  logic [3:0]  drop_gray_sync;
  logic [3:0]  gap_gray_sync;
  logic [3:0]  drop_current;
  logic [3:0]  gap_current;
  logic [3:0]  drop_seen;
  logic [3:0]  gap_seen;
  logic [3:0]  drops;
  logic        gap_event;
  logic        event_pending;

  logic        entry_valid;
  logic [31:0] entry_data;
  logic        entry_mark;
  logic        armed;
  logic        running;
  logic [8:0]  index;
  logic        other_fault;
  logic        misaligned;
  logic        fault_event;
  logic        take;
  logic [8:0]  take_index;
  logic [16:0] drop_sum;

  // INPUT REGISTER

  // Samples outside the capture window are not taken, so a closed window
  // leaves nothing in the input register when its gate stops.
  always_ff @(posedge cap_clk) begin
    if (cap_reset) begin
      sample_valid <= 1'b0;
      sample_data <= 32'd0;
      sample_gap <= 1'b0;
    end else begin
      sample_valid <= cap_valid && capture_window;
      sample_data <= {cap_i, cap_q};
      sample_gap <= !cap_valid && capture_window;
    end
  end

  assign fifo_write = sample_valid && !fifo_full;
  assign drop = sample_valid && fifo_full;
  assign write_clock_enable = capture_window || sample_valid || sample_gap;

  // DROP AND GAP EVENT COUNTERS

  always_ff @(posedge cap_clk) begin
    if (cap_reset) begin
      drop_binary <= 4'd0;
      drop_gray <= 4'd0;
      gap_binary <= 4'd0;
      gap_gray <= 4'd0;
    end else begin
      if (drop) begin
        drop_binary <= drop_binary + 4'd1;
        drop_gray <= (drop_binary + 4'd1) ^ ((drop_binary + 4'd1) >> 1);
      end
      if (sample_gap) begin
        gap_binary <= gap_binary + 4'd1;
        gap_gray <= (gap_binary + 4'd1) ^ ((gap_binary + 4'd1) >> 1);
      end
    end
  end

  // FIFO

  assign read_reset = core_reset || cap_reset_core;

  capture_fifo #(
    .WIDTH (33)
  ) fifo (
    .write_clk      (cap_clk),
    .write_free_clk (cap_free_clk),
    .write_reset    (cap_reset),
    .write_enable   (fifo_write),
    .write_data     ({sample_data, frame_start}),
    .full           (fifo_full),
    .read_clk       (core_clk),
    .read_free_clk  (core_free_clk),
    .read_reset     (read_reset),
    .read_enable    (1'b1),
    .read_data      (fifo_data),
    .empty          (fifo_empty)
  );

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      entry_valid <= 1'b0;
      entry_data <= 32'd0;
      entry_mark <= 1'b0;
    end else begin
      entry_valid <= !fifo_empty;
      entry_data <= fifo_data[32:1];
      entry_mark <= fifo_data[0] && !fifo_empty;
    end
  end

  // EVENTS IN THE CORE

  sync_2ff #(
    .WIDTH (8)
  ) event_synchronizer (
    .clk      (core_free_clk),
    .reset    (read_reset),
    .data_in  ({drop_gray, gap_gray}),
    .data_out ({drop_gray_sync, gap_gray_sync})
  );

  assign drop_current = {drop_gray_sync[3], ^drop_gray_sync[3:2], ^drop_gray_sync[3:1], ^drop_gray_sync[3:0]};
  assign gap_current = {gap_gray_sync[3], ^gap_gray_sync[3:2], ^gap_gray_sync[3:1], ^gap_gray_sync[3:0]};

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      drop_seen <= 4'd0;
      gap_seen <= 4'd0;
    end else begin
      drop_seen <= drop_current;
      gap_seen <= gap_current;
    end
  end

  assign drops = drop_current - drop_seen;
  assign gap_event = gap_current != gap_seen;
  assign event_pending = drops != 4'd0 || gap_event;

  // SAMPLE WRITER

  // A frame start at any index but 0 shows that samples went missing, and
  // it is taken as sample 0 of the restart. Any other fault drops the entry
  // and waits for the next frame start.
  assign other_fault = running && (gap_event || drops != 4'd0 || cap_reset_core);
  assign misaligned = running && entry_valid && entry_mark && index != 9'd0;
  assign fault_event = other_fault || misaligned;
  assign take = armed && entry_valid && !cap_reset_core && !other_fault && (entry_mark || (running && !misaligned));
  assign take_index = misaligned || !running ? 9'd0 : index;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      armed <= 1'b0;
      running <= 1'b0;
      index <= 9'd0;
      done <= 1'b0;
      fault <= 1'b0;
    end else if (arm) begin
      armed <= 1'b1;
      running <= 1'b0;
      index <= 9'd0;
      done <= 1'b0;
      fault <= 1'b0;
    end else begin
      if (fault_event) begin
        fault <= 1'b1;
      end
      if (take) begin
        if (take_index == 9'd511) begin
          armed <= 1'b0;
          running <= 1'b0;
          done <= 1'b1;
        end else begin
          running <= 1'b1;
          index <= take_index + 9'd1;
        end
      end else if (fault_event) begin
        running <= 1'b0;
        index <= 9'd0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_enable <= 1'b0;
      write_index <= 9'd0;
      write_data <= 32'd0;
    end else begin
      write_enable <= take && !arm;
      write_index <= take_index;
      write_data <= entry_data;
    end
  end

  // STICKY FAULT AND DROP COUNT

  assign drop_sum = {1'b0, drop_count} + {13'd0, drops};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      fault_sticky <= 1'b0;
      drop_count <= 16'd0;
    end else begin
      if (fault_event) begin
        fault_sticky <= 1'b1;
      end else if (fault_clear) begin
        fault_sticky <= 1'b0;
      end
      if (fault_clear) begin
        drop_count <= 16'd0;
      end else if (drop_sum[16]) begin
        drop_count <= 16'hffff;
      end else begin
        drop_count <= drop_sum[15:0];
      end
    end
  end

  assign read_clock_enable = !fifo_empty || entry_valid || write_enable || event_pending;

endmodule
