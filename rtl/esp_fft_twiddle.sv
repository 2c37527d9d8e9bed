// FFT twiddle multiplier
module esp_fft_twiddle #(
  parameter int BLOCK = 256
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic        out_valid,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  localparam int WIDTH = $clog2(BLOCK);
  localparam logic [WIDTH-1:0] SECOND = WIDTH'(BLOCK / 4 + 1);

  logic               input_clk;
  logic               product_clk;
  logic               output_clk;
  logic               staged_valid;
  logic               product_valid;
  logic [WIDTH-1:0]   position;
  logic signed [14:0] table_re;
  logic signed [13:0] table_im;
  logic [14:0]        shared_coefficient;
  logic [14:0]        imag_coefficient;
  logic [14:0]        real_coefficient;
  logic [15:0]        staged_re;
  logic [15:0]        staged_im;
  logic [16:0]        pair;
  logic [31:0]        shared_sum;
  logic [31:0]        shared_carry;
  logic [31:0]        imag_sum;
  logic [31:0]        imag_carry;
  logic [31:0]        real_sum;
  logic [31:0]        real_carry;
  logic [31:0]        imag_part [2];
  logic [31:0]        real_part [2];
  logic [31:0]        shared_part [2];
  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;

  // Saturate a rounded product to 16 bits
  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value[18:15] == {4{value[18]}}) begin
      saturate = value[15:0];
    end else begin
      saturate = {value[18], {15{~value[18]}}};
    end
  endfunction

  esp_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (input_clk)
  );

  // Open the gate during reset as well, as in esp_fft_butterfly
  esp_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (staged_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (product_clk)
  );

  esp_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid  <= 1'b0;
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      staged_valid  <= in_valid;
      product_valid <= staged_valid;
      out_valid     <= product_valid;
    end
  end

  // Look up the twiddle one word ahead, so count from the second word
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= SECOND;
    end else begin
      position <= position + 1'b1;
    end
  end

  esp_fft_twiddle_table #(
    .BLOCK (BLOCK)
  ) u_table (
    .position   (position),
    .twiddle_re (table_re),
    .twiddle_im (table_im)
  );

  // Keep c, d - c and -(c + d) for three products in place of four
  always_ff @(posedge product_clk) begin
    shared_coefficient <= table_re;
    imag_coefficient   <= 15'(table_im) - table_re;
    real_coefficient   <= -table_re - 15'(table_im);
  end

  // Add a + b a cycle ahead of the products, because the adder in front
  // of a Booth multiplier does not fit in one cycle with it
  always_ff @(posedge input_clk) begin
    staged_re <= in_re;
    staged_im <= in_im;
    pair      <= 17'(signed'(in_re)) + 17'(signed'(in_im));
  end

  // Form (a + b) c, b (-c - d) and a (d - c) side by side in carry-save form. The shared
  // product is added after the register, because two multiplier trees in a row miss the clock.
  esp_fft_multiplier #(
    .WIDTH (17)
  ) u_shared (
    .data         (pair),
    .coefficient  (shared_coefficient),
    .addend_sum   (32'd0),
    .addend_carry (32'd0),
    .sum          (shared_sum),
    .carry        (shared_carry)
  );

  esp_fft_multiplier #(
    .WIDTH (16)
  ) u_real (
    .data         (staged_im),
    .coefficient  (real_coefficient),
    .addend_sum   (32'd0),
    .addend_carry (32'd0),
    .sum          (real_sum),
    .carry        (real_carry)
  );

  esp_fft_multiplier #(
    .WIDTH (16)
  ) u_imag (
    .data         (staged_re),
    .coefficient  (imag_coefficient),
    .addend_sum   (32'd0),
    .addend_carry (32'd0),
    .sum          (imag_sum),
    .carry        (imag_carry)
  );

  always_ff @(posedge product_clk) begin
    real_part[0] <= real_sum;
    real_part[1] <= real_carry;
    imag_part[0] <= imag_sum;
    imag_part[1] <= imag_carry;
    shared_part[0] <= shared_sum;
    shared_part[1] <= shared_carry;
  end

  // Round and saturate, all modulo 2^32
  assign rounded_re = 19'(signed'(real_part[0] + real_part[1] + shared_part[0] + shared_part[1] + 32'd4096) >>> 13);
  assign rounded_im = 19'(signed'(imag_part[0] + imag_part[1] + shared_part[0] + shared_part[1] + 32'd4096) >>> 13);

  always_ff @(posedge output_clk) begin
    out_re <= saturate(rounded_re);
    out_im <= saturate(rounded_im);
  end

endmodule
