// Four-state reset testbench

`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_HALF_PERIOD = 13.333 / 2;
  localparam real PCLK_HALF_PERIOD = 10.0;
  localparam real RESET_LENGTH = 160.0;
  localparam int RUN_CYCLES = 400;
  localparam int OUTPUTS = 13;
  localparam logic [127:0] SD_WORD = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;

  logic smp_valid = 1'b0;
  logic [1:0] smp_beam = '0;
  logic [7:0] smp_i = '0;
  logic [7:0] smp_q = '0;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  wire bin_valid;
  wire [15:0] bin_i;
  wire [15:0] bin_q;
  wire [1:0] bin_beam;
  wire [5:0] bin_index;
  wire [5:0] bin_carrier;
  wire bin_last;

  logic sdi_valid = 1'b0;
  logic [127:0] sdi_data = '0;
  wire sdo_valid;
  wire [127:0] sdo_data;

  wire [7:0] scan_out;

  salp_pfb dut (
    .clk_core    (clk_core),
    .pclk        (pclk),
    .rst_core_n  (rst_core_n),
    .presetn     (presetn),
    .smp_valid   (smp_valid),
    .smp_beam    (smp_beam),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .bin_valid   (bin_valid),
    .bin_i       (bin_i),
    .bin_q       (bin_q),
    .bin_beam    (bin_beam),
    .bin_index   (bin_index),
    .bin_carrier (bin_carrier),
    .bin_last    (bin_last),
    .sdi_valid   (sdi_valid),
    .sdi_data    (sdi_data),
    .sdo_valid   (sdo_valid),
    .sdo_data    (sdo_data),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'b0),
    .scan_out    (scan_out)
  );

  // Functional clocks, 75 MHz and 50 MHz
  always #(CORE_HALF_PERIOD) clk_core = ~clk_core;
  always #(PCLK_HALF_PERIOD) pclk = ~pclk;

  logic released = 1'b0;
  logic sd_word_out = 1'b0;
  int core_cycle = 0;
  int checks = 0;
  int sdo_data_unknown = 0;
  int errors = 0;
  int unknown [OUTPUTS];

  function automatic string output_name(input int index);
    case (index)
      0: return "bin_valid";
      1: return "bin_last";
      2: return "bin_i";
      3: return "bin_q";
      4: return "bin_beam";
      5: return "bin_index";
      6: return "bin_carrier";
      7: return "sdo_valid";
      8: return "scan_out";
      9: return "sdo_data";
      10: return "apb_pready";
      11: return "apb_pslverr";
      default: return "apb_prdata";
    endcase
  endfunction

  // Report each output the first few times it is unknown
  task automatic check(input int index, input logic known);
    checks++;
    if (!known) begin
      errors++;
      unknown[index]++;
      if (unknown[index] <= 3)
        $display("xprop: %t %0s is unknown, clk_core cycle %0d after release", $realtime, output_name(index), core_cycle);
    end
  endtask

  // Sample the clk_core outputs in mid-cycle, then drive the inputs
  always @(negedge clk_core) begin
    if (released) begin
      check(0, !$isunknown(bin_valid));
      check(1, !$isunknown(bin_last));
      check(2, !$isunknown(bin_i));
      check(3, !$isunknown(bin_q));
      check(4, !$isunknown(bin_beam));
      check(5, !$isunknown(bin_index));
      check(6, !$isunknown(bin_carrier));
      check(7, !$isunknown(sdo_valid));
      check(8, !$isunknown(scan_out));
      if (sdo_valid === 1'b1) sd_word_out = 1'b1;
      if (sd_word_out) check(9, !$isunknown(sdo_data));
      else if ($isunknown(sdo_data)) sdo_data_unknown++;

      // Offer samples in a legal round-robin pattern, one every other
      // cycle. No beam is enabled, so the block drops them.
      smp_valid <= core_cycle % 2 == 0;
      smp_beam <= 2'((core_cycle / 2) % 4);
      smp_i <= 8'(core_cycle);
      smp_q <= 8'(core_cycle * 3);

      core_cycle++;
      if (core_cycle % 100 == 0)
        $display("xprop: cycle %0d of %0d, %0d checks, %0d unknown", core_cycle, RUN_CYCLES, checks, errors);
      if (core_cycle == RUN_CYCLES) finish();
    end
  end

  // Sample the pclk outputs in mid-cycle
  always @(negedge pclk) begin
    if (released) begin
      check(10, !$isunknown(apb_pready));
      check(11, !$isunknown(apb_pslverr));
      check(12, !$isunknown(apb_prdata));
    end
  end

  // One APB read
  task automatic apb_read(input logic [12:0] address, output logic [31:0] data, output logic error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    apb_pwrite = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    @(posedge pclk);
    for (int wait_cycles = 1; wait_cycles < 20 && apb_pready !== 1'b1; wait_cycles++)
      @(posedge pclk);
    data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    logic [31:0] data;
    logic error;

    $timeformat(-9, 1, " ns", 10);

    // Hold both resets for the minimum length
    $display("xprop: test_mode 0, scan_en 0, both resets asserted for %0.0f ns", RESET_LENGTH);
    #(RESET_LENGTH);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    $display("xprop: %t resets released, checking outputs for %0d clk_core cycles", $realtime, RUN_CYCLES);
    @(negedge clk_core);
    released = 1'b1;

    // Read STATUS and an unmapped address once the bridge is out of reset
    repeat (20) @(negedge pclk);
    apb_read(13'h0004, data, error);
    $display("xprop: %t STATUS read %h, pslverr %b", $realtime, data, error);
    if (data !== 32'h0 || error !== 1'b0) begin
      $display("xprop: STATUS after reset must read 0 without an error");
      errors++;
    end
    apb_read(13'h1ffc, data, error);
    $display("xprop: %t unmapped read %h, pslverr %b", $realtime, data, error);
    if (data !== 32'h0 || error !== 1'b1) begin
      $display("xprop: an unmapped read must return 0 with an error");
      errors++;
    end

    // Pass one soft-decision word, after which sdo_data must be known
    @(negedge clk_core);
    sdi_valid = 1'b1;
    sdi_data = SD_WORD;
    @(negedge clk_core);
    sdi_valid = 1'b0;
    sdi_data = '0;
  end

  task automatic finish();
    if (!sd_word_out) begin
      $display("xprop: the soft-decision word never reached sdo_valid");
      errors++;
    end
    if (sd_word_out && sdo_data !== SD_WORD) begin
      $display("xprop: sdo_data holds %h, %h expected", sdo_data, SD_WORD);
      errors++;
    end
    for (int index = 0; index < OUTPUTS; index++)
      if (unknown[index] > 0) $display("xprop: %0s unknown in %0d samples", output_name(index), unknown[index]);
    if (errors > 0) begin
      $display("xprop: FAIL, %0d of %0d samples unknown or wrong", errors, checks);
      $fatal(1);
    end
    $display("xprop: sdo_data unknown in %0d of the cycles before the first soft-decision word, which the specification allows", sdo_data_unknown);
    $display("xprop: PASS, %0d samples of every control and data output known after reset", checks);
    $finish;
  endtask

endmodule
