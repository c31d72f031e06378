// APB3 slave that passes each access to the core clock by a four-phase handshake.
module apb_bridge (
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [15:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_mode,
  input  logic        clk,
  input  logic        core_sync_rst_n,    // synchronizer output, falls with rst_n
  input  logic        core_rst_n,         // pipelined, releases with the registers
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [15:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic        access_error
);

  // APB RESET
  logic apb_rst_n;

  reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // CROSSINGS INTO APB_PCLK
  logic acknowledge;
  logic core_ready;
  logic acknowledge_seen;
  logic core_sync_seen;
  logic core_ready_seen;
  logic core_in_reset;

  sync_cell u_acknowledge_sync (
    .clk      (apb_pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  sync_cell u_core_reset_sync (
    .clk      (apb_pclk),
    .data_in  (core_sync_rst_n),
    .data_out (core_sync_seen)
  );

  sync_cell u_core_ready_sync (
    .clk      (apb_pclk),
    .data_in  (core_ready),
    .data_out (core_ready_seen)
  );

  // The synchronizer output asserts at once when rst_n falls, and core_ready
  // holds the level until the core's first edge out of reset.
  assign core_in_reset = !core_sync_seen | !core_ready_seen;

  // APB SIDE
  // An access is taken in its setup phase, or in its access phase when its
  // setup phase fell while this side was still leaving reset, so penable is
  // not needed.
  logic        busy;
  logic        request;
  logic        ready;
  logic        start;
  logic        complete;
  logic        refuse;
  logic        held_write;
  logic [9:0]  held_address;
  logic [15:0] held_write_data;
  logic [31:0] held_read_data;
  logic        held_error;
  logic        response_error;
  logic [31:0] response_data;

  assign start    = apb_psel & !busy & !ready;
  assign complete = request & acknowledge_seen & !core_in_reset;
  assign refuse   = core_in_reset & (start | busy);

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      held_write      <= 1'b0;
      held_address    <= '0;
      held_write_data <= '0;
    end else if (start) begin
      held_write      <= apb_pwrite;
      held_address    <= apb_paddr;
      held_write_data <= apb_pwdata;
    end
  end

  // The next request waits for the acknowledge of the last one to fall.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      busy    <= 1'b0;
      request <= 1'b0;
    end else if (core_in_reset) begin
      busy    <= 1'b0;
      request <= 1'b0;
    end else if (start) begin
      busy    <= 1'b1;
      request <= !acknowledge_seen;
    end else if (complete) begin
      busy    <= 1'b0;
      request <= 1'b0;
    end else if (busy & !acknowledge_seen) begin
      request <= 1'b1;
    end
  end

  // The held read data and error are stable from the acknowledge on, so they
  // are sampled only with the synchronized acknowledge.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      ready          <= 1'b0;
      response_error <= 1'b0;
      response_data  <= '0;
    end else begin
      ready          <= complete | refuse;
      response_error <= refuse | (complete & held_error);
      response_data  <= complete ? held_read_data : '0;
    end
  end

  // pready falls as soon as apb_presetn is asserted, not at the next edge.
  assign apb_pready = ready & apb_rst_n;

  // A core reset that the synchronizer shows while pready is already high
  // still turns the response into an error. The transfer then ends after the
  // second edge from the fall of rst_n, and the reset may have undone a write.
  assign apb_pslverr = response_error | (ready & core_in_reset);
  assign apb_prdata  = core_in_reset ? '0 : response_data;

  // CORE SIDE
  // apb_presetn alone returns this side to idle too. Its synchronizer output
  // is registered once more, so that no asynchronous edge reaches a write
  // enable.
  logic apb_sync_core_n;
  logic apb_rst_core_n;
  logic request_seen;
  logic handshake_rst_n;

  reset_sync u_apb_reset_core (
    .clk       (clk),
    .rst_in_n  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_sync_core_n)
  );

  always_ff @(posedge clk) begin
    apb_rst_core_n <= apb_sync_core_n;
  end

  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign handshake_rst_n = core_rst_n & apb_rst_core_n;
  assign access_valid    = request_seen & !acknowledge & handshake_rst_n;

  assign access_write      = held_write;
  assign access_address    = held_address;
  assign access_write_data = held_write_data;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      acknowledge <= 1'b0;
    end else if (access_valid) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  // Not reset, so that a core reset never changes them while the APB side
  // may be sampling.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      held_read_data <= access_read_data;
      held_error     <= access_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

endmodule
