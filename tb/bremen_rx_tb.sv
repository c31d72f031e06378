module bremen_rx_tb;

  import flit_model::*;
  import link_partner_pkg::*;
  import crossbar_model_pkg::*;
  import reference_model_pkg::*;

  localparam int PORTS        = 4;
  localparam int SKEW_LIMIT   = bremen_pkg::LANE_BUFFER_DEPTH - 2;
  localparam int RESET_STAGES = bremen_pkg::RESET_STAGES;

  // REGISTERS
  localparam logic [11:0] ID_ADDRESS            = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS          = 12'h004;
  localparam logic [11:0] MARKER_PERIOD_ADDRESS = 12'h008;
  localparam logic [11:0] NAK_TIMER_ADDRESS     = 12'h00C;
  localparam logic [11:0] ACK_CONTROL_ADDRESS   = 12'h010;
  localparam logic [11:0] STATUS_ADDRESS        = 12'h014;
  localparam logic [11:0] COUNTER_BASE          = 12'h100;
  localparam logic [11:0] CREDIT_BASE           = 12'h200;
  localparam logic [31:0] ID_VALUE              = 32'h4252_5801;

  // CLOCKS
  real  period_ns = 0.888;
  logic clk       = 1'b0;
  logic apb_pclk  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The APB clock starts at an offset that no multiple of the core period
  // meets, so accesses sweep every phase against clk.
  localparam real APB_START = 3.1416;

  initial begin
    #(APB_START);
    forever begin
      #5.0;
      apb_pclk = ~apb_pclk;
    end
  end

  // Rising edges of apb_pclk after time from, up to and including time to.
  function automatic int apb_edges_between(real from, real to);
    return int'($floor((to - APB_START - 5.0) / 10.0)) - int'($floor((from - APB_START - 5.0) / 10.0));
  endfunction

  // DESIGN
  logic         rst_n       = 1'b0;
  logic         apb_presetn = 1'b0;
  logic [255:0] phy_data     [PORTS];
  logic [3:0]   phy_valid    [PORTS];
  logic [255:0] xbar_data    [PORTS];
  logic         xbar_valid   [PORTS];
  logic         xbar_first   [PORTS];
  logic         xbar_last    [PORTS];
  logic [1:0]   xbar_vc      [PORTS];
  logic         xbar_cancel  [PORTS];
  logic [3:0]   xbar_credit  [PORTS];
  logic         tx_ack_valid [PORTS];
  logic         tx_ack_nak   [PORTS];
  logic [9:0]   tx_ack_seq   [PORTS];
  logic [3:0]   tx_credit    [PORTS];
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [9:0]   scan_out;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      phy_data[port]    = '0;
      phy_valid[port]   = '0;
      xbar_credit[port] = '0;
    end
  end

  bremen_rx dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .phy0_data     (phy_data[0]),
    .phy1_data     (phy_data[1]),
    .phy2_data     (phy_data[2]),
    .phy3_data     (phy_data[3]),
    .phy0_valid    (phy_valid[0]),
    .phy1_valid    (phy_valid[1]),
    .phy2_valid    (phy_valid[2]),
    .phy3_valid    (phy_valid[3]),
    .xbar0_data    (xbar_data[0]),
    .xbar1_data    (xbar_data[1]),
    .xbar2_data    (xbar_data[2]),
    .xbar3_data    (xbar_data[3]),
    .xbar0_valid   (xbar_valid[0]),
    .xbar1_valid   (xbar_valid[1]),
    .xbar2_valid   (xbar_valid[2]),
    .xbar3_valid   (xbar_valid[3]),
    .xbar0_first   (xbar_first[0]),
    .xbar1_first   (xbar_first[1]),
    .xbar2_first   (xbar_first[2]),
    .xbar3_first   (xbar_first[3]),
    .xbar0_last    (xbar_last[0]),
    .xbar1_last    (xbar_last[1]),
    .xbar2_last    (xbar_last[2]),
    .xbar3_last    (xbar_last[3]),
    .xbar0_vc      (xbar_vc[0]),
    .xbar1_vc      (xbar_vc[1]),
    .xbar2_vc      (xbar_vc[2]),
    .xbar3_vc      (xbar_vc[3]),
    .xbar0_cancel  (xbar_cancel[0]),
    .xbar1_cancel  (xbar_cancel[1]),
    .xbar2_cancel  (xbar_cancel[2]),
    .xbar3_cancel  (xbar_cancel[3]),
    .xbar0_credit  (xbar_credit[0]),
    .xbar1_credit  (xbar_credit[1]),
    .xbar2_credit  (xbar_credit[2]),
    .xbar3_credit  (xbar_credit[3]),
    .tx0_ack_valid (tx_ack_valid[0]),
    .tx1_ack_valid (tx_ack_valid[1]),
    .tx2_ack_valid (tx_ack_valid[2]),
    .tx3_ack_valid (tx_ack_valid[3]),
    .tx0_ack_nak   (tx_ack_nak[0]),
    .tx1_ack_nak   (tx_ack_nak[1]),
    .tx2_ack_nak   (tx_ack_nak[2]),
    .tx3_ack_nak   (tx_ack_nak[3]),
    .tx0_ack_seq   (tx_ack_seq[0]),
    .tx1_ack_seq   (tx_ack_seq[1]),
    .tx2_ack_seq   (tx_ack_seq[2]),
    .tx3_ack_seq   (tx_ack_seq[3]),
    .tx0_credit    (tx_credit[0]),
    .tx1_credit    (tx_credit[1]),
    .tx2_credit    (tx_credit[2]),
    .tx3_credit    (tx_credit[3]),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (10'd0),
    .scan_out      (scan_out)
  );

  apb_master u_apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // BENCH MODELS
  link_partner   partner  [PORTS];
  crossbar_model crossbar [PORTS];
  port_model     model    [PORTS];
  random_source  source;
  int            seed = 1;
  string         test_name = "workload";

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("trace=%d", reference_model_pkg::trace_port));
    source = new(seed);
    for (int port = 0; port < PORTS; port++) begin
      partner[port]  = new(port, seed);
      crossbar[port] = new(port);
      model[port]    = new(port, crossbar[port]);
    end
  end

  // CORE RESET TRACKING
  // Edge 1 is the first rising edge that samples rst_n high. Inputs are
  // driven at falling edges, so what is driven after edge 6 is taken at 7.
  int  cycle            = 0;
  int  core_edge        = 0;
  int  reset_fall_cycle = 0;
  bit  armed [PORTS];
  bit  start_on_arm [PORTS];
  bit  garbage_in_reset = 1'b0;
  int  config_marker_period = 1024;
  logic [3:0] config_enable = 4'hF;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      armed[port]        = 1'b0;
      start_on_arm[port] = 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_edge <= 0;
    end else if (core_edge < 1000000) begin
      core_edge <= core_edge + 1;
    end
  end

  // The core reset is shared by the link partners and the crossbar ingress.
  always @(negedge rst_n) begin
    reset_fall_cycle = cycle;
    for (int port = 0; port < PORTS; port++) begin
      armed[port] = 1'b0;
      if (partner[port] != null) begin
        partner[port].reset();
        crossbar[port].reset();
        model[port].reset(cycle);
        partner[port].marker_period = 1024;
        model[port].marker_period   = 1024;
        model[port].nak_timer       = 256;
        model[port].ack_count       = 4;
        model[port].ack_timer       = 32;
        model[port].enabled         = 1'b1;
      end
    end
    config_marker_period = 1024;
    config_enable        = 4'hF;
  end

  // FIGURES
  int  beats_total [PORTS];
  int  beat_history [PORTS][$];            // cumulative beats, one entry a cycle, while measuring
  int  marker_times [PORTS][$];            // partner marker slots while measuring
  int  history_start = 0;
  int  cancel_worst = -1;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      beats_total[port] = 0;
    end
  end

  // PIN LOG
  // One port's beat-0 slots, flits at the crossbar and ACK or NAK messages,
  // for tests that name exact flits and cycles.
  typedef struct {
    int    cycle;
    flit_t data;
  } start_entry_t;

  typedef struct {
    int         cycle;
    bit         nak;
    logic [9:0] seq;
  } message_entry_t;

  int             logged_port = -1;
  start_entry_t   start_log [$];
  arrival_t       north_log [$];
  message_entry_t message_log [$];

  function automatic void clear_log();
    start_log.delete();
    north_log.delete();
    message_log.delete();
  endfunction

  // EVERY CYCLE
  function automatic void idle_check(int port);
    if (xbar_valid[port] !== 1'b0 || xbar_first[port] !== 1'b0 || xbar_last[port] !== 1'b0 ||
        xbar_cancel[port] !== 1'b0 || xbar_data[port] !== '0 || xbar_vc[port] !== '0 ||
        tx_ack_valid[port] !== 1'b0 || tx_ack_nak[port] !== 1'b0 || tx_ack_seq[port] !== '0 ||
        tx_credit[port] !== '0) begin
      bench_error($sformatf("port %0d: output not idle in cycle %0d while the core is in reset", port, cycle));
    end
  endfunction

  function automatic void step_port(int port);
    slot_t        slot;
    logic [255:0] data;
    logic [3:0]   valid;
    arrival_t     arrival;

    if (!armed[port]) begin
      if (rst_n && core_edge >= 6) begin
        armed[port] = 1'b1;
        crossbar[port].active = 1'b1;
        crossbar[port].start_announcing();
        model[port].reset(cycle);
        model[port].lane_skew = partner[port].skew;
        model[port].skew_max  = partner[port].max_skew();
        if (start_on_arm[port]) begin
          partner[port].hold     = 1'b0;
          partner[port].sending  = 1'b1;
          partner[port].training = 1'b1;
        end
      end else begin
        if (cycle >= reset_fall_cycle + RESET_STAGES + 2) begin
          idle_check(port);
        end
        // Inputs are ignored in reset; noise stops before edge 6, where the
        // synchronizer may still be resolving.
        if (garbage_in_reset && (!rst_n || core_edge <= 4)) begin
          phy_data[port]    = {source.next(), source.next(), source.next(), source.next()};
          phy_valid[port]   = 4'(source.next());
          xbar_credit[port] = 4'(source.next());
          if (source.chance(20)) begin
            phy_data[port][63:0] = MARKER;
          end
        end else begin
          phy_data[port]    = '0;
          phy_valid[port]   = '0;
          xbar_credit[port] = '0;
        end
        return;
      end
    end

    // Outputs after the last edge
    crossbar[port].observe(cycle, xbar_valid[port], xbar_first[port], xbar_last[port], xbar_vc[port],
                           xbar_data[port], xbar_cancel[port]);
    if (xbar_cancel[port] && crossbar[port].cancel_latency > cancel_worst) begin
      cancel_worst = crossbar[port].cancel_latency;
    end
    if (xbar_valid[port]) begin
      beats_total[port]++;
    end
    while (crossbar[port].finished.size() > 0) begin
      arrival = crossbar[port].finished.pop_front();
      if (port == logged_port) begin
        north_log.push_back(arrival);
      end
      model[port].take_arrival(arrival, cycle);
    end
    model[port].check_credits(cycle, tx_credit[port]);
    partner[port].receive(cycle, tx_ack_valid[port], tx_ack_nak[port], tx_ack_seq[port], tx_credit[port]);
    if (port == logged_port && tx_ack_valid[port]) begin
      message_log.push_back('{cycle: cycle, nak: tx_ack_nak[port], seq: tx_ack_seq[port]});
    end

    // Link partner
    slot = partner[port].step(cycle);
    model[port].take_slot(slot, cycle);
    if (port == logged_port && slot.kind == SLOT_DATA && slot.word == 0) begin
      start_log.push_back('{cycle: cycle, data: slot.whole});
    end
    if (partner[port].training && model[port].aligned) begin
      partner[port].training = 1'b0;
    end
    partner[port].lanes(data, valid);
    phy_data[port]  = data;
    phy_valid[port] = valid;
    if (reference_model_pkg::measuring) begin
      beat_history[port].push_back(beats_total[port]);
      if (slot.kind == SLOT_MARKER) begin
        marker_times[port].push_back(cycle);
      end
    end

    // Reference model
    model[port].judge_ready(cycle);
    model[port].check_messages(cycle, tx_ack_valid[port], tx_ack_nak[port], tx_ack_seq[port]);
    model[port].match_data(cycle);
    model[port].check_progress(cycle, crossbar[port]);
    model[port].trim_occupants(cycle);

    // Crossbar credits for the next edge
    xbar_credit[port] = crossbar[port].credits(cycle);
  endfunction

  always @(negedge clk) begin
    cycle++;
    for (int port = 0; port < PORTS; port++) begin
      if (partner[port] != null) begin
        step_port(port);
      end
    end
  end

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Resets change a quarter period after a falling edge of their own
  // clock, away from every edge that samples them.
  task automatic core_reset_pulse(real low_ns);
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_pulse(real low_ns);
    @(negedge apb_pclk);
    #2.5;
    apb_presetn = 1'b0;
    #(low_ns);
    apb_presetn = 1'b1;
  endtask

  task automatic wait_armed();
    while (!(armed[0] && armed[1] && armed[2] && armed[3])) begin
      @(negedge clk);
    end
  endtask

  // APB
  real apb_fall_time = 0.0;
  real apb_rise_time = 0.0;

  always @(negedge apb_presetn) begin
    apb_fall_time = $realtime;
  end

  always @(posedge apb_presetn) begin
    apb_rise_time = $realtime;
  end

  // An access clear of both resets completes in its fifth cycle, after
  // three wait states, or in its sixth when it follows another at once. A
  // core reset can only make it shorter, since a request in flight is then
  // abandoned at once.
  function automatic void check_waits(int waits, bit chained, string what);
    real setup;
    bit  apb_settled;
    bit  core_settled;
    int  usual;
    setup        = u_apb.setup_time;
    usual        = chained ? 4 : 3;
    apb_settled  = apb_presetn && apb_fall_time < setup && apb_rise_time + 40.0 < setup && !u_apb.aborted;
    core_settled = rst_n && core_fall_time < setup && core_ready_time + 35.0 < setup;
    if (apb_settled && core_settled && waits != usual) begin
      bench_error($sformatf("APB %s set up at %0.1f ns took %0d wait states, not %0d", what, setup, waits, usual));
    end else if (apb_settled && waits > usual) begin
      bench_error($sformatf("APB %s set up at %0.1f ns near a core reset took %0d wait states", what, setup, waits));
    end
  endfunction

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit error, input bit chained = 1'b0);
    int waits;
    u_apb.transfer(1'b0, address, 32'h0, data, error, waits, chained);
    check_waits(waits, chained, $sformatf("read of 0x%03h", address));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output bit error);
    logic [31:0] ignored;
    int          waits;
    u_apb.transfer(1'b1, address, data, ignored, error, waits);
    check_waits(waits, 1'b0, $sformatf("write of 0x%03h", address));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    bit          error;
    apb_read(address, data, error);
    if (error || data !== value) begin
      bench_error($sformatf("APB read of %s (0x%03h) gave 0x%08h%s, expected 0x%08h", what, address, data,
                            error ? " with pslverr" : "", value));
    end
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] value, bit refused, string what);
    bit error;
    apb_write(address, value, error);
    if (error !== refused) begin
      bench_error($sformatf("APB write of 0x%08h to %s (0x%03h) %s", value, what, address,
                            refused ? "was not refused" : "was refused"));
    end
  endtask

  function automatic logic [11:0] counter_address(int port, int index);
    return COUNTER_BASE + 12'(32 * port + 4 * index);
  endfunction

  // CONFIGURATION
  task automatic configure(int marker_period, int nak_timer, int ack_count, int ack_timer, logic [3:0] enable);
    write_expect(CTRL_ADDRESS, 32'h0, 1'b0, "CTRL");
    for (int port = 0; port < PORTS; port++) begin
      model[port].enabled = 1'b0;
    end
    write_expect(MARKER_PERIOD_ADDRESS, 32'(marker_period), 1'b0, "MARKER_PERIOD");
    write_expect(NAK_TIMER_ADDRESS, 32'(nak_timer), 1'b0, "NAK_TIMER");
    write_expect(ACK_CONTROL_ADDRESS, 32'(ack_count) | (32'(ack_timer) << 8), 1'b0, "ACK_CONTROL");
    config_marker_period = marker_period;
    for (int port = 0; port < PORTS; port++) begin
      partner[port].marker_period = marker_period;
      model[port].marker_period   = marker_period;
      model[port].nak_timer       = nak_timer;
      model[port].ack_count       = ack_count;
      model[port].ack_timer       = ack_timer;
    end
    write_expect(CTRL_ADDRESS, 32'(enable), 1'b0, "CTRL");
    config_enable = enable;
    for (int port = 0; port < PORTS; port++) begin
      model[port].enabled = enable[port];
    end
  endtask

  // TRAFFIC
  function automatic void set_skew(int port, int lane0, int lane1, int lane2, int lane3);
    partner[port].skew[0] = lane0;
    partner[port].skew[1] = lane1;
    partner[port].skew[2] = lane2;
    partner[port].skew[3] = lane3;
    model[port].lane_skew = partner[port].skew;
    model[port].skew_max  = partner[port].max_skew();
  endfunction

  function automatic void start_port(int port);
    partner[port].words_since_marker = partner[port].marker_period;
    partner[port].hold     = 1'b0;
    partner[port].sending  = 1'b1;
    partner[port].training = 1'b1;
  endfunction

  function automatic bit port_settled(int port);
    return partner[port].quiet() && partner[port].credits_home() && model[port].settled() && crossbar[port].empty();
  endfunction

  // Stops new flits and waits until every flit is acknowledged, delivered
  // and its credit home.
  task automatic settle(logic [3:0] ports, int limit, string where);
    int waited;
    bit done;
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port]) begin
        partner[port].sending = 1'b0;
      end
    end
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      done = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        if (ports[port] && !port_settled(port)) begin
          done = 1'b0;
        end
      end
    end while (!done && waited < limit);
    for (int port = 0; port < PORTS; port++) begin
      if (!ports[port]) begin
        continue;
      end
      if (partner[port].faults.size() > 0 || partner[port].wrong_marker_lanes != 0) begin
        bench_error($sformatf("port %0d: %s: %0d faults were never put on the wire (first %s on seq %0d)", port, where,
                              partner[port].faults.size(),
                              partner[port].faults.size() > 0 ? partner[port].faults[0].kind.name() : "a wrong marker",
                              partner[port].faults.size() > 0 ? partner[port].faults[0].seq : 0));
      end
      if (!partner[port].quiet()) begin
        bench_error($sformatf("port %0d: %s: %0d flits still unacknowledged after %0d cycles", port, where,
                              partner[port].unacked.size(), limit));
      end
      if (!partner[port].credits_home()) begin
        bench_error($sformatf("port %0d: %s: link credits %0d %0d %0d %0d, not 16 each", port, where,
                              partner[port].credits[0], partner[port].credits[1], partner[port].credits[2],
                              partner[port].credits[3]));
      end
      if (!crossbar[port].empty()) begin
        bench_error($sformatf("port %0d: %s: crossbar still holds flits", port, where));
      end
      model[port].check_settled(where);
    end
  endtask

  function automatic string counter_name(int index);
    string names [COUNTERS];
    names = '{"PORT_ACCEPTED", "PORT_CRC_ERRORS", "PORT_SEQ_ERRORS", "PORT_DUPLICATES", "PORT_NAKS",
              "PORT_CANCELS", "PORT_OVERFLOWS", "PORT_LOCK_LOSSES"};
    return names[index];
  endfunction

  // Counter registers and crossbar credit counters against the model.
  task automatic check_registers(int port, string where);
    logic [31:0] data;
    bit          error;
    logic [31:0] credit_value;
    for (int index = 0; index < COUNTERS; index++) begin
      apb_read(counter_address(port, index), data, error);
      if (error || !model[port].counter_matches(index, int'(data))) begin
        bench_error($sformatf("port %0d: %s: %s reads %0d%s, model gives %0d to %0d", port, where, counter_name(index),
                              data, error ? " with pslverr" : "",
                              index == COUNT_NAKS ? model[port].naks_observed :
                              index == COUNT_CANCELS ? model[port].cancels_observed : model[port].low[index],
                              index == COUNT_NAKS ? model[port].naks_observed :
                              index == COUNT_CANCELS ? model[port].cancels_observed : model[port].high[index]));
      end
    end
    credit_value = '0;
    for (int vc = 0; vc < VCS; vc++) begin
      credit_value[5*vc +: 5] = 5'(crossbar[port].room(vc));
    end
    read_expect(CREDIT_BASE + 12'(4 * port), credit_value, $sformatf("CREDIT_COUNT of port %0d", port));
  endtask

  task automatic clear_counters(int port);
    for (int index = 0; index < COUNTERS; index++) begin
      write_expect(counter_address(port, index), 32'hFFFF_FFFF, 1'b0, "a port counter");
    end
    model[port].clear_counters();
    model[port].naks_observed    = 0;
    model[port].cancels_observed = 0;
  endtask

  task automatic check_status(string where);
    logic [31:0] value;
    value = '0;
    for (int port = 0; port < PORTS; port++) begin
      value[port]     = model[port].aligned;
      value[4 + port] = model[port].timeline_dropping;
      for (int lane = 0; lane < LANES; lane++) begin
        value[16 + 4 * port + lane] = model[port].lane_state[lane] == LANE_LOCKED;
      end
    end
    read_expect(STATUS_ADDRESS, value, $sformatf("STATUS %s", where));
  endtask

  // Full reset of both domains at the start of a run. The first access
  // waits out the APB side's synchronizer unless the test wants it at once.
  task automatic power_on(logic [3:0] start_ports, bit access_at_once = 1'b0);
    logic [31:0] first_data;
    bit          first_error;
    for (int port = 0; port < PORTS; port++) begin
      start_on_arm[port] = start_ports[port];
    end
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    #60;
    @(negedge clk);
    #(period_ns / 4.0);
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    // Released together, the APB side may still see the core in reset.
    if (access_at_once) begin
      apb_read(ID_ADDRESS, first_data, first_error);
      if (first_error ? first_data !== 32'h0 : first_data !== ID_VALUE) begin
        bench_error($sformatf("ID read in the first cycle after both resets gave 0x%08h, pslverr %0d",
                              first_data, first_error));
      end
    end
    wait_armed();
    for (int port = 0; port < PORTS; port++) begin
      start_on_arm[port] = 1'b0;
    end
    #40;
  endtask

  // Brings the ports up with a short marker period.
  task automatic quick_start(logic [3:0] ports, int marker_period, int nak_timer, int ack_count, int ack_timer);
    configure(marker_period, nak_timer, ack_count, ack_timer, 4'hF);
    for (int port = 0; port < PORTS; port++) begin
      if (ports[port]) begin
        start_port(port);
      end
    end
  endtask

  task automatic wait_aligned(logic [3:0] ports, int limit);
    int waited;
    bit done;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      done = 1'b1;
      for (int port = 0; port < PORTS; port++) begin
        if (ports[port] && (partner[port].training || model[port].delivered_total == 0)) begin
          done = 1'b0;
        end
      end
    end while (!done && waited < limit);
    if (!done) begin
      bench_error($sformatf("ports %b: no flit delivered within %0d cycles", ports, limit));
    end
  endtask

  // WORKLOAD
  // Four ports at one beat a cycle with the reset marker period of 1,024.
  // Port 3 carries a single VC, which is where a hole between flits of one
  // VC would show.
  task automatic test_workload();
    int          period;
    int          window;
    real         cluster_rate;
    real         port_rate;
    real         rate;
    int          periods_seen;
    int          offset;
    int          beats;
    int          span;
    int          first_index;
    int          last_index;

    set_skew(0, 0, 1, 2, SKEW_LIMIT);
    set_skew(1, SKEW_LIMIT, 2, 1, 0);
    set_skew(2, 0, SKEW_LIMIT, SKEW_LIMIT, SKEW_LIMIT);
    set_skew(3, 0, 0, 2, 1);
    for (int port = 0; port < PORTS; port++) begin
      partner[port].replay_timeout = 2000;
      for (int vc = 0; vc < VCS; vc++) begin
        crossbar[port].depth[vc]       = 16;
        crossbar[port].drain_delay[vc] = 6;
      end
    end
    partner[3].vc_pattern = '{2};
    period = 1024;

    power_on(4'hF);
    wait_aligned(4'hF, 4 * period);
    wait_cycles(64);

    // Two marker periods at the north pins
    window = 2 * (period + 1);
    for (int port = 0; port < PORTS; port++) begin
      beat_history[port].delete();
      marker_times[port].delete();
    end
    history_start = cycle + 1;
    reference_model_pkg::measuring = 1'b1;
    wait_cycles(window + period / 2);
    reference_model_pkg::measuring = 1'b0;
    cluster_rate = 0.0;
    for (int port = 0; port < PORTS; port++) begin
      cluster_rate += real'(beat_history[port][window] - beat_history[port][0]);
    end
    cluster_rate = cluster_rate * 256.0 * 1.125 / real'(window);

    // Rate between markers: the data words between two markers leave in
    // the cycles between the two marker slots, shifted by the pipeline.
    port_rate    = 1.0e9;
    periods_seen = 0;
    for (int port = 0; port < PORTS; port++) begin
      offset = model[port].skew_max + bypass_latency;
      for (int index = 0; index + 1 < marker_times[port].size(); index++) begin
        first_index = marker_times[port][index] + offset - history_start;
        last_index  = marker_times[port][index + 1] + offset - 1 - history_start;
        if (first_index < 0 || last_index >= beat_history[port].size()) begin
          continue;
        end
        beats = beat_history[port][last_index] - beat_history[port][first_index];
        span  = last_index - first_index;
        rate  = real'(beats) * 256.0 * 1.125 / real'(span);
        periods_seen++;
        if (rate < port_rate) begin
          port_rate = rate;
        end
      end
    end
    if (periods_seen == 0) begin
      bench_error("workload: no whole marker period at the north pins");
      port_rate = 0.0;
    end

    // Two CRC errors a port give the cancel latency. The second NAK is lost,
    // so the repeat comes from the NAK timer at its reset value of 256.
    for (int round = 0; round < 2; round++) begin
      for (int port = 0; port < PORTS; port++) begin
        partner[port].add_fault(FAULT_PAYLOAD, -1, 1, 2, 0, 77 + round);
        partner[port].drop_naks = round;
      end
      wait_cycles(400);
    end
    settle(4'hF, 4000, "workload");
    for (int port = 0; port < PORTS; port++) begin
      check_registers(port, "workload");
    end
    if (cancel_worst < 0) begin
      bench_error("workload: no cancel seen");
    end

    $display("FIGURE port_gbps %0.2f", port_rate);
    $display("FIGURE cluster_gbps %0.2f", cluster_rate);
    $display("FIGURE bypass_latency_cycles %0d", window_worst);
    $display("FIGURE cancel_latency_cycles %0d", cancel_worst);
  endtask

  // ERRORS
  task automatic errors_directed(int port);
    int target;
    wait_cycles(100);

    // Error on A's last beat and B's header, A failing and then A passing
    target = int'(partner[port].next_seq) + 2;
    partner[port].add_fault(FAULT_CRC, target, 1, 3, 0, 7);
    partner[port].add_fault(FAULT_SEQ, target + 1, 1, 0, 0, 3);
    wait_cycles(220);
    target = int'(partner[port].next_seq) + 2;
    partner[port].add_fault(FAULT_SEQ, target, 1, 0, 0, 3);
    wait_cycles(220);

    // Three failures back to back
    target = int'(partner[port].next_seq) + 2;
    partner[port].add_fault(FAULT_PAYLOAD, target, 1, 1, 0, 100);
    partner[port].add_fault(FAULT_PAYLOAD, target + 1, 1, 2, 0, 17);
    partner[port].add_fault(FAULT_CRC, target + 2, 1, 3, 0, 30);
    wait_cycles(220);

    // The resend fails as well, so the dropped resend repeats the NAK
    target = int'(partner[port].next_seq) + 2;
    partner[port].add_fault(FAULT_CRC, target, 1, 3, 0, 1);
    partner[port].add_fault(FAULT_PAYLOAD, target, 2, 1, 0, 9);
    wait_cycles(260);

    // Corrupted VC field and corrupted sequence field
    target = int'(partner[port].next_seq) + 2;
    partner[port].add_fault(FAULT_VC, target, 1, 0, 0, 1);
    wait_cycles(220);
    target = int'(partner[port].next_seq) + 2;
    partner[port].add_fault(FAULT_SEQ, target, 1, 0, 0, 9);
    wait_cycles(220);
  endtask

  task automatic errors_messages(int port);
    int target;
    wait_cycles(100);

    // A CRC error whose resend crosses a NAK repeated by the timer
    target = int'(partner[port].next_seq) + 2;
    partner[port].add_fault(FAULT_PAYLOAD, target, 1, 1, 0, 50);
    wait_cycles(260);

    // A lost NAK, repeated by the timer
    partner[port].drop_naks = 1;
    target = int'(partner[port].next_seq) + 2;
    partner[port].add_fault(FAULT_CRC, target, 1, 3, 0, 3);
    wait_cycles(300);

    // A lost ACK at the end of a burst: the transmitter replays on its
    // timer, the copies are dropped as duplicates and the ACK is sent again.
    partner[port].replay_timeout = 150;
    partner[port].new_budget     = 8;
    partner[port].drop_acks      = 2;
    wait_cycles(400);
    partner[port].new_budget     = -1;

    // Every ACK lost for a while: timer replays while traffic goes on
    partner[port].blackout_until = cycle + 350;
    wait_cycles(600);
    partner[port].replay_timeout = 400;
  endtask

  task automatic errors_buffered(int port);
    int target;
    wait_cycles(100);

    // CRC error on a buffered flit: VC 1 is held at the crossbar
    crossbar[port].stalled[1] = 1'b1;
    wait_cycles(120);
    partner[port].add_fault(FAULT_PAYLOAD, -1, 1, 2, 0, 31, 1, 1);
    partner[port].add_fault(FAULT_CRC, -1, 1, 3, 0, 12, 1, 1);
    wait_cycles(120);
    crossbar[port].stalled[1] = 1'b0;
    wait_cycles(220);

    // A good CRC with a number ahead of E, and a flit lost on the wire
    target = int'(partner[port].next_seq) + 2;
    partner[port].add_fault(FAULT_SEQ_RESEALED, target, 1, 0, 0, 256);
    wait_cycles(220);
    target = int'(partner[port].next_seq) + 2;
    partner[port].add_fault(FAULT_DROP_FLIT, target, 1);
    wait_cycles(220);
  endtask

  task automatic errors_random(int port, int count);
    int target;
    int choice;
    int vc;
    for (int round = 0; round < count; round++) begin
      wait_cycles(40 + source.below(80));
      // One round of faults at a time, so that no two aim at one flit
      while (partner[port].faults.size() > 0) begin
        wait_cycles(8);
      end
      target = int'(partner[port].next_seq) + 1 + source.below(3);
      choice = source.below(11);
      case (choice)
        0: partner[port].add_fault(FAULT_PAYLOAD, target, 0, source.below(4), 0, 12 + source.below(200));
        1: partner[port].add_fault(FAULT_CRC, target, 1, 3, 0, source.below(32));
        2: partner[port].add_fault(FAULT_SEQ, target, 1, 0, 0, source.chance(50) ? 9 : 3);
        3: partner[port].add_fault(FAULT_VC, target, 1, 0, 0, source.below(2));
        4: partner[port].add_fault(FAULT_SEQ_RESEALED, target, 1, 0, 0, 256);
        5: partner[port].add_fault(FAULT_DROP_FLIT, target, 1);
        6: begin
          partner[port].drop_naks = 1;
          partner[port].add_fault(FAULT_CRC, target, 1, 3, 0, 5);
        end
        7: partner[port].drop_acks = 1;
        8: begin
          partner[port].add_fault(FAULT_PAYLOAD, target, 1, 1, 0, 40);
          partner[port].add_fault(FAULT_PAYLOAD, target + 1, 1, 2, 0, 41);
          partner[port].add_fault(FAULT_PAYLOAD, target + 2, 1, 0, 0, 42);
        end
        9: begin
          partner[port].add_fault(FAULT_CRC, target, 1, 3, 0, 2);
          partner[port].add_fault(FAULT_PAYLOAD, target, 2, 2, 0, 3);
        end
        default: begin
          vc = source.below(VCS);
          crossbar[port].stalled[vc] = 1'b1;
          partner[port].add_fault(FAULT_PAYLOAD, -1, 1, 1, 0, 60, 1, vc);
          fork
            begin
              automatic int held_vc = vc;
              wait_cycles(60 + source.below(120));
              crossbar[port].stalled[held_vc] = 1'b0;
            end
          join_none
        end
      endcase
    end
    wait_cycles(200);
  endtask

  task automatic test_errors();
    int nak_timer;
    int ack_count;
    int ack_timer;
    for (int port = 0; port < PORTS; port++) begin
      partner[port].replay_timeout = 400;
    end
    crossbar[2].depth[1] = 2;
    power_on(4'h0);
    if (seed == 1) begin
      // Turnarounds of 3 stay inside the NAK timer, 12 and 16 cross it.
      nak_timer = 20;
      ack_count = 4;
      ack_timer = 32;
      partner[0].turnaround = 3;
      partner[1].turnaround = 12;
      partner[2].turnaround = 3;
      partner[3].turnaround = 16;
    end else begin
      nak_timer = 16 + source.below(40);
      ack_count = source.below(9);
      ack_timer = 8 + source.below(60);
      for (int port = 0; port < PORTS; port++) begin
        partner[port].turnaround = 2 + source.below(14);
      end
    end
    $display("NOTE NAK_TIMER %0d, ACK count %0d, ACK timer %0d", nak_timer, ack_count, ack_timer);
    quick_start(4'hF, 64, nak_timer, ack_count, ack_timer);
    wait_aligned(4'hF, 1000);
    if (seed == 1) begin
      fork
        errors_directed(0);
        errors_messages(1);
        errors_buffered(2);
        errors_random(3, 12);
      join
    end else begin
      fork
        errors_random(0, 24);
        errors_random(1, 24);
        errors_random(2, 24);
        errors_random(3, 24);
      join
    end
    settle(4'hF, 3000, "errors");
    for (int port = 0; port < PORTS; port++) begin
      check_registers(port, "errors");
    end
    check_status("after errors");
  endtask

  // CREDITS
  // VC 1 full of stored flits, then a header naming VC 1 by error, then a
  // good flit sent without a link credit.
  task automatic credits_full_vc(int port);
    int waited;
    int replays;
    waited = 0;
    while ((partner[port].credits[1] != 0 || !partner[port].quiet()) && waited < 3000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 3000) begin
      bench_error($sformatf("port %0d: VC 1 never filled", port));
    end
    wait_cycles(60);

    partner[port].vc_pattern = '{0};
    partner[port].add_fault(FAULT_VC, -1, 1, 0, 0, 0, 1, 0);
    wait_cycles(300);

    partner[port].turnaround = 24;
    partner[port].vc_pattern = '{1};
    partner[port].add_fault(FAULT_OVERSEND);
    replays = partner[port].replays_started;
    while (partner[port].replays_started < replays + 2) begin
      wait_cycles(1);
    end
    // Open the crossbar just after the resend is judged, well before the
    // next copy, so that each copy finds VC 1 either full or not.
    wait_cycles(partner[port].turnaround + 12 + model[port].skew_max);
    crossbar[port].stalled[1] = 1'b0;
    wait_cycles(400);
    partner[port].turnaround = 3;
    partner[port].vc_pattern = '{0, 1, 2, 3};
    wait_cycles(300);
  endtask

  task automatic credits_starvation(int port);
    wait_cycles(1600);
    $display("NOTE port %0d: under the pattern 0,0,1,2,3,1,2,3 a VC 0 flit waited at most %0d cycles with crossbar room",
             port, model[port].worst_wait[0]);
    partner[port].vc_pattern.delete();
  endtask

  task automatic credits_phases(int port);
    wait_cycles(1600);
    for (int phase = 0; phase < BEATS; phase++) begin
      if (model[port].phase_hits[phase] == 0) begin
        bench_error($sformatf("port %0d: no buffered flit was read at arrival phase %0d", port, phase));
      end
    end
    $display("NOTE port %0d: buffered reads at arrival phases %0d %0d %0d %0d", port, model[port].phase_hits[0],
             model[port].phase_hits[1], model[port].phase_hits[2], model[port].phase_hits[3]);
  endtask

  task automatic credits_exhaustion(int port);
    int waited;
    crossbar[port].stalled[3] = 1'b1;
    waited = 0;
    while (partner[port].credits[3] != 0 && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (partner[port].credits[3] != 0) begin
      bench_error($sformatf("port %0d: link credits of VC 3 never ran out", port));
    end
    wait_cycles(150);
    crossbar[port].stalled[3] = 1'b0;
    wait_cycles(300);

    // Every ACK lost until the transmitter holds 512 flits, and for a while
    // after: only its own timer and the duplicate ACK get it going again.
    partner[port].vc_pattern.delete();
    partner[port].replay_timeout = 4000;
    partner[port].blackout_until = 32'h7FFF_FFFF;
    waited = 0;
    while (partner[port].unacked.size() < 512 && waited < 5000) begin
      wait_cycles(1);
      waited++;
    end
    if (partner[port].unacked.size() < 512) begin
      bench_error($sformatf("port %0d: the transmitter never held 512 flits", port));
    end
    wait_cycles(150);
    partner[port].blackout_until = cycle;
    partner[port].replay_timeout = 300;
    waited = 0;
    while (partner[port].unacked.size() >= 512 && waited < 1000) begin
      wait_cycles(1);
      waited++;
    end
    if (partner[port].unacked.size() >= 512) begin
      bench_error($sformatf("port %0d: the link hung with 512 flits unacknowledged", port));
    end
    partner[port].replay_timeout = 700;
    wait_cycles(200);
  endtask

  task automatic test_credits();
    crossbar[0].depth[1]       = 2;
    crossbar[0].stalled[1]     = 1'b1;
    crossbar[1].depth[0]       = 1;
    crossbar[1].drain_delay[0] = 40;
    // VCs 2 and 3 drain slowly, so their flits are read from the buffer
    // while flits of VCs 0 and 1 stream in.
    crossbar[2].depth[2]          = 2;
    crossbar[2].depth[3]          = 2;
    crossbar[2].drain_interval[2] = 23;
    crossbar[2].drain_interval[3] = 29;
    partner[0].vc_pattern = '{1};
    partner[1].vc_pattern = '{0, 0, 1, 2, 3, 1, 2, 3};
    partner[3].vc_pattern = '{3};
    power_on(4'h0);
    quick_start(4'hF, 64, 64, 4, 32);
    wait_aligned(4'hF, 1000);
    fork
      credits_full_vc(0);
      credits_starvation(1);
      credits_phases(2);
      credits_exhaustion(3);
    join
    settle(4'hF, 4000, "credits");
    for (int port = 0; port < PORTS; port++) begin
      check_registers(port, "credits");
    end
  endtask

  // LANES
  task automatic lanes_skewed(int port);
    int ahead;
    wait_cycles(100);
    for (int round = 0; round < 6; round++) begin
      partner[port].add_fault(FAULT_MARKER_PAYLOAD, int'(partner[port].next_seq) + 2, 1, 1 + round % 3, round % 4);
      wait_cycles(30);
    end

    // Payload equal to the marker in the last word before a marker and in
    // the first word after it
    ahead = (partner[port].marker_period - partner[port].words_since_marker) / 4;
    partner[port].add_fault(FAULT_MARKER_PAYLOAD, int'(partner[port].next_seq) + ahead - 1, 1, 3, 1);
    partner[port].add_fault(FAULT_MARKER_PAYLOAD, int'(partner[port].next_seq) + ahead, 1, 0, 2);
    wait_cycles(600);
  endtask

  function automatic int latest_lane(int port);
    for (int lane = 0; lane < LANES; lane++) begin
      if (partner[port].skew[lane] == partner[port].max_skew()) begin
        return lane;
      end
    end
    return 0;
  endfunction

  // Lock lost at word 3 of a flit whose CRC passes with beat 3 filled, so
  // that only its filled flag can fail it.
  task automatic lanes_filled_flit(int port);
    int waited;
    wait_cycles(100);
    partner[port].add_fault(FAULT_STOP_LANE_SEALED, -1, 1, 3, latest_lane(port), 0, 1);
    waited = 0;
    while (partner[port].faults.size() > 0 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(400);
  endtask

  // A wrong marker on lane 1, then payload equal to the marker on lane 1
  // while it searches. No lane trails lane 1 by two cycles, so no lane takes
  // that marker as a candidate, and lane 1 takes the payload instead. Its
  // check fails a period later and it locks one period after the others.
  task automatic lanes_false_candidate(int port);
    int waited;
    wait_cycles(100);
    partner[port].wrong_marker_lanes = 4'b0010;
    waited = 0;
    while (partner[port].wrong_marker_lanes != 0 && waited < 400) begin
      wait_cycles(1);
      waited++;
    end
    partner[port].add_fault(FAULT_MARKER_PAYLOAD, -1, 0, 2, 1);
    wait_cycles(600);
  endtask

  function automatic bit port_status_matches(int port, logic [31:0] status);
    bit match;
    match = status[port] == model[port].aligned && status[4 + port] == model[port].timeline_dropping;
    for (int lane = 0; lane < LANES; lane++) begin
      match &= status[16 + 4 * port + lane] == (model[port].lane_state[lane] == LANE_LOCKED);
    end
    return match;
  endfunction

  task automatic expect_port_status(int port, string where);
    logic [31:0] status;
    bit          error;
    apb_read(STATUS_ADDRESS, status, error);
    if (error || !port_status_matches(port, status)) begin
      bench_error($sformatf("port %0d: %s: STATUS reads 0x%08h", port, where, status));
    end
  endtask

  // Takes one port down and up again with the given marker period at the
  // transmitter; the other ports keep running.
  task automatic restart_port(int port, int partner_period);
    logic [3:0] enable;
    settle(4'(1 << port), 2000, "before a port restart");
    partner[port].hold = 1'b1;
    enable = config_enable & ~(4'(1 << port));
    write_expect(CTRL_ADDRESS, 32'(enable), 1'b0, "CTRL");
    model[port].enabled = 1'b0;
    wait_cycles(20);
    partner[port].marker_period = partner_period;
    write_expect(CTRL_ADDRESS, 32'(config_enable), 1'b0, "CTRL");
    model[port].enabled = 1'b1;
    wait_cycles(20);
    start_port(port);
  endtask

  task automatic lanes_markers(int port);
    wait_cycles(200);

    // A wrong marker on lane 2: lock is lost and found again two markers on
    partner[port].wrong_marker_lanes = 4'b0100;
    wait_cycles(500);

    // Lock lost again on lane 0, then payload equal to the marker on lane 1.
    // With lane 0 early by the tolerance, lanes 1 to 3 are already searching
    // when the marker of that slot reaches them and take it as a candidate.
    partner[port].wrong_marker_lanes = 4'b0001;
    for (int round = 0; round < 4; round++) begin
      partner[port].add_fault(FAULT_MARKER_PAYLOAD, int'(partner[port].next_seq) + 4 + round, 1, 1 + round % 2, 1);
    end
    wait_cycles(700);

    // A transmitter whose marker period is 4 words long never locks.
    restart_port(port, config_marker_period + 4);
    wait_cycles(700);
    if (model[port].aligned) begin
      bench_error($sformatf("port %0d: bench model aligned on a wrong marker period", port));
    end
    expect_port_status(port, "wrong marker period");
    restart_port(port, config_marker_period);
    wait_cycles(500);
  endtask

  task automatic lanes_lock_loss(int port);
    int cancels;
    wait_cycles(200);

    // Lock lost at word 3 of a forwarded flit. The buffer drains in a pause
    // and a stream on VC 0 alone keeps it empty, so every flit is forwarded.
    partner[port].sending = 1'b0;
    wait_cycles(150);
    partner[port].vc_pattern = '{0};
    partner[port].sending    = 1'b1;
    wait_cycles(40);
    cancels = model[port].cancels_observed;
    partner[port].add_fault(FAULT_STOP_LANE, -1, 1, 3, 1, 0, 1, 0);
    wait_cycles(500);
    partner[port].vc_pattern.delete();
    if (model[port].cancels_observed != cancels + 1) begin
      bench_error($sformatf("port %0d: %0d cancels after a loss of lock inside a forwarded flit, expected one",
                            port, model[port].cancels_observed - cancels));
    end

    // Lock lost at word 3 of a flit written to the buffer
    crossbar[port].stalled[2] = 1'b1;
    wait_cycles(120);
    partner[port].add_fault(FAULT_STOP_LANE, -1, 1, 3, 2, 0, 1, 2);
    wait_cycles(150);
    crossbar[port].stalled[2] = 1'b0;
    wait_cycles(500);
  endtask

  task automatic test_lanes();
    set_skew(0, SKEW_LIMIT, SKEW_LIMIT - 1, 1, 0);
    set_skew(1, 0, 1, SKEW_LIMIT - 1, SKEW_LIMIT);
    set_skew(2, 0, SKEW_LIMIT, SKEW_LIMIT, SKEW_LIMIT);
    set_skew(3, 0, 0, 0, 0);
    crossbar[3].depth[2] = 2;
    for (int port = 0; port < PORTS; port++) begin
      partner[port].replay_timeout = 400;
    end
    power_on(4'h0);
    // An ACK count of 12 needs the top bit of the count of accepted flits.
    quick_start(4'hF, 64, 64, 12, 200);
    wait_aligned(4'hF, 1000);
    fork
      begin
        lanes_skewed(0);
        lanes_filled_flit(0);
        lanes_false_candidate(0);
      end
      lanes_skewed(1);
      lanes_markers(2);
      lanes_lock_loss(3);
    join
    settle(4'hF, 3000, "lanes");
    for (int port = 0; port < PORTS; port++) begin
      check_registers(port, "lanes");
    end

    // One cycle of skew beyond the tolerance: the port never aligns.
    partner[0].hold = 1'b1;
    write_expect(CTRL_ADDRESS, 32'h0000_000E, 1'b0, "CTRL");
    model[0].enabled = 1'b0;
    wait_cycles(20);
    set_skew(0, 0, 0, SKEW_LIMIT + 1, 0);
    model[0].skew_beyond = 1'b1;
    write_expect(CTRL_ADDRESS, 32'h0000_000F, 1'b0, "CTRL");
    model[0].enabled = 1'b1;
    wait_cycles(20);
    start_port(0);
    wait_cycles(800);
    expect_port_status(0, "skew beyond the tolerance");
    check_registers(0, "skew beyond the tolerance");
  endtask

  // RESETS
  real core_fall_time = 0.0;
  real core_rise_time = 0.0;
  real core_ready_time = 1.0e12;           // edge 6 after rst_n rises

  always @(negedge rst_n) begin
    core_fall_time  = $realtime;
    core_ready_time = 1.0e12;
  end

  always @(posedge rst_n) begin
    core_rise_time = $realtime;
  end

  always @(posedge clk) begin
    if (rst_n && core_edge == 5) begin
      core_ready_time = $realtime;
    end
  end

  // Reads CTRL back to back across a core reset. An access that the APB
  // side surely sees inside the reset ends at once with pslverr and zeros,
  // one surely after it reads the reset value, and one in between may do
  // either.
  task automatic reads_across_core_reset(logic [31:0] earlier_value, int limit);
    logic [31:0] data;
    bit          error;
    int          waits;
    real         start;
    real         ended;
    bit          normal_seen;
    bit          in_reset;
    normal_seen = 1'b0;
    for (int round = 0; round < limit; round++) begin
      u_apb.transfer(1'b0, CTRL_ADDRESS, 32'h0, data, error, waits);
      check_waits(waits, 1'b0, "read of CTRL across a core reset");
      start = u_apb.setup_time;
      ended = $realtime;
      in_reset = start > core_fall_time + 30.0 && (core_rise_time < core_fall_time || core_rise_time > start);
      if (in_reset) begin
        if (!error || data !== 32'h0 || waits != 0) begin
          bench_error($sformatf("APB read at %0t inside the core reset: data 0x%08h, pslverr %0d, %0d wait cycles",
                                $realtime, data, error, waits));
        end
      end else if (start > core_ready_time + 35.0) begin
        if (error || data !== 32'hF) begin
          bench_error($sformatf("APB read at %0t after the core reset: data 0x%08h, pslverr %0d", $realtime, data, error));
        end
        normal_seen = 1'b1;
      end else if (error) begin
        if (data !== 32'h0) begin
          bench_error($sformatf("APB read at %0t with pslverr returned 0x%08h", $realtime, data));
        end
        if (normal_seen) begin
          bench_error("APB side saw the core in reset again after leaving it");
        end
      end else begin
        if (data !== 32'hF && data !== earlier_value) begin
          bench_error($sformatf("APB read at %0t near the core reset gave 0x%08h", $realtime, data));
        end
        if (start > core_fall_time && core_rise_time > core_fall_time) begin
          normal_seen = 1'b1;
        end
      end
      if (ended > core_ready_time + 80.0) begin
        break;
      end
    end
  endtask

  task automatic restart_traffic(logic [3:0] ports);
    quick_start(ports, 64, 64, 4, 32);
    wait_aligned(ports, 1000);
  endtask

  task automatic core_reset_in_traffic(real low_ns, string where);
    logic [31:0] credit_value;
    garbage_in_reset = 1'b1;
    fork
      core_reset_pulse(low_ns);
      reads_across_core_reset(32'hF, 40);
    join
    garbage_in_reset = 1'b0;
    wait_armed();
    // Registers are back at their reset values, and the crossbar's first
    // credits, given at edge 7, are all counted.
    read_expect(MARKER_PERIOD_ADDRESS, 32'd1024, "MARKER_PERIOD after a core reset");
    read_expect(NAK_TIMER_ADDRESS, 32'd256, "NAK_TIMER after a core reset");
    read_expect(ACK_CONTROL_ADDRESS, 32'h0000_2004, "ACK_CONTROL after a core reset");
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS after a core reset");
    for (int port = 0; port < PORTS; port++) begin
      credit_value = '0;
      for (int vc = 0; vc < VCS; vc++) begin
        credit_value[5*vc +: 5] = 5'(crossbar[port].depth[vc]);
      end
      read_expect(CREDIT_BASE + 12'(4 * port), credit_value, $sformatf("CREDIT_COUNT of port %0d after %s", port, where));
      read_expect(counter_address(port, COUNT_ACCEPTED), 32'h0, "PORT_ACCEPTED after a core reset");
    end
    restart_traffic(4'hF);
    wait_cycles(300);
    settle(4'hF, 3000, where);
    for (int port = 0; port < PORTS; port++) begin
      check_registers(port, where);
    end
  endtask

  task automatic test_resets();
    int          kind;
    logic [31:0] data;
    bit          error;
    for (int port = 0; port < PORTS; port++) begin
      partner[port].replay_timeout = 400;
      for (int vc = 0; vc < VCS; vc++) begin
        crossbar[port].depth[vc]       = 4 + vc + port;
        crossbar[port].drain_delay[vc] = 4 + 3 * vc;
      end
    end
    power_on(4'h0);
    restart_traffic(4'hF);

    // Core reset alone, in mid-flit
    wait_cycles(300 + source.below(8));
    core_reset_in_traffic(50.0, "a core reset in mid-flit");

    // Core reset alone with every valid low
    settle(4'hF, 3000, "before an idle core reset");
    wait_cycles(20);
    core_reset_in_traffic(50.0, "a core reset with valid low");

    // APB reset alone in mid-traffic: the core and its registers go on.
    wait_cycles(200);
    apb_reset_pulse(20.0);
    #40;
    read_expect(MARKER_PERIOD_ADDRESS, 32'd64, "MARKER_PERIOD after an APB reset");
    read_expect(NAK_TIMER_ADDRESS, 32'd64, "NAK_TIMER after an APB reset");
    wait_cycles(300);
    settle(4'hF, 3000, "an APB reset");
    for (int port = 0; port < PORTS; port++) begin
      check_registers(port, "an APB reset");
    end

    // Resets at their minimum length from random states: both together,
    // then each alone, with traffic and an access in flight.
    for (int round = 0; round < 6; round++) begin
      kind = round % 3;
      restart_traffic(4'hF);
      wait_cycles(50 + source.below(200));
      fork
        begin
          if (kind != 1) begin
            garbage_in_reset = 1'b1;
          end
          fork
            if (kind != 1) begin
              core_reset_pulse(50.0);
            end
            if (kind != 0) begin
              @(posedge u_apb.busy);
              #(5 + source.below(30));
              apb_reset_pulse(20.0);
            end
          join
        end
        begin
          apb_write(CTRL_ADDRESS, 32'hF, error);
        end
      join
      garbage_in_reset = 1'b0;
      wait_armed();
      wait_cycles(60);
      if (kind != 1) begin
        read_expect(MARKER_PERIOD_ADDRESS, 32'd1024, "MARKER_PERIOD after a reset at its minimum length");
      end else begin
        read_expect(MARKER_PERIOD_ADDRESS, 32'd64, "MARKER_PERIOD after an APB reset at its minimum length");
        wait_cycles(200);
      end
      settle(4'hF, 3000, "a reset at its minimum length");
      for (int port = 0; port < PORTS; port++) begin
        check_registers(port, "a reset at its minimum length");
      end
    end

    // An access in the first cycle after an APB reset waits for the APB
    // side and then completes.
    restart_traffic(4'hF);
    fork
      apb_reset_pulse(20.0);
      begin
        @(posedge apb_presetn);
        read_expect(MARKER_PERIOD_ADDRESS, 32'd64, "MARKER_PERIOD in the first cycle after an APB reset");
      end
    join
    read_expect(NAK_TIMER_ADDRESS, 32'd64, "NAK_TIMER after an APB reset and an access at once");
    settle(4'hF, 3000, "an APB reset with an access at once");
  endtask

  // RESET SWEEP ACROSS AN ACCESS
  // A write to CTRL with each reset started at steps of 2.9 ns from the
  // setup phase, over the whole transfer and its handshake.
  task automatic test_sweep();
    logic [31:0] earlier_value;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] ignored;
    bit          error;
    bit          write_error;
    int          waits;
    real         fall;
    real         completed;
    string       kinds [3];
    kinds = '{"APB", "both", "core"};
    power_on(4'h0);
    earlier_value = 32'hF;
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 22; step++) begin
        value = (step % 2 == 0) ? 32'h5 : 32'hA;
        completed = 1.0e12;
        fall      = 0.0;
        fork
          begin
            u_apb.transfer(1'b1, CTRL_ADDRESS, value, ignored, write_error, waits);
            if (!u_apb.aborted) begin
              completed = u_apb.ready_time;
            end
            check_waits(waits, 1'b0, "write of CTRL in the sweep");
          end
          begin
            @(posedge u_apb.busy);
            #(0.3 + 2.9 * step);
            fall = $realtime;
            if (kind == 2) begin
              rst_n = 1'b0;
              #50.0;
              rst_n = 1'b1;
            end else if (kind == 0) begin
              apb_presetn = 1'b0;
              #20.0;
              apb_presetn = 1'b1;
            end else begin
              rst_n       = 1'b0;
              apb_presetn = 1'b0;
              #50.0;
              rst_n       = 1'b1;
              apb_presetn = 1'b1;
            end
          end
        join
        if (kind != 0) begin
          wait_armed();
        end
        // The master samples pready 3 ns before the edge that completes the
        // write. Completion by the second edge after the fall may be normal,
        // since the core made the write before its reset; later it is not.
        if (kind == 2 && completed < 1.0e11 && apb_edges_between(fall, completed + 3.0) > 2 && !write_error) begin
          bench_error($sformatf("sweep step %0d: a write set up at %0.1f ns completed at %0.1f ns without pslverr, %0d edges after rst_n fell at %0.1f ns",
                                step, u_apb.setup_time, completed + 3.0, apb_edges_between(fall, completed + 3.0), fall));
        end
        #40;
        apb_read(CTRL_ADDRESS, data, error);
        if (error) begin
          #40;
          apb_read(CTRL_ADDRESS, data, error);
        end
        if (error) begin
          bench_error($sformatf("sweep %s step %0d: CTRL read refused after the reset", kinds[kind], step));
        end else if (kind == 0 && data !== earlier_value && data !== value) begin
          bench_error($sformatf("sweep APB step %0d: CTRL reads 0x%08h, neither 0x%08h nor 0x%08h", step, data, earlier_value, value));
        end else if (kind != 0 && data !== 32'hF) begin
          bench_error($sformatf("sweep %s step %0d: CTRL reads 0x%08h after a core reset", kinds[kind], step, data));
        end
        earlier_value = data;
      end
    end
    // The crossbar's first credits after all those resets
    for (int port = 0; port < PORTS; port++) begin
      check_registers(port, "the reset sweep");
    end
  endtask

  // COUNTER LIMITS
  // One stream a port drives one counter past 0xFFFF, and port 0's
  // sequence errors past 0x7FFF, at the reset marker period.
  task automatic counter_limits();
    int waited;
    bit done;
    for (int port = 0; port < PORTS; port++) begin
      partner[port].hold = 1'b1;
      for (int vc = 0; vc < VCS; vc++) begin
        crossbar[port].depth[vc]       = 16;
        crossbar[port].drain_delay[vc] = 6;
      end
    end
    configure(1024, 256, 4, 32, 4'hF);
    for (int port = 0; port < PORTS; port++) begin
      start_port(port);
    end
    wait_aligned(4'hF, 4000);
    settle(4'hF, 2000, "before the counter limits");

    partner[0].flood       = FLOOD_SEQUENCE;
    partner[0].ignore_naks = 1'b1;
    partner[1].flood       = FLOOD_CRC;
    partner[1].ignore_naks = 1'b1;
    partner[3].flood       = FLOOD_DUPLICATE;
    for (int port = 0; port < PORTS; port++) begin
      partner[port].sending = 1'b1;
    end
    waited = 0;
    do begin
      wait_cycles(256);
      waited += 256;
      done = model[0].low[COUNT_SEQ_ERRORS] > 32'h8000 && model[1].low[COUNT_CRC_ERRORS] > 32'hFFFF &&
             model[2].low[COUNT_ACCEPTED] > 32'hFFFF && model[3].low[COUNT_DUPLICATES] > 32'hFFFF;
    end while (!done && waited < 300000);
    if (!done) begin
      bench_error($sformatf("counter limits: after %0d cycles the counts are only %0d %0d %0d %0d", waited,
                            model[0].low[COUNT_SEQ_ERRORS], model[1].low[COUNT_CRC_ERRORS],
                            model[2].low[COUNT_ACCEPTED], model[3].low[COUNT_DUPLICATES]));
    end

    // Port 1 leaves its drop state on the next new flit.
    for (int port = 0; port < PORTS; port++) begin
      partner[port].flood       = FLOOD_NONE;
      partner[port].ignore_naks = 1'b0;
    end
    wait_cycles(200);
    settle(4'hF, 3000, "the counter limits");
    for (int port = 0; port < PORTS; port++) begin
      check_registers(port, "the counter limits");
      clear_counters(port);
      check_registers(port, "clearing the counters at their limit");
    end
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    bit          error;
    logic [11:0] unlisted [8];
    power_on(4'h0);
    unlisted = '{12'h018, 12'h01C, 12'h0FC, 12'h180, 12'h1FC, 12'h210, 12'h400, 12'hFFC};

    // Identity and address bits 1:0
    read_expect(ID_ADDRESS, ID_VALUE, "ID");
    read_expect(12'h001, ID_VALUE, "ID at byte 1");
    read_expect(12'h003, ID_VALUE, "ID at byte 3");
    write_expect(ID_ADDRESS, 32'h0, 1'b1, "ID");
    read_expect(ID_ADDRESS, ID_VALUE, "ID after a write");

    // Reset values
    read_expect(CTRL_ADDRESS, 32'hF, "CTRL");
    read_expect(MARKER_PERIOD_ADDRESS, 32'd1024, "MARKER_PERIOD");
    read_expect(NAK_TIMER_ADDRESS, 32'd256, "NAK_TIMER");
    read_expect(ACK_CONTROL_ADDRESS, 32'h0000_2004, "ACK_CONTROL");
    read_expect(STATUS_ADDRESS, 32'h0, "STATUS");
    for (int port = 0; port < PORTS; port++) begin
      for (int index = 0; index < COUNTERS; index++) begin
        read_expect(counter_address(port, index), 32'h0, "a port counter");
      end
    end

    // Configuration refused while any port is enabled
    write_expect(CTRL_ADDRESS, 32'h4, 1'b0, "CTRL");
    read_expect(CTRL_ADDRESS, 32'h4, "CTRL");
    write_expect(MARKER_PERIOD_ADDRESS, 32'd64, 1'b1, "MARKER_PERIOD while enabled");
    write_expect(NAK_TIMER_ADDRESS, 32'd64, 1'b1, "NAK_TIMER while enabled");
    write_expect(ACK_CONTROL_ADDRESS, 32'h0000_1002, 1'b1, "ACK_CONTROL while enabled");
    read_expect(MARKER_PERIOD_ADDRESS, 32'd1024, "MARKER_PERIOD after a refused write");
    read_expect(NAK_TIMER_ADDRESS, 32'd256, "NAK_TIMER after a refused write");
    read_expect(ACK_CONTROL_ADDRESS, 32'h0000_2004, "ACK_CONTROL after a refused write");
    write_expect(CTRL_ADDRESS, 32'hFFFF_FFF0, 1'b0, "CTRL");
    read_expect(CTRL_ADDRESS, 32'h0, "CTRL upper bits");

    // Field widths and limits with every port disabled
    write_expect(MARKER_PERIOD_ADDRESS, 32'd15, 1'b1, "MARKER_PERIOD of 15");
    read_expect(MARKER_PERIOD_ADDRESS, 32'd1024, "MARKER_PERIOD after a refused 15");
    write_expect(MARKER_PERIOD_ADDRESS, 32'h1237, 1'b0, "MARKER_PERIOD");
    read_expect(MARKER_PERIOD_ADDRESS, 32'h1234, "MARKER_PERIOD bits 1:0");
    write_expect(MARKER_PERIOD_ADDRESS, 32'hABCD_0040, 1'b0, "MARKER_PERIOD");
    read_expect(MARKER_PERIOD_ADDRESS, 32'h0040, "MARKER_PERIOD upper bits");
    write_expect(MARKER_PERIOD_ADDRESS, 32'd16, 1'b0, "MARKER_PERIOD of 16");
    read_expect(MARKER_PERIOD_ADDRESS, 32'd16, "MARKER_PERIOD of 16");
    write_expect(NAK_TIMER_ADDRESS, 32'd15, 1'b1, "NAK_TIMER of 15");
    read_expect(NAK_TIMER_ADDRESS, 32'd256, "NAK_TIMER after a refused 15");
    write_expect(NAK_TIMER_ADDRESS, 32'h0000_ABCD, 1'b0, "NAK_TIMER");
    read_expect(NAK_TIMER_ADDRESS, 32'h0000_ABCD, "NAK_TIMER");
    write_expect(NAK_TIMER_ADDRESS, 32'd16, 1'b0, "NAK_TIMER of 16");
    read_expect(NAK_TIMER_ADDRESS, 32'd16, "NAK_TIMER of 16");
    write_expect(ACK_CONTROL_ADDRESS, 32'hFFFF_FFFF, 1'b0, "ACK_CONTROL");
    read_expect(ACK_CONTROL_ADDRESS, 32'h0000_FF0F, "ACK_CONTROL fields");

    // Read-only registers and unlisted addresses
    write_expect(STATUS_ADDRESS, 32'h0, 1'b1, "STATUS");
    for (int port = 0; port < PORTS; port++) begin
      write_expect(CREDIT_BASE + 12'(4 * port), 32'h0, 1'b1, "CREDIT_COUNT");
    end
    foreach (unlisted[index]) begin
      apb_read(unlisted[index], data, error);
      if (!error) begin
        bench_error($sformatf("APB read of unlisted 0x%03h completed without pslverr", unlisted[index]));
      end
      write_expect(unlisted[index], 32'h1, 1'b1, "an unlisted address");
    end

    // Traffic at the smallest marker period, with an ACK count of 0 that
    // acts as 1, then every counter read and cleared by a write
    configure(16, 24, 0, 12, 4'hF);
    for (int port = 0; port < PORTS; port++) begin
      start_port(port);
      partner[port].add_fault(FAULT_PAYLOAD, 30 + port, 1, 1, 0, 3);
    end
    wait_aligned(4'hF, 500);
    wait_cycles(400);
    settle(4'hF, 2000, "registers");
    check_status("after traffic");
    for (int port = 0; port < PORTS; port++) begin
      check_registers(port, "registers");
      clear_counters(port);
      check_registers(port, "registers after clearing");
    end

    counter_limits();

    // Back-to-back accesses, each set up in the cycle after the last one
    apb_read(ID_ADDRESS, data, error);
    for (int round = 0; round < 6; round++) begin
      apb_read(round % 2 ? CTRL_ADDRESS : ID_ADDRESS, data, error, 1'b1);
      if (error || data !== (round % 2 ? 32'hF : ID_VALUE)) begin
        bench_error($sformatf("back-to-back APB read %0d gave 0x%08h, pslverr %0d", round, data, error));
      end
    end

    // An access in the first cycle after both resets
    power_on(4'h0, 1'b1);
    read_expect(ID_ADDRESS, ID_VALUE, "ID after both resets");
  endtask

  // CLEARING WRITES
  // Clearing writes to PORT_ACCEPTED while every port streams, until the
  // register check has seen a few of them meet an accept in the same core
  // cycle. The APB clock drifts against clk, so the writes land at every
  // phase of the accepts.
  task automatic test_clearing();
    int writes;
    power_on(4'h0);
    quick_start(4'hF, 64, 64, 4, 32);
    wait_aligned(4'hF, 1000);
    writes = 0;
    while (clear_coincidences < 4 && writes < 64) begin
      write_expect(counter_address(writes % PORTS, COUNT_ACCEPTED), 32'h0, 1'b0, "PORT_ACCEPTED");
      writes++;
    end
    $display("NOTE %0d of %0d clearing writes met an accept in the same cycle", clear_coincidences, writes);
    if (clear_coincidences == 0) begin
      bench_error("no clearing write met an accept in the same cycle");
    end
    settle(4'hF, 3000, "clearing");
    for (int port = 0; port < PORTS; port++) begin
      clear_counters(port);
      check_registers(port, "clearing");
    end
  endtask

  // VERDICTS
  // Port 0 alone carries VC 2, with lanes in step and an ACK count of 1.
  // Flit A, numbered E, has a payload bit of beat 1 flipped. Flit B follows
  // it after two idle slots, so that its beat 0 is framed one cycle after
  // A's verdict and is judged against the committed E and D. A beat 0 one
  // slot earlier would still count as started while A was pending.
  localparam int BYPASS_LATENCY = 7;       // south pins to north pins
  localparam int FLIPPED_BIT    = 356;     // beat 1, bit 100
  localparam int PAIR_GAP       = 2;       // idle slots between A and B
  localparam int EARLY_CREDIT   = 5;       // slots from A's beat 0 to the crossbar credit

  function automatic string flit_name(flit_t flit);
    string name;
    name = $sformatf("seq %0d VC %0d", flit_seq(flit), flit_vc(flit));
    if (!flit_crc_good(flit)) begin
      name = {name, " with a bad CRC"};
    end
    return name;
  endfunction

  // New flits on port 0, then a wait until every one is acknowledged
  task automatic verdicts_send(int count, string where);
    int waited;
    partner[0].new_budget = count;
    partner[0].sending    = 1'b1;
    waited = 0;
    while ((partner[0].new_budget != 0 || !partner[0].quiet()) && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= 2000) begin
      bench_error($sformatf("verdicts %s: %0d flits unsent and %0d unacknowledged after %0d cycles", where,
                            partner[0].new_budget, partner[0].unacked.size(), waited));
    end
    partner[0].sending    = 1'b0;
    partner[0].new_budget = 0;
  endtask

  // Flits on VC 0 push the next marker past the words that follow.
  task automatic verdicts_prepare(int flits);
    int pattern [$];
    pattern = partner[0].vc_pattern;
    partner[0].vc_pattern = '{0};
    while (partner[0].marker_period - partner[0].words_since_marker < BEATS * flits) begin
      verdicts_send(1, "marker spacing");
    end
    partner[0].vc_pattern = pattern;
    clear_counters(0);
    clear_log();
  endtask

  // B is either a new flit numbered E + 1 or a clean copy of A sent ahead of
  // the NAK, as after a timer replay.
  task automatic verdicts_pair(bit resend, string where, output start_entry_t first, output start_entry_t second);
    logic [9:0] number;
    int         found;
    number = partner[0].next_seq;
    partner[0].add_fault(FAULT_PAYLOAD, int'(number), 1, FLIPPED_BIT / 256, 0, FLIPPED_BIT % 256);
    if (resend) begin
      partner[0].resend_gap = PAIR_GAP;
      verdicts_send(1, where);
    end else begin
      partner[0].flit_gap = PAIR_GAP;
      verdicts_send(2, where);
    end
    partner[0].flit_gap   = 0;
    partner[0].resend_gap = -1;

    // The pair as it went on the wire
    found = -1;
    foreach (start_log[index]) begin
      if (found < 0 && flit_seq(start_log[index].data) == number && !flit_crc_good(start_log[index].data)) begin
        found = index;
      end
    end
    if (found < 0 || found + 1 >= start_log.size()) begin
      bench_error($sformatf("verdicts %s: flits A and B never reached the wire", where));
      first  = '{cycle: -1000, data: '0};
      second = '{cycle: -1000, data: '0};
      return;
    end
    first  = start_log[found];
    second = start_log[found + 1];
    if (second.cycle - first.cycle != BEATS + PAIR_GAP) begin
      bench_error($sformatf("verdicts %s: B left %0d slots after A, not %0d", where, second.cycle - first.cycle,
                            BEATS + PAIR_GAP));
    end
    if (flit_vc(first.data) != 2'd2 || flit_vc(second.data) != 2'd2 || !flit_crc_good(second.data)) begin
      bench_error($sformatf("verdicts %s: A is %s and B %s with CRC %s", where, flit_name(first.data),
                            flit_name(second.data), flit_crc_good(second.data) ? "good" : "bad"));
    end
    if (resend && (first.data ^ second.data) !== flit_t'(1) << FLIPPED_BIT) begin
      bench_error($sformatf("verdicts %s: B is not the clean copy of A", where));
    end
    if (!resend && flit_seq(second.data) != seq_add(number, 1)) begin
      bench_error($sformatf("verdicts %s: B is %s, not E + 1", where, flit_name(second.data)));
    end
    $display("NOTE verdicts %s: A (%s) in slot %0d, B (%s) in slot %0d", where, flit_name(first.data), first.cycle,
             flit_name(second.data), second.cycle);
  endtask

  // CHECKS AT THE PINS
  function automatic void expect_north(string where, int index, flit_t data, bit cancelled, int first_time);
    if (index >= north_log.size()) begin
      bench_error($sformatf("verdicts %s: crossbar flit %0d never came, expected %s", where, index, flit_name(data)));
      return;
    end
    if (north_log[index].data !== data) begin
      bench_error($sformatf("verdicts %s: crossbar flit %0d in cycle %0d carries %s, not the data of %s", where,
                            index, north_log[index].first_time, flit_name(north_log[index].data), flit_name(data)));
    end
    if (north_log[index].cancelled && !cancelled) begin
      bench_error($sformatf("verdicts %s: crossbar flit %0d (%s) was cancelled", where, index, flit_name(data)));
    end
    if (!north_log[index].cancelled && cancelled) begin
      bench_error($sformatf("verdicts %s: crossbar flit %0d (%s) was not cancelled", where, index, flit_name(data)));
    end
    if (first_time >= 0 && north_log[index].first_time != first_time) begin
      bench_error($sformatf("verdicts %s: crossbar flit %0d (%s) began in cycle %0d, not %0d", where, index,
                            flit_name(data), north_log[index].first_time, first_time));
    end
  endfunction

  function automatic void expect_flit_count(string where, int count);
    if (north_log.size() != count) begin
      bench_error($sformatf("verdicts %s: %0d flits at the crossbar, expected %0d", where, north_log.size(), count));
    end
  endfunction

  // Messages from A's slot on. A's NAK and, for a resend, B's ACK come at
  // the latencies that the run has held for each kind since its first
  // message. Returns the ACKs of E beyond the first, which answer a replayed
  // copy of A that arrived as a duplicate.
  function automatic int expect_messages(string where, start_entry_t first, start_entry_t second, bit resend);
    message_entry_t after [$];
    message_entry_t wanted [$];
    logic [9:0]     number;
    int             nak_latency;
    int             ack_latency;
    int             repeats;
    number      = flit_seq(first.data);
    nak_latency = reference_model_pkg::message_latency[MESSAGE_NAK];
    ack_latency = reference_model_pkg::message_latency[MESSAGE_ACK_COUNT];
    if (nak_latency < 0 || ack_latency < 0) begin
      bench_error($sformatf("verdicts %s: no NAK or ACK latency learnt for the timing check", where));
    end
    foreach (message_log[index]) begin
      if (message_log[index].cycle > first.cycle) begin
        after.push_back(message_log[index]);
      end
    end
    wanted.push_back('{cycle: first.cycle + BEATS - 1 + nak_latency, nak: 1'b1, seq: number});
    if (resend) begin
      wanted.push_back('{cycle: second.cycle + BEATS - 1 + ack_latency, nak: 1'b0, seq: number});
    end else begin
      wanted.push_back('{cycle: -1, nak: 1'b0, seq: number});
      wanted.push_back('{cycle: -1, nak: 1'b0, seq: seq_add(number, 1)});
    end
    repeats = 0;
    for (int index = wanted.size(); index < after.size(); index++) begin
      repeats += (!after[index].nak && after[index].seq == number) ? 1 : 0;
    end
    if (after.size() < wanted.size() || after.size() - wanted.size() > (resend ? 1 : 0)) begin
      bench_error($sformatf("verdicts %s: %0d ACK or NAK messages after A, expected %0d", where, after.size(),
                            wanted.size()));
    end
    foreach (after[index]) begin
      if (index < wanted.size() ? (after[index].nak != wanted[index].nak || after[index].seq != wanted[index].seq)
                                : (after[index].nak || after[index].seq != number)) begin
        bench_error($sformatf("verdicts %s: message %0d in cycle %0d is %s(%0d), expected %s(%0d)", where, index,
                              after[index].cycle, after[index].nak ? "NAK" : "ACK", after[index].seq,
                              (index < wanted.size() && wanted[index].nak) ? "NAK" : "ACK",
                              index < wanted.size() ? wanted[index].seq : number));
      end else if (index < wanted.size() && wanted[index].cycle >= 0 && after[index].cycle != wanted[index].cycle) begin
        bench_error($sformatf("verdicts %s: %s(%0d) in cycle %0d, expected in cycle %0d", where,
                              after[index].nak ? "NAK" : "ACK", after[index].seq, after[index].cycle,
                              wanted[index].cycle));
      end
    end
    return repeats;
  endfunction

  // A duplicate that finds its VC full may count as an overflow or not, so
  // the overflow count is a range.
  task automatic expect_counters(string where, int accepted, int crc_errors, int seq_errors, int duplicates,
                                 int naks, int cancels, int overflows_most);
    logic [31:0] data;
    bit          error;
    int          least [COUNTERS];
    int          most [COUNTERS];
    least = '{accepted, crc_errors, seq_errors, duplicates, naks, cancels, 0, 0};
    most  = '{accepted, crc_errors, seq_errors, duplicates, naks, cancels, overflows_most, 0};
    for (int index = 0; index < COUNTERS; index++) begin
      apb_read(counter_address(0, index), data, error);
      if (error || int'(data) < least[index] || int'(data) > most[index]) begin
        bench_error($sformatf("verdicts %s: %s reads %0d%s, expected %0d to %0d", where, counter_name(index), data,
                              error ? " with pslverr" : "", least[index], most[index]));
      end
    end
    check_registers(0, where);
  endtask

  // CASES
  task automatic verdicts_start();
    partner[0].vc_pattern = '{2};
    quick_start(4'h1, 1024, 256, 1, 32);
    wait_aligned(4'h1, 4000);
    partner[0].new_budget = 0;
    settle(4'h1, 2000, "verdicts start");
  endtask

  // B numbered E + 1 is not taken. At its verdict it is a good flit with
  // another number while D is set, so it is dropped and counted.
  task automatic verdicts_ahead();
    start_entry_t first;
    start_entry_t second;
    verdicts_prepare(2);
    verdicts_pair(1'b0, "case a", first, second);
    settle(4'h1, 2000, "verdicts case a");

    // A cancelled, then the resends of E and E + 1
    expect_north("case a", 0, first.data, 1'b1, first.cycle + BYPASS_LATENCY);
    expect_north("case a", 1, first.data ^ (flit_t'(1) << FLIPPED_BIT), 1'b0, -1);
    expect_north("case a", 2, second.data, 1'b0, -1);
    expect_flit_count("case a", 3);
    foreach (north_log[index]) begin
      if (north_log[index].first_time == second.cycle + BYPASS_LATENCY) begin
        bench_error($sformatf("verdicts case a: B was forwarded in cycle %0d", north_log[index].first_time));
      end
    end
    void'(expect_messages("case a", first, second, 1'b0));
    expect_counters("case a", 2, 1, 1, 0, 1, 1, 0);
  endtask

  // B is A's good resend. It is taken against E, forwarded and accepted.
  task automatic verdicts_resend();
    start_entry_t first;
    start_entry_t second;
    int           duplicates;
    verdicts_prepare(2);
    verdicts_pair(1'b1, "case b", first, second);
    settle(4'h1, 2000, "verdicts case b");

    expect_north("case b", 0, first.data, 1'b1, first.cycle + BYPASS_LATENCY);
    expect_north("case b", 1, second.data, 1'b0, second.cycle + BYPASS_LATENCY);
    expect_flit_count("case b", 2);
    duplicates = expect_messages("case b", first, second, 1'b1);
    expect_counters("case b", 1, 1, 0, duplicates, 1, 1, 0);
  endtask

  // The crossbar holds VC 2's only credit with flit X, so A is buffered,
  // with some flits buffered ahead of it. A's slot is freed at its verdict,
  // and B, A's good resend, is written there and leaves with its own data
  // once the crossbar returns the credit. With an early credit and nothing
  // ahead, the credit is back for B's decision, which then finds VC 2 empty
  // and forwards B.
  task automatic verdicts_buffered(int ahead, bit early_credit, string where);
    start_entry_t first;
    start_entry_t second;
    int           duplicates;
    int           release_cycle;
    verdicts_prepare(ahead + 3);
    crossbar[0].stalled[2] = 1'b1;
    verdicts_send(ahead + 1, {where, ", the flits ahead"});
    if (partner[0].credits[2] != LINK_CREDITS - ahead) begin
      bench_error($sformatf("verdicts %s: %0d link credits of VC 2 left for A, expected %0d", where,
                            partner[0].credits[2], LINK_CREDITS - ahead));
    end

    // The early credit reaches the pins a cycle after A's decision and five
    // cycles before B's, more than the four-cycle credit window, so the
    // credit view's own latency does not decide the case.
    if (early_credit) begin
      fork
        verdicts_pair(1'b1, where, first, second);
        begin
          while (start_log.size() <= ahead + 1) begin
            wait_cycles(1);
          end
          release_cycle = start_log[ahead + 1].cycle + EARLY_CREDIT;
          crossbar[0].release_at[2] = release_cycle;
        end
      join
    end else begin
      verdicts_pair(1'b1, where, first, second);
      wait_cycles(40);
      release_cycle = cycle;
      crossbar[0].stalled[2] = 1'b0;
    end
    settle(4'h1, 2000, {"verdicts ", where});

    // X forwarded, the rest after the release with B last
    expect_north(where, 0, start_log[0].data, 1'b0, start_log[0].cycle + BYPASS_LATENCY);
    for (int index = 1; index <= ahead; index++) begin
      expect_north(where, index, start_log[index].data, 1'b0, -1);
    end
    expect_north(where, ahead + 1, second.data, 1'b0, early_credit ? second.cycle + BYPASS_LATENCY : -1);
    expect_flit_count(where, ahead + 2);
    if (north_log.size() > 1 && north_log[1].first_time <= release_cycle) begin
      bench_error($sformatf("verdicts %s: a buffered flit left in cycle %0d, before the crossbar returned credit",
                            where, north_log[1].first_time));
    end
    duplicates = expect_messages(where, first, second, 1'b1);
    expect_counters(where, ahead + 2, 1, 0, duplicates, 1, 0, ahead == LINK_CREDITS - 1 ? duplicates : 0);
  endtask

  task automatic test_verdicts();
    logged_port = 0;
    power_on(4'h0);
    verdicts_start();
    verdicts_ahead();
    verdicts_resend();

    // One crossbar credit on VC 2
    crossbar[0].depth[2] = 1;
    power_on(4'h0);
    verdicts_start();
    verdicts_buffered(0, 1'b0, "case c");
    verdicts_buffered(LINK_CREDITS - 1, 1'b0, "case d");
    verdicts_buffered(0, 1'b1, "case e");
  endtask

  // The byte table must agree with the bit-by-bit rule of the specification.
  function automatic void check_crc_table();
    flit_t flit;
    flit = make_flit(source, 2'd1, 10'd5);
    if (flit_crc(flit) !== crc_bitwise(crc_message(flit)) || !flit_crc_good(flit)) begin
      bench_error("bench CRC table disagrees with the bitwise rule");
    end
  endfunction

  // RUN
  initial begin : run
    real watchdog_ns;
    watchdog_ns = 200000.0;
    #1;
    check_crc_table();
    case (test_name)
      "workload":  test_workload();
      "errors":    test_errors();
      "credits":   test_credits();
      "lanes":     test_lanes();
      "resets":    test_resets();
      "sweep":     test_sweep();
      "registers": test_registers();
      "clearing":  test_clearing();
      "verdicts":  test_verdicts();
      default:     bench_error($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    $display("NOTE %0d cycles, %0d errors", cycle, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    #400000;
    bench_error("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
