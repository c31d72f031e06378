// Constants shared by the cluster's top and its port partition.
package bremen_pkg;

  // SIZE
  localparam int LANE_BUFFER_DEPTH = 8;   // words a lane, 4 to 8; skew tolerance is depth - 2

  // LINK FORMAT
  localparam logic [63:0] MARKER_WORD = 64'h8E1B_4F2C_D736_A095;
  localparam logic [31:0] CRC_POLY    = 32'h04C1_1DB7;
  localparam int          SEQ_BITS    = 10;
  localparam int          VC_SLOTS    = 16;

  // STATIONS
  // Registers between a partition's crossbar outputs and the north pins. The
  // credit window follows from it: launch decision, partition output register,
  // north station (debit), counter to the partition's input register.
  localparam int NORTH_STAGES  = 1;
  localparam int CREDIT_WINDOW = 3 + NORTH_STAGES;

  // Core reset pipeline after the synchronizer; the last stage is the
  // partition's boundary register, and top registers see the same depth.
  localparam int RESET_STAGES = 3;

endpackage
