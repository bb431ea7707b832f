// Output registers of the test tone, loopback phase code and trim writes to the RF control.
module stepper (
  input  logic        clk,
  input  logic        reset,
  input  logic        step_load,
  input  logic [31:0] step_word,
  input  logic        trim_load,
  input  logic [7:0]  trim_address,
  input  logic [15:0] trim_value,
  output logic [23:0] rf_nco_freq,
  output logic [7:0]  rf_phase_code,
  output logic        rf_update,
  output logic [7:0]  rf_trim_addr,
  output logic [15:0] rf_trim_data,
  output logic        rf_trim_we,
  output logic [8:0]  tone_bin,
  output logic [7:0]  phase_code
);

  // TONE AND PHASE

  always_ff @(posedge clk) begin
    if (reset) begin
      rf_nco_freq <= 24'd0;
      rf_phase_code <= 8'd0;
      rf_update <= 1'b0;
    end
    else begin
      rf_update <= step_load;
      if (step_load) begin
        rf_nco_freq <= step_word[23:0];
        rf_phase_code <= step_word[31:24];
      end
    end
  end

  // TRIM WRITES

  always_ff @(posedge clk) begin
    if (reset) begin
      rf_trim_addr <= 8'd0;
      rf_trim_data <= 16'd0;
      rf_trim_we <= 1'b0;
    end
    else begin
      rf_trim_we <= trim_load;
      if (trim_load) begin
        rf_trim_addr <= trim_address;
        rf_trim_data <= trim_value;
      end
    end
  end

  // A word of k x 2^15 puts the tone in bin k.
  assign tone_bin = rf_nco_freq[23:15];
  assign phase_code = rf_phase_code;

endmodule
