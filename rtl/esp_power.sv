// Power detector
module esp_power #(
  parameter int FFT_POINTS = 256
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          fft_valid,
  input  logic [$clog2(FFT_POINTS)-1:0] fft_pos,
  input  logic [15:0]                   fft_re,
  input  logic [15:0]                   fft_im,
  output logic                          pwr_valid,
  output logic [$clog2(FFT_POINTS)-1:0] pwr_pos,
  output logic [19:0]                   pwr_value
);

  localparam int POS_BITS = $clog2(FFT_POINTS);

  logic                valid_magnitude;
  logic                valid_partial;
  logic [POS_BITS-1:0] pos_magnitude;
  logic [POS_BITS-1:0] pos_partial;
  logic [15:0]         re_magnitude;
  logic [15:0]         im_magnitude;
  logic [15:0]         re_high_high;
  logic [15:0]         re_high_low;
  logic [15:0]         re_low_low;
  logic [15:0]         im_high_high;
  logic [15:0]         im_high_low;
  logic [15:0]         im_low_low;
  logic [31:0]         power_sum;

  // valid pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_magnitude <= 1'b0;
      valid_partial   <= 1'b0;
      pwr_valid       <= 1'b0;
    end else begin
      valid_magnitude <= fft_valid;
      valid_partial   <= valid_magnitude;
      pwr_valid       <= valid_partial;
    end
  end

  // take magnitudes
  // The magnitude of -32768 is 32768, which still fits 16 unsigned bits.
  always_ff @(posedge clk) begin
    pos_magnitude <= fft_pos;
    re_magnitude  <= fft_re[15] ? 16'(-fft_re) : fft_re;
    im_magnitude  <= fft_im[15] ? 16'(-fft_im) : fft_im;
  end

  // form byte partial products
  always_ff @(posedge clk) begin
    pos_partial  <= pos_magnitude;
    re_high_high <= re_magnitude[15:8] * re_magnitude[15:8];
    re_high_low  <= re_magnitude[15:8] * re_magnitude[7:0];
    re_low_low   <= re_magnitude[7:0] * re_magnitude[7:0];
    im_high_high <= im_magnitude[15:8] * im_magnitude[15:8];
    im_high_low  <= im_magnitude[15:8] * im_magnitude[7:0];
    im_low_low   <= im_magnitude[7:0] * im_magnitude[7:0];
  end

  // add and round half up
  // The largest sum is 2^31 + 2^11, so the rounded power never exceeds 2^19.
  assign power_sum = {re_high_high, 16'd0}
                   + {im_high_high, 16'd0}
                   + {7'd0, re_high_low, 9'd0}
                   + {7'd0, im_high_low, 9'd0}
                   + {16'd0, re_low_low}
                   + {16'd0, im_low_low}
                   + 32'd2048;

  always_ff @(posedge clk) begin
    pwr_pos   <= pos_partial;
    pwr_value <= 20'(power_sum >> 12);
  end

endmodule
