// Havre-ESP echo slice processor
module havre_esp #(
  parameter int FFT_POINTS = 128
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int POS_BITS = $clog2(FFT_POINTS);

  logic        core_rst_n;
  logic        in_ready;
  logic        out_valid;
  logic        out_last;

  logic        smp_valid;
  logic        smp_first;
  logic [11:0] smp_i;
  logic [11:0] smp_q;
  logic        ref_rd;
  logic [7:0]  ref_addr;
  logic [23:0] chirp_rate;
  logic [13:0] ref_cos;
  logic [13:0] ref_sin;
  logic        mix_valid;
  logic [15:0] mix_re;
  logic [15:0] mix_im;

  logic        hdr_valid;
  logic        hdr_beam;
  logic [4:0]  hdr_cell;
  logic [5:0]  hdr_step;
  logic        hdr_discard;
  logic        end_valid;
  logic        end_error;

  logic        cfg_valid;
  logic        cfg_write;
  logic [3:0]  cfg_target;
  logic [7:0]  cfg_addr;
  logic [63:0] cfg_wdata;
  logic        refgen_rvalid;
  logic [63:0] refgen_rdata;
  logic        fft_rvalid;
  logic [63:0] fft_rdata;
  logic        slicer_rvalid;
  logic [63:0] slicer_rdata;
  logic        accum_rvalid;
  logic [63:0] accum_rdata;

  logic        memtest_active;
  logic        clear_start;
  logic        clearing;
  logic        overrun;
  logic        slicer_idle;
  logic        accum_idle;
  logic        readout_busy;

  logic        rep_reserve;
  logic        rep_push;
  logic        rep_refused;
  logic [3:0]  rep_target;
  logic [7:0]  rep_addr;
  logic [63:0] rep_data;
  logic        rep_full;
  logic        rep_release;

  logic                fft_valid;
  logic [POS_BITS-1:0] fft_pos;
  logic [15:0]         fft_re;
  logic [15:0]         fft_im;
  logic                pwr_valid;
  logic [POS_BITS-1:0] pwr_pos;
  logic [19:0]         pwr_value;

  logic        bin_valid;
  logic        bin_first;
  logic        bin_beam;
  logic [4:0]  bin_cell;
  logic        bin_discard;
  logic        bin_error;
  logic        bin_keep;
  logic [3:0]  bin_slot;
  logic [19:0] bin_power;

  logic        queue_valid;
  logic        queue_beam;
  logic [4:0]  queue_cell;
  logic        queue_pop;
  logic        read_valid;
  logic        read_beam;
  logic [4:0]  read_cell;
  logic [3:0]  read_slot;
  logic        read_ready;
  logic        word_valid;
  logic [31:0] word_data;
  logic        release_valid;
  logic        release_beam;
  logic [4:0]  release_cell;

  logic [63:0] answer_data;

  // Configuration answers, each unit's word gated by its strobe
  assign answer_data = ({64{refgen_rvalid}} & refgen_rdata)
                     | ({64{fft_rvalid}} & fft_rdata)
                     | ({64{slicer_rvalid}} & slicer_rdata)
                     | ({64{accum_rvalid}} & accum_rdata);

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // Reset release
  esp_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  // Packets, registers and configuration
  esp_parser #(
    .FFT_POINTS (FFT_POINTS)
  ) u_parser (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (in_ready),
    .smp_valid      (smp_valid),
    .smp_first      (smp_first),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .ref_rd         (ref_rd),
    .ref_addr       (ref_addr),
    .chirp_rate     (chirp_rate),
    .hdr_valid      (hdr_valid),
    .hdr_beam       (hdr_beam),
    .hdr_cell       (hdr_cell),
    .hdr_step       (hdr_step),
    .hdr_discard    (hdr_discard),
    .end_valid      (end_valid),
    .end_error      (end_error),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_target     (cfg_target),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid_in  (refgen_rvalid | fft_rvalid | slicer_rvalid | accum_rvalid),
    .cfg_rdata_in   (answer_data),
    .memtest_active (memtest_active),
    .clear_start    (clear_start),
    .clearing       (clearing),
    .pipe_idle      (slicer_idle & accum_idle & !readout_busy),
    .overrun        (overrun),
    .readout_busy   (readout_busy),
    .rep_reserve    (rep_reserve),
    .rep_push       (rep_push),
    .rep_refused    (rep_refused),
    .rep_target     (rep_target),
    .rep_addr       (rep_addr),
    .rep_data       (rep_data),
    .rep_full       (rep_full),
    .rep_release    (rep_release)
  );

  // Reference generator
  esp_refgen u_refgen (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .ref_rd     (ref_rd),
    .ref_addr   (ref_addr),
    .chirp_rate (chirp_rate),
    .smp_valid  (smp_valid),
    .smp_first  (smp_first),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_target (cfg_target),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata[31:0]),
    .cfg_rvalid (refgen_rvalid),
    .cfg_rdata  (refgen_rdata),
    .ref_cos    (ref_cos),
    .ref_sin    (ref_sin)
  );

  // Dechirp mixer
  esp_mixer u_mixer (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .smp_valid (smp_valid),
    .smp_first (smp_first),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .hdr_valid (hdr_valid),
    .ref_cos   (ref_cos),
    .ref_sin   (ref_sin),
    .mix_valid (mix_valid),
    .mix_re    (mix_re),
    .mix_im    (mix_im)
  );

  // FFT
  esp_fft #(
    .FFT_POINTS (FFT_POINTS)
  ) u_fft (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (mix_valid),
    .in_re          (mix_re),
    .in_im          (mix_im),
    .fft_valid      (fft_valid),
    .fft_pos        (fft_pos),
    .fft_re         (fft_re),
    .fft_im         (fft_im),
    .memtest_active (memtest_active),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_target     (cfg_target),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (fft_rvalid),
    .cfg_rdata      (fft_rdata)
  );

  // Power detector
  esp_power #(
    .FFT_POINTS (FFT_POINTS)
  ) u_power (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .fft_valid (fft_valid),
    .fft_pos   (fft_pos),
    .fft_re    (fft_re),
    .fft_im    (fft_im),
    .pwr_valid (pwr_valid),
    .pwr_pos   (pwr_pos),
    .pwr_value (pwr_value)
  );

  // Slice mapper and pulse tags
  esp_slicer #(
    .FFT_POINTS (FFT_POINTS)
  ) u_slicer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_beam       (hdr_beam),
    .hdr_cell       (hdr_cell),
    .hdr_step       (hdr_step),
    .hdr_discard    (hdr_discard),
    .end_valid      (end_valid),
    .end_error      (end_error),
    .memtest_active (memtest_active),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_target     (cfg_target),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (slicer_rvalid),
    .cfg_rdata      (slicer_rdata),
    .pwr_valid      (pwr_valid),
    .pwr_pos        (pwr_pos),
    .pwr_value      (pwr_value),
    .bin_valid      (bin_valid),
    .bin_first      (bin_first),
    .bin_beam       (bin_beam),
    .bin_cell       (bin_cell),
    .bin_discard    (bin_discard),
    .bin_error      (bin_error),
    .bin_keep       (bin_keep),
    .bin_slot       (bin_slot),
    .bin_power      (bin_power),
    .slicer_idle    (slicer_idle)
  );

  // Accumulator banks
  esp_accum u_accum (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bin_valid      (bin_valid),
    .bin_first      (bin_first),
    .bin_beam       (bin_beam),
    .bin_cell       (bin_cell),
    .bin_discard    (bin_discard),
    .bin_error      (bin_error),
    .bin_keep       (bin_keep),
    .bin_slot       (bin_slot),
    .bin_power      (bin_power),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_target     (cfg_target),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata[31:0]),
    .cfg_rvalid     (accum_rvalid),
    .cfg_rdata      (accum_rdata),
    .memtest_active (memtest_active),
    .clear_start    (clear_start),
    .clearing       (clearing),
    .overrun        (overrun),
    .accum_idle     (accum_idle),
    .queue_valid    (queue_valid),
    .queue_beam     (queue_beam),
    .queue_cell     (queue_cell),
    .queue_pop      (queue_pop),
    .read_valid     (read_valid),
    .read_beam      (read_beam),
    .read_cell      (read_cell),
    .read_slot      (read_slot),
    .read_ready     (read_ready),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .release_valid  (release_valid),
    .release_beam   (release_beam),
    .release_cell   (release_cell)
  );

  // Readout packer and output port
  esp_readout u_readout (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .clearing      (clearing),
    .queue_valid   (queue_valid),
    .queue_beam    (queue_beam),
    .queue_cell    (queue_cell),
    .queue_pop     (queue_pop),
    .read_valid    (read_valid),
    .read_beam     (read_beam),
    .read_cell     (read_cell),
    .read_slot     (read_slot),
    .read_ready    (read_ready),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .release_valid (release_valid),
    .release_beam  (release_beam),
    .release_cell  (release_cell),
    .rep_reserve   (rep_reserve),
    .rep_push      (rep_push),
    .rep_refused   (rep_refused),
    .rep_target    (rep_target),
    .rep_addr      (rep_addr),
    .rep_data      (rep_data),
    .rep_full      (rep_full),
    .rep_release   (rep_release),
    .readout_busy  (readout_busy),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (out_valid),
    .m_axis_tlast  (out_last),
    .m_axis_tready (m_axis_tready)
  );

  // The stream handshake falls with rst_n itself, at a time that the SDC bounds after a clk_core edge, so that the
  // receiver and the formatter see it on a clock edge while the asynchronous clears behind it settle
  assign s_axis_tready = in_ready & rst_n;
  assign m_axis_tvalid = out_valid & rst_n;
  assign m_axis_tlast  = out_last & rst_n;

endmodule
