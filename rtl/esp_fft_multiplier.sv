// Booth multiplier for twiddle products
module esp_fft_multiplier #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0]  data,
  input  logic [14:0]       coefficient,
  output logic [WIDTH+14:0] product
);

  localparam int DIGITS = 8;
  localparam int TOTAL = WIDTH + 2 * DIGITS;

  logic [15:0]      multiplier;
  logic [TOTAL-1:0] sum;

  assign multiplier = {coefficient[14], coefficient};

  // Add radix-4 Booth rows, each made unsigned by flipping its sign bit and
  // subtracting that bit's weight once in the constant
  always_comb begin
    logic             high;
    logic             middle;
    logic             low;
    logic             one;
    logic             two;
    logic             negative;
    logic [WIDTH:0]   magnitude;
    logic [WIDTH:0]   row;

    sum = '0;
    for (int i = 0; i < DIGITS; i++) begin
      high     = multiplier[2*i+1];
      middle   = multiplier[2*i];
      low      = (i == 0) ? 1'b0 : multiplier[2*i-1];
      one      = middle ^ low;
      two      = (high & ~middle & ~low) | (~high & middle & low);
      negative = high & ~(middle & low);

      magnitude = ({(WIDTH+1){one}} & {data[WIDTH-1], data}) | ({(WIDTH+1){two}} & {data, 1'b0});
      row       = magnitude ^ {(WIDTH+1){negative}};

      sum = sum + (TOTAL'({~row[WIDTH], row[WIDTH-1:0]}) << (2 * i));
      sum = sum + (TOTAL'(negative) << (2 * i));
      sum = sum - (TOTAL'(1) << (WIDTH + 2 * i));
    end
  end

  assign product = sum[WIDTH+14:0];

endmodule
