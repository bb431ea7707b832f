`timescale 1ns/1ps

module clock_source (
  input  logic run,
  input  logic stop_level,
  input  int   high_ps,
  input  int   low_ps,
  input  int   start_ps,
  output logic clk
);

  // A stop takes effect at the end of a low phase, or at the next rising edge when the clock
  // is to stop high, so no pulse is ever shorter than its half period.
  initial begin
    clk = 1'b0;
    wait (high_ps > 0 && low_ps > 0);
    #(start_ps / 1000.0);
    forever begin
      if (run) begin
        clk = 1'b1;
        #(high_ps / 1000.0);
        clk = 1'b0;
        #(low_ps / 1000.0);
      end
      else begin
        clk = stop_level;
        wait (run);
        if (clk) begin
          #(high_ps / 1000.0);
          clk = 1'b0;
          #(low_ps / 1000.0);
        end
      end
    end
  end

endmodule
