// FFT butterfly stage
module esp_fft_butterfly #(
  parameter int BLOCK = 256,
  parameter bit ODD   = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic        stage_clk,
  input  logic [15:0] delay_re,
  input  logic [15:0] delay_im,
  output logic [15:0] feed_re,
  output logic [15:0] feed_im,
  output logic        out_valid,
  output logic [15:0] out_re,
  output logic [15:0] out_im
);

  localparam int SPAN_BITS = $clog2(BLOCK) - 1;
  localparam int WIDTH = ODD ? SPAN_BITS + 2 : SPAN_BITS + 1;
  localparam logic [WIDTH-1:0] FIRST = WIDTH'(BLOCK);

  logic [WIDTH-1:0]   position;
  logic               second;
  logic               rotate;
  logic signed [15:0] cross_re;
  logic signed [15:0] cross_im;
  logic [15:0]        plus_re;
  logic [15:0]        minus_re;
  logic [15:0]        plus_im;
  logic [15:0]        minus_im;
  logic [15:0]        sum_im;
  logic [15:0]        difference_im;

  // Halve a + b with round half up as (a >> 1) + (b >> 1) + (a[0] | b[0]),
  // which never overflows
  function automatic logic [15:0] halve_sum(input logic signed [15:0] a, input logic signed [15:0] b);
    logic round_up;
    round_up  = a[0] | b[0];
    halve_sum = 16'(signed'(a[15:1])) + 16'(signed'(b[15:1])) + 16'(round_up);
  endfunction

  // Halve a - b with round half up as (a >> 1) - (b >> 1) + (a[0] & ~b[0]),
  // saturating its one overflow, 32768
  function automatic logic [15:0] halve_difference(input logic signed [15:0] a, input logic signed [15:0] b);
    logic               round_up;
    logic signed [16:0] rounded;
    round_up = a[0] & ~b[0];
    rounded  = 17'(signed'(a[15:1])) - 17'(signed'(b[15:1])) + 17'(round_up);
    if (rounded[16] != rounded[15]) begin
      halve_difference = 16'h7fff;
    end else begin
      halve_difference = rounded[15:0];
    end
  endfunction

  // Open the gate during reset too, so that the counters on this clock are
  // reset at a clock edge even in a simulator that starts with the reset low
  esp_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Count words, starting at the frame position of the first word after reset
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      position <= FIRST;
    end else begin
      position <= position + 1'b1;
    end
  end

  assign second = position[SPAN_BITS];

  // Rotate by -j in the second half of the block before
  if (ODD) begin : odd
    assign rotate = second & position[SPAN_BITS+1];
  end else begin : even
    assign rotate = 1'b0;
  end

  assign cross_re = rotate ? in_im : in_re;
  assign cross_im = rotate ? in_re : in_im;

  assign plus_re  = halve_sum(delay_re, cross_re);
  assign minus_re = halve_difference(delay_re, cross_re);
  assign plus_im  = halve_sum(delay_im, cross_im);
  assign minus_im = halve_difference(delay_im, cross_im);

  // Swap the imaginary sum and difference under -j
  assign sum_im        = rotate ? minus_im : plus_im;
  assign difference_im = rotate ? plus_im : minus_im;

  // Store the first half, pass the stored differences out
  assign feed_re = second ? minus_re : in_re;
  assign feed_im = second ? difference_im : in_im;

  always_ff @(posedge stage_clk) begin
    out_re <= second ? plus_re : delay_re;
    out_im <= second ? sum_im : delay_im;
  end

endmodule
