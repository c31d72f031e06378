// North station: crossbar output registers and credit counters for one port.
module north_station
  import bremen_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] port_data,
  input  logic         port_valid,
  input  logic         port_first,
  input  logic         port_last,
  input  logic [1:0]   port_vc,
  input  logic         port_cancel,
  input  logic [3:0]   xbar_credit,
  output logic [255:0] xbar_data,
  output logic         xbar_valid,
  output logic         xbar_first,
  output logic         xbar_last,
  output logic [1:0]   xbar_vc,
  output logic         xbar_cancel,
  output logic [19:0]  credit_count
);

  localparam int LAST = NORTH_STAGES - 1;

  // BEAT PIPELINE
  // Entry 0 is the partition's output and entry NORTH_STAGES the pins. The
  // cancel moves with the beats, so it stays two cycles behind its last beat.
  logic [255:0] stage_data   [NORTH_STAGES+1];
  logic         stage_valid  [NORTH_STAGES+1];
  logic         stage_first  [NORTH_STAGES+1];
  logic         stage_last   [NORTH_STAGES+1];
  logic [1:0]   stage_vc     [NORTH_STAGES+1];
  logic         stage_cancel [NORTH_STAGES+1];

  assign stage_data[0]   = port_data;
  assign stage_valid[0]  = port_valid;
  assign stage_first[0]  = port_first;
  assign stage_last[0]   = port_last;
  assign stage_vc[0]     = port_vc;
  assign stage_cancel[0] = port_cancel;

  for (genvar s = 0; s < NORTH_STAGES; s++) begin : g_stage
    logic         beat_enable;
    logic         beat_clk;
    logic [255:0] data;
    logic         valid;
    logic         first;
    logic         last;
    logic [1:0]   vc;
    logic         cancel;

    assign beat_enable = stage_valid[s] | !rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_enable),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    // Data is reset too, because every output must read 0 in reset.
    always_ff @(posedge beat_clk) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= stage_data[s];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid  <= 1'b0;
        first  <= 1'b0;
        last   <= 1'b0;
        vc     <= '0;
        cancel <= 1'b0;
      end else begin
        valid  <= stage_valid[s];
        first  <= stage_first[s];
        last   <= stage_last[s];
        vc     <= stage_vc[s];
        cancel <= stage_cancel[s];
      end
    end

    assign stage_data[s+1]   = data;
    assign stage_valid[s+1]  = valid;
    assign stage_first[s+1]  = first;
    assign stage_last[s+1]   = last;
    assign stage_vc[s+1]     = vc;
    assign stage_cancel[s+1] = cancel;
  end

  assign xbar_data   = stage_data[NORTH_STAGES];
  assign xbar_valid  = stage_valid[NORTH_STAGES];
  assign xbar_first  = stage_first[NORTH_STAGES];
  assign xbar_last   = stage_last[NORTH_STAGES];
  assign xbar_vc     = stage_vc[NORTH_STAGES];
  assign xbar_cancel = stage_cancel[NORTH_STAGES];

  // CREDIT RETURNS
  logic [3:0] credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= xbar_credit;
    end
  end

  // CANCELLED VC
  // A cancel carries no VC. It restores the VC recorded at the last beat two
  // cycles earlier, and flits at least four cycles apart leave no other last
  // beat in between.
  logic [1:0] cancel_vc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cancel_vc <= '0;
    end else if (stage_valid[LAST] & stage_last[LAST]) begin
      cancel_vc <= stage_vc[LAST];
    end
  end

  // COUNTERS
  // Debit and restore are taken from the last register's inputs, so the
  // counter moves on the edge at which the beat or cancel reaches the pins.
  for (genvar v = 0; v < 4; v++) begin : g_vc
    logic debit;
    logic restore;

    assign debit   = stage_valid[LAST] & stage_first[LAST] & (stage_vc[LAST] == 2'(v));
    assign restore = stage_cancel[LAST] & (cancel_vc == 2'(v));

    credit_counter u_counter (
      .clk           (clk),
      .rst_n         (rst_n),
      .debit         (debit),
      .restore       (restore),
      .credit_return (credit_return[v]),
      .count         (credit_count[5*v +: 5])
    );
  end

endmodule
