// FFT register delay line
module esp_fft_delay #(
  parameter int DEPTH = 1
) (
  input  logic        clk,
  input  logic [31:0] feed,
  output logic [31:0] word
);

  logic [31:0] line [DEPTH];

  always_ff @(posedge clk) begin
    line[0] <= feed;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  assign word = line[DEPTH-1];

endmodule
