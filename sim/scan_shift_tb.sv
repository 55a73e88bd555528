// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real HALF_PERIOD = 25.0;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam logic [15:0] MARKER = 16'b0111_1110_0110_0001;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic [6:0] core_scan_in = '0;
  logic pclk_scan_in = 1'b0;
  wire [7:0] scan_in = {pclk_scan_in, core_scan_in};
  wire [7:0] scan_out;

  salp_pfb dut (
    .clk_core    (clk_core),
    .pclk        (pclk),
    .rst_core_n  (1'b1),
    .presetn     (1'b1),
    .smp_valid   (1'b0),
    .smp_beam    (2'b0),
    .smp_i       (8'b0),
    .smp_q       (8'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (13'b0),
    .apb_pwdata  (32'b0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .bin_valid   (),
    .bin_i       (),
    .bin_q       (),
    .bin_beam    (),
    .bin_index   (),
    .bin_carrier (),
    .bin_last    (),
    .sdi_valid   (1'b0),
    .sdi_data    (128'b0),
    .sdo_valid   (),
    .sdo_data    (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both scan clocks run at 20 MHz
  always #(HALF_PERIOD) clk_core = ~clk_core;
  always #(HALF_PERIOD) pclk = ~pclk;

  int length [CHAINS];
  logic invert [CHAINS];
  int pattern_bits;
  int total_cycles;
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int core_cycle = 0;
  int pclk_cycle = 0;
  logic started = 1'b0;

  // Read the traced lengths and build one pattern for each chain
  initial begin
    int longest;
    int traced;
    int inverted;
    logic [30:0] lfsr;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), traced) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), inverted)) begin
        $display("scan_shift: FAIL, no traced length for chain %0d", chain);
        $fatal(1);
      end
      if (traced < 1) begin
        $display("scan_shift: FAIL, chain %0d holds no register", chain);
        $fatal(1);
      end
      length[chain] = traced;
      invert[chain] = inverted != 0;
      if (length[chain] > longest) longest = length[chain];
    end
    pattern_bits = $bits(MARKER) + longest + 64;
    total_cycles = pattern_bits + longest + 2;
    if (total_cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL, chains of %0d registers exceed the testbench's %0d cycles", longest, MAX_CYCLES);
      $fatal(1);
    end

    // A marker, then a 31-bit pseudo-random sequence with its own seed per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 31'h1234567 * (chain + 1);
      for (int bit_index = 0; bit_index < MAX_CYCLES; bit_index++) begin
        if (bit_index < $bits(MARKER)) begin
          sent[chain][bit_index] = MARKER[$bits(MARKER) - 1 - bit_index];
        end else if (bit_index < pattern_bits) begin
          sent[chain][bit_index] = lfsr[30];
          lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        end else begin
          sent[chain][bit_index] = 1'b0;
        end
      end
    end
    $display("scan_shift: test_mode 1, scan_en 1, resets released, %0d-bit pattern, %0d cycles", pattern_bits, total_cycles);
    for (int chain = 0; chain < CHAINS; chain++)
      $display("scan_shift: chain %0d expects %0d registers on %0s", chain, length[chain], chain == 7 ? "pclk" : "clk_core");
    started = 1'b1;
  end

  // Sample each scan_out in mid-cycle, then drive the next scan_in bit
  always @(negedge clk_core) begin
    if (started && core_cycle < total_cycles) begin
      for (int chain = 0; chain < 7; chain++) begin
        seen[chain][core_cycle] = scan_out[chain];
        core_scan_in[chain] <= sent[chain][core_cycle];
      end
      core_cycle++;
      if (core_cycle % 250 == 0) $display("scan_shift: cycle %0d of %0d", core_cycle, total_cycles);
    end
  end

  always @(negedge pclk) begin
    if (started && pclk_cycle < total_cycles) begin
      seen[7][pclk_cycle] = scan_out[7];
      pclk_scan_in <= sent[7][pclk_cycle];
      pclk_cycle++;
    end
  end

  // Compare what left each chain with what entered it
  initial begin
    int errors;
    int first_error;
    int delay;
    int failed;
    bit match;
    failed = 0;
    wait (started);
    wait (core_cycle == total_cycles && pclk_cycle == total_cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      first_error = -1;
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++) begin
        if (seen[chain][bit_index + length[chain]] !== (sent[chain][bit_index] ^ invert[chain])) begin
          if (first_error < 0) first_error = bit_index;
          errors++;
        end
      end
      if (errors == 0) begin
        $display("scan_shift: chain %0d passed, %0d bits out after exactly %0d cycles", chain, pattern_bits, length[chain]);
      end else begin
        failed++;
        $display("scan_shift: chain %0d FAILED, %0d of %0d bits wrong, first at bit %0d (expected %b, got %b)",
                 chain, errors, pattern_bits, first_error,
                 sent[chain][first_error] ^ invert[chain], seen[chain][first_error + length[chain]]);

        // Look for the pattern at another delay to help the diagnosis
        delay = -1;
        for (int offset = 0; offset + pattern_bits <= total_cycles && delay < 0; offset++) begin
          match = 1'b1;
          for (int bit_index = 0; bit_index < pattern_bits && match; bit_index++)
            if (seen[chain][bit_index + offset] !== (sent[chain][bit_index] ^ invert[chain])) match = 1'b0;
          if (match) delay = offset;
        end
        if (delay >= 0)
          $display("scan_shift: chain %0d delivers its pattern after %0d cycles, not %0d", chain, delay, length[chain]);
        else
          $display("scan_shift: chain %0d never delivers its own pattern intact", chain);
      end
    end
    if (failed > 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains wrong", failed, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS, %0d chains shifted bit for bit", CHAINS);
    $finish;
  end

endmodule
