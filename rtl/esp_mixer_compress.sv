// Carry-save reduction
module esp_mixer_compress #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 26
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  if (ROWS == 2) begin : done

    assign sum   = rows[0];
    assign carry = rows[1];

  end else begin : level

    localparam int GROUPS = ROWS / 3;
    localparam int SPARE  = ROWS % 3;
    localparam int NEXT   = 2 * GROUPS + SPARE;

    logic [WIDTH-1:0] reduced [NEXT];

    // Add each group of three rows
    for (genvar group = 0; group < GROUPS; group++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a        = rows[3*group];
      assign b        = rows[3*group+1];
      assign c        = rows[3*group+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

      assign reduced[2*group]   = a ^ b ^ c;
      assign reduced[2*group+1] = {majority, 1'b0};
    end

    // Pass the rows left over
    for (genvar spare = 0; spare < SPARE; spare++) begin : pass
      assign reduced[2*GROUPS+spare] = rows[3*GROUPS+spare];
    end

    esp_mixer_compress #(
      .ROWS  (NEXT),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (reduced),
      .sum   (sum),
      .carry (carry)
    );

  end

endmodule
