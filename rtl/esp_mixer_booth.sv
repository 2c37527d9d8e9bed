// Radix-4 partial product
module esp_mixer_booth (
  input  logic        one,
  input  logic        two,
  input  logic        negative,
  input  logic [13:0] multiplicand,
  output logic [14:0] row
);

  logic [14:0] magnitude;
  logic [14:0] signed_row;

  // Select 0, 1 or 2 times the multiplicand
  assign magnitude = one ? {multiplicand[13], multiplicand} : (two ? {multiplicand, 1'b0} : 15'd0);

  // Invert for a negative digit
  // The carry-in that completes the negation is added in another row.
  assign signed_row = magnitude ^ {15{negative}};

  // Flip the sign bit so the row needs no sign extension
  assign row = {~signed_row[14], signed_row[13:0]};

endmodule
