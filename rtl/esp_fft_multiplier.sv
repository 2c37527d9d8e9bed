// Booth multiplier for twiddle products
module esp_fft_multiplier #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] data,
  input  logic [14:0]      coefficient,
  input  logic [31:0]      addend_sum,
  input  logic [31:0]      addend_carry,
  output logic [31:0]      sum,
  output logic [31:0]      carry
);

  localparam int DIGITS = 8;

  logic [15:0]       multiplier;
  logic [DIGITS-1:0] negatives;
  logic [31:0]       rows [DIGITS+1];
  logic [31:0]       level1 [6];
  logic [31:0]       level2 [4];
  logic [31:0]       level3 [3];
  logic [31:0]       level4 [2];
  logic [31:0]       level5 [3];

  // Add three rows into a sum row and a carry row
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [30:0] majority;
    majority = (a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]);
    compress = {a ^ b ^ c, majority, 1'b0};
  endfunction

  assign multiplier = {coefficient[14], coefficient};

  // Form radix-4 Booth rows. Each row carries the negate bit of the row
  // below in its two free low bits, and its sign is extended by the
  // constant ones at its top instead of by copies of the sign bit.
  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic           high;
    logic           middle;
    logic           low;
    logic           one;
    logic           two;
    logic [WIDTH:0] row;

    assign high   = multiplier[2*i+1];
    assign middle = multiplier[2*i];

    if (i == 0) begin : first
      assign low = 1'b0;
    end else begin : next
      assign low = multiplier[2*i-1];
    end

    assign one          = middle ^ low;
    assign two          = (high & ~middle & ~low) | (~high & middle & low);
    assign negatives[i] = high & ~(middle & low);
    assign row          = ((two ? {data, 1'b0} : {data[WIDTH-1], data}) & {(WIDTH+1){one | two}}) ^ {(WIDTH+1){negatives[i]}};

    if (i == 0) begin : bottom
      assign rows[i] = 32'({~row[WIDTH], row[WIDTH], row});
    end else begin : upper
      assign rows[i] = 32'({1'b1, ~row[WIDTH], row[WIDTH-1:0], 1'b0, negatives[i-1]}) << (2 * i - 2);
    end
  end

  assign rows[DIGITS] = 32'(negatives[DIGITS-1]) << (2 * DIGITS - 2);

  // Reduce nine rows to two, then add the addend pair, which can arrive later
  assign {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
  assign {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
  assign {level1[4], level1[5]} = compress(rows[6], rows[7], rows[8]);

  assign {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);

  assign {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];

  assign {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);

  assign {level5[0], level5[1]} = compress(level4[0], level4[1], addend_sum);
  assign level5[2] = addend_carry;

  assign {sum, carry} = compress(level5[0], level5[1], level5[2]);

endmodule
