// Shift flush of every scan chain on the scan-inserted netlist
module scan_flush_tb;

  localparam int CHAINS = 16;
  localparam int MAX_PATTERN = 8192;
  localparam int EXTRA_BITS = 64;

  logic clk;
  logic rst_n;
  logic lite_rst_n;
  logic test_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  buxton_iqe u_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .lite_rst_n (lite_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int unsigned lengths [CHAINS];
  bit pattern [CHAINS][MAX_PATTERN];
  int unsigned checked [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned pattern_length;
  int unsigned seed;

  // Shift clock at 100 MHz
  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  function automatic bit next_bit();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed[0];
  endfunction

  initial begin
    string length_file;
    int unsigned longest;
    int unsigned passed;
    int unsigned failed;

    if (!$value$plusargs("lengths=%s", length_file)) begin
      $fatal(1, "no +lengths=FILE");
    end
    $readmemh(length_file, lengths);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (lengths[k] == 0) begin
        $fatal(1, "chain %0d has no length in %s", k, length_file);
      end
      if (lengths[k] > longest) begin
        longest = lengths[k];
      end
    end
    pattern_length = longest + EXTRA_BITS;
    if (pattern_length > MAX_PATTERN) begin
      $fatal(1, "longest chain %0d exceeds the pattern store", longest);
    end

    seed = 32'h1d872b41;
    for (int k = 0; k < CHAINS; k++) begin
      for (int t = 0; t < pattern_length; t++) begin
        pattern[k][t] = next_bit();
      end
    end

    // Shift mode
    // The resets stay released: the synchronizers are bypassed and every scan flop takes its
    // scan input, so the functional state does not matter.
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    // Flush
    // After the rising edge of cycle t, scan_out[k] shows the bit sent in cycle t - L + 1,
    // inverted once for each of the chain's L flops, since each takes its neighbour's QN.
    for (int t = 0; t < pattern_length; t++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = pattern[k][t];
      end
      @(posedge clk);
      #4;
      for (int k = 0; k < CHAINS; k++) begin
        if (t + 1 >= lengths[k]) begin
          logic expected;
          expected = pattern[k][t + 1 - lengths[k]] ^ lengths[k][0];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            if (mismatches[k] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", k, t, scan_out[k], expected);
            end
            mismatches[k]++;
          end
        end
      end
    end

    // Result
    passed = 0;
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0 && checked[k] > EXTRA_BITS) begin
        passed++;
        $display("chain %0d: %0d flops, %0d bits passed", k, lengths[k], checked[k]);
      end else begin
        failed++;
        $display("chain %0d: %0d flops, %0d of %0d bits failed", k, lengths[k], mismatches[k], checked[k]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan flush failed");
    end
    $finish;
  end

endmodule
