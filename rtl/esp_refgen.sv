// Reference generator
module esp_refgen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ref_rd,
  input  logic [7:0]  ref_addr,
  input  logic [23:0] chirp_rate,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_target,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [63:0] cfg_rdata,
  output logic [13:0] ref_cos,
  output logic [13:0] ref_sin
);

  localparam logic [3:0] TARGET = 4'd1;

  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_data;

  logic        table_men;
  logic        table_wen;
  logic        table_ren;
  logic [7:0]  table_addr;
  logic [31:0] table_dout;

  logic        header_read;
  logic        header_word;
  logic        config_read;
  logic [31:0] capture;

  logic [7:0]  start_phase;
  logic [23:0] start_frequency;
  logic [23:0] start_rate;

  logic        step;
  logic        step_first;
  logic        advance;
  logic        advance_first;
  logic [23:0] phase;
  logic [23:0] frequency;

  logic [8:0]  index;
  logic [6:0]  sin_address;
  logic [6:0]  cos_address;
  logic [13:0] sin_value;
  logic [13:0] cos_value;
  logic [13:0] sin_magnitude;
  logic [13:0] cos_magnitude;
  logic        sin_negative;
  logic        cos_negative;

  // Register the configuration access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= cfg_valid && cfg_target == TARGET;
    end
  end

  always_ff @(posedge clk) begin
    access_write <= cfg_write;
    access_addr  <= cfg_addr;
    access_data  <= cfg_wdata;
  end

  // Share the table port
  assign table_men  = ref_rd | access;
  assign table_wen  = access & access_write;
  assign table_ren  = ref_rd | (access & ~access_write);
  assign table_addr = ref_rd ? ref_addr : access_addr;

  esp_sram_1p256x32 u_table (
    .clk  (clk),
    .men  (table_men),
    .wen  (table_wen),
    .ren  (table_ren),
    .addr (table_addr),
    .din  (access_data),
    .dout (table_dout)
  );

  // Track reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_read <= 1'b0;
      header_word <= 1'b0;
      config_read <= 1'b0;
      cfg_rvalid  <= 1'b0;
    end else begin
      header_read <= ref_rd;
      header_word <= header_read;
      config_read <= access & ~access_write;
      cfg_rvalid  <= config_read;
    end
  end

  // Capture at the macro pins
  always_ff @(posedge clk) begin
    capture <= table_dout;
  end

  assign cfg_rdata = {32'd0, capture & {32{cfg_rvalid}}};

  // Hold the next pulse's start values
  // CHIRP_RATE is taken with the table word in cycle 4. A write to it takes
  // effect at the end of cycle 5 at the earliest, because the echo's samples
  // come before the next packet.
  always_ff @(posedge clk) begin
    if (header_word) begin
      start_phase     <= capture[31:24];
      start_frequency <= capture[23:0];
      start_rate      <= chirp_rate;
    end
  end

  // Delay the sample strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step    <= 1'b0;
      advance <= 1'b0;
    end else begin
      step    <= smp_valid;
      advance <= step;
    end
  end

  always_ff @(posedge clk) begin
    step_first    <= smp_first;
    advance_first <= step_first;
  end

  // Accumulate phase and frequency
  // The phase is kept 2^14 ahead, so the rounded table index is its top
  // nine bits without an adder. The pulse keeps using start_rate, because
  // its last sample has left the accumulators two cycles before the next
  // header's word can replace it.
  always_ff @(posedge clk) begin
    if (advance) begin
      if (advance_first) begin
        phase     <= {start_phase, 16'h4000};
        frequency <= start_frequency;
      end else begin
        phase     <= phase + frequency;
        frequency <= frequency + start_rate;
      end
    end
  end

  // Fold the quadrant
  assign index       = phase[23:15];
  assign sin_address = index[7] ? ~index[6:0] : index[6:0];
  assign cos_address = index[7] ? index[6:0] : ~index[6:0];

  esp_refgen_sine u_sin (
    .address (sin_address),
    .value   (sin_value)
  );

  esp_refgen_sine u_cos (
    .address (cos_address),
    .value   (cos_value)
  );

  // Look up the magnitudes
  always_ff @(posedge clk) begin
    sin_magnitude <= sin_value;
    cos_magnitude <= cos_value;
    sin_negative  <= index[8];
    cos_negative  <= index[8] ^ index[7];
  end

  // Apply the sign
  always_ff @(posedge clk) begin
    ref_sin <= sin_negative ? -sin_magnitude : sin_magnitude;
    ref_cos <= cos_negative ? -cos_magnitude : cos_magnitude;
  end

  // Check that header reads and accesses never meet
`ifndef SYNTHESIS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!(ref_rd && access))
        else $error("reference table: header read and configuration access in one cycle");
    end
  end
`endif

endmodule
