// Eight-entry asynchronous FIFO with Gray-coded pointers.
module capture_fifo #(
  parameter int WIDTH = 33
) (
  input  logic             write_clk,         // gated
  input  logic             write_free_clk,    // ungated, pointer synchronizer
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,
  input  logic             read_clk,          // gated
  input  logic             read_free_clk,     // ungated, pointer synchronizer
  input  logic             read_reset,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  logic [WIDTH-1:0] memory [8];
  logic [3:0]       write_pointer;
  logic [3:0]       write_gray;
  logic [3:0]       write_gray_sync;    // read domain
  logic [3:0]       write_next;
  logic [3:0]       read_pointer;
  logic [3:0]       read_gray;
  logic [3:0]       read_gray_sync;     // write domain
  logic [3:0]       read_next;

  // WRITE SIDE

  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable && !full) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      for (int entry = 0; entry < 8; entry++) begin
        memory[entry] <= '0;
      end
    end else if (write_enable && !full) begin
      memory[write_pointer[2:0]] <= write_data;
    end
  end

  sync_2ff #(
    .WIDTH (4)
  ) read_pointer_synchronizer (
    .clk      (write_free_clk),
    .reset    (write_reset),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  // READ SIDE

  assign empty = read_gray == write_gray_sync;
  assign read_next = read_pointer + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_enable && !empty) begin
      read_pointer <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // The entry at the read pointer has settled for the two synchronizer
  // cycles of its write pointer, so its path from the write domain is
  // bounded only by the constraints of the crossing.
  assign read_data = memory[read_pointer[2:0]];

  sync_2ff #(
    .WIDTH (4)
  ) write_pointer_synchronizer (
    .clk      (read_free_clk),
    .reset    (read_reset),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

endmodule
