// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_BITS = 16384;
  localparam int HEAD_BITS = 64;
  localparam int EXTRA_BITS = 256;
  localparam real PERIOD_NS = 40.0;

  logic        clk_core;
  logic        rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  logic        m_axis_tready;

  havre_esp dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  int   length [CHAINS];
  logic invert [CHAINS];
  logic sent [CHAINS][MAX_BITS];
  logic seen [CHAINS][MAX_BITS];
  int   longest;
  int   pattern_bits;
  int   walk_bits;
  int   cycles;
  int   failures;

  // shift clock
  initial begin
    clk_core = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk_core = ~clk_core;
    end
  end

  // Alternating bits, a walking one, a walking zero and a pseudo-random tail, different in every chain.
  // The walking bits sit at triangular offsets so that no shifted copy of the pattern matches it.
  function automatic logic pattern_bit(input int chain, input int index);
    int offset;
    int step;
    logic [15:0] lfsr;
    if (index < HEAD_BITS) begin
      return logic'((index + chain) % 2);
    end
    offset = index - HEAD_BITS;
    if (offset < 2 * walk_bits) begin
      step = 0;
      while ((step + 1) * (step + 2) / 2 <= offset % walk_bits) begin
        step++;
      end
      return logic'((step * (step + 1) / 2 == offset % walk_bits) ^ (offset >= walk_bits));
    end
    lfsr = 16'hACE1 ^ (16'(chain + 1) * 16'h1F35);
    for (int i = 0; i <= offset - 2 * walk_bits; i++) begin
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
    return lfsr[0];
  endfunction

  // Count the bits that match when the chain delays by the given number of cycles
  function automatic int matches_at(input int chain, input int delay);
    int count;
    count = 0;
    for (int i = 0; i < pattern_bits && i + delay < cycles; i++) begin
      if (seen[chain][i + delay] === (sent[chain][i] ^ invert[chain])) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic judge_chain(input int chain);
    int wrong;
    int unknown;
    int first_wrong;
    int best_delay;
    int best_count;
    int count;
    wrong = 0;
    unknown = 0;
    first_wrong = -1;
    for (int i = 0; i < pattern_bits; i++) begin
      if (seen[chain][i + length[chain]] !== (sent[chain][i] ^ invert[chain])) begin
        if (seen[chain][i + length[chain]] !== 1'b0 && seen[chain][i + length[chain]] !== 1'b1) begin
          unknown++;
        end
        wrong++;
        if (first_wrong < 0) begin
          first_wrong = i;
        end
      end
    end
    if (wrong == 0) begin
      $display("scan: chain %0d, %0d flip-flops: %0d bits came out unchanged after %0d cycles",
               chain, length[chain], pattern_bits, length[chain]);
      return;
    end

    // Find the delay that fits best, to say what the chain looks like
    best_delay = -1;
    best_count = -1;
    for (int delay = 0; delay <= longest + EXTRA_BITS; delay++) begin
      count = matches_at(chain, delay);
      if (count > best_count) begin
        best_count = count;
        best_delay = delay;
      end
    end
    $display("scan: FAIL chain %0d, %0d flip-flops: %0d of %0d bits wrong after %0d cycles (%0d unknown), first at bit %0d",
             chain, length[chain], wrong, pattern_bits, length[chain], unknown, first_wrong);
    $display("scan:      best fit is a delay of %0d cycles, with %0d of %0d bits matching",
             best_delay, best_count, pattern_bits);
    failures++;
  endtask

  initial begin
    string key;
    int value;
    failures = 0;

    // Read the traced chains
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, value)) begin
        $display("scan: FAIL no +length%0d given", chain);
        $display("SCAN FAIL");
        $finish;
      end
      length[chain] = value;
      key = $sformatf("invert%0d=%%d", chain);
      value = 0;
      void'($value$plusargs(key, value));
      invert[chain] = logic'(value);
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    pattern_bits = longest + EXTRA_BITS;
    walk_bits = (pattern_bits - HEAD_BITS) / 4;
    cycles = pattern_bits + longest + 2;
    if (cycles > MAX_BITS) begin
      $display("scan: FAIL chains of %0d flip-flops need %0d cycles, over the bench's %0d", longest, cycles, MAX_BITS);
      $display("SCAN FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int i = 0; i < pattern_bits; i++) begin
        sent[chain][i] = pattern_bit(chain, i);
      end
    end
    $display("scan: %0d chains, longest %0d flip-flops, pattern of %0d bits, %0d shift cycles at %0.1f ns",
             CHAINS, longest, pattern_bits, cycles, PERIOD_NS);

    // Shift mode with the reset pin inactive and the streams idle
    rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;

    // Sample each output and drive the next input bit between rising edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < pattern_bits ? sent[chain][cycle] : 1'b0;
      end
      if (cycle % 256 == 255) begin
        $display("scan: %0d of %0d cycles shifted", cycle + 1, cycles);
      end
    end

    // Compare every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge_chain(chain);
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("scan: %0d of %0d chains failed", failures, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
