// Power detector
module esp_power #(
  parameter int FFT_POINTS = 128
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

  logic                valid_partial;
  logic [POS_BITS-1:0] pos_partial;
  logic [14:0]         re_high_high;
  logic [15:0]         re_high_low;
  logic [15:0]         re_low_low;
  logic [14:0]         im_high_high;
  logic [15:0]         im_high_low;
  logic [15:0]         im_low_low;
  logic [31:0]         power_sum;

  // delay valid
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_partial <= 1'b0;
      pwr_valid     <= 1'b0;
    end else begin
      valid_partial <= fft_valid;
      pwr_valid     <= valid_partial;
    end
  end

  // form byte partial products
  // Each part splits into a signed high byte h and an unsigned low byte l,
  // so its square is h h 2^16 + h l 2^9 + l l. Only h l can be negative.
  always_ff @(posedge clk) begin
    pos_partial  <= fft_pos;
    re_high_high <= 15'($signed(fft_re[15:8]) * $signed(fft_re[15:8]));
    re_high_low  <= 16'($signed(fft_re[15:8]) * $signed({1'b0, fft_re[7:0]}));
    re_low_low   <= fft_re[7:0] * fft_re[7:0];
    im_high_high <= 15'($signed(fft_im[15:8]) * $signed(fft_im[15:8]));
    im_high_low  <= 16'($signed(fft_im[15:8]) * $signed({1'b0, fft_im[7:0]}));
    im_low_low   <= fft_im[7:0] * fft_im[7:0];
  end

  // add and round half up
  // The sum is taken modulo 2^32. Its true value lies between 2^11 and
  // 2^31 + 2^11, so it is exact and the rounded power never exceeds 2^19.
  assign power_sum = {1'b0, re_high_high, 16'd0}
                   + {1'b0, im_high_high, 16'd0}
                   + {{7{re_high_low[15]}}, re_high_low, 9'd0}
                   + {{7{im_high_low[15]}}, im_high_low, 9'd0}
                   + {16'd0, re_low_low}
                   + {16'd0, im_low_low}
                   + 32'd2048;

  always_ff @(posedge clk) begin
    pwr_pos   <= pos_partial;
    pwr_value <= 20'(power_sum >> 12);
  end

endmodule
