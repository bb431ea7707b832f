// Radix-2 butterfly and window multiplier of one FFT lane in four register stages.
module butterfly (
  input  logic        clk,
  input  logic        window_pass,
  input  logic [1:0]  block_shift,
  input  logic        operand_swap,
  input  logic [31:0] even_data,
  input  logic [31:0] odd_data,
  input  logic [31:0] coefficient,
  input  logic        write_swap,
  output logic [31:0] even_result,
  output logic [31:0] odd_result
);

  localparam logic signed [33:0] ROUND_HALF = 34'sd16384;

  // OPERAND STAGE

  logic [31:0]        operand_a_word;
  logic [31:0]        operand_b_word;
  logic signed [15:0] operand_a_re;
  logic signed [15:0] operand_a_im;
  logic signed [15:0] operand_b_re;
  logic signed [15:0] operand_b_im;

  assign operand_a_word = operand_swap ? odd_data : even_data;
  assign operand_b_word = operand_swap ? even_data : odd_data;

  always_ff @(posedge clk) begin
    operand_a_re <= $signed(operand_a_word[31:16]) >>> block_shift;
    operand_a_im <= $signed(operand_a_word[15:0]) >>> block_shift;
    operand_b_re <= $signed(operand_b_word[31:16]) >>> block_shift;
    operand_b_im <= $signed(operand_b_word[15:0]) >>> block_shift;
  end

  // ADD AND SUBTRACT STAGE

  // Every input of a butterfly stage is below 2^13 in magnitude after the
  // block shift, so the sum and the difference both fit in 16 bits.
  logic signed [15:0] difference_re;
  logic signed [15:0] difference_im;
  logic [15:0]        sum_re;
  logic [15:0]        sum_im;
  logic signed [15:0] factor_p_re;  // multiplicands of products 0 and 1
  logic signed [15:0] factor_p_im;
  logic signed [15:0] factor_q_re;  // multiplicands of products 2 and 3
  logic signed [15:0] factor_q_im;
  logic [31:0]        sum_stage_1;
  logic [31:0]        coefficient_stage;

  assign difference_re = operand_a_re - operand_b_re;
  assign difference_im = operand_a_im - operand_b_im;
  assign sum_re = operand_a_re + operand_b_re;
  assign sum_im = operand_a_im + operand_b_im;

  always_ff @(posedge clk) begin
    factor_p_re <= window_pass ? operand_a_re : difference_re;
    factor_p_im <= window_pass ? operand_a_im : difference_im;
    factor_q_re <= window_pass ? operand_b_re : difference_re;
    factor_q_im <= window_pass ? operand_b_im : difference_im;
    sum_stage_1 <= {sum_re, sum_im};
    coefficient_stage <= coefficient;
  end

  // PARTIAL PRODUCT STAGE

  // Twiddle words are {wr, wi} and window words {w(2k+1), w(2k)}, so the
  // butterfly takes wr, wi, wi, wr and the window pass lo, lo, hi, hi.
  logic signed [15:0] multiplier [4];
  logic signed [15:0] multiplicand [4];
  logic signed [23:0] partial_high [4];
  logic signed [23:0] partial_low [4];
  logic [31:0]        sum_stage_2;

  assign multiplier[0] = window_pass ? coefficient_stage[15:0] : coefficient_stage[31:16];
  assign multiplier[1] = coefficient_stage[15:0];
  assign multiplier[2] = window_pass ? coefficient_stage[31:16] : coefficient_stage[15:0];
  assign multiplier[3] = coefficient_stage[31:16];
  assign multiplicand[0] = factor_p_re;
  assign multiplicand[1] = factor_p_im;
  assign multiplicand[2] = factor_q_re;
  assign multiplicand[3] = factor_q_im;

  // Split every multiplier into a signed high byte and an unsigned low byte.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      partial_high[k] <= multiplicand[k] * $signed(multiplier[k][15:8]);
      partial_low[k] <= multiplicand[k] * $signed({1'b0, multiplier[k][7:0]});
    end
    sum_stage_2 <= sum_stage_1;
  end

  // PRODUCT SUM STAGE

  // A butterfly sums d.re x wr - d.im x wi and d.re x wi + d.im x wr in one
  // carry-save tree each, and the window pass rounds every product alone.
  logic signed [33:0] negated_high;
  logic signed [33:0] negated_low;
  logic signed [33:0] added_high;
  logic signed [33:0] added_low;
  logic signed [33:0] rounding;
  logic signed [33:0] rounded_a;
  logic signed [33:0] rounded_b;
  logic signed [33:0] rounded_c;
  logic signed [33:0] rounded_d;
  logic signed [18:0] scaled_a;
  logic signed [18:0] scaled_b;
  logic signed [16:0] scaled_c;
  logic signed [16:0] scaled_d;
  logic [31:0]        sum_stage_3;

  // Product 1 is subtracted as its complement plus one, and the two ones
  // join the rounding constant.
  assign negated_high = window_pass ? 34'sd0 : ~(34'(partial_high[1]) <<< 8);
  assign negated_low = window_pass ? 34'sd0 : ~34'(partial_low[1]);
  assign added_high = window_pass ? 34'sd0 : 34'(partial_high[3]) <<< 8;
  assign added_low = window_pass ? 34'sd0 : 34'(partial_low[3]);
  assign rounding = window_pass ? ROUND_HALF : ROUND_HALF + 34'sd2;

  assign rounded_a = (34'(partial_high[0]) <<< 8) + 34'(partial_low[0]) + negated_high + negated_low + rounding;
  assign rounded_b = (34'(partial_high[2]) <<< 8) + 34'(partial_low[2]) + added_high + added_low + ROUND_HALF;
  assign rounded_c = (34'(partial_high[1]) <<< 8) + 34'(partial_low[1]) + ROUND_HALF;
  assign rounded_d = (34'(partial_high[3]) <<< 8) + 34'(partial_low[3]) + ROUND_HALF;

  always_ff @(posedge clk) begin
    scaled_a <= 19'(rounded_a >>> 15);
    scaled_b <= 19'(rounded_b >>> 15);
    scaled_c <= 17'(rounded_c >>> 15);
    scaled_d <= 17'(rounded_d >>> 15);
    sum_stage_3 <= sum_stage_2;
  end

  // SATURATE AND ORDER FOR WRITE-BACK

  logic [15:0] result_a;
  logic [15:0] result_b;
  logic [15:0] result_c;
  logic [15:0] result_d;
  logic [31:0] result_operand_a;
  logic [31:0] result_operand_b;

  assign result_a = saturate(scaled_a);
  assign result_b = saturate(scaled_b);
  assign result_c = saturate(19'(scaled_c));
  assign result_d = saturate(19'(scaled_d));

  assign result_operand_a = window_pass ? {result_a, result_c} : sum_stage_3;
  assign result_operand_b = window_pass ? {result_b, result_d} : {result_a, result_b};
  assign even_result = write_swap ? result_operand_b : result_operand_a;
  assign odd_result = write_swap ? result_operand_a : result_operand_b;

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767)
      return 16'h7fff;
    else if (value < -19'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

endmodule
