// Accumulator
module esp_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bin_valid,
  input  logic        bin_first,
  input  logic        bin_beam,
  input  logic [4:0]  bin_cell,
  input  logic        bin_discard,
  input  logic        bin_error,
  input  logic        bin_keep,
  input  logic [3:0]  bin_slot,
  input  logic [19:0] bin_power,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_target,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [63:0] cfg_rdata,
  input  logic        memtest_active,
  input  logic        clear_start,
  output logic        clearing,
  output logic        overrun,
  output logic        accum_idle,
  output logic        queue_valid,
  output logic        queue_beam,
  output logic [4:0]  queue_cell,
  input  logic        queue_pop,
  input  logic        read_valid,
  input  logic        read_beam,
  input  logic [4:0]  read_cell,
  input  logic [3:0]  read_slot,
  output logic        read_ready,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        release_valid,
  input  logic        release_beam,
  input  logic [4:0]  release_cell
);

  // open cells and pulse state
  logic        open_valid [2];
  logic [4:0]  open_cell [2];
  logic        accepting;
  logic        first;
  logic        pulse_waits;
  logic        accept_new;
  logic        accept_bin;

  // closes
  logic        close_valid;
  logic [5:0]  close_id;
  logic        close_later_valid;
  logic [5:0]  close_later_id;
  logic [63:0] waiting;
  logic        push;

  // look count
  logic        look_pending;
  logic        look_beam;
  logic [4:0]  look_cell;

  // issue stage
  logic        issue_bin;
  logic [1:0]  issue_bank;
  logic [7:0]  issue_word;
  logic [19:0] issue_power;
  logic [19:0] operand1;
  logic [19:0] operand2;
  logic        look_issue;

  // readout queue, head first, occupancy as a thermometer code
  logic [5:0]  queue_entry [64];
  logic [63:0] queue_used;
  logic [63:0] queue_used_next;
  logic [63:0] queue_write;
  logic [63:0] push_onehot;
  logic [63:0] release_onehot;

  // clear sweep
  logic [7:0]  sweep_addr;

  // bank connections
  logic        bank_issue_valid [4];
  logic        bank_issue_update [4];
  logic        bank_issue_clear [4];
  logic [7:0]  bank_issue_addr [4];
  logic        bank_write_valid [4];
  logic [7:0]  bank_write_addr [4];
  logic [31:0] bank_write_data [4];
  logic        bank_old_valid [4];
  logic        bank_read_valid [4];
  logic [31:0] bank_old_value [4];
  logic        bank_busy [4];
  logic        bins_here [4];
  logic        look_here [4];
  logic        readout_here [4];
  logic        test_read_here [4];
  logic        test_write_here [4];
  logic        any_bank_busy;
  logic        any_old_valid;
  logic        any_read_valid;
  logic [31:0] old_merged;
  logic        busy;

  // decide the pulse at its first bin
  assign first       = bin_valid && bin_first;
  assign pulse_waits = waiting[{bin_beam, bin_cell}];
  assign accept_new  = !bin_discard && !bin_error && !pulse_waits;
  assign accept_bin  = bin_first ? accept_new : accepting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid[0]     <= 1'b0;
      open_valid[1]     <= 1'b0;
      accepting         <= 1'b0;
      close_valid       <= 1'b0;
      close_later_valid <= 1'b0;
      overrun           <= 1'b0;
    end else begin
      overrun <= first && !bin_discard && !bin_error && pulse_waits;

      // A discard closes beam 0 now and beam 1 in the next cycle.
      if (first && bin_discard) begin
        close_valid       <= open_valid[0];
        close_later_valid <= open_valid[1];
        open_valid[0]     <= 1'b0;
        open_valid[1]     <= 1'b0;
      end else if (first) begin
        close_valid       <= open_valid[bin_beam] && open_cell[bin_beam] != bin_cell;
        close_later_valid <= 1'b0;
        open_valid[bin_beam] <= 1'b1;
      end else begin
        close_valid       <= close_later_valid;
        close_later_valid <= 1'b0;
      end

      if (bin_valid) begin
        accepting <= accept_bin;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first && bin_discard) begin
      close_id       <= {1'b0, open_cell[0]};
      close_later_id <= {1'b1, open_cell[1]};
    end else if (first) begin
      close_id       <= {bin_beam, open_cell[bin_beam]};
    end else begin
      close_id       <= close_later_id;
    end
    if (first && !bin_discard) begin
      open_cell[bin_beam] <= bin_cell;
    end
  end

  // mark closed cells and queue them once
  assign push = close_valid && !waiting[close_id];

  assign push_onehot    = {64{push}} & (64'd1 << close_id);
  assign release_onehot = {64{release_valid}} & (64'd1 << {release_beam, release_cell});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 64'd0;
    end else begin
      waiting <= (waiting & ~release_onehot) | push_onehot;
    end
  end

  // track queue occupancy
  // A cell is queued at most once while it waits, so 64 places never
  // overflow.
  always_comb begin
    queue_used_next = queue_used;
    if (queue_pop) begin
      queue_used_next = {1'b0, queue_used[63:1]};
    end
    if (push) begin
      queue_used_next = {queue_used_next[62:0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_used <= 64'd0;
    end else begin
      queue_used <= queue_used_next;
    end
  end

  assign queue_valid = queue_used[0];

  // shift on a pop and write the last used place
  assign queue_write = {64{push}} & queue_used_next & ~{1'b0, queue_used_next[63:1]};

  always_ff @(posedge clk) begin
    for (int place = 0; place < 63; place++) begin
      if (queue_write[place]) begin
        queue_entry[place] <= close_id;
      end else if (queue_pop) begin
        queue_entry[place] <= queue_entry[place + 1];
      end
    end
    if (queue_write[63]) begin
      queue_entry[63] <= close_id;
    end
  end

  assign queue_beam = queue_entry[0][5];
  assign queue_cell = queue_entry[0][4:0];

  // register accepted bins for issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_bin    <= 1'b0;
      look_pending <= 1'b0;
    end else begin
      issue_bin <= bin_valid && bin_keep && accept_bin;
      if (first && accept_new) begin
        look_pending <= 1'b1;
      end else if (look_issue) begin
        look_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_bank  <= bin_cell[1:0];
    issue_word  <= {bin_beam, bin_cell[4:2], bin_slot};
    issue_power <= bin_power;
    if (first) begin
      look_beam <= bin_beam;
      look_cell <= bin_cell;
    end
  end

  // The look count goes in a cycle without a bin. Its addend of one rides
  // the operand pipeline, which no bin uses in that cycle.
  assign look_issue = look_pending && !issue_bin;

  always_ff @(posedge clk) begin
    operand1 <= issue_bin ? issue_power : 20'd1;
    operand2 <= operand1;
  end

  // share each bank between bins, look count, readout and memory test
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bins_here[bank]       = issue_bin && issue_bank == 2'(bank);
      look_here[bank]       = look_issue && look_cell[1:0] == 2'(bank);
      readout_here[bank]    = read_valid && read_cell[1:0] == 2'(bank)
                           && !bins_here[bank] && !look_here[bank];
      test_read_here[bank]  = cfg_valid && !cfg_write && memtest_active
                           && cfg_target == 4'(bank + 5);
      test_write_here[bank] = cfg_valid && cfg_write && memtest_active
                           && cfg_target == 4'(bank + 5);

      bank_issue_valid[bank]  = bins_here[bank] || look_here[bank]
                             || readout_here[bank] || test_read_here[bank];
      bank_issue_update[bank] = bins_here[bank] || look_here[bank] || readout_here[bank];
      bank_issue_clear[bank]  = readout_here[bank];
      if (bins_here[bank]) begin
        bank_issue_addr[bank] = issue_word;
      end else if (look_here[bank]) begin
        bank_issue_addr[bank] = {look_beam, look_cell[4:2], 4'hF};
      end else if (readout_here[bank]) begin
        bank_issue_addr[bank] = {read_beam, read_cell[4:2], read_slot};
      end else begin
        bank_issue_addr[bank] = cfg_addr;
      end

      bank_write_valid[bank] = test_write_here[bank] || clearing;
      bank_write_addr[bank]  = clearing ? sweep_addr : cfg_addr;
      bank_write_data[bank]  = test_write_here[bank] ? cfg_wdata : 32'd0;
    end
  end

  assign read_ready = read_valid
                   && !(issue_bin && issue_bank == read_cell[1:0])
                   && !(look_issue && look_cell[1:0] == read_cell[1:0]);

  // banks
  generate
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      esp_accum_bank u_bank (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .issue_valid  (bank_issue_valid[bank]),
        .issue_update (bank_issue_update[bank]),
        .issue_clear  (bank_issue_clear[bank]),
        .issue_addr   (bank_issue_addr[bank]),
        .operand      (operand2),
        .write_valid  (bank_write_valid[bank]),
        .write_addr   (bank_write_addr[bank]),
        .write_data   (bank_write_data[bank]),
        .old_valid    (bank_old_valid[bank]),
        .read_valid   (bank_read_valid[bank]),
        .old_value    (bank_old_value[bank]),
        .busy         (bank_busy[bank])
      );
    end
  endgenerate

  // merge bank results
  // Readout words and memory-test reads never meet, so they share one merge.
  always_comb begin
    any_bank_busy  = 1'b0;
    any_old_valid  = 1'b0;
    any_read_valid = 1'b0;
    old_merged     = 32'd0;
    for (int bank = 0; bank < 4; bank++) begin
      any_bank_busy  = any_bank_busy || bank_busy[bank];
      any_old_valid  = any_old_valid || bank_old_valid[bank];
      any_read_valid = any_read_valid || bank_read_valid[bank];
      old_merged     = old_merged
                     | ({32{bank_old_valid[bank] || bank_read_valid[bank]}} & bank_old_value[bank]);
    end
  end

  // register readout words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= any_old_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= old_merged;
  end

  // answer memory-test reads from the capture registers
  assign cfg_rvalid = any_read_valid;
  assign cfg_rdata  = {32'd0, old_merged};

  // sweep all banks at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing   <= 1'b1;
      sweep_addr <= 8'd0;
    end else if (clear_start) begin
      clearing   <= 1'b1;
      sweep_addr <= 8'd0;
    end else if (clearing) begin
      clearing   <= sweep_addr != 8'hFF;
      sweep_addr <= sweep_addr + 8'd1;
    end
  end

  // report idle once closes and updates are done
  assign busy = close_valid
             || close_later_valid
             || look_pending
             || issue_bin
             || queue_used[0]
             || any_bank_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accum_idle <= 1'b1;
    end else begin
      accum_idle <= !busy;
    end
  end

endmodule
