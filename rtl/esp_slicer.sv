// Slice mapper
module esp_slicer #(
  parameter int FFT_POINTS = 128
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          hdr_valid,
  input  logic                          hdr_beam,
  input  logic [4:0]                    hdr_cell,
  input  logic [5:0]                    hdr_step,
  input  logic                          hdr_discard,
  input  logic                          end_valid,
  input  logic                          end_error,
  input  logic                          memtest_active,
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [3:0]                    cfg_target,
  input  logic [7:0]                    cfg_addr,
  input  logic [63:0]                   cfg_wdata,
  output logic                          cfg_rvalid,
  output logic [63:0]                   cfg_rdata,
  input  logic                          pwr_valid,
  input  logic [$clog2(FFT_POINTS)-1:0] pwr_pos,
  input  logic [19:0]                   pwr_value,
  output logic                          bin_valid,
  output logic                          bin_first,
  output logic                          bin_beam,
  output logic [4:0]                    bin_cell,
  output logic                          bin_discard,
  output logic                          bin_error,
  output logic                          bin_keep,
  output logic [3:0]                    bin_slot,
  output logic [19:0]                   bin_power,
  output logic                          slicer_idle
);

  localparam int POS_BITS = $clog2(FFT_POINTS);

  // table port
  logic        table_men;
  logic        table_wen;
  logic        table_ren;
  logic [7:0]  table_addr;
  logic [63:0] table_din;
  logic [63:0] table_dout;
  logic [63:0] table_capture;
  logic [4:1]  header_delay;
  logic        second_word;
  logic [6:0]  entry_addr;
  logic        cfg_hit;

  // reads in flight
  logic        sampled_cfg;
  logic        output_cfg;
  logic        fill_word0;
  logic        fill_word1;

  // tag queue
  logic [1:0]   pending_count;
  logic         pending_beam [2];
  logic [4:0]   pending_cell [2];
  logic         pending_discard [2];
  logic         pending_error [2];
  logic [127:0] pending_bounds [2];
  logic         active_valid;
  logic         active_beam;
  logic [4:0]   active_cell;
  logic         active_discard;
  logic         active_error;
  logic [127:0] active_bounds;
  logic         pop;
  logic         pop_taken;
  logic [1:0]   kept_count;
  logic [1:0]   next_count;
  logic         newest;
  logic         next_beam [2];
  logic [4:0]   next_cell [2];
  logic         next_discard [2];
  logic         next_error [2];
  logic [127:0] next_bounds [2];

  // compare stage
  logic              use_beam;
  logic [4:0]        use_cell;
  logic              use_discard;
  logic              use_error;
  logic [127:0]      use_bounds;
  logic              use_valid;
  logic [POS_BITS-1:0] bin_index;
  logic [7:0]        bin_scaled;
  logic [15:0]       below;
  logic              compare_valid;
  logic              compare_first;
  logic              compare_beam;
  logic [4:0]        compare_cell;
  logic              compare_discard;
  logic              compare_error;
  logic [15:0]       compare_below;
  logic [19:0]       compare_power;
  logic [4:0]        boundary_count;
  logic              busy;

  // drive the table port
  assign cfg_hit = cfg_valid && cfg_target == 4'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_men <= 1'b0;
      table_wen <= 1'b0;
      table_ren <= 1'b0;
    end else begin
      table_men <= hdr_valid || second_word || cfg_hit;
      table_wen <= cfg_hit && cfg_write;
      table_ren <= hdr_valid || second_word || (cfg_hit && !cfg_write);
    end
  end

  // The header and the configuration bus never address the table in one
  // cycle, because a header's two reads end before a later packet's access.
  always_ff @(posedge clk) begin
    if (hdr_valid) begin
      entry_addr <= {hdr_beam, hdr_step};
    end
    if (hdr_valid) begin
      table_addr <= {hdr_beam, hdr_step, 1'b0};
    end else if (second_word) begin
      table_addr <= {entry_addr, 1'b1};
    end else begin
      table_addr <= cfg_addr;
    end
    table_din <= cfg_wdata;
  end

  esp_sram_1p256x64 u_table (
    .clk  (clk),
    .men  (table_men),
    .wen  (table_wen),
    .ren  (table_ren),
    .addr (table_addr),
    .din  (table_din),
    .dout (table_dout)
  );

  // capture at the macro pins
  always_ff @(posedge clk) begin
    table_capture <= table_dout;
  end

  assign cfg_rdata = table_capture;

  // track reads to the capture register
  // Word 0 of an entry reaches the capture register three cycles after
  // hdr_valid and word 1 four cycles after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_delay <= 4'd0;
      sampled_cfg  <= 1'b0;
      output_cfg   <= 1'b0;
      cfg_rvalid   <= 1'b0;
    end else begin
      header_delay <= {header_delay[3:1], hdr_valid};
      sampled_cfg  <= cfg_hit && !cfg_write;
      output_cfg   <= sampled_cfg;
      cfg_rvalid   <= output_cfg;
    end
  end

  assign second_word = header_delay[1];
  assign fill_word0  = header_delay[3];
  assign fill_word1  = header_delay[4];

  // count pending tags
  // A frame start with no pending tag leaves no tag active, so the frames
  // that the memory test left in the FFT are dropped.
  assign pop        = pwr_valid && pwr_pos == '0;
  assign pop_taken  = pop && pending_count != 2'd0;
  assign kept_count = pending_count - {1'b0, pop_taken};
  assign next_count = kept_count + {1'b0, hdr_valid};

  // update the pending tags
  // The end of an echo and its table words always belong to the newest
  // tag, because headers arrive at least N cycles apart.
  assign newest = kept_count[1];

  always_comb begin
    for (int place = 0; place < 2; place++) begin
      next_beam[place]    = pending_beam[place];
      next_cell[place]    = pending_cell[place];
      next_discard[place] = pending_discard[place];
      next_error[place]   = pending_error[place];
      next_bounds[place]  = pending_bounds[place];
    end

    // shift on a frame start
    if (pop_taken) begin
      next_beam[0]    = pending_beam[1];
      next_cell[0]    = pending_cell[1];
      next_discard[0] = pending_discard[1];
      next_error[0]   = pending_error[1];
      next_bounds[0]  = pending_bounds[1];
    end

    for (int place = 0; place < 2; place++) begin
      // mark the newest tag at its end
      if (end_valid && !hdr_valid && kept_count != 2'd0 && newest == 1'(place)) begin
        next_error[place] = end_error;
      end

      // load its boundaries
      if (fill_word0 && kept_count != 2'd0 && newest == 1'(place)) begin
        next_bounds[place][63:0] = table_capture;
      end
      if (fill_word1 && kept_count != 2'd0 && newest == 1'(place)) begin
        next_bounds[place][127:64] = table_capture;
      end

      // push a header
      if (hdr_valid && kept_count[0] == 1'(place)) begin
        next_beam[place]    = hdr_beam;
        next_cell[place]    = hdr_cell;
        next_discard[place] = hdr_discard;
        next_error[place]   = end_valid && end_error;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= 2'd0;
      active_valid  <= 1'b0;
    end else begin
      pending_count <= next_count;
      if (memtest_active) begin
        active_valid <= 1'b0;
      end else if (pop) begin
        active_valid <= pop_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < 2; place++) begin
      pending_beam[place]    <= next_beam[place];
      pending_cell[place]    <= next_cell[place];
      pending_discard[place] <= next_discard[place];
      pending_error[place]   <= next_error[place];
      pending_bounds[place]  <= next_bounds[place];
    end
    if (pop) begin
      active_beam    <= pending_beam[0];
      active_cell    <= pending_cell[0];
      active_discard <= pending_discard[0];
      active_error   <= pending_error[0];
      active_bounds  <= pending_bounds[0];
    end
  end

  // choose the frame's tag
  assign use_beam    = pop ? pending_beam[0] : active_beam;
  assign use_cell    = pop ? pending_cell[0] : active_cell;
  assign use_discard = pop ? pending_discard[0] : active_discard;
  assign use_error   = pop ? pending_error[0] : active_error;
  assign use_bounds  = pop ? pending_bounds[0] : active_bounds;
  assign use_valid   = pop ? pop_taken : active_valid;

  // scale the bin index to boundary units
  // A boundary B lies at or below bin k exactly when B does not exceed
  // k N/256 rounded down (k 256/N plus the low fill for small N).
  always_comb begin
    for (int bit_index = 0; bit_index < POS_BITS; bit_index++) begin
      bin_index[bit_index] = pwr_pos[POS_BITS - 1 - bit_index];
    end
  end

  generate
    if (POS_BITS >= 8) begin : g_scale_down
      assign bin_scaled = bin_index[POS_BITS-1 -: 8];
    end else begin : g_scale_up
      assign bin_scaled = {bin_index, {(8 - POS_BITS){1'b1}}};
    end
  endgenerate

  // compare with each boundary
  // The value 255 stands for N and therefore lies above every bin.
  always_comb begin
    for (int boundary = 0; boundary < 16; boundary++) begin
      below[boundary] = use_bounds[8*boundary +: 8] != 8'hFF
                     && use_bounds[8*boundary +: 8] <= bin_scaled;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= pwr_valid && use_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_first   <= pop;
    compare_beam    <= use_beam;
    compare_cell    <= use_cell;
    compare_discard <= use_discard;
    compare_error   <= use_error;
    compare_below <= below;
    compare_power <= pwr_value;
  end

  // count boundaries and pick the slot
  always_comb begin
    boundary_count = 5'd0;
    for (int boundary = 0; boundary < 16; boundary++) begin
      boundary_count = boundary_count + {4'd0, compare_below[boundary]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin_first   <= compare_first;
    bin_beam    <= compare_beam;
    bin_cell    <= compare_cell;
    bin_discard <= compare_discard;
    bin_error   <= compare_error;
    bin_keep    <= boundary_count != 5'd0 && boundary_count != 5'd16;
    bin_slot    <= 4'(boundary_count - 5'd1);
    bin_power   <= compare_power;
  end

  // report idle once the last tag is a discard that has left
  assign busy = hdr_valid
             || pending_count != 2'd0
             || (active_valid && !active_discard)
             || (compare_valid && compare_first)
             || (bin_valid && bin_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slicer_idle <= 1'b1;
    end else begin
      slicer_idle <= !busy;
    end
  end

  // Check that header reads and configuration accesses never meet
`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(cfg_hit && (hdr_valid || second_word)))
        else $error("slice table: header read and configuration access in one cycle");
    end
  end
`endif

endmodule
