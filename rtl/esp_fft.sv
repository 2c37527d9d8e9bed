// FFT
module esp_fft #(
  parameter int FFT_POINTS = 128
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          in_valid,
  input  logic [15:0]                   in_re,
  input  logic [15:0]                   in_im,
  output logic                          fft_valid,
  output logic [$clog2(FFT_POINTS)-1:0] fft_pos,
  output logic [15:0]                   fft_re,
  output logic [15:0]                   fft_im,
  input  logic                          memtest_active,
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [3:0]                    cfg_target,
  input  logic [7:0]                    cfg_addr,
  input  logic [63:0]                   cfg_wdata,
  output logic                          cfg_rvalid,
  output logic [63:0]                   cfg_rdata
);

  localparam int STAGES = $clog2(FFT_POINTS);

  logic [STAGES:0] link_valid;
  logic [15:0]     link_re [STAGES+1];
  logic [15:0]     link_im [STAGES+1];
  logic            last_clk;

  logic [1:0]      test_select;
  logic [1:0]      test_write;
  logic [1:0]      test_read;
  logic [1:0]      test_capture;
  logic [1:0]      test_reply;
  logic            reply_valid;
  logic [7:0]      test_address;
  logic [31:0]     test_data;
  logic [31:0]     ring_word [2];

  assign link_valid[0] = in_valid;
  assign link_re[0]    = in_re;
  assign link_im[0]    = in_im;

  // Decode memory test accesses to the two rings
  assign test_select[0] = cfg_valid & memtest_active & (cfg_target == 4'd3);
  assign test_select[1] = cfg_valid & memtest_active & (cfg_target == 4'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_write   <= 2'b00;
      test_read    <= 2'b00;
      test_capture <= 2'b00;
      test_reply   <= 2'b00;
      reply_valid  <= 1'b0;
    end else begin
      test_write   <= test_select & {2{cfg_write}};
      test_read    <= test_select & {2{~cfg_write}};
      test_capture <= test_read;
      test_reply   <= test_capture;
      reply_valid  <= |test_capture;
    end
  end

  always_ff @(posedge clk) begin
    test_address <= cfg_addr;
    test_data    <= cfg_wdata[31:0];
  end

  // Answer from the capture register at the pins of the ring that was read
  assign cfg_rvalid = reply_valid;
  assign cfg_rdata  = {32'd0, ({32{test_reply[0]}} & ring_word[0]) | ({32{test_reply[1]}} & ring_word[1])};

  for (genvar s = 0; s < STAGES; s++) begin : stage
    localparam int BLOCK = FFT_POINTS >> s;
    localparam bit ODD = (s % 2) == 1;
    localparam bit TWIDDLE = ODD && (BLOCK > 2);

    logic        stage_clk;
    logic [31:0] feed;
    logic [31:0] word;
    logic [15:0] feed_re;
    logic [15:0] feed_im;
    logic        out_valid;
    logic [15:0] out_re;
    logic [15:0] out_im;

    esp_fft_butterfly #(
      .BLOCK (BLOCK),
      .ODD   (ODD)
    ) u_butterfly (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (link_valid[s]),
      .in_re     (link_re[s]),
      .in_im     (link_im[s]),
      .stage_clk (stage_clk),
      .delay_re  (word[31:16]),
      .delay_im  (word[15:0]),
      .feed_re   (feed_re),
      .feed_im   (feed_im),
      .out_valid (out_valid),
      .out_re    (out_re),
      .out_im    (out_im)
    );

    assign feed = {feed_re, feed_im};

    // Keep the two longest delay lines in rings, the rest in registers
    if (s < 2) begin : ring
      esp_fft_ring #(
        .DEPTH (BLOCK / 2)
      ) u_ring (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .stage_clk    (stage_clk),
        .valid        (link_valid[s]),
        .feed         (feed),
        .word         (word),
        .test_write   (test_write[s]),
        .test_read    (test_read[s]),
        .test_capture (test_capture[s]),
        .test_address (test_address),
        .test_data    (test_data)
      );

      assign ring_word[s] = word;
    end else begin : line
      esp_fft_delay #(
        .DEPTH (BLOCK / 2)
      ) u_delay (
        .clk  (stage_clk),
        .feed (feed),
        .word (word)
      );
    end

    // Multiply by twiddles after an odd stage whose block before is over 4 words
    if (TWIDDLE) begin : rotation
      esp_fft_twiddle #(
        .BLOCK (2 * BLOCK)
      ) u_twiddle (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (out_valid),
        .in_re     (out_re),
        .in_im     (out_im),
        .out_valid (link_valid[s+1]),
        .out_re    (link_re[s+1]),
        .out_im    (link_im[s+1])
      );
    end else begin : direct
      assign link_valid[s+1] = out_valid;
      assign link_re[s+1]    = out_re;
      assign link_im[s+1]    = out_im;
    end

    if (s == STAGES - 1) begin : last
      assign last_clk = stage_clk;
    end
  end

  // Count output positions. The first word after reset is position 1,
  // because the N - 1 words held in the delay lines come out ahead of frame 0.
  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_pos <= '0;
    end else begin
      fft_pos <= fft_pos + 1'b1;
    end
  end

  assign fft_valid = link_valid[STAGES];
  assign fft_re    = link_re[STAGES];
  assign fft_im    = link_im[STAGES];

endmodule
