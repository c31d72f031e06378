// Shifts a walking and a pseudo-random pattern through every scan chain of a netlist.
module scan_shift_bench;

  `include "chains.svh"

  // The pattern is longer than any chain, and the run lasts until the
  // pattern has left the longest chain that the search allows.
  localparam int PATTERN = BOUND + 64;
  localparam int SEARCH  = 2 * BOUND + 64;
  localparam int CYCLES  = SEARCH + PATTERN;

  logic              clk;
  logic              scan_en;
  logic              scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  bit sent     [CHAINS][CYCLES];
  bit received [CHAINS][CYCLES];

  // DESIGN
  // Only the clocks, resets and scan ports are driven. Other inputs float,
  // since scan_en holds every scan flop on its SI pin.
`ifdef SCAN_TOP
  bremen_rx dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .apb_pclk    (clk),
    .apb_presetn (1'b1),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  rx_port dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // PATTERN
  // A walking one with gaps that grow by one bit, its complement, then a
  // 31-bit LFSR seeded differently on every chain.
  function automatic void make_pattern(int chain);
    logic [30:0] lfsr;
    int gap;
    int next_one;

    lfsr = (31'h1234_567 ^ (31'(chain) * 31'h0101_0101)) | 31'h1;
    gap = 1;
    next_one = 0;
    for (int t = 0; t < CYCLES; t++) begin
      if (t < PATTERN / 2) begin
        sent[chain][t] = (t == next_one) ^ (t >= PATTERN / 4);
        if (t == next_one) begin
          gap++;
          next_one = t + gap;
        end
      end else begin
        sent[chain][t] = lfsr[30];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end
    end
  endfunction

  // Mismatches of the received stream against the sent one delayed by
  // length cycles and inverted or not, over the pattern's bits.
  function automatic int mismatches(int chain, int length, bit inverted);
    int count;

    count = 0;
    for (int t = length; t < length + PATTERN; t++) begin
      if (received[chain][t] != (sent[chain][t-length] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  // RUN
  initial clk = 1'b0;
  always #5 clk = !clk;

  int failed;
  int measured_total;
  int measured [CHAINS];

  initial begin
    scan_en   = 1'b1;
    scan_mode = 1'b1;
    scan_in   = '0;
    for (int c = 0; c < CHAINS; c++) begin
      make_pattern(c);
    end

    // Inputs change and outputs are sampled 1 ns after each falling edge, so
    // received[t] holds the chain's output after t rising edges.
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = sent[c][t];
      end
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        received[c][t] = scan_out[c];
      end
    end

    // CHECK
    failed = 0;
    measured_total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int errors;
      int found;
      bit found_inverted;

      found = -1;
      found_inverted = 1'b0;
      for (int length = 0; length <= SEARCH && found < 0; length++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          if (found < 0 && mismatches(c, length, 1'(inverted)) == 0) begin
            found = length;
            found_inverted = 1'(inverted);
          end
        end
      end
      measured[c] = found;
      if (found >= 0) begin
        measured_total += found;
      end

      if (LENGTH[c] < 0) begin
        failed++;
        if (found < 0) begin
          $display("FAIL chain %0d: no delay of 0 to %0d cycles gives the pattern", c, SEARCH);
        end else begin
          $display("FAIL chain %0d: not traced, the pattern arrives after %0d cycles, %0s", c, found,
                   found_inverted ? "inverted" : "not inverted");
        end
        continue;
      end

      errors = mismatches(c, LENGTH[c], INVERTED[c]);
      if (errors == 0) begin
        $display("PASS chain %0d: %0d stages, %0s, %0d bits as sent", c, LENGTH[c],
                 INVERTED[c] ? "inverted" : "not inverted", PATTERN);
      end else begin
        failed++;
        if (found < 0) begin
          $display("FAIL chain %0d: %0d of %0d bits wrong after %0d cycles, and no delay up to %0d gives the pattern",
                   c, errors, PATTERN, LENGTH[c], SEARCH);
        end else begin
          $display("FAIL chain %0d: %0d of %0d bits wrong after %0d cycles, but the pattern arrives after %0d cycles, %0s",
                   c, errors, PATTERN, LENGTH[c], found, found_inverted ? "inverted" : "not inverted");
        end
      end
    end

    // Every scan stage must shift exactly once, so the measured lengths add
    // up to the netlist's scan stages.
    if (measured_total == FLOPS) begin
      $display("PASS total: measured lengths add up to the %0d scan stages", FLOPS);
    end else begin
      failed++;
      $display("FAIL total: measured lengths add up to %0d, against %0d scan stages", measured_total, FLOPS);
    end

    $display("scan shift: %0d cycles simulated", CYCLES);
    $finish;
  end

endmodule
