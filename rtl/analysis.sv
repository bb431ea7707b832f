// Bin analysis of the four FFT results: power, noise floor, largest spur, tone power and tone phase.
module analysis (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic             pair,
  input  logic [8:0]       tone_bin,
  input  logic [7:0]       band,
  input  logic [7:0]       phase_code,
  input  logic [3:0][4:0]  exponent,
  output logic             read_enable,
  output logic [1:0]       read_lane,
  output logic             read_pair,
  output logic [8:0]       read_index,
  input  logic [3:0][31:0] lane_data,
  output logic             busy,
  output logic             done,
  output logic [3:0][31:0] tone_power,
  output logic [3:0][15:0] tone_phase,
  output logic [3:0][31:0] spur_power,
  output logic [3:0][8:0]  spur_bin,
  output logic [3:0][40:0] noise_sum,
  output logic [8:0]       result_tone_bin,
  output logic [15:0]      result_expected_phase,
  output logic [3:0][4:0]  result_exponent,
  output logic             clock_enable
);

  logic active;
  logic accept;
  logic pipeline_busy;

  assign accept = start && !active;

  // STEP CONTEXT

  logic [8:0]      step_tone_bin;
  logic [7:0]      step_band;
  logic [7:0]      step_phase_code;
  logic [3:0][4:0] step_exponent;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pair <= 1'b0;
    end
    else if (accept) begin
      read_pair <= pair;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      step_tone_bin <= tone_bin;
      step_band <= band;
      step_phase_code <= phase_code;
    end
  end

  // BANK READS

  logic       reading;
  logic [1:0] read_channel;
  logic [8:0] read_bin;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      read_channel <= 2'd0;
      read_bin <= 9'd0;
    end
    else if (accept) begin
      reading <= 1'b1;
      read_channel <= 2'd0;
      read_bin <= 9'd0;
    end
    else if (reading) begin
      read_bin <= read_bin + 9'd1;
      if (read_bin == 9'd511) begin
        read_channel <= read_channel + 2'd1;
        if (read_channel == 2'd3)
          reading <= 1'b0;
      end
    end
  end

  assign read_enable = reading;
  assign read_lane = read_channel;

  always_comb begin
    for (int i = 0; i < 9; i++)
      read_index[i] = read_bin[8 - i];
  end

  // The lanes answer exactly two cycles after the read.
  logic [1:0]      return_valid;
  logic [1:0][8:0] return_bin;
  logic [1:0][1:0] return_channel;

  always_ff @(posedge clk) begin
    if (reset)
      return_valid <= 2'b00;
    else
      return_valid <= {return_valid[0], reading};
  end

  always_ff @(posedge clk) begin
    return_bin <= {return_bin[0], read_bin};
    return_channel <= {return_channel[0], read_channel};
  end

  assign busy = reading || return_valid[0] || return_valid[1];

  // The lane exponents settle a cycle after the FFT finishes, so they are
  // taken with the first returned bin rather than with start.
  always_ff @(posedge clk) begin
    if (return_valid[1] && return_bin[1] == 9'd0 && return_channel[1] == 2'd0)
      step_exponent <= exponent;
  end

  // SAMPLE REGISTER

  logic        sample_valid;
  logic [31:0] sample;
  logic [8:0]  sample_bin;
  logic [1:0]  sample_channel;
  logic [8:0]  sample_offset;            // bin minus tone bin, modulo 512

  always_ff @(posedge clk) begin
    if (reset)
      sample_valid <= 1'b0;
    else
      sample_valid <= return_valid[1];
  end

  always_ff @(posedge clk) begin
    sample <= lane_data[return_channel[1]];
    sample_bin <= return_bin[1];
    sample_channel <= return_channel[1];
    sample_offset <= return_bin[1] - step_tone_bin;
  end

  // EXCLUSION AND PARTIAL SQUARES

  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic [9:0]         offset_plus_band;
  logic               excluded;
  logic               tone_hit;

  assign sample_re = sample[31:16];
  assign sample_im = sample[15:0];

  // Circular distance to the tone is at most the band when the offset is
  // at most the band or the offset plus the band reaches 512.
  assign offset_plus_band = {1'b0, sample_offset} + {2'b00, step_band};
  assign excluded = sample_bin == 9'd0 || sample_offset <= {1'b0, step_band} || offset_plus_band >= 10'd512;
  assign tone_hit = sample_offset == 9'd0;

  // Each square is split as (256 h + l)^2 with h signed and l unsigned, so
  // the 16x16 square spreads over two stages.
  logic signed [7:0] re_high;
  logic [7:0]        re_low;
  logic signed [7:0] im_high;
  logic [7:0]        im_low;

  assign re_high = sample_re[15:8];
  assign re_low = sample_re[7:0];
  assign im_high = sample_im[15:8];
  assign im_low = sample_im[7:0];

  logic signed [15:0] re_high_product;
  logic signed [16:0] re_cross_product;
  logic [15:0]        re_low_product;
  logic signed [15:0] im_high_product;
  logic signed [16:0] im_cross_product;
  logic [15:0]        im_low_product;

  assign re_high_product = $signed({{8{re_high[7]}}, re_high}) * $signed({{8{re_high[7]}}, re_high});
  assign re_cross_product = $signed({{9{re_high[7]}}, re_high}) * $signed({9'd0, re_low});
  assign re_low_product = {8'd0, re_low} * {8'd0, re_low};
  assign im_high_product = $signed({{8{im_high[7]}}, im_high}) * $signed({{8{im_high[7]}}, im_high});
  assign im_cross_product = $signed({{9{im_high[7]}}, im_high}) * $signed({9'd0, im_low});
  assign im_low_product = {8'd0, im_low} * {8'd0, im_low};

  logic               product_valid;
  logic [8:0]         product_bin;
  logic [1:0]         product_channel;
  logic               product_excluded;
  logic               product_hit;
  logic [15:0]        re_high_square;
  logic signed [16:0] re_cross;
  logic [15:0]        re_low_square;
  logic [15:0]        im_high_square;
  logic signed [16:0] im_cross;
  logic [15:0]        im_low_square;

  always_ff @(posedge clk) begin
    if (reset)
      product_valid <= 1'b0;
    else
      product_valid <= sample_valid;
  end

  always_ff @(posedge clk) begin
    product_bin <= sample_bin;
    product_channel <= sample_channel;
    product_excluded <= excluded;
    product_hit <= tone_hit;
    re_high_square <= re_high_product;
    re_cross <= re_cross_product;
    re_low_square <= re_low_product;
    im_high_square <= im_high_product;
    im_cross <= im_cross_product;
    im_low_square <= im_low_product;
  end

  // POWER

  logic        power_valid;
  logic [8:0]  power_bin;
  logic [1:0]  power_channel;
  logic        power_excluded;
  logic        power_hit;
  logic [31:0] power;
  logic [31:0] power_next;

  // The sum wraps modulo 2^32, which is exact because the power is at most 2^31.
  assign power_next = {re_high_square, 16'd0}
                    + {{6{re_cross[16]}}, re_cross, 9'd0}
                    + {16'd0, re_low_square}
                    + {im_high_square, 16'd0}
                    + {{6{im_cross[16]}}, im_cross, 9'd0}
                    + {16'd0, im_low_square};

  always_ff @(posedge clk) begin
    if (reset)
      power_valid <= 1'b0;
    else
      power_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    power_bin <= product_bin;
    power_channel <= product_channel;
    power_excluded <= product_excluded;
    power_hit <= product_hit;
    power <= power_next;
  end

  // CHANNEL ACCUMULATORS

  logic [40:0] noise_work;
  logic [31:0] spur_work;
  logic [8:0]  spur_bin_work;
  logic        spur_found;
  logic [31:0] tone_work;

  // Bin 0 is always excluded, so it starts the channel.
  always_ff @(posedge clk) begin
    if (power_valid) begin
      if (power_bin == 9'd0) begin
        noise_work <= 41'd0;
        spur_work <= 32'd0;
        spur_bin_work <= 9'd0;
        spur_found <= 1'b0;
      end
      else if (!power_excluded) begin
        noise_work <= noise_work + {9'd0, power};
        if (!spur_found || power > spur_work) begin
          spur_work <= power;
          spur_bin_work <= power_bin;
          spur_found <= 1'b1;
        end
      end
      if (power_hit)
        tone_work <= power;
    end
  end

  // CHANNEL RESULTS

  logic       copy_valid;
  logic [1:0] copy_channel;

  logic [3:0][31:0] pending_tone_power;
  logic [3:0][15:0] pending_tone_phase;
  logic [3:0][31:0] pending_spur_power;
  logic [3:0][8:0]  pending_spur_bin;
  logic [3:0][40:0] pending_noise_sum;

  always_ff @(posedge clk) begin
    if (reset)
      copy_valid <= 1'b0;
    else
      copy_valid <= power_valid && power_bin == 9'd511;
  end

  always_ff @(posedge clk) begin
    copy_channel <= power_channel;
    if (copy_valid) begin
      pending_tone_power[copy_channel] <= tone_work;
      pending_spur_power[copy_channel] <= spur_work;
      pending_spur_bin[copy_channel] <= spur_bin_work;
      pending_noise_sum[copy_channel] <= noise_work;
    end
  end

  // TONE PHASE

  logic signed [19:0] cordic_x;
  logic signed [19:0] cordic_y;
  logic [15:0]        cordic_z;
  logic [3:0]         cordic_step;
  logic [1:0]         cordic_channel;
  logic               cordic_busy;
  logic               cordic_load;
  logic signed [19:0] re_scaled;
  logic signed [19:0] im_scaled;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [19:0] x_next;
  logic signed [19:0] y_next;
  logic [15:0]        z_next;
  logic [15:0]        angle;

  assign cordic_load = sample_valid && tone_hit;
  assign re_scaled = {{2{sample_re[15]}}, sample_re, 2'b00};
  assign im_scaled = {{2{sample_im[15]}}, sample_im, 2'b00};

  // atan(2^-i) in units of 2 pi / 65536
  always_comb begin
    case (cordic_step)
      4'd0:    angle = 16'd8192;
      4'd1:    angle = 16'd4836;
      4'd2:    angle = 16'd2555;
      4'd3:    angle = 16'd1297;
      4'd4:    angle = 16'd651;
      4'd5:    angle = 16'd326;
      4'd6:    angle = 16'd163;
      4'd7:    angle = 16'd81;
      4'd8:    angle = 16'd41;
      4'd9:    angle = 16'd20;
      4'd10:   angle = 16'd10;
      4'd11:   angle = 16'd5;
      4'd12:   angle = 16'd3;
      default: angle = 16'd1;
    endcase
  end

  assign x_shifted = cordic_x >>> cordic_step;
  assign y_shifted = cordic_y >>> cordic_step;

  always_comb begin
    if (!cordic_y[19]) begin
      x_next = cordic_x + y_shifted;
      y_next = cordic_y - x_shifted;
      z_next = cordic_z + angle;
    end
    else begin
      x_next = cordic_x - y_shifted;
      y_next = cordic_y + x_shifted;
      z_next = cordic_z - angle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      cordic_busy <= 1'b0;
    else if (cordic_load)
      cordic_busy <= 1'b1;
    else if (cordic_step == 4'd13)
      cordic_busy <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (cordic_load) begin
      cordic_step <= 4'd0;
      cordic_channel <= sample_channel;
      if (sample_re[15]) begin
        cordic_x <= -re_scaled;
        cordic_y <= -im_scaled;
        cordic_z <= 16'd32768;
      end
      else begin
        cordic_x <= re_scaled;
        cordic_y <= im_scaled;
        cordic_z <= 16'd0;
      end
    end
    else if (cordic_busy) begin
      cordic_step <= cordic_step + 4'd1;
      cordic_x <= x_next;
      cordic_y <= y_next;
      cordic_z <= z_next;
      if (cordic_step == 4'd13)
        pending_tone_phase[cordic_channel] <= z_next;
    end
  end

  // COMPLETION

  assign pipeline_busy = busy || sample_valid || product_valid || power_valid || copy_valid || cordic_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      done <= 1'b0;
    end
    else begin
      done <= active && !pipeline_busy;
      if (accept)
        active <= 1'b1;
      else if (!pipeline_busy)
        active <= 1'b0;
    end
  end

  // Results are published together and hold until the next completion.
  always_ff @(posedge clk) begin
    if (reset) begin
      tone_power <= '0;
      tone_phase <= '0;
      spur_power <= '0;
      spur_bin <= '0;
      noise_sum <= '0;
      result_tone_bin <= 9'd0;
      result_expected_phase <= 16'd0;
      result_exponent <= '0;
    end
    else if (active && !pipeline_busy) begin
      tone_power <= pending_tone_power;
      tone_phase <= pending_tone_phase;
      spur_power <= pending_spur_power;
      spur_bin <= pending_spur_bin;
      noise_sum <= pending_noise_sum;
      result_tone_bin <= step_tone_bin;
      result_expected_phase <= {step_phase_code, 8'd0};
      result_exponent <= step_exponent;
    end
  end

  // Start arrives while the gate may be closed, and done must see one more
  // edge to fall.
  assign clock_enable = start || active || done;

endmodule
