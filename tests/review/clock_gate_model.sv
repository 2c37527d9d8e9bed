// Clock gate cell for Verilator

// The kit's model latches through a primitive on nets that only its specify block drives, which Verilator
// leaves undriven, so the review bench uses this functional cell in its place.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
