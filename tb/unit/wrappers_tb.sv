// Unit test of the SRAM, clock gate, reset synchronizer and clock divider wrappers
`timescale 1ns/1ps
module wrappers_tb;

  localparam int MEMORIES = 5;
  localparam int ADDRESS_BITS [MEMORIES] = '{8, 8, 8, 7, 6};
  localparam int DATA_BITS [MEMORIES] = '{128, 64, 34, 64, 256};
  localparam string MEMORY_NAMES [MEMORIES] = '{"256x128", "256x64", "256x34", "128x64", "64x256"};

  int passed = 0;
  int failed = 0;

  logic clk = 1'b0;

  always #0.5 clk = !clk;

  // Every stimulus changes and every check samples 0.1 ns after a rising clk edge.
  task automatic next_cycle();
    @(posedge clk);
    #0.1;
  endtask

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // SRAM wrappers

  logic         memory_enable = 1'b0;
  logic         memory_write = 1'b0;
  logic [7:0]   memory_address = '0;
  logic [255:0] memory_write_data = '0;
  logic [127:0] read_256x128;
  logic [63:0]  read_256x64;
  logic [33:0]  read_256x34;
  logic [63:0]  read_128x64;
  logic [255:0] read_64x256;
  logic [255:0] read_value [MEMORIES];
  logic [255:0] expected [MEMORIES][256];
  logic [255:0] held [MEMORIES];

  iqe_sram_256x128 u_sram_256x128 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data[127:0]),
    .read_data  (read_256x128)
  );

  iqe_sram_256x64 u_sram_256x64 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data[63:0]),
    .read_data  (read_256x64)
  );

  iqe_sram_256x34 u_sram_256x34 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data[33:0]),
    .read_data  (read_256x34)
  );

  iqe_sram_128x64 u_sram_128x64 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address[6:0]),
    .write_data (memory_write_data[63:0]),
    .read_data  (read_128x64)
  );

  iqe_sram_64x256 u_sram_64x256 (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address[5:0]),
    .write_data (memory_write_data),
    .read_data  (read_64x256)
  );

  assign read_value[0] = 256'(read_256x128);
  assign read_value[1] = 256'(read_256x64);
  assign read_value[2] = 256'(read_256x34);
  assign read_value[3] = 256'(read_128x64);
  assign read_value[4] = read_64x256;

  function automatic logic [255:0] data_mask(input int memory);
    return {256{1'b1}} >> (256 - DATA_BITS[memory]);
  endfunction

  function automatic int word_of(input int memory, input logic [7:0] address);
    return int'(address) % (1 << ADDRESS_BITS[memory]);
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++)
      word[part*32 +: 32] = $urandom;
    return word;
  endfunction

  // One access, and the word that each memory shows after the edge
  task automatic memory_cycle(input logic enable, input logic write, input logic [7:0] address,
                              input logic [255:0] data);
    memory_enable = enable;
    memory_write = write;
    memory_address = address;
    memory_write_data = data;
    next_cycle();
    if (enable && write) begin
      for (int memory = 0; memory < MEMORIES; memory++)
        expected[memory][word_of(memory, address)] = data & data_mask(memory);
    end
    memory_enable = 1'b0;
  endtask

  function automatic int read_mismatches(input logic [7:0] address);
    int mismatches = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if ((read_value[memory] & data_mask(memory)) !== expected[memory][word_of(memory, address)]) begin
        mismatches++;
        $display("  %s word %0d reads %h", MEMORY_NAMES[memory], word_of(memory, address),
                 read_value[memory] & data_mask(memory));
      end
    end
    return mismatches;
  endfunction

  function automatic int hold_mismatches();
    int mismatches = 0;
    for (int memory = 0; memory < MEMORIES; memory++) begin
      if ((read_value[memory] & data_mask(memory)) !== held[memory])
        mismatches++;
    end
    return mismatches;
  endfunction

  task automatic capture_held();
    for (int memory = 0; memory < MEMORIES; memory++)
      held[memory] = read_value[memory] & data_mask(memory);
  endtask

  task automatic test_memories();
    int mismatches;
    logic [7:0] address;
    bit read_valid;

    // fill, then read back to back
    for (int word = 0; word < 256; word++)
      memory_cycle(1'b1, 1'b1, 8'(word), random_word());
    mismatches = 0;
    for (int word = 255; word >= 0; word--) begin
      memory_enable = 1'b1;
      memory_write = 1'b0;
      memory_address = 8'(word);
      next_cycle();
      mismatches += read_mismatches(8'(word));
    end
    memory_enable = 1'b0;
    check(mismatches == 0, "sram back-to-back reads after fill");

    // overwrite, not OR
    memory_cycle(1'b1, 1'b1, 8'd5, {256{1'b1}});
    memory_cycle(1'b1, 1'b1, 8'd5, '0);
    memory_cycle(1'b1, 1'b0, 8'd5, random_word());
    check(read_mismatches(8'd5) == 0, "sram write overwrites the old word");

    // one-cycle latency, then hold while idle
    memory_cycle(1'b1, 1'b1, 8'd17, random_word());
    memory_cycle(1'b1, 1'b1, 8'd18, random_word());
    memory_enable = 1'b1;
    memory_write = 1'b0;
    memory_address = 8'd17;
    @(posedge clk);
    #0.01;
    check(read_mismatches(8'd17) == 0, "sram read data right after the sampling edge");
    capture_held();
    mismatches = 0;
    for (int cycle = 0; cycle < 6; cycle++) begin
      memory_enable = 1'b0;
      memory_write = 1'(cycle % 2);
      memory_address = 8'd18;
      memory_write_data = random_word();
      next_cycle();
      mismatches += hold_mismatches();
    end
    check(mismatches == 0, "sram read data holds while enable is low");
    memory_cycle(1'b1, 1'b0, 8'd18, random_word());
    check(read_mismatches(8'd18) == 0, "sram idle cycles with write high change nothing");

    // random traffic
    mismatches = 0;
    read_valid = 1'b0;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      address = 8'($urandom);
      case ($urandom % 4)
        0: begin
          memory_cycle(1'b1, 1'b1, address, random_word());
          read_valid = 1'b0;
        end
        1, 2: begin
          memory_cycle(1'b1, 1'b0, address, random_word());
          mismatches += read_mismatches(address);
          capture_held();
          read_valid = 1'b1;
        end
        default: begin
          memory_cycle(1'b0, 1'($urandom), address, random_word());
          if (read_valid)
            mismatches += hold_mismatches();
        end
      endcase
    end
    check(mismatches == 0, "sram random reads, writes and idle cycles");
  endtask

  // Clock gate

  logic gate_enable = 1'b0;
  logic gate_test_enable = 1'b0;
  logic gated_clk;
  int   core_count = 0;
  int   gated_count = 0;
  int   gated_capture = 0;

  iqe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge clk)
    core_count <= core_count + 1;

  always_ff @(posedge gated_clk) begin
    gated_count <= gated_count + 1;
    gated_capture <= core_count;
  end

  task automatic test_clock_gate();
    int start;
    bit stuck_low;

    // closed
    next_cycle();
    start = gated_count;
    stuck_low = 1'b1;
    for (int cycle = 0; cycle < 5; cycle++) begin
      next_cycle();
      stuck_low &= (gated_clk == 1'b0);
    end
    check(gated_count == start && stuck_low, "clock gate closed gives no edges");

    // open for five cycles
    gate_enable = 1'b1;
    start = gated_count;
    for (int cycle = 0; cycle < 5; cycle++)
      next_cycle();
    check(gated_count == start + 5 && gated_clk == 1'b1, "clock gate open passes every edge");
    check(gated_capture == core_count - 1, "gated register samples before the edge, as clk registers do");

    // enable falls while clk is high: the pulse is not cut short
    gate_enable = 1'b0;
    #0.2;
    check(gated_clk == 1'b1, "clock gate keeps the high phase when enable falls within it");
    start = gated_count;
    for (int cycle = 0; cycle < 3; cycle++)
      next_cycle();
    check(gated_count == start && gated_clk == 1'b0, "clock gate closes at the next edge");

    // test enable
    gate_test_enable = 1'b1;
    start = gated_count;
    for (int cycle = 0; cycle < 4; cycle++)
      next_cycle();
    check(gated_count == start + 4, "clock gate test enable opens it");
    gate_test_enable = 1'b0;
    next_cycle();
  endtask

  // Reset synchronizer

  logic sync_reset_n_in = 1'b0;
  logic sync_test_mode = 1'b0;
  logic sync_reset_n_out;

  iqe_reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (sync_reset_n_in),
    .test_mode   (sync_test_mode),
    .reset_n_out (sync_reset_n_out)
  );

  // Output after each of the next edges, as a bit string with the first edge on the left
  task automatic reset_edges(input int edges, output logic [7:0] seen);
    seen = '0;
    for (int edge_number = 0; edge_number < edges; edge_number++) begin
      next_cycle();
      seen[edges - 1 - edge_number] = sync_reset_n_out;
    end
  endtask

  task automatic test_reset_sync();
    logic [7:0] seen;

    for (int cycle = 0; cycle < 5; cycle++)
      next_cycle();
    check(sync_reset_n_out === 1'b0, "reset sync output low while the raw reset is low");

    // release in mid-cycle: high after the fourth edge
    #0.2;
    sync_reset_n_in = 1'b1;
    reset_edges(6, seen);
    check(seen[5:0] == 6'b000111, "reset sync releases on the fourth edge");

    // assertion in mid-cycle: the first stage falls at once, the output on the second edge
    #0.2;
    sync_reset_n_in = 1'b0;
    #0.01;
    check(u_reset_sync.stage2_reset_n === 1'b0, "reset sync second stage asserts without a clock");
    check(sync_reset_n_out === 1'b1, "reset sync output does not fall asynchronously");
    reset_edges(4, seen);
    check(seen[3:0] == 4'b1000, "reset sync asserts on the second edge");

    // a pulse shorter than a cycle still gives two cycles of reset
    sync_reset_n_in = 1'b1;
    reset_edges(6, seen);
    #0.1;
    sync_reset_n_in = 1'b0;
    #0.2;
    sync_reset_n_in = 1'b1;
    reset_edges(6, seen);
    check(seen[5:0] == 6'b100111, "reset sync stretches a short pulse to two cycles");

    // test mode passes the raw reset through
    sync_test_mode = 1'b1;
    #0.2;
    sync_reset_n_in = 1'b0;
    #0.01;
    check(sync_reset_n_out === 1'b0, "reset sync bypass follows a falling raw reset");
    #0.1;
    sync_reset_n_in = 1'b1;
    #0.01;
    check(sync_reset_n_out === 1'b1, "reset sync bypass follows a rising raw reset");
    sync_test_mode = 1'b0;
    next_cycle();
  endtask

  // Clock divider

  logic div_hold_n = 1'b0;
  logic div_test_mode = 1'b0;
  logic clk_lite;
  logic lite_phase;

  iqe_clk_div u_clk_div (
    .clk        (clk),
    .hold_n     (div_hold_n),
    .test_mode  (div_test_mode),
    .clk_lite   (clk_lite),
    .lite_phase (lite_phase)
  );

  // The phase seen in each cycle must match whether clk_lite rises at its closing edge.
  bit   phase_monitor_on = 1'b0;
  int   phase_mismatches = 0;
  int   lite_rises = 0;
  logic previous_clk_lite;
  logic previous_lite_phase;

  always @(posedge clk) begin
    #0.1;
    if (phase_monitor_on) begin
      if (previous_lite_phase !== (clk_lite === 1'b1 && previous_clk_lite === 1'b0)) begin
        phase_mismatches++;
        $display("  lite_phase %b before an edge where clk_lite goes %b to %b at %0t",
                 previous_lite_phase, previous_clk_lite, clk_lite, $time);
      end
      if (clk_lite === 1'b1 && previous_clk_lite === 1'b0)
        lite_rises++;
    end
    previous_clk_lite = clk_lite;
    previous_lite_phase = lite_phase;
  end

  // Output after each of the next edges, with the first edge on the left
  task automatic lite_edges(input int edges, output logic [15:0] seen);
    seen = '0;
    for (int edge_number = 0; edge_number < edges; edge_number++) begin
      next_cycle();
      seen[edges - 1 - edge_number] = clk_lite;
    end
  endtask

  task automatic test_clk_div();
    logic [15:0] seen;
    bit stays_low;
    int start;
    logic expected_running;
    logic expected_lite;
    int model_mismatches;

    // held from the start
    for (int cycle = 0; cycle < 3; cycle++)
      next_cycle();
    stays_low = 1'b1;
    for (int cycle = 0; cycle < 8; cycle++) begin
      next_cycle();
      stays_low &= (clk_lite === 1'b0 && lite_phase === 1'b0);
      #0.5;
      stays_low &= (clk_lite === 1'b0);
    end
    check(stays_low, "divider held: clk_lite and lite_phase stay low");
    phase_monitor_on = 1'b1;

    // release: first rise on the second edge that samples hold_n high
    div_hold_n = 1'b1;
    lite_edges(8, seen);
    check(seen[7:0] == 8'b01010101, "divider first rises on the second edge after release");

    // hold while clk_lite is high: it falls at the next edge and stays low
    div_hold_n = 1'b0;
    lite_edges(8, seen);
    check(seen[7:0] == 8'b00000000, "divider held while high stops at once");

    // release at the other alignment, then hold while clk_lite is low: one more rise
    next_cycle();
    div_hold_n = 1'b1;
    lite_edges(4, seen);
    check(seen[3:0] == 4'b0101, "divider release after a one-cycle gap");
    next_cycle();
    check(clk_lite === 1'b0, "divider low before the hold");
    div_hold_n = 1'b0;
    lite_edges(8, seen);
    check(seen[7:0] == 8'b10000000, "divider held while low gives one last rise");

    // random holds against the edge rule
    div_hold_n = 1'b1;
    expected_running = 1'b0;
    expected_lite = 1'b0;
    model_mismatches = 0;
    start = lite_rises;
    for (int cycle = 0; cycle < 600; cycle++) begin
      logic hold_sampled;
      if ($urandom % 8 == 0)
        div_hold_n = !div_hold_n;
      hold_sampled = div_hold_n;
      next_cycle();
      expected_lite = expected_running ? !expected_lite : 1'b0;
      expected_running = hold_sampled;
      if (clk_lite !== expected_lite)
        model_mismatches++;
    end
    check(model_mismatches == 0, "divider follows random holds");
    check(lite_rises - start > 50, "divider ran in the random test");
    check(phase_mismatches == 0, "lite_phase is high exactly before each rising clk_lite edge");
    phase_monitor_on = 1'b0;

    // test mode selects clk
    div_test_mode = 1'b1;
    stays_low = 1'b1;
    for (int cycle = 0; cycle < 6; cycle++) begin
      div_hold_n = 1'(cycle / 3);
      next_cycle();
      stays_low &= (clk_lite === 1'b1);
      #0.5;
      stays_low &= (clk_lite === 1'b0);
    end
    check(stays_low, "divider test mode gives clk on clk_lite");
    div_test_mode = 1'b0;
  endtask

  initial begin
    next_cycle();
    test_memories();
    test_clock_gate();
    test_reset_sync();
    test_clk_div();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
