// =============================================================================
// opd_scan_tb.sv    Shift flush of every scan chain in the netlist
// =============================================================================

`timescale 1ns/1ps

module opd_scan_tb;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam int MARGIN = 256;
  localparam int MAX_CYCLES = 16384;
  localparam int SEARCH_WINDOW = 64;

  // ===========================================================================
  // Clocks and ports
  // ===========================================================================

  // Both clocks at 100 MHz, as in shift mode, offset so that they never share an edge
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #5 clk = ~clk;
  initial begin
    #2;
    forever #5 ring_clk = ~ring_clk;
  end

  logic [6:0] main_in = '0;
  logic       ring_in = 1'b0;
  logic [7:0] scan_out;

  skagway_opd dut (
    .s_axis_tdata  ('0),
    .s_axis_tuser  ('0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .casc_in       ('0),
    .ring_in_data  ('0),
    .ring_in_valid (1'b0),
    .casc_out      (),
    .ring_out_data (),
    .ring_out_valid(),
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .scan_en       (1'b1),
    .scan_in       ({ring_in, main_in}),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Pattern and record
  // ===========================================================================

  int length [CHAINS];
  int cycles;
  logic [30:0] prbs [CHAINS];
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  // PRBS31, one generator a chain with its own seed
  function automatic logic next_bit(int chain);
    logic bit_out = prbs[chain][30] ^ prbs[chain][27];
    prbs[chain] = {prbs[chain][29:0], bit_out};
    return bit_out;
  endfunction

  // Sample the output, then drive the next input bit, on the falling edge
  function automatic logic step(int chain, int cycle);
    seen[chain][cycle] = scan_out[chain];
    sent[chain][cycle] = next_bit(chain);
    return sent[chain][cycle];
  endfunction

  function automatic int mismatches(int chain, int lag, logic invert, int first, int last);
    int count = 0;
    for (int t = first; t < last; t++)
      if (seen[chain][t] !== (sent[chain][t - lag] ^ invert))
        count++;
    return count;
  endfunction

  // Diagnosis only: the first lag at which the output follows the input
  function automatic int found_lag(int chain, output logic invert);
    for (int lag = 1; lag + SEARCH_WINDOW <= cycles; lag++)
      for (int polarity = 0; polarity < 2; polarity++)
        if (mismatches(chain, lag, polarity[0], lag, lag + SEARCH_WINDOW) == 0) begin
          invert = polarity[0];
          return lag;
        end
    invert = 1'b0;
    return -1;
  endfunction

  function automatic string polarity_name(logic invert);
    return invert ? "inverted" : "true";
  endfunction

  // ===========================================================================
  // Shift and check
  // ===========================================================================

  initial begin
    automatic int longest = 0;
    automatic int failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          length[chain] < 1) begin
        $display("chain %0d: no length given", chain);
        $display("SCAN SHIFT CHECK FAIL");
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      prbs[chain] = 31'h1234567 + 31'(chain) * 31'h0abcdef;
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("chain of %0d flops is longer than the record", longest);
      $display("SCAN SHIFT CHECK FAIL");
      $finish;
    end

    fork
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge clk);
        for (int chain = 0; chain < RING_CHAIN; chain++)
          main_in[chain] = step(chain, cycle);
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge ring_clk);
        ring_in = step(RING_CHAIN, cycle);
      end
    join

    // A chain of N inverting stages returns the bit N cycles later, inverted when N is odd
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int lag = length[chain];
      automatic logic invert = lag[0];
      automatic int errors = mismatches(chain, lag, invert, lag, cycles);
      automatic string clock = chain == RING_CHAIN ? "ring_clk" : "clk";

      if (errors == 0) begin
        $display("chain %0d  %-8s  %5d flops  out after %5d cycles, %-8s  %0d bits  PASS",
                 chain, clock, lag, lag, polarity_name(invert), cycles - lag);
      end else begin
        automatic logic found_invert;
        automatic int found = found_lag(chain, found_invert);
        failed++;
        if (found < 0)
          $display("chain %0d  %-8s  %5d flops  %0d of %0d bits wrong, output follows no lag  FAIL",
                   chain, clock, lag, errors, cycles - lag);
        else
          $display("chain %0d  %-8s  %5d flops  %0d of %0d bits wrong, output after %0d cycles, %s  FAIL",
                   chain, clock, lag, errors, cycles - lag, found, polarity_name(found_invert));
      end
    end

    $display("SCAN SHIFT CHECK %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
