// Havre-ESP top-level testbench
module havre_esp_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FILE_LINES = 131072;
  localparam int REPLY_BEATS = 8192;
  localparam int READOUT_BEATS = 16384;
  localparam int PACKET_BEATS = 32;
  localparam int NOOP_BEATS = 10;
  localparam int SYNC_CYCLES = 2;
  localparam int CLEAR_CYCLES = 256;
  localparam int OPEN_LIMIT = 1000;
  localparam int DRAIN_LIMIT = 20000;
  localparam int QUIET_CYCLES = 600;
  localparam int STEADY_SKIP = 4;

  // rst_n falls this long after a rising clk_core edge, the latest that the interface allows while the clock runs
  localparam real RESET_FALL_NS = 1.5;

  // A first sample accepted in the cycle after the header's last beat is
  // loaded into the mixer's output register 8 cycles later. The delay line
  // is fixed, so a later sample is mixed as many cycles after its own beat.
  localparam int SAMPLE_TO_PRODUCT = 8;

  localparam logic [63:0] READOUT_HEADER_FIELDS = 64'hFF01_001F_0000_0000;
  localparam logic [63:0] REPLY_HEADER_FIELDS = 64'hFF80_000F_0000_00FF;

  typedef enum int {
    PHASE_PLAY,
    PHASE_RESET,
    PHASE_OPEN,
    PHASE_DRAIN,
    PHASE_QUIET
  } phase_t;

  typedef enum int {
    INPUT_DROP,
    INPUT_IDLE,
    INPUT_BUSY
  } input_state_t;

  logic        clk_core;
  logic        rst_n;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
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

  // case files
  logic [63:0] scratch_low [FILE_LINES];
  logic [63:0] scratch_high [FILE_LINES];
  logic [63:0] stim [FILE_LINES];
  logic [63:0] reply_words [REPLY_BEATS];
  logic [63:0] reply_masks [REPLY_BEATS];
  int          reply_deadlines [REPLY_BEATS / 2];
  logic [63:0] readout_words [READOUT_BEATS];
  int          stim_lines;
  int          stim_end;
  int          stim_beats;
  int          line_cycles [FILE_LINES];
  int          reply_total;
  int          readout_total;

  // run state
  string       test_name;
  string       case_dir;
  real         period_ns;
  real         reset_fall_ns;
  int          cycle;
  int          watchdog_limit;
  phase_t      phase;
  int          line_index;
  int          progress_mark;
  int          reset_left;
  int          release_cycle;
  int          drain_start;
  int          quiet_left;
  logic        started;
  logic        input_open;
  int          resets;
  logic        reset_edge_pending;
  int          traffic_resets;

  // input monitor
  input_state_t input_state;
  int          echoes;
  int          echo_first_cycle;
  int          echo_last_cycle;
  int          echo_spacing_min;
  int          echo_spacing_max;
  int          echo_beat;
  int          header_last_cycle;
  int          pulses;
  int          pulse_start_min;
  int          pulse_start_max;
  int          configs;
  int          stall_cycles;
  logic        stall_reported;

  // output monitor
  logic [63:0] packet [PACKET_BEATS];
  int          packet_length;
  int          output_packets;
  logic        opening_pending;
  int          opening_prefix;
  int          noops;
  int          joined;
  int          superseded;
  int          reply_count;
  int          reply_margin_min;
  int          readout_count;
  logic        hold_pending;
  logic [63:0] hold_data;
  logic        hold_last;

  // The clock reads its own period, so that it shares no variable with the cycle loop.
  initial begin
    real half_period;
    clk_core = 1'b0;
    if (!$value$plusargs("period_ns=%f", half_period)) begin
      half_period = 7.27;
    end
    half_period = half_period / 2.0;
    if (half_period > 0.0) begin
      forever begin
        #(half_period) clk_core = ~clk_core;
      end
    end
  end

  // A failing workload run still reports its stalls, so that a stall shows as a figure.
  task automatic stop_run();
    if (test_name == "workload" && !stall_reported) begin
      stall_reported = 1'b1;
      $display("FIGURE stall_cycles %0d", stall_cycles);
    end
    $display("BENCH FAIL");
    $finish;
    wait (1'b0);
  endtask

  task automatic fail(input string message);
    $display("error: run %s, cycle %0d: %s", test_name, cycle, message);
    stop_run();
  endtask

  task automatic fail_beat(input string kind, input int index, input int beat,
                           input logic [63:0] expected, input logic [63:0] got,
                           input logic [63:0] mask);
    $display("mismatch: run %s, cycle %0d: %s %0d (output packet %0d) beat %0d",
             test_name, cycle, kind, index, output_packets, beat);
    $display("  expected %016h", expected);
    $display("  got      %016h", got);
    $display("  mask     %016h", mask);
    stop_run();
  endtask

  // Read each file twice over opposite fills, so a line that is absent shows as a disagreement.
  task automatic load_file(input string name, output int lines);
    string path;
    path = {case_dir, "/", name};
    for (int i = 0; i < FILE_LINES; i++) begin
      scratch_low[i] = '0;
      scratch_high[i] = '1;
    end
    $readmemh(path, scratch_low);
    $readmemh(path, scratch_high);

    lines = 0;
    while (lines < FILE_LINES && scratch_low[lines] == scratch_high[lines]) begin
      lines++;
    end
    for (int i = lines; i < FILE_LINES; i++) begin
      if (scratch_low[i] == scratch_high[i]) begin
        fail($sformatf("%s has a gap after data line %0d", path, lines));
      end
    end
    if (lines == 0) begin
      fail($sformatf("%s is missing or holds no data", path));
    end
    $display("loaded %s: %0d data lines", path, lines);
  endtask

  task automatic load_case();
    int lines;
    int mask_lines;
    int mask_total;

    // stimulus
    load_file("stim.hex", stim_lines);
    for (int i = 0; i < stim_lines; i++) begin
      stim[i] = scratch_low[i];
    end

    // check the stimulus ops
    if (stim[0][63:60] != 4'd1) begin
      fail("stim.hex does not open with a reset (op 1)");
    end
    stim_end = -1;
    stim_beats = 0;
    watchdog_limit = DRAIN_LIMIT + QUIET_CYCLES + 100;
    for (int i = 0; i < stim_lines && stim_end < 0; i++) begin
      case (stim[i][63:60])
        4'd0: begin
          stim_beats++;
          watchdog_limit += 1;
        end
        4'd1: begin
          if (stim[i][15:0] < 16'd2) begin
            fail($sformatf("stim.hex data line %0d: reset of %0d cycles, 2 is the minimum", i + 1, stim[i][15:0]));
          end
          watchdog_limit += int'(stim[i][15:0]) + OPEN_LIMIT;
        end
        4'd2: stim_end = i;
        default: fail($sformatf("stim.hex data line %0d: unknown op %0d", i + 1, stim[i][63:60]));
      endcase
    end
    if (stim_end < 0) begin
      fail("stim.hex has no end line (op 2)");
    end
    if (stim_lines > stim_end + 1) begin
      fail($sformatf("stim.hex has %0d data lines after its end line", stim_lines - stim_end - 1));
    end

    // replies and their masks
    load_file("replies.hex", lines);
    reply_total = int'(scratch_low[0]);
    if (scratch_low[0] > 64'(REPLY_BEATS / 2)) begin
      fail($sformatf("replies.hex: %0d replies, the bench holds %0d", scratch_low[0], REPLY_BEATS / 2));
    end
    if (lines != 1 + 2 * reply_total) begin
      fail($sformatf("replies.hex: %0d data lines for %0d replies", lines, reply_total));
    end
    for (int i = 0; i < 2 * reply_total; i++) begin
      reply_words[i] = scratch_low[1 + i];
    end
    load_file("replies_mask.hex", mask_lines);
    mask_total = int'(scratch_low[0]);
    if (mask_total != reply_total || mask_lines != lines) begin
      fail($sformatf("replies_mask.hex: %0d replies in %0d lines, replies.hex has %0d in %0d",
                     mask_total, mask_lines, reply_total, lines));
    end
    for (int i = 0; i < 2 * reply_total; i++) begin
      reply_masks[i] = scratch_low[1 + i];
    end
    load_file("reply_deadlines.hex", lines);
    if (scratch_low[0] != 64'(reply_total) || lines != 1 + reply_total) begin
      fail($sformatf("reply_deadlines.hex: %0d replies in %0d lines, replies.hex has %0d",
                     scratch_low[0], lines, reply_total));
    end
    for (int i = 0; i < reply_total; i++) begin
      reply_deadlines[i] = int'(scratch_low[1 + i]);
    end

    // readouts
    load_file("readouts.hex", lines);
    readout_total = int'(scratch_low[0]);
    if (scratch_low[0] > 64'(READOUT_BEATS / 9)) begin
      fail($sformatf("readouts.hex: %0d readouts, the bench holds %0d", scratch_low[0], READOUT_BEATS / 9));
    end
    if (lines != 1 + 9 * readout_total) begin
      fail($sformatf("readouts.hex: %0d data lines for %0d readouts", lines, readout_total));
    end
    for (int i = 0; i < 9 * readout_total; i++) begin
      readout_words[i] = scratch_low[1 + i];
    end
  endtask

  task automatic drive_idle();
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
  endtask

  // Offer the first beat after a reset line, as the receiver holds it until the input opens.
  task automatic offer_next_beat(input int line);
    drive_idle();
    if (line < stim_end && stim[line][63:60] == 4'd0) begin
      s_axis_tdata = stim[line][31:0];
      s_axis_tvalid = stim[line][34];
      s_axis_tlast = stim[line][33];
    end
  endtask

  // Lower rst_n and restart the reset bookkeeping of both monitors.
  task automatic begin_reset(input int length);
    rst_n = 1'b0;
    reset_left = length;
    resets++;
    reset_edge_pending = 1'b1;
    started = 1'b1;
    input_open = 1'b0;
    input_state = INPUT_DROP;
    hold_pending = 1'b0;
    if (opening_pending) begin
      superseded++;
      $display("reset %0d at cycle %0d: the no-op packet of reset %0d has not arrived yet",
               resets, cycle, resets - 1);
    end
    opening_pending = 1'b1;
    opening_prefix = packet_length;
    $display("reset %0d at cycle %0d: rst_n low for %0d cycles, %0d output beats of a packet cut",
             resets, cycle, length, packet_length);
  endtask

  // Drive the inputs for one cycle, between clock edges.
  task automatic drive_cycle();
    logic [63:0] word;

    // hold and release reset, with the offered beat held
    if (phase == PHASE_RESET) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        release_cycle = cycle;
        phase = PHASE_OPEN;
      end
      m_axis_tready = 1'b1;
      return;
    end

    // wait for the post-reset clear
    if (phase == PHASE_OPEN) begin
      if (!s_axis_tready) begin
        if (cycle - release_cycle > OPEN_LIMIT) begin
          fail($sformatf("s_axis_tready still low %0d cycles after reset %0d was released", OPEN_LIMIT, resets));
        end
        m_axis_tready = 1'b1;
        return;
      end
      if (cycle - release_cycle < CLEAR_CYCLES) begin
        fail($sformatf("s_axis_tready high %0d cycles after reset %0d was released, before the %0d-cycle clear",
                       cycle - release_cycle, resets, CLEAR_CYCLES));
      end
      input_open = 1'b1;
      $display("reset %0d: input open at cycle %0d, %0d cycles after release",
               resets, cycle, cycle - release_cycle);
      phase = PHASE_PLAY;
    end

    if (phase != PHASE_PLAY) begin
      drive_idle();
      return;
    end

    // play one stimulus line
    word = stim[line_index];
    line_cycles[line_index] = cycle;
    case (word[63:60])
      4'd0: begin
        s_axis_tdata = word[31:0];
        s_axis_tvalid = word[34];
        s_axis_tlast = word[33];
        m_axis_tready = word[40];
        line_index++;
      end
      4'd1: begin
        offer_next_beat(line_index + 1);
        begin_reset(int'(word[15:0]));
        phase = PHASE_RESET;
        line_index++;
      end
      default: begin
        drive_idle();
        phase = PHASE_DRAIN;
        drain_start = cycle;
        $display("stimulus end at cycle %0d: %0d of %0d replies, %0d of %0d readouts in",
                 cycle, reply_count, reply_total, readout_count, readout_total);
      end
    endcase

    // report progress
    if (line_index >= progress_mark * stim_end / 4 && progress_mark < 4) begin
      $display("stimulus %0d%% at cycle %0d: %0d echoes in, %0d replies and %0d readouts checked",
               progress_mark * 25, cycle, echoes, reply_count, readout_count);
      progress_mark++;
    end
  endtask

  // Give the cycle by which a reply's last beat must be out. Lines not yet
  // played are one cycle apart, because a reply's bound never crosses a reset.
  function automatic int deadline_cycle(input int line);
    if (line < line_index) begin
      return line_cycles[line];
    end
    if (phase == PHASE_DRAIN || phase == PHASE_QUIET) begin
      return drain_start + line - stim_end;
    end
    if (phase == PHASE_PLAY) begin
      return cycle + line - (line_index - 1);
    end
    return cycle + 1 + line - line_index;
  endfunction

  task automatic check_reply();
    int base;
    int deadline;
    base = 2 * reply_count;

    // format from the interface
    if (packet[0][63:56] != 8'h02) begin
      fail_beat("reply", reply_count, 0, {8'h02, 56'd0}, packet[0], 64'hFF00_0000_0000_0000);
    end
    if ((packet[0] & ~REPLY_HEADER_FIELDS) != '0) begin
      fail_beat("reply", reply_count, 0, packet[0] & REPLY_HEADER_FIELDS, packet[0], ~REPLY_HEADER_FIELDS);
    end
    if (packet[0][55] && packet[1] != '0) begin
      fail_beat("reply", reply_count, 1, '0, packet[1], '1);
    end

    // against the model
    if (reply_count >= reply_total) begin
      fail($sformatf("reply %0d (output packet %0d) beyond the %0d expected, first beat %016h",
                     reply_count, output_packets, reply_total, packet[0]));
    end
    for (int beat = 0; beat < 2; beat++) begin
      if (((packet[beat] ^ reply_words[base + beat]) & reply_masks[base + beat]) != '0) begin
        fail_beat("reply", reply_count, beat, reply_words[base + beat], packet[beat], reply_masks[base + beat]);
      end
    end

    // latency bound
    deadline = deadline_cycle(reply_deadlines[reply_count]);
    if (deadline - cycle < reply_margin_min) begin
      reply_margin_min = deadline - cycle;
    end
    if (cycle > deadline) begin
      fail($sformatf("reply %0d (output packet %0d) out %0d cycles after its bound, stimulus data line %0d",
                     reply_count, output_packets, cycle - deadline, reply_deadlines[reply_count] + 1));
    end
    reply_count++;
  endtask

  task automatic check_readout();
    int base;
    base = 9 * readout_count;

    // format from the interface
    if (packet[0][63:56] != 8'h01) begin
      fail_beat("readout", readout_count, 0, {8'h01, 56'd0}, packet[0], 64'hFF00_0000_0000_0000);
    end
    if ((packet[0] & ~READOUT_HEADER_FIELDS) != '0) begin
      fail_beat("readout", readout_count, 0, packet[0] & READOUT_HEADER_FIELDS, packet[0], ~READOUT_HEADER_FIELDS);
    end

    // against the model
    if (readout_count >= readout_total) begin
      fail($sformatf("readout %0d (output packet %0d) beyond the %0d expected, first beat %016h",
                     readout_count, output_packets, readout_total, packet[0]));
    end
    for (int beat = 0; beat < 9; beat++) begin
      if (packet[beat] != readout_words[base + beat]) begin
        fail_beat("readout", readout_count, beat, readout_words[base + beat], packet[beat], '1);
      end
    end
    readout_count++;
  endtask

  // Judge a packet at its tlast, as the formatter would.
  task automatic close_packet();
    output_packets++;

    // first packet after a reset
    if (opening_pending) begin
      if (packet_length != opening_prefix + NOOP_BEATS) begin
        fail($sformatf("packet %0d after reset %0d has %0d beats, expected %0d (%0d cut and the %0d-beat no-op)",
                       output_packets, resets, packet_length, opening_prefix + NOOP_BEATS,
                       opening_prefix, NOOP_BEATS));
      end
      for (int beat = opening_prefix; beat < packet_length; beat++) begin
        if (packet[beat] != '0) begin
          fail_beat("no-op beat of reset", resets, beat, '0, packet[beat], '1);
        end
      end
      opening_pending = 1'b0;
      if (opening_prefix == 0) begin
        noops++;
        $display("reset %0d: no-op packet in at cycle %0d", resets, cycle);
      end else begin
        joined++;
        $display("reset %0d: cut packet joined the no-op, %0d beats dropped at cycle %0d",
                 resets, packet_length, cycle);
      end
      packet_length = 0;
      return;
    end

    case (packet_length)
      2: check_reply();
      9: check_readout();
      default: begin
        fail($sformatf("output packet %0d has %0d beats, first beat %016h, with no reset before it",
                       output_packets, packet_length, packet[0]));
      end
    endcase
    packet_length = 0;
  endtask

  // Check the ports in the middle of a cycle, after the inputs have settled.
  task automatic sample_cycle();
    logic in_reset;
    logic input_transfer;
    logic output_transfer;
    int   pulse_start;

    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: the run has taken %0d cycles", cycle));
    end
    if (!started) begin
      return;
    end
    in_reset = !rst_n || (cycle - release_cycle <= SYNC_CYCLES);

    // handshake outputs through reset and clear
    if (!rst_n) begin
      if (s_axis_tready || m_axis_tvalid || m_axis_tlast) begin
        fail($sformatf("handshake high while rst_n is low: s_axis_tready %0b, m_axis_tvalid %0b, m_axis_tlast %0b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast));
      end
    end else if (input_open && !s_axis_tready) begin
      if (s_axis_tvalid) begin
        stall_cycles++;
      end
      fail($sformatf("s_axis_tready low after the post-reset clear, s_axis_tvalid %0b, stimulus data line %0d",
                     s_axis_tvalid, line_index));
    end

    // input packets
    input_transfer = rst_n && s_axis_tvalid && s_axis_tready;
    if (input_transfer) begin
      if (input_state == INPUT_IDLE) begin
        echo_beat = -1;
        if (s_axis_tdata[31:28] == 4'h1) begin
          echo_beat = 0;
          if (echoes == STEADY_SKIP) begin
            echo_first_cycle = cycle;
          end else if (echoes > STEADY_SKIP) begin
            if (cycle - echo_last_cycle < echo_spacing_min) begin
              echo_spacing_min = cycle - echo_last_cycle;
            end
            if (cycle - echo_last_cycle > echo_spacing_max) begin
              echo_spacing_max = cycle - echo_last_cycle;
            end
          end
          echo_last_cycle = cycle;
          echoes++;
        end else if (s_axis_tdata[31:28] == 4'h2 || s_axis_tdata[31:28] == 4'h3) begin
          configs++;
        end
      end else if (input_state == INPUT_BUSY && echo_beat >= 0) begin
        echo_beat++;
      end

      // pulse start, from the header's last beat to the first product
      if (input_state != INPUT_DROP && echo_beat == 1) begin
        header_last_cycle = cycle;
      end
      if (input_state != INPUT_DROP && echo_beat == 2) begin
        pulse_start = cycle - header_last_cycle + SAMPLE_TO_PRODUCT;
        pulses++;
        if (pulse_start < pulse_start_min) begin
          pulse_start_min = pulse_start;
        end
        if (pulse_start > pulse_start_max) begin
          pulse_start_max = pulse_start;
        end
      end
      input_state = s_axis_tlast ? INPUT_IDLE : (input_state == INPUT_DROP ? INPUT_DROP : INPUT_BUSY);
    end

    // m_axis holds while stalled
    if (hold_pending) begin
      if (!m_axis_tvalid || m_axis_tdata != hold_data || m_axis_tlast != hold_last) begin
        fail($sformatf("m_axis changed while m_axis_tready was low: valid %0b last %0b->%0b data %016h->%016h",
                       m_axis_tvalid, hold_last, m_axis_tlast, hold_data, m_axis_tdata));
      end
    end
    hold_pending = !in_reset && m_axis_tvalid && !m_axis_tready;
    hold_data = m_axis_tdata;
    hold_last = m_axis_tlast;

    // output packets
    output_transfer = m_axis_tvalid && m_axis_tready;
    if (output_transfer) begin
      if (in_reset) begin
        fail($sformatf("output transfer during reset %0d, data %016h", resets, m_axis_tdata));
      end
      if (phase == PHASE_QUIET) begin
        fail($sformatf("output beat %016h after every expected packet had arrived", m_axis_tdata));
      end
      if (packet_length == PACKET_BEATS) begin
        fail($sformatf("output packet %0d runs past %0d beats without tlast", output_packets + 1, PACKET_BEATS));
      end
      packet[packet_length] = m_axis_tdata;
      packet_length++;
      if (m_axis_tlast) begin
        close_packet();
      end
    end
  endtask

  // Judge the handshake at the first rising edge after rst_n fell, where the neighbors sample it.
  task automatic check_reset_edge();
    reset_edge_pending = 1'b0;
    @(posedge clk_core);
    if (s_axis_tready || m_axis_tvalid || m_axis_tlast) begin
      fail($sformatf({"reset %0d: handshake high at the first edge after rst_n fell: s_axis_tready %0b, ",
                      "m_axis_tvalid %0b, m_axis_tlast %0b, transfer in %0b, out %0b"},
                     resets, s_axis_tready, m_axis_tvalid, m_axis_tlast,
                     s_axis_tvalid && s_axis_tready, m_axis_tvalid && m_axis_tready));
    end
    if (s_axis_tvalid && m_axis_tready && opening_prefix > 0) begin
      traffic_resets++;
    end
    $display("reset %0d: handshake low at the first edge after the fall, input beat offered %0b, output ready %0b",
             resets, s_axis_tvalid, m_axis_tready);
  endtask

  task automatic report_figures();
    int spaced;
    real echo_cycles;
    stall_reported = 1'b1;
    $display("FIGURE stall_cycles %0d", stall_cycles);
    spaced = echoes - STEADY_SKIP - 1;
    if (spaced < 1) begin
      fail($sformatf("only %0d echoes, too few to measure the steady state after the first %0d",
                     echoes, STEADY_SKIP));
    end
    echo_cycles = real'(echo_last_cycle - echo_first_cycle) / real'(spaced);
    $display("steady state: %0d echo spacings, %0d to %0d cycles", spaced, echo_spacing_min, echo_spacing_max);
    if ((echo_last_cycle - echo_first_cycle) % spaced == 0) begin
      $display("FIGURE echo_cycles %0d", (echo_last_cycle - echo_first_cycle) / spaced);
    end else begin
      $display("FIGURE echo_cycles %0.2f", echo_cycles);
    end
  endtask

  initial begin
    // quiet and idle ports
    rst_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive_idle();

    // bench state
    cycle = 0;
    phase = PHASE_PLAY;
    line_index = 0;
    progress_mark = 1;
    reset_left = 0;
    release_cycle = 0;
    drain_start = 0;
    quiet_left = 0;
    started = 1'b0;
    input_open = 1'b0;
    resets = 0;
    reset_edge_pending = 1'b0;
    traffic_resets = 0;
    input_state = INPUT_DROP;
    echoes = 0;
    echo_first_cycle = 0;
    echo_last_cycle = 0;
    echo_spacing_min = 32'h7FFF_FFFF;
    echo_spacing_max = 0;
    echo_beat = -1;
    header_last_cycle = 0;
    pulses = 0;
    pulse_start_min = 32'h7FFF_FFFF;
    pulse_start_max = 0;
    configs = 0;
    stall_cycles = 0;
    stall_reported = 1'b0;
    packet_length = 0;
    output_packets = 0;
    opening_pending = 1'b0;
    opening_prefix = 0;
    noops = 0;
    joined = 0;
    superseded = 0;
    reply_count = 0;
    reply_margin_min = 32'h7FFF_FFFF;
    readout_count = 0;
    hold_pending = 1'b0;
    hold_data = '0;
    hold_last = 1'b0;

    // run and clock
    test_name = "";
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=<run> given");
    end
    case_dir = {"tests/cases/", test_name};
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.27;
      $display("no +period_ns given, clock period %0.2f ns", period_ns);
    end
    if (period_ns <= 0.0) begin
      fail("+period_ns must be positive");
    end

    // load the case
    load_case();
    $display("run %s: %0d stimulus lines, %0d input cycles, %0d replies and %0d readouts expected, clock %0.3f ns",
             test_name, stim_end + 1, stim_beats, reply_total, readout_total, period_ns);

    // Power-up reset before the first rising edge, then three cycles out of
    // reset. A register behind a closed clock gate sees no edge during the
    // power-up reset when the synchronizer starts at zero, so the opening
    // reset of the case follows once the synchronizer holds ones, and falls
    // on every register whatever the start state was. No output is judged
    // before that reset.
    #(period_ns / 8.0);
    rst_n = 1'b0;
    repeat (2) @(negedge clk_core);
    rst_n = 1'b1;
    repeat (2) @(negedge clk_core);
    reset_fall_ns = period_ns / 4.0 < RESET_FALL_NS ? period_ns / 4.0 : RESET_FALL_NS;
    cycle = -1;

    // cycle loop
    forever begin
      // Lower rst_n after the rising edge ahead of a reset line, while the last line's beats are still out.
      if (phase == PHASE_PLAY && stim[line_index][63:60] == 4'd1) begin
        @(posedge clk_core);
        #(reset_fall_ns);
        rst_n = 1'b0;
      end

      @(negedge clk_core);
      cycle++;
      drive_cycle();
      #(period_ns / 4.0);
      sample_cycle();
      if (reset_edge_pending) begin
        check_reset_edge();
      end

      // drain the output
      if (phase == PHASE_DRAIN) begin
        if (!opening_pending && packet_length == 0 && reply_count == reply_total && readout_count == readout_total) begin
          phase = PHASE_QUIET;
          quiet_left = QUIET_CYCLES;
          $display("all packets in at cycle %0d, watching %0d more cycles for extra output", cycle, QUIET_CYCLES);
        end else if (cycle - drain_start > DRAIN_LIMIT) begin
          fail($sformatf("%0d cycles after the stimulus: %0d of %0d replies, %0d of %0d readouts, no-op pending %0b, %0d beats of a packet open",
                         DRAIN_LIMIT, reply_count, reply_total, readout_count, readout_total,
                         opening_pending, packet_length));
        end
      end else if (phase == PHASE_QUIET) begin
        quiet_left--;
        if (quiet_left == 0) begin
          break;
        end
      end
    end

    // summary
    $display("summary: run %s, %0d cycles, %0d echoes and %0d configuration packets in, %0d resets",
             test_name, cycle, echoes, configs, resets);
    $display("summary: %0d replies and %0d readouts matched, %0d no-op and %0d joined packets, %0d superseded",
             reply_count, readout_count, noops, joined, superseded);
    if (reply_count > 0) begin
      $display("summary: every reply inside its latency bound, %0d cycles to spare at the least", reply_margin_min);
    end
    $display("summary: %0d resets fell with an input beat offered and an output packet part-sent", traffic_resets);
    if (test_name == "reset" && traffic_resets == 0) begin
      fail("no reset fell with an input beat offered and an output packet part-sent");
    end
    if (test_name == "workload") begin
      report_figures();
    end
    if (pulses > 0) begin
      $display("pulse start: %0d pulses with samples, first product %0d to %0d cycles after the header",
               pulses, pulse_start_min, pulse_start_max);
      $display("FIGURE pulse_start_cycles %0d", pulse_start_max);
    end else if (echoes > 0) begin
      fail($sformatf("%0d echoes in, none with a sample to measure the pulse start", echoes));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
