`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;
  localparam int TABLE_WORDS = 4 * CHAINS + 3;
  localparam logic [31:0] TABLE_END = 32'h5ca9_e4d0;

  logic [3:0]  scan_clk;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  logic        scan_en;
  logic        test_mode;

  // shift mode from the description, functional clocks and resets held low
  vrs_slice u_slice (
    .core_clk   (1'b0),
    .axi_clk    (1'b0),
    .core_rst_n (1'b0),
    .axi_rst_n  (1'b0),
    .scan_clk_g0(scan_clk[0]),
    .scan_clk_g1(scan_clk[1]),
    .scan_clk_g2(scan_clk[2]),
    .scan_clk_g3(scan_clk[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cmd_valid  (1'b0),
    .cmd_ready  (),
    .cmd_data   (64'd0),
    .stamp_valid(1'b0),
    .stamp_ready(),
    .stamp_data (48'd0),
    .quad_valid (),
    .quad_data  (),
    .quad_credit(1'b0),
    .ret_valid  (1'b0),
    .ret_tag    (6'd0),
    .ret_data   (256'd0),
    .ret_credit (),
    .store_valid(),
    .store_ready(1'b0),
    .store_data (),
    .store_last (),
    .axi_arvalid(),
    .axi_arready(1'b0),
    .axi_araddr (),
    .axi_arlen  (),
    .axi_arsize (),
    .axi_arburst(),
    .axi_rvalid (1'b0),
    .axi_rready (),
    .axi_rdata  (128'd0),
    .axi_rresp  (2'd0),
    .axi_rlast  (1'b0)
  );

  // chain table: scan_in bit, scan_out bit, length and parity of each chain,
  // then the shift values of scan_en and test_mode
  logic [31:0] table_words [TABLE_WORDS];
  int          in_bit [CHAINS];
  int          out_bit [CHAINS];
  int          length [CHAINS];
  int          parity [CHAINS];
  int          group [CHAINS];

  // pattern and results
  logic [31:0] pattern [CHAINS];
  bit          history [CHAINS][MAX_CYCLES];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          unknown [CHAINS];
  int          first_bad [CHAINS];
  logic        first_expected [CHAINS];
  logic        first_seen [CHAINS];

  function automatic logic [31:0] next_pattern(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  string table_file;
  int    cycles;
  int    seed;
  int    failed;
  int    cycle;
  int    chain;
  int    step;
  int    source;
  logic  expected;
  logic  seen;

  // The shift constraints give the paths from scan_en two group periods
  // (constraints/test_modes.tcl): scan_en must hold for a whole group period
  // (5 ns) before any group clock's rising edge. +scan_en_late=NS sets it
  // NS before the first edge instead (a test input).
  realtime scan_en_changed;
  real     scan_en_late;
  initial scan_en_changed = -1.0e9;
  always @(scan_en) scan_en_changed = $realtime;
  always @(posedge scan_clk[0] or posedge scan_clk[1] or posedge scan_clk[2] or posedge scan_clk[3]) begin
    if ($realtime - scan_en_changed < 5.0) begin
      $fatal(1, "scan_shift: FAIL, scan_en changed %0.3f ns before a group clock edge, under one 5 ns group period",
             $realtime - scan_en_changed);
    end
  end

  initial begin
    scan_clk = '0;
    scan_in = '0;
    scan_en = 1'bx;
    test_mode = 1'bx;

    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "scan_shift: FAIL, no +chains=FILE");
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift: FAIL, +cycles must be 1 to %0d", MAX_CYCLES);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // table load
    for (int i = 0; i < TABLE_WORDS; i++) begin
      table_words[i] = 'x;
    end
    $readmemh(table_file, table_words);
    if (table_words[TABLE_WORDS - 1] !== TABLE_END) begin
      $fatal(1, "scan_shift: FAIL, chain table %s unreadable or incomplete", table_file);
    end
    for (int c = 0; c < CHAINS; c++) begin
      in_bit[c] = int'(table_words[4 * c]);
      out_bit[c] = int'(table_words[4 * c + 1]);
      length[c] = int'(table_words[4 * c + 2]);
      parity[c] = int'(table_words[4 * c + 3]);
      group[c] = in_bit[c] / 4;
      if (in_bit[c] > 15 || out_bit[c] > 15 || length[c] < 1 || length[c] >= cycles || parity[c] > 1) begin
        $fatal(1, "scan_shift: FAIL, chain %0d has a bad table entry", c);
      end
      pattern[c] = 32'h9e37_79b9 * (c + 1) ^ seed;
      if (pattern[c] == 0) begin
        pattern[c] = 1;
      end
      compared[c] = 0;
      mismatches[c] = 0;
      unknown[c] = 0;
      first_bad[c] = -1;
    end
    if (table_words[4 * CHAINS] > 1 || table_words[4 * CHAINS + 1] > 1) begin
      $fatal(1, "scan_shift: FAIL, the shift values of scan_en and test_mode are not 0 or 1");
    end
    test_mode = table_words[4 * CHAINS + 1][0];
    if (!$value$plusargs("scan_en_late=%f", scan_en_late)) begin
      scan_en_late = 5.0;
    end
    if (scan_en_late < 5.0) begin
      #(5.0 - scan_en_late);
    end
    scan_en = table_words[4 * CHAINS][0];

    // bit 0 of every stream is in place before the first edge
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = next_pattern(pattern[c]);
      history[c][0] = pattern[c][0];
      scan_in[in_bit[c]] = pattern[c][0];
    end
    if (scan_en_late < 5.0) begin
      #(scan_en_late);
    end else begin
      #5;
    end

    // group g rises at 1.25 g and falls 2.5 ns later in each 5 ns period;
    // its chains are sampled and fed 0.625 ns after its own rising edge,
    // where no group has an edge
    for (step = 0; step < 4 * cycles; step++) begin
      scan_clk[step % 4] = 1'b1;
      if (step >= 2) begin
        scan_clk[(step + 2) % 4] = 1'b0;
      end
      #0.625;

      cycle = step / 4;
      for (chain = 0; chain < CHAINS; chain++) begin
        if (group[chain] != step % 4) continue;

        // after edge n the chain's output holds bit n - length + 1
        source = cycle - length[chain] + 1;
        if (source >= 0) begin
          expected = history[chain][source] ^ parity[chain][0];
          seen = scan_out[out_bit[chain]];
          compared[chain]++;
          if ($isunknown(seen)) begin
            unknown[chain]++;
          end
          if (seen !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = cycle;
              first_expected[chain] = expected;
              first_seen[chain] = seen;
            end
          end
        end

        if (cycle + 1 < cycles) begin
          pattern[chain] = next_pattern(pattern[chain]);
          history[chain][cycle + 1] = pattern[chain][0];
          scan_in[in_bit[chain]] = pattern[chain][0];
        end
      end
      #0.625;
    end

    // report per chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && compared[c] >= 64) begin
        $display("chain %2d group %0d scan_in[%0d] scan_out[%0d] length %0d parity %0d: %0d bits compared, PASS",
                 c, group[c], in_bit[c], out_bit[c], length[c], parity[c], compared[c]);
      end else begin
        failed++;
        $display("chain %2d group %0d scan_in[%0d] scan_out[%0d] length %0d parity %0d: %0d bits compared, %0d mismatches, %0d unknown, first at shift cycle %0d (expected %b, got %b), FAIL",
                 c, group[c], in_bit[c], out_bit[c], length[c], parity[c], compared[c], mismatches[c],
                 unknown[c], first_bad[c], first_expected[c], first_seen[c]);
      end
    end
    if (failed != 0) begin
      $fatal(1, "scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $display("scan_shift: PASS, %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
