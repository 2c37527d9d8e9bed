// Slice mapper
module esp_slicer #(
  parameter int FFT_POINTS = 256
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

  typedef struct packed {
    logic       beam;
    logic [4:0] azimuth_cell;
    logic       discard;
    logic       error;
  } tag_t;

  // table port
  logic        table_men;
  logic        table_wen;
  logic        table_ren;
  logic [7:0]  table_addr;
  logic [63:0] table_din;
  logic [63:0] table_dout;
  logic [63:0] table_capture;
  logic        second_word;
  logic [6:0]  entry_addr;
  logic        cfg_hit;

  // reads in flight
  logic        sampled_word0;
  logic        sampled_word1;
  logic        sampled_cfg;
  logic        output_word0;
  logic        output_word1;
  logic        output_cfg;
  logic        fill_word0;
  logic        fill_word1;

  // tag queue
  logic [1:0]   pending_count;
  tag_t         pending_tag [2];
  logic [127:0] pending_bounds [2];
  logic         active_valid;
  tag_t         active_tag;
  logic [127:0] active_bounds;
  logic         pop;
  logic         pop_taken;
  logic [1:0]   kept_count;
  logic [1:0]   next_count;
  tag_t         next_tag [2];
  logic [127:0] next_bounds [2];

  // compare stage
  tag_t              use_tag;
  logic [127:0]      use_bounds;
  logic              use_valid;
  logic [POS_BITS-1:0] bin_index;
  logic [7:0]        bin_scaled;
  logic [15:0]       below;
  logic              compare_valid;
  logic              compare_first;
  tag_t              compare_tag;
  logic [15:0]       compare_below;
  logic [19:0]       compare_power;
  logic [4:0]        boundary_count;
  logic              busy;

  // table address and controls
  assign cfg_hit = cfg_valid && cfg_target == 4'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_men   <= 1'b0;
      table_wen   <= 1'b0;
      table_ren   <= 1'b0;
      second_word <= 1'b0;
    end else begin
      table_men   <= hdr_valid || second_word || cfg_hit;
      table_wen   <= cfg_hit && cfg_write;
      table_ren   <= hdr_valid || second_word || (cfg_hit && !cfg_write);
      second_word <= hdr_valid;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sampled_word0 <= 1'b0;
      sampled_word1 <= 1'b0;
      sampled_cfg   <= 1'b0;
      output_word0  <= 1'b0;
      output_word1  <= 1'b0;
      output_cfg    <= 1'b0;
      fill_word0    <= 1'b0;
      fill_word1    <= 1'b0;
      cfg_rvalid    <= 1'b0;
    end else begin
      sampled_word0 <= hdr_valid;
      sampled_word1 <= second_word;
      sampled_cfg   <= cfg_hit && !cfg_write;
      output_word0  <= sampled_word0;
      output_word1  <= sampled_word1;
      output_cfg    <= sampled_cfg;
      fill_word0    <= output_word0;
      fill_word1    <= output_word1;
      cfg_rvalid    <= output_cfg;
    end
  end

  // queue bookkeeping
  // A frame start with no pending tag leaves no tag active, so the frames
  // that the memory test left in the FFT are dropped.
  assign pop        = pwr_valid && pwr_pos == '0;
  assign pop_taken  = pop && pending_count != 2'd0;
  assign kept_count = pending_count - {1'b0, pop_taken};
  assign next_count = kept_count + {1'b0, hdr_valid};

  // next queue contents
  always_comb begin
    next_tag[0]    = pending_tag[0];
    next_tag[1]    = pending_tag[1];
    next_bounds[0] = pending_bounds[0];
    next_bounds[1] = pending_bounds[1];

    // shift on a frame start
    if (pop_taken) begin
      next_tag[0]    = pending_tag[1];
      next_bounds[0] = pending_bounds[1];
    end

    // error of the newest tag
    if (end_valid && !hdr_valid && kept_count != 2'd0) begin
      next_tag[kept_count[1]].error = end_error;
    end

    // boundaries of the newest tag
    if (fill_word0 && kept_count != 2'd0) begin
      next_bounds[kept_count[1]][63:0] = table_capture;
    end
    if (fill_word1 && kept_count != 2'd0) begin
      next_bounds[kept_count[1]][127:64] = table_capture;
    end

    // push a header
    if (hdr_valid) begin
      next_tag[kept_count[0]].beam    = hdr_beam;
      next_tag[kept_count[0]].azimuth_cell = hdr_cell;
      next_tag[kept_count[0]].discard = hdr_discard;
      next_tag[kept_count[0]].error   = end_valid && end_error;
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
    pending_tag[0]    <= next_tag[0];
    pending_tag[1]    <= next_tag[1];
    pending_bounds[0] <= next_bounds[0];
    pending_bounds[1] <= next_bounds[1];
    if (pop) begin
      active_tag    <= pending_tag[0];
      active_bounds <= pending_bounds[0];
    end
  end

  // choose the frame's tag
  assign use_tag    = pop ? pending_tag[0] : active_tag;
  assign use_bounds = pop ? pending_bounds[0] : active_bounds;
  assign use_valid  = pop ? pop_taken : active_valid;

  // bin index in boundary units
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
    compare_first <= pop;
    compare_tag   <= use_tag;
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
    bin_beam    <= compare_tag.beam;
    bin_cell    <= compare_tag.azimuth_cell;
    bin_discard <= compare_tag.discard;
    bin_error   <= compare_tag.error;
    bin_keep    <= boundary_count != 5'd0 && boundary_count != 5'd16;
    bin_slot    <= 4'(boundary_count - 5'd1);
    bin_power   <= compare_power;
  end

  // idle when the last tag is a discard that has left the slicer
  assign busy = hdr_valid
             || pending_count != 2'd0
             || (active_valid && !active_tag.discard)
             || (compare_valid && compare_first)
             || (bin_valid && bin_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slicer_idle <= 1'b1;
    end else begin
      slicer_idle <= !busy;
    end
  end

endmodule
