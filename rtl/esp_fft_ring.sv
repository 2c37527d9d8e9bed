// FFT delay line ring
module esp_fft_ring #(
  parameter int DEPTH = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stage_clk,
  input  logic        valid,
  input  logic [31:0] feed,
  output logic [31:0] word,
  input  logic        test_write,
  input  logic        test_read,
  input  logic        test_capture,
  input  logic [7:0]  test_address,
  input  logic [31:0] test_data
);

  // The write and capture registers take two words of the delay.
  localparam int LENGTH = DEPTH - 2;
  localparam logic [7:0] LAST = 8'(LENGTH - 1);

  logic [31:0] write_data;
  logic [7:0]  write_address;
  logic [7:0]  read_address;
  logic        capture_clk;
  logic        write_enable;
  logic        read_enable;
  logic [31:0] read_data;

  always_ff @(posedge stage_clk) begin
    write_data <= feed;
  end

  // Read the word that the next write replaces
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= 8'd0;
      read_address  <= 8'd1;
    end else begin
      write_address <= read_address;
      read_address  <= (read_address == LAST) ? 8'd0 : read_address + 8'd1;
    end
  end

  assign write_enable = valid | test_write;
  assign read_enable  = valid | test_read;

  esp_sram_2p256x32 u_sram (
    .clk    (clk),
    .a_men  (write_enable),
    .a_wen  (write_enable),
    .a_ren  (1'b0),
    .a_addr (test_write ? test_address : write_address),
    .a_din  (test_write ? test_data : write_data),
    .a_dout (),
    .b_men  (read_enable),
    .b_wen  (1'b0),
    .b_ren  (read_enable),
    .b_addr (test_read ? test_address : read_address),
    .b_din  (32'd0),
    .b_dout (read_data)
  );

  // Capture a read at the next stage word, however late it comes, because
  // the macro holds its output until its next read. A test read is
  // captured in the cycle after it.
  esp_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (valid | test_capture),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word <= read_data;
  end

endmodule
