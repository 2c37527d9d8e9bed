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
  localparam logic [WIDTH-1:0] FIRST = WIDTH'(BLOCK / 4);

  logic               product_clk;
  logic               output_clk;
  logic               product_valid;
  logic [WIDTH-1:0]   position;
  logic [WIDTH-1:0]   position_next;
  logic signed [14:0] table_re;
  logic signed [13:0] table_im;
  logic [14:0]        cosine;
  logic [14:0]        difference;
  logic [14:0]        total;
  logic [16:0]        pair;
  logic [31:0]        shared_product;
  logic [30:0]        imag_product;
  logic [30:0]        real_product;
  logic [31:0]        shared;
  logic [30:0]        imag_part;
  logic [30:0]        real_part;
  logic signed [18:0] rounded_re;
  logic signed [18:0] rounded_im;

  // Saturate a rounded product to 16 bits
  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -19'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  esp_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid),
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
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid     <= product_valid;
    end
  end

  // Look up the next word's twiddle one word ahead
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= FIRST;
    end else begin
      position <= position_next;
    end
  end

  assign position_next = position + 1'b1;

  esp_fft_twiddle_table #(
    .BLOCK (BLOCK)
  ) u_table (
    .position   (position_next),
    .twiddle_re (table_re),
    .twiddle_im (table_im)
  );

  // Keep c, d - c and c + d for three products in place of four
  always_ff @(posedge product_clk) begin
    cosine     <= table_re;
    difference <= 15'(table_im) - table_re;
    total      <= table_re + 15'(table_im);
  end

  // Multiply (a + b) c, a (d - c) and b (c + d)
  assign pair = 17'(signed'(in_re)) + 17'(signed'(in_im));

  esp_fft_multiplier #(
    .WIDTH (17)
  ) u_shared (
    .data        (pair),
    .coefficient (cosine),
    .product     (shared_product)
  );

  esp_fft_multiplier #(
    .WIDTH (16)
  ) u_imag (
    .data        (in_re),
    .coefficient (difference),
    .product     (imag_product)
  );

  esp_fft_multiplier #(
    .WIDTH (16)
  ) u_real (
    .data        (in_im),
    .coefficient (total),
    .product     (real_product)
  );

  always_ff @(posedge product_clk) begin
    shared    <= shared_product;
    imag_part <= imag_product;
    real_part <= real_product;
  end

  // Combine, round and saturate
  assign rounded_re = 19'((signed'(shared) - 32'(signed'(real_part)) + 32'sd4096) >>> 13);
  assign rounded_im = 19'((signed'(shared) + 32'(signed'(imag_part)) + 32'sd4096) >>> 13);

  always_ff @(posedge output_clk) begin
    out_re <= saturate(rounded_re);
    out_im <= saturate(rounded_im);
  end

endmodule
