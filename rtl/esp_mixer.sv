// Dechirp mixer
module esp_mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,
  input  logic        hdr_valid,
  input  logic [13:0] ref_cos,
  input  logic [13:0] ref_sin,
  output logic        mix_valid,
  output logic [15:0] mix_re,
  output logic [15:0] mix_im
);

  // Samples leave the parser three cycles after the header beat at the
  // earliest and meet their reference five registers later. The last of
  // these holds the radix-4 digits instead of the sample.
  localparam int DELAY = 5;

  localparam int DIGITS = 6;
  localparam int WIDTH  = 26;
  localparam int ROWS   = 2 * DIGITS + 2;

  // Rounding half up, less the bias of the flipped sign bits of the
  // twelve partial products in each sum. Its set bits miss the even bits
  // below 11, which leaves room there for one set of negation bits.
  localparam logic [WIDTH-1:0] BIAS = 26'd512 - (26'h555 << 15);

  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_start;
  logic [11:0]      delay_i [DELAY-1];
  logic [11:0]      delay_q [DELAY-1];

  logic [11:0]      sample_i;
  logic [11:0]      sample_q;
  logic [2:0]       i_bits [DIGITS];
  logic [2:0]       q_bits [DIGITS];
  logic [DIGITS-1:0] i_one_next;
  logic [DIGITS-1:0] i_two_next;
  logic [DIGITS-1:0] i_negative_next;
  logic [DIGITS-1:0] q_one_next;
  logic [DIGITS-1:0] q_two_next;
  logic [DIGITS-1:0] q_negative_next;
  logic [DIGITS-1:0] i_one;
  logic [DIGITS-1:0] i_two;
  logic [DIGITS-1:0] i_negative;
  logic [DIGITS-1:0] q_one;
  logic [DIGITS-1:0] q_two;
  logic [DIGITS-1:0] q_negative;

  logic [WIDTH-1:0] real_rows [ROWS];
  logic [WIDTH-1:0] imag_rows [ROWS];
  logic [2*DIGITS-1:0] real_negation;
  logic [2*DIGITS-1:0] imag_negation;
  logic [WIDTH-1:0] real_bias;
  logic [WIDTH-1:0] imag_bias;
  logic [WIDTH-1:0] real_sum;
  logic [WIDTH-1:0] real_carry;
  logic [WIDTH-1:0] imag_sum;
  logic [WIDTH-1:0] imag_carry;
  logic [WIDTH-1:0] real_sum_q;
  logic [WIDTH-1:0] real_carry_q;
  logic [WIDTH-1:0] imag_sum_q;
  logic [WIDTH-1:0] imag_carry_q;

  logic             product_valid;
  logic             product_start;
  logic             mix_start;
  logic             header_seen;
  logic [3:0]       header_age;

  // Delay the valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], smp_valid};
    end
  end

  // Delay the samples
  always_ff @(posedge clk) begin
    delay_start <= {delay_start[DELAY-2:0], smp_valid & smp_first & header_seen};
    delay_i[0]  <= smp_i;
    delay_q[0]  <= smp_q;
    for (int stage = 1; stage < DELAY - 1; stage++) begin
      delay_i[stage] <= delay_i[stage-1];
      delay_q[stage] <= delay_q[stage-1];
    end
  end

  assign sample_i = delay_i[DELAY-2];
  assign sample_q = delay_q[DELAY-2];

  // Recode the samples in radix 4
  assign i_bits[0] = {sample_i[1:0], 1'b0};
  assign q_bits[0] = {sample_q[1:0], 1'b0};

  for (genvar digit = 1; digit < DIGITS; digit++) begin : window
    assign i_bits[digit] = sample_i[2*digit+1:2*digit-1];
    assign q_bits[digit] = sample_q[2*digit+1:2*digit-1];
  end

  for (genvar digit = 0; digit < DIGITS; digit++) begin : recode
    assign i_one_next[digit]      = i_bits[digit][1] ^ i_bits[digit][0];
    assign i_two_next[digit]      = i_bits[digit] == 3'b011 || i_bits[digit] == 3'b100;
    assign i_negative_next[digit] = i_bits[digit][2] & ~(i_bits[digit][1] & i_bits[digit][0]);
    assign q_one_next[digit]      = q_bits[digit][1] ^ q_bits[digit][0];
    assign q_two_next[digit]      = q_bits[digit] == 3'b011 || q_bits[digit] == 3'b100;
    assign q_negative_next[digit] = q_bits[digit][2] & ~(q_bits[digit][1] & q_bits[digit][0]);
  end

  // Register the digits
  always_ff @(posedge clk) begin
    i_one      <= i_one_next;
    i_two      <= i_two_next;
    i_negative <= i_negative_next;
    q_one      <= q_one_next;
    q_two      <= q_two_next;
    q_negative <= q_negative_next;
  end

  // Form the partial products of I cos + Q sin and Q cos - I sin
  // The digits of I are negated for -I sin. A zero digit then gives an
  // all-ones row and a carry-in, which still sum to zero.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : product
    esp_mixer_booth u_i_cos (
      .one          (i_one[digit]),
      .two          (i_two[digit]),
      .negative     (i_negative[digit]),
      .multiplicand (ref_cos),
      .row          (real_rows[digit][2*digit+14:2*digit])
    );

    esp_mixer_booth u_q_sin (
      .one          (q_one[digit]),
      .two          (q_two[digit]),
      .negative     (q_negative[digit]),
      .multiplicand (ref_sin),
      .row          (real_rows[DIGITS+digit][2*digit+14:2*digit])
    );

    esp_mixer_booth u_q_cos (
      .one          (q_one[digit]),
      .two          (q_two[digit]),
      .negative     (q_negative[digit]),
      .multiplicand (ref_cos),
      .row          (imag_rows[digit][2*digit+14:2*digit])
    );

    esp_mixer_booth u_i_sin (
      .one          (i_one[digit]),
      .two          (i_two[digit]),
      .negative     (~i_negative[digit]),
      .multiplicand (ref_sin),
      .row          (imag_rows[DIGITS+digit][2*digit+14:2*digit])
    );

    // Zero the bits outside the row
    if (digit > 0) begin : low
      assign real_rows[digit][2*digit-1:0]        = '0;
      assign real_rows[DIGITS+digit][2*digit-1:0] = '0;
      assign imag_rows[digit][2*digit-1:0]        = '0;
      assign imag_rows[DIGITS+digit][2*digit-1:0] = '0;
    end

    assign real_rows[digit][WIDTH-1:2*digit+15]        = '0;
    assign real_rows[DIGITS+digit][WIDTH-1:2*digit+15] = '0;
    assign imag_rows[digit][WIDTH-1:2*digit+15]        = '0;
    assign imag_rows[DIGITS+digit][WIDTH-1:2*digit+15] = '0;
  end

  // Place the negation bits
  for (genvar digit = 0; digit < DIGITS; digit++) begin : negation
    assign real_negation[2*digit]   = i_negative[digit];
    assign real_negation[2*digit+1] = 1'b0;
    assign imag_negation[2*digit]   = q_negative[digit];
    assign imag_negation[2*digit+1] = 1'b0;
    assign real_bias[2*digit]       = q_negative[digit];
    assign real_bias[2*digit+1]     = BIAS[2*digit+1];
    assign imag_bias[2*digit]       = ~i_negative[digit];
    assign imag_bias[2*digit+1]     = BIAS[2*digit+1];
  end

  assign real_bias[WIDTH-1:2*DIGITS] = BIAS[WIDTH-1:2*DIGITS];
  assign imag_bias[WIDTH-1:2*DIGITS] = BIAS[WIDTH-1:2*DIGITS];

  assign real_rows[2*DIGITS]   = WIDTH'(real_negation);
  assign real_rows[2*DIGITS+1] = real_bias;
  assign imag_rows[2*DIGITS]   = WIDTH'(imag_negation);
  assign imag_rows[2*DIGITS+1] = imag_bias;

  esp_mixer_compress #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_real (
    .rows  (real_rows),
    .sum   (real_sum),
    .carry (real_carry)
  );

  esp_mixer_compress #(
    .ROWS  (ROWS),
    .WIDTH (WIDTH)
  ) u_imag (
    .rows  (imag_rows),
    .sum   (imag_sum),
    .carry (imag_carry)
  );

  // Register the carry-save sums
  always_ff @(posedge clk) begin
    real_sum_q   <= real_sum;
    real_carry_q <= real_carry;
    imag_sum_q   <= imag_sum;
    imag_carry_q <= imag_carry;
  end

  // Add and register the result
  // Both sums stay within 2^25 in magnitude for 12-bit samples and a
  // reference of at most 8191, so the rounded result needs no saturation.
  always_ff @(posedge clk) begin
    mix_re <= 16'((real_sum_q + real_carry_q) >> 10);
    mix_im <= 16'((imag_sum_q + imag_carry_q) >> 10);
  end

  // Follow with the valid bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      mix_valid     <= 1'b0;
    end else begin
      product_valid <= delay_valid[DELAY-1];
      mix_valid     <= product_valid;
    end
  end

  // Track the pulse start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_seen   <= 1'b0;
      header_age    <= '0;
      product_start <= 1'b0;
      mix_start     <= 1'b0;
    end else begin
      header_seen   <= hdr_valid;
      product_start <= delay_start[DELAY-1];
      mix_start     <= product_start;
      if (hdr_valid) begin
        header_age <= '0;
      end else if (header_age != 4'hf) begin
        header_age <= header_age + 4'd1;
      end
    end
  end

  // The header beat lies two cycles before hdr_valid, so a first sample
  // that followed it at once must be mixed while the age is at most 10.
`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else if (mix_valid && mix_start) begin
      assert (header_age <= 4'd10)
        else $error("pulse start: first product %0d cycles after the header beat", header_age + 2);
    end
  end
`endif

endmodule
