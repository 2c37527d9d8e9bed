// Readout packer
module esp_readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clearing,
  input  logic        queue_valid,
  input  logic        queue_beam,
  input  logic [4:0]  queue_cell,
  output logic        queue_pop,
  output logic        read_valid,
  output logic        read_beam,
  output logic [4:0]  read_cell,
  output logic [3:0]  read_slot,
  input  logic        read_ready,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        release_valid,
  output logic        release_beam,
  output logic [4:0]  release_cell,
  input  logic        rep_reserve,
  input  logic        rep_push,
  input  logic        rep_refused,
  input  logic [3:0]  rep_target,
  input  logic [7:0]  rep_addr,
  input  logic [63:0] rep_data,
  output logic        rep_full,
  output logic        rep_release,
  output logic        readout_busy,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  typedef enum logic [1:0] {
    SEND_NONE,
    SEND_NOOP,
    SEND_READOUT,
    SEND_REPLY
  } send_t;

  // packer
  logic        packer_busy;
  logic        packet_started;
  logic        packer_beam;
  logic [4:0]  packer_cell;
  logic [4:0]  issue_count;
  logic [4:0]  word_count;
  logic [31:0] even_word;
  logic [63:0] packer_beat [8];
  logic        packer_shift;
  logic        beat_taken;
  logic        packet_ready;

  // reply queue
  logic [2:0]  reply_places;
  logic [2:0]  reply_places_next;
  logic [2:0]  reply_count;
  logic [1:0]  reply_write;
  logic [1:0]  reply_read;
  logic        reply_refused [4];
  logic [3:0]  reply_target [4];
  logic [7:0]  reply_addr [4];
  logic [63:0] reply_data [4];
  logic        reply_ready;

  // output sequencer
  send_t       sending;
  logic [3:0]  beat;
  logic        noop_pending;
  logic        last_was_reply;
  logic        start_noop;
  logic        start_readout;
  logic        start_reply;
  logic        next_valid;
  logic        next_last;
  logic [63:0] next_data;
  logic        output_load;
  logic        advance;
  logic        accepted;
  logic        holds_readout_end;
  logic        holds_reply_end;

  // take a cell once the previous packet is gone
  assign queue_pop = queue_valid && !packer_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packer_busy    <= 1'b0;
      packet_started <= 1'b0;
      issue_count    <= 5'd0;
      word_count     <= 5'd0;
      release_valid  <= 1'b0;
    end else begin
      if (queue_pop) begin
        packer_busy    <= 1'b1;
        packet_started <= 1'b0;
        issue_count    <= 5'd0;
        word_count     <= 5'd0;
      end else begin
        if (accepted && holds_readout_end) begin
          packer_busy <= 1'b0;
        end
        if (start_readout && advance) begin
          packet_started <= 1'b1;
        end
        if (read_valid && read_ready) begin
          issue_count <= issue_count + 5'd1;
        end
        if (word_valid) begin
          word_count <= word_count + 5'd1;
        end
      end
      release_valid <= word_valid && word_count == 5'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      packer_beam <= queue_beam;
      packer_cell <= queue_cell;
    end
  end

  // pack word pairs into beats
  // The beats form a shift register, filled from the top as odd words
  // arrive and emptied from the bottom one cycle after each data beat is
  // loaded. Shifting late keeps m_axis_tready off the 512 packer flip-flops,
  // so the next beat is taken from place 1 while place 0 waits to leave.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_taken <= 1'b0;
    end else begin
      beat_taken <= sending == SEND_READOUT && advance;
    end
  end

  assign packer_shift = (word_valid && word_count[0]) || beat_taken;

  always_ff @(posedge clk) begin
    if (word_valid && !word_count[0]) begin
      even_word <= word_data;
    end
    if (packer_shift) begin
      for (int index = 0; index < 7; index++) begin
        packer_beat[index] <= packer_beat[index + 1];
      end
      packer_beat[7] <= {word_data, even_word};
    end
  end

  // request reads and clears one word at a time
  assign read_valid   = packer_busy && !issue_count[4];
  assign read_beam    = packer_beam;
  assign read_cell    = packer_cell;
  assign read_slot    = issue_count[3:0];
  assign release_beam = packer_beam;
  assign release_cell = packer_cell;
  assign packet_ready = packer_busy && word_count[4] && !packet_started;

  // count reply places
  assign reply_places_next = reply_places
                           + {2'd0, rep_reserve}
                           - {2'd0, accepted && holds_reply_end};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_places <= 3'd0;
      rep_full     <= 1'b0;
      reply_count  <= 3'd0;
      reply_write  <= 2'd0;
      reply_read   <= 2'd0;
    end else begin
      reply_places <= reply_places_next;
      rep_full     <= reply_places_next == 3'd4;
      reply_count  <= reply_count + {2'd0, rep_push} - {2'd0, start_reply && advance};
      if (rep_push) begin
        reply_write <= reply_write + 2'd1;
      end
      if (sending == SEND_REPLY && advance) begin
        reply_read <= reply_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rep_push) begin
      reply_refused[reply_write] <= rep_refused;
      reply_target[reply_write]  <= rep_target;
      reply_addr[reply_write]    <= rep_addr;
      reply_data[reply_write]    <= rep_data;
    end
  end

  assign reply_ready = reply_count != 3'd0;

  // choose the next packet
  // After a reset the no-operation packet goes first, once the clear ends.
  assign start_noop    = sending == SEND_NONE && noop_pending && !clearing;
  assign start_readout = sending == SEND_NONE && !noop_pending && packet_ready
                      && (!reply_ready || last_was_reply);
  assign start_reply   = sending == SEND_NONE && !noop_pending && reply_ready
                      && (!packet_ready || !last_was_reply);

  // form the next beat
  always_comb begin
    next_valid = 1'b0;
    next_last  = 1'b0;
    next_data  = 64'd0;
    case (sending)
      SEND_NONE: begin
        next_valid = start_noop || start_readout || start_reply;
        if (start_readout) begin
          next_data[63:56] = 8'h01;
          next_data[48]    = packer_beam;
          next_data[36:32] = packer_cell;
        end else if (start_reply) begin
          next_data[63:56] = 8'h02;
          next_data[55]    = reply_refused[reply_read];
          next_data[35:32] = reply_target[reply_read];
          next_data[7:0]   = reply_addr[reply_read];
        end
      end
      SEND_NOOP: begin
        next_valid = 1'b1;
        next_last  = beat == 4'd9;
      end
      SEND_READOUT: begin
        next_valid = 1'b1;
        next_last  = beat == 4'd8;
        next_data  = beat_taken ? packer_beat[1] : packer_beat[0];
      end
      SEND_REPLY: begin
        next_valid = 1'b1;
        next_last  = 1'b1;
        next_data  = reply_data[reply_read];
      end
    endcase
  end

  // m_axis_tready reaches the output registers through this gate alone
  assign output_load = !m_axis_tvalid || m_axis_tready;
  assign advance     = output_load && next_valid;
  assign accepted    = m_axis_tvalid && m_axis_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending        <= SEND_NONE;
      beat           <= 4'd0;
      noop_pending   <= 1'b1;
      last_was_reply <= 1'b0;
    end else if (advance) begin
      if (start_noop) begin
        sending      <= SEND_NOOP;
        noop_pending <= 1'b0;
      end else if (start_readout) begin
        sending        <= SEND_READOUT;
        last_was_reply <= 1'b0;
      end else if (start_reply) begin
        sending        <= SEND_REPLY;
        last_was_reply <= 1'b1;
      end else if (next_last) begin
        sending <= SEND_NONE;
      end
      beat <= next_last ? 4'd0 : beat + 4'd1;
    end
  end

  // load the output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid     <= 1'b0;
      m_axis_tlast      <= 1'b0;
      holds_readout_end <= 1'b0;
      holds_reply_end   <= 1'b0;
    end else if (output_load) begin
      m_axis_tvalid     <= next_valid;
      m_axis_tlast      <= next_last;
      holds_readout_end <= next_last && sending == SEND_READOUT;
      holds_reply_end   <= next_last && sending == SEND_REPLY;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      m_axis_tdata <= next_data;
    end
  end

  // report busy while a cell waits, is packed or is sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_busy <= 1'b1;
    end else begin
      readout_busy <= queue_valid || packer_busy;
    end
  end

  // free a reply place once its last beat is taken
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_release <= 1'b0;
    end else begin
      rep_release <= accepted && holds_reply_end;
    end
  end

endmodule
