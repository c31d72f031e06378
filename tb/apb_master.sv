module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import flit_model::*;

  localparam int WAIT_LIMIT = 24;          // far beyond the three wait states of an access

  // STATE OF THE CURRENT TRANSFER
  bit  busy          = 1'b0;
  bit  aborted       = 1'b0;
  real setup_time    = 0.0;
  real ready_time    = 0.0;                // pready seen high

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  // One transfer from its setup phase. Signals change at the falling edge
  // and pready is sampled 2 ns later, so the design's rising edge never
  // meets a change. A reset of the APB side ends the transfer, as it resets
  // the master too.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output int waits,
                          input bit chained = 1'b0);
    read_data = '0;
    error     = 1'b0;
    waits     = 0;
    aborted   = 1'b0;
    // A chained transfer begins its setup phase in the cycle after the last
    // one completed, with no idle cycle between them.
    if (!chained) begin
      @(negedge pclk);
    end
    while (!presetn) begin
      @(negedge pclk);
    end
    busy       = 1'b1;
    setup_time = $realtime;
    psel       = 1'b1;
    penable    = 1'b0;
    pwrite     = write;
    paddr      = address;
    pwdata     = data;
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      #2;
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        ready_time = $realtime;
        read_data  = prdata;
        error     = pslverr;
        @(posedge pclk);
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        bench_error($sformatf("APB %s of 0x%03h got no pready in %0d cycles", write ? "write" : "read", address, waits));
        aborted = 1'b1;
        break;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    psel       = 1'b0;
    penable    = 1'b0;
    pwrite     = 1'b0;
    busy       = 1'b0;
  endtask

  // Drop the bus at once, as a master does in its own reset.
  always @(negedge presetn) begin
    psel    <= 1'b0;
    penable <= 1'b0;
  end

  // While the APB side is in reset, and for the two edges of its
  // synchronizer after, pready stays low.
  int edges_since_release = 0;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      edges_since_release <= 0;
    end else if (edges_since_release < 100) begin
      edges_since_release <= edges_since_release + 1;
    end
  end

  always @(negedge pclk) begin
    if ((!presetn || edges_since_release < 2) && pready === 1'b1) begin
      bench_error("apb_pready high while the APB side is in reset");
    end
  end

endmodule
