`timescale 1ns/1ps

module power_harness;

  gusli_cal_tb bench ();

  // STOP TIME
  // With +stop_ns the run ends there, and its toggle counts are written out.
  real stop_ns;

  initial begin
    if ($value$plusargs("stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("POWER_HARNESS stop at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
