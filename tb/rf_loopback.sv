`timescale 1ns/1ps

module rf_loopback (
  input  logic        clk_cap,
  input  logic        cap_rst_n,
  input  int          step,             // RF setting now applied
  input  logic [3:0]  valid_drop,       // hold valid low for one cycle on these channels
  input  logic [3:0]  valid_hold,       // valid low on these channels while set
  output logic [3:0]  cap_valid,
  output logic [15:0] cap_i0,
  output logic [15:0] cap_q0,
  output logic [15:0] cap_i1,
  output logic [15:0] cap_q1,
  output logic [15:0] cap_i2,
  output logic [15:0] cap_q2,
  output logic [15:0] cap_i3,
  output logic [15:0] cap_q3,
  output int          frame_count       // frame count of the sample now presented
);

  localparam int MaxSteps = 8;

  logic [31:0] samples [0:MaxSteps*4*512-1];
  int          step_total = 1;
  int          high_edges;              // rising edges with cap_rst_n high since its release
  logic [3:0]  drop_pending;

  task automatic load(input string directory, input int steps);
    $readmemh({directory, "/samples.hex"}, samples);
    step_total = steps;
  endtask

  task automatic clear();
    for (int index = 0; index < MaxSteps*4*512; index++)
      samples[index] = '0;
    step_total = 1;
  endtask

  // FRAME COUNT MODEL
  // The sample taken at the third rising edge that sees cap_rst_n high is frame count 0.
  // cap_rst_n is driven at falling edges, so it is never sampled in the same step as it moves.
  always @(posedge clk_cap) begin
    if (cap_rst_n !== 1'b1)
      high_edges = 0;
    else
      high_edges++;
  end

  always @(posedge clk_cap)
    drop_pending = drop_pending | valid_drop;

  // SAMPLE DRIVE
  always @(negedge clk_cap) begin
    int next_count;
    int applied_step;
    logic [31:0] word;
    next_count = (high_edges + 1 >= 3) ? (high_edges + 1 - 3) % 512 : 0;
    frame_count = next_count;
    applied_step = (step < step_total) ? step : step_total - 1;
    if (applied_step < 0)
      applied_step = 0;
    for (int channel = 0; channel < 4; channel++) begin
      word = samples[(applied_step * 4 + channel) * 512 + next_count];
      cap_valid[channel] = !drop_pending[channel] && !valid_hold[channel];

      // A sample without its valid carries other data, so that taking it shows in the results.
      if (!cap_valid[channel])
        word = ~word ^ 32'h5A5A_A5A5;
      case (channel)
        0: {cap_i0, cap_q0} = word;
        1: {cap_i1, cap_q1} = word;
        2: {cap_i2, cap_q2} = word;
        default: {cap_i3, cap_q3} = word;
      endcase
    end
    drop_pending = '0;
  end

  initial begin
    cap_valid = '0;
    {cap_i0, cap_q0, cap_i1, cap_q1, cap_i2, cap_q2, cap_i3, cap_q3} = '0;
    drop_pending = '0;
    high_edges = 0;
    frame_count = 0;
  end

endmodule
