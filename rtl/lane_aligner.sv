// Marker lock and elastic buffer of one PHY lane.
module lane_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        restart,        // back to searching, buffer emptied
  input  logic        aligned,
  input  logic        port_locked,    // all four lanes locked
  input  logic [15:0] period,         // data words between markers, bits 1:0 zero
  input  logic [63:0] in_data,
  input  logic        in_valid,
  input  logic        read,
  output logic [63:0] head_data,
  output logic        head_start,     // head word is the first after a marker
  output logic        available,
  output logic        locked,
  output logic        ready,          // locked, buffer holds every word since the marker
  output logic        fault
);

  localparam int DEPTH        = bremen_pkg::LANE_BUFFER_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0]   FULL       = COUNT_BITS'(DEPTH);
  localparam logic [COUNT_BITS-1:0]   LAST_FREE  = COUNT_BITS'(DEPTH - 1);

  // LOCK STATE
  logic                    candidate;
  logic [15:0]             position;       // data words since the marker or candidate
  logic                    stale;          // a word was dropped before alignment
  logic [COUNT_BITS-1:0]   count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // MARKER CHECK
  logic marker_seen;
  logic marker_slot;
  logic flush;

  assign marker_seen = in_data == bremen_pkg::MARKER_WORD;
  assign marker_slot = in_valid && (candidate || locked) && position == period;
  assign flush       = marker_slot && !aligned;

  // BUFFER WRITE
  // A write into a full buffer overflows even when a read frees an entry in
  // the same cycle. This keeps the cross-lane read out of the overflow path
  // and sets the tolerated skew at LANE_BUFFER_DEPTH - 2 cycles.
  logic write;
  logic overflow;
  logic accept;

  assign write    = in_valid && locked && position != period;
  assign overflow = write && count == FULL;
  assign accept   = write && !overflow;

  // FAULTS
  logic bad_marker;
  logic broken_flit;

  // An overflow is a fault before alignment too, once every lane is locked
  // and this lane still holds every word since its marker. The skew is then
  // beyond the buffer, and the lanes go back to searching.
  assign bad_marker  = locked && marker_slot && !marker_seen;
  assign broken_flit = locked && !in_valid && position[1:0] != 2'd0;
  assign fault       = bad_marker || broken_flit || (overflow && (aligned || (port_locked && !stale)));

  // READY
  // A lane that is full after this cycle is not ready, because the first
  // read would meet a write into a full buffer.
  logic filling;

  assign filling = count == FULL || (write && count == LAST_FREE);
  assign ready   = locked && !stale && !filling;

  // LOCK
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      candidate <= 1'b0;
      locked    <= 1'b0;
      position  <= '0;
    end else if (in_valid) begin
      if (!candidate && !locked) begin
        candidate <= marker_seen;
      end else if (marker_slot) begin
        candidate <= 1'b0;
        locked    <= locked || marker_seen;
        position  <= '0;
      end else begin
        position  <= position + 16'd1;
      end
    end
  end

  // A locked lane empties its buffer at every marker until the port is
  // aligned, so the buffer always starts at the latest marker. Words that do
  // not fit are dropped and mark the lane stale until its next marker.
  always_ff @(posedge clk) begin
    if (!rst_n || restart || flush) begin
      stale <= 1'b0;
    end else if (overflow) begin
      stale <= 1'b1;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n || restart || flush) begin
      count         <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      count <= count + COUNT_BITS'(accept) - COUNT_BITS'(read);
      if (accept) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + POINTER_BITS'(1);
      end
      if (read) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + POINTER_BITS'(1);
      end
    end
  end

  assign available = count != '0;

  // ENTRIES
  logic [63:0] entry_data  [DEPTH];
  logic        entry_start [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [63:0] data;
    logic        start;

    assign entry_enable = (accept && write_pointer == POINTER_BITS'(entry)) || !rst_n;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data  <= in_data;
      start <= position == '0;
    end

    assign entry_data[entry]  = data;
    assign entry_start[entry] = start;
  end

  assign head_data  = entry_data[read_pointer];
  assign head_start = entry_start[read_pointer];

endmodule
