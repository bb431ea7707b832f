// Capture channel: FIFO from clk_cap into the core and the sample writer of one lane.
module capture (
  input  logic        cap_clk,            // gated clk_cap of the write sides
  input  logic        cap_free_clk,       // ungated clk_cap
  input  logic        cap_reset,          // cap_rst_n or rst_n, clk_cap domain
  input  logic        capture_window,     // clk_cap domain
  input  logic        frame_start,        // marks the sample in the input register
  input  logic        start_written_any,  // some channel wrote the frame start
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
  output logic        start_written,      // clk_cap domain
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
  logic [15:0] drop_binary;
  logic [15:0] drop_next;
  logic [15:0] drop_gray;
  logic [3:0]  gap_binary;
  logic [3:0]  gap_gray;
  logic        mark_lost;
  logic        mark_toggle;

  logic        read_reset;
  logic [15:0] drop_gray_sync;
  logic [3:0]  gap_gray_sync;
  logic        mark_toggle_sync;
  logic        mark_toggle_seen;
  logic [15:0] drop_gray_seen;
  logic [15:0] drop_current;
  logic [15:0] drop_previous;
  logic [15:0] drop_delta;          // drops crossed since the previous sample
  logic [3:0]  gap_current;
  logic [3:0]  gap_seen;
  logic        drop_event;
  logic        gap_event;
  logic        mark_event;
  logic        event_pending;

  logic        entry_valid;
  logic [31:0] entry_data;
  logic        entry_mark;
  logic        armed;
  logic        running;
  logic [8:0]  index;
  logic        other_fault;
  logic        misaligned;
  logic        start_missed;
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

  // A frame start whose sample is missing or dropped writes no marked
  // entry, so the core would not see it. If another channel wrote it, the
  // capture may have begun there, and a toggle carries the loss across.
  assign start_written = frame_start && fifo_write;
  assign mark_lost = frame_start && (sample_gap || drop) && start_written_any;

  // DROP AND GAP EVENT COUNTERS

  // The drop count crosses as a whole 16-bit Gray count, so that the core
  // adds every drop even after its clock has stood for many samples.
  assign drop_next = drop_binary + 16'd1;

  always_ff @(posedge cap_clk) begin
    if (cap_reset) begin
      drop_binary <= 16'd0;
      drop_gray <= 16'd0;
      gap_binary <= 4'd0;
      gap_gray <= 4'd0;
      mark_toggle <= 1'b0;
    end else begin
      if (mark_lost) begin
        mark_toggle <= !mark_toggle;
      end
      if (drop) begin
        drop_binary <= drop_next;
        drop_gray <= drop_next ^ (drop_next >> 1);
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
    .WIDTH (21)
  ) event_synchronizer (
    .clk      (core_free_clk),
    .reset    (read_reset),
    .data_in  ({drop_gray, gap_gray, mark_toggle}),
    .data_out ({drop_gray_sync, gap_gray_sync, mark_toggle_sync})
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      drop_current[bit_index] = ^(drop_gray_sync >> bit_index);
      drop_previous[bit_index] = ^(drop_gray_seen >> bit_index);
    end
  end

  assign gap_current = {gap_gray_sync[3], ^gap_gray_sync[3:2], ^gap_gray_sync[3:1], ^gap_gray_sync[3:0]};

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      drop_gray_seen <= 16'd0;
      drop_delta <= 16'd0;
      gap_seen <= 4'd0;
      mark_toggle_seen <= 1'b0;
    end else begin
      drop_gray_seen <= drop_gray_sync;
      drop_delta <= drop_current - drop_previous;
      gap_seen <= gap_current;
      mark_toggle_seen <= mark_toggle_sync;
    end
  end

  // A delta is added in the core cycle after it is taken, so the gate stays
  // open until it has been added.
  assign drop_event = drop_gray_sync != drop_gray_seen;
  assign gap_event = gap_current != gap_seen;
  assign mark_event = mark_toggle_sync != mark_toggle_seen;
  assign event_pending = drop_event || drop_delta != 16'd0 || gap_event || mark_event;

  // SAMPLE WRITER

  // A frame start at any index but 0 shows that samples went missing, and
  // it is taken as sample 0 of the restart. Any other fault drops the entry
  // and waits for the next frame start. An armed channel that lost the
  // sample of a frame start that another channel wrote has missed the
  // capture's first sample.
  assign other_fault = running && (gap_event || drop_event || cap_reset_core);
  assign misaligned = running && entry_valid && entry_mark && index != 9'd0;
  assign start_missed = armed && !running && mark_event && !cap_reset_core;
  assign fault_event = other_fault || misaligned || start_missed;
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

  assign drop_sum = {1'b0, drop_count} + {1'b0, drop_delta};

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
