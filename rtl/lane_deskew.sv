// Lane deskew: marker lock on four lanes and the deskewed beat.
module lane_deskew (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_enable,
  input  logic [15:0]  cfg_marker_period,
  input  logic [255:0] in_data,
  input  logic [3:0]   in_valid,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_start,
  output logic         aligned,
  output logic         lost,
  output logic [3:0]   lane_lock
);

  // CONFIGURATION
  logic [15:0] period;
  logic [1:0]  unused_period_bits;

  assign period             = {cfg_marker_period[15:2], 2'b00};
  assign unused_period_bits = cfg_marker_period[1:0];

  // LANES
  logic               loss;           // restart every lane in this cycle
  logic               read;
  logic [3:0][63:0]   head_data;
  logic [3:0]         head_start;
  logic [3:0]         available;
  logic [3:0]         ready;
  logic [3:0]         fault;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    lane_aligner u_aligner (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .restart     (loss),
      .aligned     (aligned),
      .port_locked (&lane_lock),
      .period      (period),
      .in_data     (in_data[64*lane +: 64]),
      .in_valid    (in_valid[lane]),
      .read        (read),
      .head_data   (head_data[lane]),
      .head_start  (head_start[lane]),
      .available   (available[lane]),
      .locked      (lane_lock[lane]),
      .ready       (ready[lane]),
      .fault       (fault[lane])
    );
  end

  // ALIGNMENT
  // A fault is acted on one cycle later, through the loss register, to keep
  // the marker compare off the restart fanout. Faults seen while the lanes
  // restart are ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loss    <= 1'b0;
      aligned <= 1'b0;
      lost    <= 1'b0;
    end else begin
      loss    <= !cfg_enable || (!loss && |fault);
      aligned <= !loss && (aligned || (&ready && !(|fault) && cfg_enable));
      lost    <= aligned && loss;
    end
  end

  // DESKEWED BEAT
  assign read = aligned && !loss && &available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_start <= 1'b0;
    end else begin
      beat_valid <= read;
      beat_start <= read && &head_start;
    end
  end

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (read || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= head_data;
  end

endmodule
