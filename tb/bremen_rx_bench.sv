module bremen_rx_bench;

  import flit_model::*;
  import reference_model_pkg::*;

  localparam int PORTS = 4;

  bremen_rx_tb bench ();

  // LINK CREDIT CHECK
  // The reference model pairs each flit that leaves uncancelled with the
  // oldest accepted flit of its VC, so the same pairing is made here from the
  // model's records and the north pins. The check samples at the rising edge,
  // where the pins and the model still hold what the bench saw at the last
  // falling edge.

  // PER PORT STATE
  int record_ref  [PORTS][VCS][$];         // verdict time of each accepted flit
  int newest_ref  [PORTS][VCS];
  int flit_last   [PORTS][VCS][$];         // last beat of each uncancelled flit
  int flit_taken  [PORTS][VCS][$];
  int credit_due  [PORTS][VCS][$];
  int credit_seen [PORTS][VCS][$];
  int building_vc [PORTS];
  int window_last [PORTS];                 // last beat still inside its cancel window
  int window_vc   [PORTS];

  function automatic void clear_port(int port);
    for (int vc = 0; vc < VCS; vc++) begin
      record_ref[port][vc].delete();
      newest_ref[port][vc] = -1000000;
      flit_last[port][vc].delete();
      flit_taken[port][vc].delete();
      credit_due[port][vc].delete();
      credit_seen[port][vc].delete();
    end
    building_vc[port] = 0;
    window_last[port] = -1;
  endfunction

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      clear_port(port);
    end
  end

  // NEW RECORDS OF ACCEPTED FLITS
  function automatic void take_records(int port);
    port_model model;
    model = bench.model[port];
    for (int vc = 0; vc < VCS; vc++) begin
      foreach (model.expected_flits[vc][index]) begin
        if (model.expected_flits[vc][index].verdict_ref > newest_ref[port][vc]) begin
          newest_ref[port][vc] = model.expected_flits[vc][index].verdict_ref;
          record_ref[port][vc].push_back(newest_ref[port][vc]);
        end
      end
    end
  endfunction

  // FLITS AT THE NORTH PINS
  function automatic void take_pins(int port);
    if (window_last[port] >= 0 && window_last[port] + 2 <= bench.cycle) begin
      if (!(window_last[port] + 2 == bench.cycle && bench.xbar_cancel[port])) begin
        flit_last[port][window_vc[port]].push_back(window_last[port]);
        flit_taken[port][window_vc[port]].push_back(bench.cycle);
      end
      window_last[port] = -1;
    end
    if (bench.xbar_valid[port] && bench.xbar_first[port]) begin
      building_vc[port] = bench.xbar_vc[port];
    end
    if (bench.xbar_valid[port] && bench.xbar_last[port]) begin
      window_last[port] = bench.cycle;
      window_vc[port]   = building_vc[port];
    end
    for (int vc = 0; vc < VCS; vc++) begin
      if (bench.tx_credit[port][vc]) begin
        credit_seen[port][vc].push_back(bench.cycle);
      end
      while (credit_seen[port][vc].size() > 0 && credit_seen[port][vc][0] + 200 < bench.cycle) begin
        void'(credit_seen[port][vc].pop_front());
      end
    end
  endfunction

  // DUE CYCLE OF EACH CREDIT
  // A forwarded flit's credit leaves in its M, two cycles after its last beat,
  // and a buffered flit's one cycle before its last beat. The model's test
  // for a bypass is used unchanged.
  function automatic void pair_flits(int port);
    int verdict;
    int last;
    for (int vc = 0; vc < VCS; vc++) begin
      while (flit_last[port][vc].size() > 0 && record_ref[port][vc].size() > 0) begin
        verdict = record_ref[port][vc].pop_front();
        last    = flit_last[port][vc].pop_front();
        void'(flit_taken[port][vc].pop_front());
        if (last - 3 < verdict + 6) begin
          credit_due[port][vc].push_back(last + 2);
        end else begin
          credit_due[port][vc].push_back(last - 1);
        end
      end

      // A flit that no record claims is the model's error, and is dropped as the model drops it.
      if (flit_taken[port][vc].size() > 0 && flit_taken[port][vc][0] + MATCH_PATIENCE < bench.cycle) begin
        void'(flit_last[port][vc].pop_front());
        void'(flit_taken[port][vc].pop_front());
      end
    end
  endfunction

  function automatic void check_due(int port);
    bit found;
    for (int vc = 0; vc < VCS; vc++) begin
      while (credit_due[port][vc].size() > 0 && credit_due[port][vc][0] <= bench.cycle) begin
        found = 1'b0;
        foreach (credit_seen[port][vc][index]) begin
          if (credit_seen[port][vc][index] == credit_due[port][vc][0]) begin
            found = 1'b1;
          end
        end
        if (!found) begin
          bench_error($sformatf("port %0d: VC %0d link credit due in cycle %0d did not leave in that cycle",
                                port, vc, credit_due[port][vc][0]));
        end
        void'(credit_due[port][vc].pop_front());
      end
    end
  endfunction

  always @(posedge bench.clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (!bench.armed[port] || bench.model[port] == null) begin
        clear_port(port);
      end else begin
        take_records(port);
        take_pins(port);
        pair_flits(port);
        check_due(port);
      end
    end
  end

endmodule
