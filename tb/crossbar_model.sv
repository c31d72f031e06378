package crossbar_model_pkg;

  import flit_model::*;

  typedef struct {
    flit_t data;
    int    vc;
    int    first_time;                     // cycle the first beat was on the pins
    int    last_time;
    bit    cancelled;
  } arrival_t;

  class crossbar_model;
    int port;

    // SETTINGS
    int depth          [VCS];              // room announced after reset, at most 31
    int drain_delay    [VCS];              // cycles a flit stays before its credit returns
    int drain_interval [VCS];              // least cycles between two credits of a VC
    bit stalled        [VCS];
    int release_at     [VCS];              // cycle that ends a stall, or -1

    // STATE
    bit       announcing;
    int       to_announce [VCS];
    int       granted     [VCS];           // credits driven to the design
    int       used        [VCS];           // flits received and not cancelled
    int       held_time   [VCS][$];        // arrival of each flit still held
    int       last_credit [VCS];
    int       room_since  [VCS];           // cycle from which room has stayed above 0
    bit       in_flit;
    int       beat_index;
    arrival_t building;
    arrival_t waiting [$];                 // complete, inside the cancel window
    arrival_t finished [$];                // for the scoreboard, cancelled or not
    bit       active;                      // checks armed, the core out of reset
    int       cancel_latency;                // of the last cancel, after its last beat
    int       first_total [VCS];             // first beats of each VC since reset
    int       first_times [VCS][$];          // recent ones

    function new(int port_index);
      port = port_index;
      for (int vc = 0; vc < VCS; vc++) begin
        depth[vc]          = 8;
        drain_delay[vc]    = 2;
        drain_interval[vc] = 1;
        stalled[vc]        = 1'b0;
        release_at[vc]     = -1;
      end
      reset();
    endfunction

    // The ingress shares the core reset: any open flit is dropped and the
    // held flits are gone with it.
    function void reset();
      announcing = 1'b0;
      active     = 1'b0;
      in_flit    = 1'b0;
      beat_index = 0;
      waiting.delete();
      finished.delete();
      for (int vc = 0; vc < VCS; vc++) begin
        to_announce[vc] = 0;
        granted[vc]     = 0;
        used[vc]        = 0;
        held_time[vc].delete();
        last_credit[vc] = -1000;
        room_since[vc]  = -1;
        first_total[vc] = 0;
        first_times[vc].delete();
      end
      cancel_latency  = -1;
      building.data   = '0;
      building.vc     = 0;
      building.first_time = 0;
      building.last_time  = 0;
      building.cancelled  = 1'b0;
    endfunction

    // First beats of the VC seen on the pins up to a cycle.
    function int first_count(int vc, int up_to);
      int total;
      total = first_total[vc];
      for (int index = first_times[vc].size() - 1; index >= 0; index--) begin
        if (first_times[vc][index] <= up_to) begin
          break;
        end
        total--;
      end
      return total;
    endfunction

    function void start_announcing();
      announcing = 1'b1;
      for (int vc = 0; vc < VCS; vc++) begin
        to_announce[vc] = depth[vc];
      end
    endfunction

    function int room(int vc);
      return granted[vc] - used[vc];
    endfunction

    function int held(int vc);
      return held_time[vc].size();
    endfunction

    function bit empty();
      if (in_flit || waiting.size() > 0) begin
        return 1'b0;
      end
      for (int vc = 0; vc < VCS; vc++) begin
        if (held_time[vc].size() > 0 || to_announce[vc] > 0) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // OUTPUTS OF THE DESIGN
    // Called once a cycle with the pins as they stand after the clock edge.
    function void observe(int cycle, bit valid, bit first, bit last, logic [1:0] vc, logic [255:0] data, bit cancel);
      arrival_t done;
      if (!active) begin
        return;
      end

      // Cancel window
      if (cancel) begin
        cancel_latency = (waiting.size() > 0) ? cycle - waiting[0].last_time : -1;
        if (waiting.size() == 0 || waiting[0].last_time + 2 != cycle) begin
          bench_error($sformatf("port %0d: cancel in cycle %0d is not two cycles after a last beat", port, cycle));
        end else begin
          done = waiting.pop_front();
          done.cancelled = 1'b1;
          used[done.vc]--;
          finished.push_back(done);
        end
      end
      while (waiting.size() > 0 && waiting[0].last_time + 2 <= cycle) begin
        done = waiting.pop_front();
        done.cancelled = 1'b0;
        held_time[done.vc].push_back(cycle);
        finished.push_back(done);
      end

      // Beat framing
      if (!valid) begin
        if (in_flit) begin
          bench_error($sformatf("port %0d: valid low after beat %0d of a flit in cycle %0d", port, beat_index, cycle));
          in_flit = 1'b0;
        end
        if (first || last) begin
          bench_error($sformatf("port %0d: first or last without valid in cycle %0d", port, cycle));
        end
        return;
      end
      if (first) begin
        if (in_flit) begin
          bench_error($sformatf("port %0d: first beat inside a flit in cycle %0d", port, cycle));
        end
        if (used[vc] + 1 > granted[vc]) begin
          bench_error($sformatf("port %0d: flit on VC %0d in cycle %0d without crossbar room (%0d held of %0d granted)",
                                port, vc, cycle, used[vc], granted[vc]));
        end
        used[vc]++;
        first_total[vc]++;
        first_times[vc].push_back(cycle);
        if (first_times[vc].size() > 64) begin
          void'(first_times[vc].pop_front());
        end
        in_flit             = 1'b1;
        beat_index          = 0;
        building.vc         = vc;
        building.first_time = cycle;
        building.data       = '0;
        building.data[255:0] = data;
      end else begin
        if (!in_flit) begin
          bench_error($sformatf("port %0d: beat without a first beat in cycle %0d", port, cycle));
          return;
        end
        beat_index++;
        building.data[256*beat_index +: 256] = data;
        if (int'(vc) != building.vc) begin
          bench_error($sformatf("port %0d: VC changes inside a flit in cycle %0d", port, cycle));
        end
      end
      if (last != (beat_index == BEATS - 1)) begin
        bench_error($sformatf("port %0d: last flag %0d on beat %0d in cycle %0d", port, last, beat_index, cycle));
      end
      if (beat_index == BEATS - 1) begin
        in_flit            = 1'b0;
        building.last_time = cycle;
        waiting.push_back(building);
      end
    endfunction

    // Credit pulses for the next cycle.
    function logic [3:0] credits(int cycle);
      logic [3:0] pulse;
      pulse = 4'h0;
      if (!announcing) begin
        return pulse;
      end
      for (int vc = 0; vc < VCS; vc++) begin
        if (stalled[vc] && release_at[vc] >= 0 && cycle >= release_at[vc]) begin
          stalled[vc]    = 1'b0;
          release_at[vc] = -1;
        end
        if (to_announce[vc] > 0) begin
          to_announce[vc]--;
          pulse[vc] = 1'b1;
        end else if (!stalled[vc] && held_time[vc].size() > 0 &&
                     held_time[vc][0] + drain_delay[vc] <= cycle &&
                     last_credit[vc] + drain_interval[vc] <= cycle) begin
          void'(held_time[vc].pop_front());
          pulse[vc] = 1'b1;
        end
        if (pulse[vc]) begin
          granted[vc]++;
          last_credit[vc] = cycle;
        end
        if (room(vc) > 0) begin
          if (room_since[vc] < 0) begin
            room_since[vc] = cycle;
          end
        end else begin
          room_since[vc] = -1;
        end
      end
      return pulse;
    endfunction
  endclass

endpackage
