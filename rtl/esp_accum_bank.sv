// Accumulator bank datapath
module esp_accum_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        issue_valid,
  input  logic        issue_update,
  input  logic        issue_clear,
  input  logic [7:0]  issue_addr,
  input  logic [19:0] operand,
  input  logic        write_valid,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  output logic        old_valid,
  output logic        read_valid,
  output logic [31:0] old_value,
  output logic        busy
);

  logic        gated_clk;
  logic        enable;

  // read stage, address at the macro
  logic        valid0;
  logic        update0;
  logic        clear0;
  logic        port_a_enable;
  logic [7:0]  addr0;
  logic [3:0]  select0;

  // macro output stage
  logic        valid1;
  logic        update1;
  logic        clear1;
  logic [7:0]  addr1;
  logic [3:0]  select1;

  // add stage
  logic        valid2;
  logic        update2;
  logic        clear2;
  logic [7:0]  addr2;
  logic [3:0]  select2;
  logic [19:0] operand2;
  logic [31:0] read_register;

  // write stage and bypass
  logic        write_enable3;
  logic [7:0]  addr3;
  logic [31:0] bypass1;
  logic [31:0] bypass2;
  logic [31:0] bypass3;

  logic [31:0] port_a_dout;
  logic        match1;
  logic        match2;
  logic        match3;
  logic        keep_sum;
  logic [32:0] sum;
  logic [31:0] new_value;

  // gate the datapath clock while empty
  assign busy   = valid0 || valid1 || valid2 || write_enable3;
  assign enable = issue_valid || write_valid || busy;

  esp_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gated_clk)
  );

  // compare with the three updates ahead
  // An update three cycles ahead writes on the edge at which this read
  // would sample, so the read is suppressed and bypass 3 is used instead.
  assign match1 = valid0 && update0 && addr0 == issue_addr;
  assign match2 = valid1 && update1 && addr1 == issue_addr;
  assign match3 = valid2 && update2 && addr2 == issue_addr;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0        <= 1'b0;
      port_a_enable <= 1'b0;
      valid1        <= 1'b0;
      valid2        <= 1'b0;
      write_enable3 <= 1'b0;
    end else begin
      valid0        <= issue_valid;
      port_a_enable <= issue_valid && !(match1 || match2 || match3);
      valid1        <= valid0;
      valid2        <= valid1;
      write_enable3 <= (valid2 && update2) || write_valid;
    end
  end

  // carry the operation down the pipeline
  always_ff @(posedge gated_clk) begin
    update0  <= issue_update;
    clear0   <= issue_clear;
    addr0    <= issue_addr;
    select0  <= {!(match1 || match2 || match3),
                 match3 && !match2 && !match1,
                 match2 && !match1,
                 match1};
    update1  <= update0;
    clear1   <= clear0;
    addr1    <= addr0;
    select1  <= select0;
    update2  <= update1;
    clear2   <= clear1;
    addr2    <= addr1;
    select2  <= select1;
    operand2 <= operand;
  end

  esp_sram_2p256x32 u_macro (
    .clk    (clk),
    .a_men  (port_a_enable),
    .a_wen  (1'b0),
    .a_ren  (port_a_enable),
    .a_addr (addr0),
    .a_din  (32'd0),
    .a_dout (port_a_dout),
    .b_men  (write_enable3),
    .b_wen  (write_enable3),
    .b_ren  (1'b0),
    .b_addr (addr3),
    .b_din  (bypass1),
    .b_dout ()
  );

  // capture at the macro pins
  always_ff @(posedge gated_clk) begin
    read_register <= port_a_dout;
  end

  // select the newest copy of the sum
  assign old_value = ({32{select2[0]}} & bypass1)
                   | ({32{select2[1]}} & bypass2)
                   | ({32{select2[2]}} & bypass3)
                   | ({32{select2[3]}} & read_register);

  // add and saturate
  // The same gate level also forces zero for a readout clear and loads
  // the data of a direct write, so the loop holds only select, add and
  // saturate.
  assign keep_sum  = valid2 && update2 && !clear2;
  assign sum       = {1'b0, old_value} + {13'd0, operand2};
  assign new_value = ({32{keep_sum}} & (sum[31:0] | {32{sum[32]}})) | write_data;

  always_ff @(posedge gated_clk) begin
    addr3   <= write_valid ? write_addr : addr2;
    bypass1 <= new_value;
    bypass2 <= bypass1;
    bypass3 <= bypass2;
  end

  // flag results
  // A memory-test read never matches an update, so its old value is the
  // capture register itself.
  assign old_valid  = valid2 && clear2;
  assign read_valid = valid2 && !update2;

endmodule
