// Starts the cluster from all-X, applies both resets for their minimum lengths and watches for unknown control outputs.
`timescale 1ps/1ps
module reset_xcheck_bench;

  // TIMING
  // Reset lengths are the specification's minimum low times.
  localparam int CORE_PERIOD  = 888;
  localparam int APB_PERIOD   = 10000;
  localparam int RESET_START  = 4000;
  localparam int CORE_RESET   = 50000;
  localparam int APB_RESET    = 20000;
  localparam int READ_START   = RESET_START + CORE_RESET + 100000;
  localparam int RUN_END      = READ_START + 200000;

  // Checks start once each reset has had time to pass its synchronizer and
  // the reset pipeline (10 core cycles) or the APB synchronizer (2 cycles).
  localparam int CORE_WATCH   = RESET_START + 10 * CORE_PERIOD;
  localparam int APB_WATCH    = RESET_START + 2 * APB_PERIOD;
  localparam int CORE_RELEASE = RESET_START + CORE_RESET;
  localparam int APB_RELEASE  = RESET_START + APB_RESET;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic [255:0] phy0_data;
  logic [255:0] phy1_data;
  logic [255:0] phy2_data;
  logic [255:0] phy3_data;
  logic [3:0]   phy0_valid;
  logic [3:0]   phy1_valid;
  logic [3:0]   phy2_valid;
  logic [3:0]   phy3_valid;
  logic [255:0] xbar0_data;
  logic [255:0] xbar1_data;
  logic [255:0] xbar2_data;
  logic [255:0] xbar3_data;
  logic         xbar0_valid;
  logic         xbar1_valid;
  logic         xbar2_valid;
  logic         xbar3_valid;
  logic         xbar0_first;
  logic         xbar1_first;
  logic         xbar2_first;
  logic         xbar3_first;
  logic         xbar0_last;
  logic         xbar1_last;
  logic         xbar2_last;
  logic         xbar3_last;
  logic [1:0]   xbar0_vc;
  logic [1:0]   xbar1_vc;
  logic [1:0]   xbar2_vc;
  logic [1:0]   xbar3_vc;
  logic         xbar0_cancel;
  logic         xbar1_cancel;
  logic         xbar2_cancel;
  logic         xbar3_cancel;
  logic [3:0]   xbar0_credit;
  logic [3:0]   xbar1_credit;
  logic [3:0]   xbar2_credit;
  logic [3:0]   xbar3_credit;
  logic         tx0_ack_valid;
  logic         tx1_ack_valid;
  logic         tx2_ack_valid;
  logic         tx3_ack_valid;
  logic         tx0_ack_nak;
  logic         tx1_ack_nak;
  logic         tx2_ack_nak;
  logic         tx3_ack_nak;
  logic [9:0]   tx0_ack_seq;
  logic [9:0]   tx1_ack_seq;
  logic [9:0]   tx2_ack_seq;
  logic [9:0]   tx3_ack_seq;
  logic [3:0]   tx0_credit;
  logic [3:0]   tx1_credit;
  logic [3:0]   tx2_credit;
  logic [3:0]   tx3_credit;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         scan_mode;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  bremen_rx dut (.*);

  // CONTROL OUTPUTS
  // Icarus cannot take a variable index into a multi-dimensional packed
  // array, so the credits are one flat vector.
  logic [3:0]  xbar_valid;
  logic [3:0]  xbar_first;
  logic [3:0]  xbar_last;
  logic [3:0]  xbar_cancel;
  logic [3:0]  tx_ack_valid;
  logic [15:0] tx_credit;

  assign xbar_valid   = {xbar3_valid, xbar2_valid, xbar1_valid, xbar0_valid};
  assign xbar_first   = {xbar3_first, xbar2_first, xbar1_first, xbar0_first};
  assign xbar_last    = {xbar3_last, xbar2_last, xbar1_last, xbar0_last};
  assign xbar_cancel  = {xbar3_cancel, xbar2_cancel, xbar1_cancel, xbar0_cancel};
  assign tx_ack_valid = {tx3_ack_valid, tx2_ack_valid, tx1_ack_valid, tx0_ack_valid};
  assign tx_credit    = {tx3_credit, tx2_credit, tx1_credit, tx0_credit};

  // Icarus 13 gives $isunknown of a variable part-select wrongly, so the
  // test is a reduction instead.
  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = !clk;
  end

  initial begin
    apb_pclk = 1'b0;
    forever #(APB_PERIOD / 2) apb_pclk = !apb_pclk;
  end

  // STIMULUS
  // Data inputs stay unknown throughout, since no valid qualifies them.
  // Both resets fall together, and each rises after its minimum length.
  initial begin
    rst_n        = 1'b1;
    apb_presetn  = 1'b1;
    phy0_data    = 'x;
    phy1_data    = 'x;
    phy2_data    = 'x;
    phy3_data    = 'x;
    phy0_valid   = '0;
    phy1_valid   = '0;
    phy2_valid   = '0;
    phy3_valid   = '0;
    xbar0_credit = '0;
    xbar1_credit = '0;
    xbar2_credit = '0;
    xbar3_credit = '0;
    apb_psel     = 1'b0;
    apb_penable  = 1'b0;
    apb_pwrite   = 1'bx;
    apb_paddr    = 'x;
    apb_pwdata   = 'x;
    scan_en      = 1'b0;
    scan_mode    = 1'b0;
    scan_in      = 'x;

    #(RESET_START);
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    #(APB_RESET);
    apb_presetn = 1'b1;
    #(CORE_RESET - APB_RESET);
    rst_n = 1'b1;
  end

  // One read of ID once the APB side sees the core out of reset, so that
  // the handshake's registers are used once after reset.
  localparam logic [31:0] ID_VALUE = 32'h4252_5801;

  logic        read_done;
  logic        read_error;
  logic [31:0] read_data;

  initial begin
    read_done  = 1'b0;
    read_error = 1'b0;
    #(READ_START);
    @(posedge apb_pclk);
    #1;
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'h000;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < 16 && !read_done; cycle++) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) begin
        read_done  = 1'b1;
        read_error = apb_pslverr;
        read_data  = apb_prdata;
      end
    end
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
  end

  // WATCH
  // Outputs are sampled at the falling edge of their clock. Each signal
  // reports its first unknown value in reset and after reset.
  localparam int WATCHED = 26;

  int core_samples;
  int apb_samples;
  int unknown_in_reset;
  int unknown_after_reset;
  int data_with_pready;
  bit reported [WATCHED][2];

  task automatic note_unknown(input string name, input int index, input int released);
    int after;

    after = $time >= released;
    if (after) begin
      unknown_after_reset++;
    end else begin
      unknown_in_reset++;
    end
    if (!reported[index][after]) begin
      reported[index][after] = 1'b1;
      $display("unknown %0s at %0t ps (%0s)", name, $time, after ? "after reset" : "in reset");
    end
  endtask

  always @(negedge clk) begin
    if ($time >= CORE_WATCH) begin
      core_samples++;
      for (int p = 0; p < 4; p++) begin
        if (unknown(xbar_valid[p])) note_unknown($sformatf("xbar%0d_valid", p), 6 * p, CORE_RELEASE);
        if (unknown(xbar_first[p])) note_unknown($sformatf("xbar%0d_first", p), 6 * p + 1, CORE_RELEASE);
        if (unknown(xbar_last[p])) note_unknown($sformatf("xbar%0d_last", p), 6 * p + 2, CORE_RELEASE);
        if (unknown(xbar_cancel[p])) note_unknown($sformatf("xbar%0d_cancel", p), 6 * p + 3, CORE_RELEASE);
        if (unknown(tx_ack_valid[p])) note_unknown($sformatf("tx%0d_ack_valid", p), 6 * p + 4, CORE_RELEASE);
        if (unknown(tx_credit[4*p +: 4])) note_unknown($sformatf("tx%0d_credit", p), 6 * p + 5, CORE_RELEASE);
      end
    end
  end

  always @(negedge apb_pclk) begin
    if ($time >= APB_WATCH) begin
      apb_samples++;
      if (unknown(apb_pready)) note_unknown("apb_pready", 24, APB_RELEASE);
      if (unknown(apb_pslverr)) note_unknown("apb_pslverr", 25, APB_RELEASE);
      if (apb_pready === 1'b1 && unknown(apb_prdata)) begin
        data_with_pready++;
        $display("unknown apb_prdata with apb_pready at %0t ps", $time);
      end
    end
  end

  // DATA OUTPUTS
  // These are qualified by a valid or by apb_pready and may be unknown while
  // it is low. They are listed, not judged.
  int data_unknown;

  task automatic list_data(input string name, input logic [255:0] value, input int width);
    int count;

    count = 0;
    for (int k = 0; k < width; k++) begin
      if (unknown(value[k])) begin
        count++;
      end
    end
    if (count > 0) begin
      data_unknown++;
      $display("data %0s: %0d of %0d bits unknown at the end", name, count, width);
    end
  endtask

  // START
  // Some control outputs must be unknown before the resets, or the run did
  // not start from unknown state and shows nothing.
  logic [37:0] control_bits;
  int          unknown_at_start;

  assign control_bits = {xbar_valid, xbar_first, xbar_last, xbar_cancel, tx_ack_valid, tx_credit, apb_pready,
                         apb_pslverr};

  initial begin
    #(RESET_START - 1);
    unknown_at_start = 0;
    for (int k = 0; k < $bits(control_bits); k++) begin
      if (unknown(control_bits[k])) begin
        unknown_at_start++;
      end
    end
  end

  // VERDICT
  initial begin
    core_samples        = 0;
    apb_samples         = 0;
    unknown_in_reset    = 0;
    unknown_after_reset = 0;
    data_with_pready    = 0;
    data_unknown        = 0;
    #(RUN_END);

    if (unknown_at_start > 0) begin
      $display("PASS start: %0d of %0d control output bits unknown before the resets", unknown_at_start,
               $bits(control_bits));
    end else begin
      $display("FAIL start: every control output bit was known before the resets");
    end

    list_data("xbar0_data", xbar0_data, 256);
    list_data("xbar1_data", xbar1_data, 256);
    list_data("xbar2_data", xbar2_data, 256);
    list_data("xbar3_data", xbar3_data, 256);
    list_data("xbar_vc", {xbar3_vc, xbar2_vc, xbar1_vc, xbar0_vc}, 8);
    list_data("tx_ack_nak", {tx3_ack_nak, tx2_ack_nak, tx1_ack_nak, tx0_ack_nak}, 4);
    list_data("tx_ack_seq", {tx3_ack_seq, tx2_ack_seq, tx1_ack_seq, tx0_ack_seq}, 40);
    list_data("apb_prdata", apb_prdata, 32);
    list_data("scan_out", scan_out, 10);
    if (data_unknown == 0) begin
      $display("data outputs: every bit known at the end");
    end

    if (unknown_in_reset == 0 && unknown_after_reset == 0 && data_with_pready == 0) begin
      $display("PASS control outputs known in %0d core and %0d APB samples", core_samples, apb_samples);
    end else begin
      $display("FAIL control outputs unknown in %0d samples in reset and %0d after reset, prdata unknown with pready %0d times",
               unknown_in_reset, unknown_after_reset, data_with_pready);
    end
    if (read_done && read_error === 1'b0 && read_data === ID_VALUE) begin
      $display("PASS read of ID after reset returned %h", read_data);
    end else if (read_done) begin
      $display("FAIL read of ID after reset returned %h with apb_pslverr %b", read_data, read_error);
    end else begin
      $display("FAIL read of ID after reset did not complete");
    end
    $display("reset check: %0d ps simulated", RUN_END);
    $finish;
  end

endmodule
