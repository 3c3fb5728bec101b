`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CHAINS = 17;
  localparam int PATTERN = 128;
  localparam real HALF_PERIOD = 5.0;

  // CHAIN TABLE
  // One row a chain: scan input bit, scan output bit, length, inversion. The first word is the number of rows.
  int table_words [0:4*MAX_CHAINS];
  int chains;
  int chain_in [MAX_CHAINS];
  int chain_out [MAX_CHAINS];
  int chain_length [MAX_CHAINS];
  bit chain_inverted [MAX_CHAINS];

  logic clock = 1'b0;
  logic [MAX_CHAINS-1:0] scan_in = '0;
  logic [MAX_CHAINS-1:0] scan_out;

`ifdef FBF_TOP
  fbf_top dut (
    .core_clk     (clock),
    .core_rst_n   (1'b1),
    .cfg_clk      (clock),
    .cfg_rst_n    (1'b1),
    .in_valid     (1'b0),
    .in_sob       (1'b0),
    .in_eob       (1'b0),
    .in_channel   ('0),
    .in_data      ('0),
    .out_valid    (),
    .out_data     (),
    .ring_en      (1'b0),
    .ring_in      (1'b0),
    .ring_out     (),
    .scan_en      (1'b1),
    .scan_in      (scan_in[15:0]),
    .scan_out     (scan_out[15:0]),
    .scan_cfg_in  (scan_in[16]),
    .scan_cfg_out (scan_out[16])
  );
`else
  fbf_tile dut (
    .core_clk     (clock),
    .core_rst_n   (1'b1),
    .sample_valid (1'b0),
    .sample_sob   (1'b0),
    .sample_eob   (1'b0),
    .sample_data  ('0),
    .xout_data    (),
    .xin_data     ('0),
    .drain_in     ('0),
    .drain_shift  (1'b0),
    .drain_out    (),
    .beam_shift   ('0),
    .tile_pos     ('0),
    .scan_en      (1'b1),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );
  assign scan_out[MAX_CHAINS-1:4] = '0;
`endif

  // PATTERN
  // 0011 repeated, then a single one between zeros
  function automatic bit pattern_bit(int index);
    if (index < 0 || index >= PATTERN) return 1'b0;
    if (index < 64) return index % 4 >= 2;
    return index == 96;
  endfunction

  always #(HALF_PERIOD) clock = ~clock;

  initial begin
    string table_file;
    int longest;
    int mismatches [MAX_CHAINS];
    int first_mismatch [MAX_CHAINS];
    int failures;

    if (!$value$plusargs("chains=%s", table_file)) $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    foreach (table_words[i]) table_words[i] = -1;
    $readmemh(table_file, table_words);
    chains = table_words[0];
    if (chains < 1 || chains > MAX_CHAINS) $fatal(1, "SCAN SHIFT FAIL: %s holds %0d chains", table_file, chains);
    longest = 0;
    for (int c = 0; c < chains; c++) begin
      chain_in[c] = table_words[1 + 4*c];
      chain_out[c] = table_words[2 + 4*c];
      chain_length[c] = table_words[3 + 4*c];
      chain_inverted[c] = table_words[4 + 4*c] != 0;
      if (chain_length[c] < 1) $fatal(1, "SCAN SHIFT FAIL: chain %0d has no length", c);
      if (chain_length[c] > longest) longest = chain_length[c];
      mismatches[c] = 0;
      first_mismatch[c] = -1;
    end

    // SHIFT
    // After u rising edges a chain of length L shows the bit that entered before edge u - L + 1.
    for (int c = 0; c < chains; c++) scan_in[chain_in[c]] = pattern_bit(0);
    for (int u = 1; u < longest + PATTERN; u++) begin
      @(negedge clock);
      for (int c = 0; c < chains; c++) begin
        int index;
        index = u - chain_length[c];
        if (index >= 0 && index < PATTERN && scan_out[chain_out[c]] !== (pattern_bit(index) ^ chain_inverted[c])) begin
          if (mismatches[c] == 0) first_mismatch[c] = index;
          mismatches[c]++;
        end
        scan_in[chain_in[c]] = pattern_bit(u);
      end
    end

    // VERDICT
    failures = 0;
    for (int c = 0; c < chains; c++) begin
      if (mismatches[c] == 0) begin
        $display("SCAN SHIFT PASS chain %0d: in %0d to out %0d, %0d flip-flops, %0s, %0d bits out after exactly %0d shifts",
                 c, chain_in[c], chain_out[c], chain_length[c], chain_inverted[c] ? "inverted" : "not inverted",
                 PATTERN, chain_length[c]);
      end else begin
        $display("SCAN SHIFT FAIL chain %0d: in %0d to out %0d, %0d flip-flops, %0d of %0d bits wrong, first at bit %0d",
                 c, chain_in[c], chain_out[c], chain_length[c], mismatches[c], PATTERN, first_mismatch[c]);
        failures++;
      end
    end
    if (failures) $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, chains);
    $display("SCAN SHIFT PASS: %0d chains", chains);
    $finish;
  end

endmodule
