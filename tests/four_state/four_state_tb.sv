// Four-state reset testbench
`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS = 7.27;
  localparam int FFT_POINTS = 128;
  localparam int RESET_CYCLES = 2;
  localparam real START_NS = 1.0;
  localparam int OPEN_LIMIT = 600;
  localparam int DRAIN_CYCLES = 1000;
  localparam int REPLIES = 3;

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

  logic checking;
  int   cycle;
  int   unknown_cycles;
  int   unknown_data;
  int   packet_beats;
  int   noops;
  int   replies;
  int   readouts;
  int   bad_packets;
  int   traffic_problems;

  // functional clock
  initial begin
    clk_core = 1'b0;
    forever begin
      #(PERIOD_NS / 2.0) clk_core = ~clk_core;
    end
  end

  // Control outputs, on both edges once the reset has acted.
  // Each is tested alone, because Icarus 13 finds every concatenation unknown.
  task automatic check_controls(input string edge_name);
    if ($isunknown(s_axis_tready) || $isunknown(m_axis_tvalid) || $isunknown(m_axis_tlast) || $isunknown(scan_out)) begin
      if (unknown_cycles < 10) begin
        $display("four_state: FAIL cycle %0d (%s): s_axis_tready=%b m_axis_tvalid=%b m_axis_tlast=%b scan_out=%b",
                 cycle, edge_name, s_axis_tready, m_axis_tvalid, m_axis_tlast, scan_out);
      end
      unknown_cycles++;
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      check_controls("mid-cycle");
    end
  end

  // Output monitor: count packets by type and check the data of every beat taken
  always @(posedge clk_core) begin
    if (checking) begin
      cycle++;
      check_controls("at the edge");
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        if ($isunknown(m_axis_tdata)) begin
          if (unknown_data < 10) begin
            $display("four_state: FAIL cycle %0d: beat %0d taken with m_axis_tdata=%h", cycle, packet_beats, m_axis_tdata);
          end
          unknown_data++;
        end
        packet_beats++;
        if (m_axis_tlast === 1'b1) begin
          if (packet_beats == 10) begin
            noops++;
          end else if (packet_beats == 2) begin
            replies++;
          end else if (packet_beats == 9) begin
            readouts++;
          end else begin
            bad_packets++;
          end
          packet_beats = 0;
        end
      end
    end
  end

  // One input beat, held until it is taken
  task automatic send(input logic [31:0] data, input logic last);
    s_axis_tdata <= data;
    s_axis_tlast <= last;
    s_axis_tvalid <= 1'b1;
    @(posedge clk_core);
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk_core);
    end
    s_axis_tvalid <= 1'b0;
    s_axis_tlast <= 1'b0;
  endtask

  task automatic write_word(input logic [3:0] target, input logic [7:0] address, input logic [63:0] data);
    send({4'h2, target, 16'h0000, address}, 1'b0);
    send(data[31:0], 1'b0);
    send(data[63:32], 1'b1);
  endtask

  task automatic read_word(input logic [3:0] target, input logic [7:0] address);
    send({4'h3, target, 16'h0000, address}, 1'b1);
  endtask

  // Echo of a ramp on beam 0 at azimuth 0
  task automatic send_echo(input logic discard);
    send({4'h1, 2'b00, discard, 1'b0, 24'h000000}, 1'b0);
    send(32'h0000_0000, 1'b0);
    for (int sample = 0; sample < FFT_POINTS; sample++) begin
      send({4'h0, 12'(sample * 5 - 300), 4'h0, 12'(700 - sample * 11)}, sample == FFT_POINTS - 1);
    end
  endtask

  initial begin
    checking = 1'b0;
    cycle = 0;
    unknown_cycles = 0;
    unknown_data = 0;
    packet_beats = 0;
    noops = 0;
    replies = 0;
    readouts = 0;
    bad_packets = 0;
    traffic_problems = 0;
    rst_n = 1'bx;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;

    // Assert the reset before the first clock edge, so that no edge can settle a register that lacks one,
    // and hold it for the minimum length
    #(START_NS);
    $display("four_state: reset asserted at %0.3f ns from an unknown state, for %0d cycles", $realtime, RESET_CYCLES);
    rst_n = 1'b0;
    #(PERIOD_NS / 8.0);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_n = 1'b1;

    // Wait for the post-reset clear
    fork
      begin
        wait (s_axis_tready === 1'b1);
      end
      begin
        repeat (OPEN_LIMIT) @(posedge clk_core);
        $display("four_state: FAIL s_axis_tready still low %0d cycles after the reset", OPEN_LIMIT);
        $display("FOUR STATE FAIL");
        $finish;
      end
    join_any
    disable fork;
    $display("four_state: s_axis_tready high in cycle %0d", cycle);

    // Traffic: opening packet, a register write and reads, table words, an echo and a discard echo
    @(negedge clk_core);
    send(32'h0000_0000, 1'b1);
    write_word(4'h0, 8'd3, 64'h0000_0000_0000_0123);
    read_word(4'h0, 8'd0);
    read_word(4'h0, 8'd3);
    write_word(4'h1, 8'd0, 64'h0000_0000_1000_4000);
    write_word(4'h2, 8'd0, 64'h7060_5040_3020_1000);
    write_word(4'h2, 8'd1, 64'hFFF0_E0D0_C0B0_A090);
    $display("four_state: configuration sent by cycle %0d", cycle);
    send_echo(1'b0);
    send_echo(1'b1);
    read_word(4'h0, 8'd2);
    $display("four_state: echo and discard echo sent by cycle %0d", cycle);

    // Let the pipeline and the readout drain
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    $display("four_state: %0d cycles checked; packets out: %0d no-operation, %0d replies, %0d readouts, %0d of other lengths",
             cycle, noops, replies, readouts, bad_packets);
    if (noops != 1 || replies != REPLIES || readouts < 1 || bad_packets != 0) begin
      $display("four_state: FAIL expected 1 no-operation packet, %0d replies and a readout", REPLIES);
      traffic_problems++;
    end
    if (unknown_data != 0) begin
      $display("four_state: FAIL %0d output beats were taken with unknown data", unknown_data);
    end
    if (unknown_cycles != 0) begin
      $display("four_state: FAIL a control output was unknown at %0d checks", unknown_cycles);
    end
    if (unknown_cycles == 0 && unknown_data == 0 && traffic_problems == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL");
    end
    $finish;
  end

endmodule
