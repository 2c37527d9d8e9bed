// Packet parser and configuration decoder
module esp_parser #(
  parameter int FFT_POINTS = 128
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic        smp_valid,
  output logic        smp_first,
  output logic [11:0] smp_i,
  output logic [11:0] smp_q,
  output logic        ref_rd,
  output logic [7:0]  ref_addr,
  output logic [23:0] chirp_rate,

  output logic        hdr_valid,
  output logic        hdr_beam,
  output logic [4:0]  hdr_cell,
  output logic [5:0]  hdr_step,
  output logic        hdr_discard,
  output logic        end_valid,
  output logic        end_error,

  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [3:0]  cfg_target,
  output logic [7:0]  cfg_addr,
  output logic [63:0] cfg_wdata,
  input  logic        cfg_rvalid_in,
  input  logic [63:0] cfg_rdata_in,

  output logic        memtest_active,
  output logic        clear_start,
  input  logic        clearing,
  input  logic        pipe_idle,
  input  logic        overrun,
  input  logic        readout_busy,

  output logic        rep_reserve,
  output logic        rep_push,
  output logic        rep_refused,
  output logic [3:0]  rep_target,
  output logic [7:0]  rep_addr,
  output logic [63:0] rep_data,
  input  logic        rep_full,
  input  logic        rep_release
);

  localparam int COUNT_BITS = $clog2(FFT_POINTS);
  localparam logic [COUNT_BITS-1:0] LAST_SAMPLE = COUNT_BITS'(FFT_POINTS - 1);
  localparam logic [31:0] ID_VALUE = {24'h455301, 8'(COUNT_BITS)};

  // The memory test waits this many cycles after the last header or sample,
  // which covers the mixer latency and a registered pipe_idle in the back end.
  localparam logic [4:0] QUIET_CYCLES = 5'd16;

  localparam logic [3:0] TYPE_NOP   = 4'h0;
  localparam logic [3:0] TYPE_ECHO  = 4'h1;
  localparam logic [3:0] TYPE_WRITE = 4'h2;
  localparam logic [3:0] TYPE_READ  = 4'h3;

  localparam logic [7:0] ADDRESS_ID           = 8'd0;
  localparam logic [7:0] ADDRESS_CONTROL      = 8'd1;
  localparam logic [7:0] ADDRESS_STATUS       = 8'd2;
  localparam logic [7:0] ADDRESS_CHIRP_RATE   = 8'd3;
  localparam logic [7:0] ADDRESS_PACKET_DROPS = 8'd4;
  localparam logic [7:0] ADDRESS_ECHO_ERRORS  = 8'd5;
  localparam logic [7:0] ADDRESS_ECHO_DROPS   = 8'd6;
  localparam logic [7:0] ADDRESS_OVERRUNS     = 8'd7;
  localparam logic [7:0] ADDRESS_REPLY_DROPS  = 8'd8;

  typedef enum logic [2:0] {
    DROP_FIRST,
    IDLE,
    SKIP,
    AZIMUTH,
    SAMPLES,
    WRITE_LOW,
    WRITE_HIGH
  } state_t;

  state_t state;
  state_t state_next;

  logic        beat;
  logic [31:0] word;
  logic        last;
  logic [3:0]  packet_type;
  logic [3:0]  word_target;

  logic        echo_beam;
  logic        echo_discard;
  logic [COUNT_BITS-1:0] sample_count;
  logic [COUNT_BITS-1:0] fill_count;
  logic        fill_active;

  logic        drop_packet;
  logic        drop_echo;
  logic        echo_error;
  logic        drop_reply;
  logic        header_accept;
  logic        sample_accept;
  logic        echo_end;
  logic        fill_start;
  logic        access_start;
  logic        access_load;
  logic        read_start;
  logic        read_refused;
  logic        write_start;
  logic        write_refused;
  logic        register_write;
  logic        register_store;
  logic        memtest_ending;
  logic        memtest_open;
  logic        echo_start;

  logic [2:0]  reserved;
  logic        queue_full;

  logic        reply_pending [5];
  logic        reply_refused [5];
  logic        reply_register [5];
  logic [3:0]  reply_target [5];
  logic [7:0]  reply_addr [5];
  logic [31:0] register_value;
  logic [31:0] register_hold;
  logic [63:0] answer_hold;

  logic        memtest_request;
  logic        memtest_wait;
  logic        memtest_grant;
  logic        clear_pending;
  logic        clear_running;
  logic        flushed;
  logic [4:0]  quiet;
  logic        front_idle;

  logic [15:0] packet_drops;
  logic [15:0] echo_errors;
  logic [15:0] echo_drops;
  logic [15:0] overruns;
  logic [15:0] reply_drops;

  // Register the input port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat          <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      beat          <= s_axis_tvalid & s_axis_tready;
      s_axis_tready <= s_axis_tready | ~clearing;
    end
  end

  always_ff @(posedge clk) begin
    word <= s_axis_tdata;
    last <= s_axis_tlast;
  end

  assign packet_type = word[31:28];
  assign word_target = word[27:24];
  assign fill_active = fill_count != '0;
  assign queue_full  = reserved == 3'd4;

  // Refuse by target
  // A write that clears MEMTEST is stored a cycle after its decode, and memtest_active falls a cycle after that.
  // A packet decoded in the store cycle sees the test as that write leaves it, ended.
  assign memtest_ending = register_store && cfg_addr == ADDRESS_CONTROL && !cfg_wdata[0];
  assign memtest_open   = memtest_active && !memtest_ending;
  assign read_refused   = word_target > 4'd8 || (word_target > 4'd2 && !memtest_open);
  assign write_refused  = cfg_target > 4'd8 || (cfg_target > 4'd2 && !memtest_open);

  // Decode packets
  always_comb begin
    state_next     = state;
    drop_packet    = 1'b0;
    drop_echo      = 1'b0;
    echo_error     = 1'b0;
    drop_reply     = 1'b0;
    header_accept  = 1'b0;
    sample_accept  = 1'b0;
    echo_end       = 1'b0;
    fill_start     = 1'b0;
    access_load    = 1'b0;
    read_start     = 1'b0;
    write_start    = 1'b0;
    register_write = 1'b0;
    echo_start     = 1'b0;

    if (beat) begin
      case (state)
        DROP_FIRST: begin
          if (last) begin
            drop_packet = 1'b1;
            state_next  = IDLE;
          end
        end

        IDLE: begin
          if (!last) begin
            state_next = SKIP;
          end
          case (packet_type)
            TYPE_NOP: begin
            end
            TYPE_ECHO: begin
              // An echo that starts in a fill, in the memory test or in its
              // clear counts as an echo drop, even one without samples.
              echo_start = 1'b1;
              if (fill_active || memtest_active || clear_pending || clear_running) begin
                drop_echo = 1'b1;
              end else if (last) begin
                drop_packet = 1'b1;
              end else begin
                state_next = AZIMUTH;
              end
            end
            TYPE_WRITE: begin
              access_load = 1'b1;
              if (last) begin
                drop_packet = 1'b1;
              end else begin
                state_next = WRITE_LOW;
              end
            end
            TYPE_READ: begin
              if (!last) begin
                drop_packet = 1'b1;
              end else if (queue_full) begin
                drop_reply = 1'b1;
              end else begin
                access_load = 1'b1;
                read_start  = 1'b1;
              end
            end
            default: begin
              drop_packet = 1'b1;
            end
          endcase
        end

        SKIP: begin
          if (last) begin
            state_next = IDLE;
          end
        end

        AZIMUTH: begin
          if (last) begin
            drop_packet = 1'b1;
            state_next  = IDLE;
          end else begin
            header_accept = 1'b1;
            state_next    = SAMPLES;
          end
        end

        SAMPLES: begin
          sample_accept = 1'b1;
          if (sample_count == LAST_SAMPLE) begin
            echo_end   = 1'b1;
            echo_error = !last;
            state_next = IDLE;
            if (!last) begin
              state_next = SKIP;
            end
          end else if (last) begin
            echo_end   = 1'b1;
            echo_error = 1'b1;
            fill_start = 1'b1;
            state_next = IDLE;
          end
        end

        WRITE_LOW: begin
          if (last) begin
            drop_packet = 1'b1;
            state_next  = IDLE;
          end else begin
            state_next = WRITE_HIGH;
          end
        end

        WRITE_HIGH: begin
          if (!last) begin
            drop_packet = 1'b1;
            state_next  = SKIP;
          end else if (write_refused) begin
            drop_packet = 1'b1;
            state_next  = IDLE;
          end else begin
            write_start    = 1'b1;
            register_write = cfg_target == 4'd0;
            state_next     = IDLE;
          end
        end

        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  assign access_start = (read_start && !read_refused && word_target != 4'd0)
                      || (write_start && cfg_target != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DROP_FIRST;
    end else begin
      state <= state_next;
    end
  end

  // Hold the echo header
  always_ff @(posedge clk) begin
    if (beat && state == IDLE) begin
      echo_beam    <= word[24];
      echo_discard <= word[25];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
      ref_rd    <= 1'b0;
    end else begin
      hdr_valid <= header_accept;
      ref_rd    <= header_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      hdr_beam    <= echo_beam;
      hdr_discard <= echo_discard;
      hdr_cell    <= word[15:11];
      hdr_step    <= word[15:10];
      ref_addr    <= {echo_beam, word[15:9]};
    end
  end

  // Count samples and zero fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_count <= '0;
      fill_count   <= '0;
    end else begin
      if (header_accept) begin
        sample_count <= '0;
      end else if (sample_accept) begin
        sample_count <= sample_count + 1'b1;
      end
      if (fill_start) begin
        fill_count <= LAST_SAMPLE - sample_count;
      end else if (fill_active) begin
        fill_count <= fill_count - 1'b1;
      end
    end
  end

  // Send samples
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
      end_valid <= 1'b0;
    end else begin
      smp_valid <= sample_accept | fill_active;
      end_valid <= echo_end;
    end
  end

  always_ff @(posedge clk) begin
    smp_first <= sample_accept && sample_count == '0;
    smp_i     <= fill_active ? 12'd0 : word[11:0];
    smp_q     <= fill_active ? 12'd0 : word[27:16];
    end_error <= echo_error;
  end

  // Drive the configuration bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= access_start;
    end
  end

  always_ff @(posedge clk) begin
    if (access_load) begin
      cfg_write  <= packet_type == TYPE_WRITE;
      cfg_target <= word_target;
      cfg_addr   <= word[7:0];
    end
    if (beat && state == WRITE_LOW) begin
      cfg_wdata[31:0] <= word;
    end
    if (beat && state == WRITE_HIGH) begin
      cfg_wdata[63:32] <= word;
    end
  end

  // Count reply places
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved    <= '0;
      rep_reserve <= 1'b0;
    end else begin
      reserved    <= reserved + 3'(read_start) - 3'(rep_release);
      rep_reserve <= read_start;
    end
  end

  // Delay the reply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 5; stage++) begin
        reply_pending[stage] <= 1'b0;
      end
      rep_push <= 1'b0;
    end else begin
      reply_pending[0] <= read_start;
      for (int stage = 1; stage < 5; stage++) begin
        reply_pending[stage] <= reply_pending[stage-1];
      end
      rep_push <= reply_pending[4];
    end
  end

  always_ff @(posedge clk) begin
    reply_refused[0]  <= read_refused;
    reply_register[0] <= word_target == 4'd0;
    reply_target[0]   <= word_target;
    reply_addr[0]     <= word[7:0];
    for (int stage = 1; stage < 5; stage++) begin
      reply_refused[stage]  <= reply_refused[stage-1];
      reply_register[stage] <= reply_register[stage-1];
      reply_target[stage]   <= reply_target[stage-1];
      reply_addr[stage]     <= reply_addr[stage-1];
    end
  end

  // Read a register
  // The value is the one held five cycles after the read's last beat.
  always_comb begin
    case (reply_addr[3])
      ADDRESS_ID:           register_value = ID_VALUE;
      ADDRESS_CONTROL:      register_value = {31'd0, memtest_request};
      ADDRESS_STATUS:       register_value = {28'd0, readout_busy, clearing, memtest_wait, memtest_active};
      ADDRESS_CHIRP_RATE:   register_value = {8'd0, chirp_rate};
      ADDRESS_PACKET_DROPS: register_value = {16'd0, packet_drops};
      ADDRESS_ECHO_ERRORS:  register_value = {16'd0, echo_errors};
      ADDRESS_ECHO_DROPS:   register_value = {16'd0, echo_drops};
      ADDRESS_OVERRUNS:     register_value = {16'd0, overruns};
      ADDRESS_REPLY_DROPS:  register_value = {16'd0, reply_drops};
      default:              register_value = 32'd0;
    endcase
  end

  // Hold the answers for a cycle
  // Register the OR of the answers on its own, free of parser logic, so that
  // the placer can set it part way along the wire from the answering units.
  // Hold the register value beside it to keep its sampling cycle.
  always_ff @(posedge clk) begin
    answer_hold   <= cfg_rdata_in;
    register_hold <= register_value;
  end

  // Form the reply
  // A refused read issues no access, so no unit answers it and the OR of
  // the answers is zero in its cycle.
  always_ff @(posedge clk) begin
    rep_refused <= reply_refused[4];
    rep_target  <= reply_target[4];
    rep_addr    <= reply_addr[4];
    if (reply_register[4]) begin
      rep_data <= {32'd0, register_hold};
    end else begin
      rep_data <= answer_hold;
    end
  end

  // Store register writes a cycle late, so that a read just ahead of a
  // write in the stream still returns the old value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_store <= 1'b0;
    end else begin
      register_store <= register_write;
    end
  end

  // Write the control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memtest_request <= 1'b0;
      chirp_rate      <= '0;
    end else if (register_store) begin
      if (cfg_addr == ADDRESS_CONTROL) begin
        memtest_request <= cfg_wdata[0];
      end
      if (cfg_addr == ADDRESS_CHIRP_RATE) begin
        chirp_rate <= cfg_wdata[23:0];
      end
    end
  end

  // Grant the memory test
  assign memtest_wait  = memtest_request & ~memtest_active;
  assign front_idle    = state != AZIMUTH && state != SAMPLES && !echo_start && !fill_active
                      && quiet == QUIET_CYCLES;
  assign memtest_grant = memtest_wait && flushed && front_idle && pipe_idle && !readout_busy
                      && !clearing && !clear_pending && !clear_running && !register_write && !register_store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
    end else if (header_accept || sample_accept || fill_active) begin
      quiet <= '0;
    end else if (quiet != QUIET_CYCLES) begin
      quiet <= quiet + 5'd1;
    end
  end

  // Leave the memory test and wait out the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memtest_active <= 1'b0;
      clear_start    <= 1'b0;
      clear_pending  <= 1'b0;
      clear_running  <= 1'b0;
      flushed        <= 1'b1;
    end else begin
      clear_start <= 1'b0;
      if (memtest_grant) begin
        memtest_active <= 1'b1;
      end
      if (memtest_ending && memtest_active) begin
        memtest_active <= 1'b0;
        clear_start    <= 1'b1;
        clear_pending  <= 1'b1;
        flushed        <= 1'b1;
      end
      if (clear_pending && clearing) begin
        clear_pending <= 1'b0;
        clear_running <= 1'b1;
      end
      if (clear_running && !clearing) begin
        clear_running <= 1'b0;
      end
      if (header_accept) begin
        flushed <= echo_discard;
      end
    end
  end

  // Count errors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_drops <= '0;
      echo_errors  <= '0;
      echo_drops   <= '0;
      overruns     <= '0;
      reply_drops  <= '0;
    end else begin
      if (drop_packet && packet_drops != 16'hffff) begin
        packet_drops <= packet_drops + 16'd1;
      end
      if (echo_error && echo_errors != 16'hffff) begin
        echo_errors <= echo_errors + 16'd1;
      end
      if (drop_echo && echo_drops != 16'hffff) begin
        echo_drops <= echo_drops + 16'd1;
      end
      if (overrun && overruns != 16'hffff) begin
        overruns <= overruns + 16'd1;
      end
      if (drop_reply && reply_drops != 16'hffff) begin
        reply_drops <= reply_drops + 16'd1;
      end
    end
  end

  // Check the interfaces
`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (cfg_rvalid_in == (reply_pending[3] && !reply_refused[3] && !reply_register[3]))
        else $error("parser: configuration answer out of step with the read");
      assert (cfg_rvalid_in || cfg_rdata_in == 64'd0)
        else $error("parser: configuration answer data without cfg_rvalid_in");
      assert (!(rep_full && !queue_full))
        else $error("parser: rep_full while the parser counts a free reply place");
      assert (!(rep_release && reserved == 3'd0))
        else $error("parser: reply place released with none taken");
    end
  end
`endif

endmodule
