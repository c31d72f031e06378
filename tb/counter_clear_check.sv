module counter_clear_check (
  input logic            clk,
  input logic            rst_n,
  input logic            access_valid,
  input logic            access_write,
  input logic [9:0]      access_address,
  input logic            access_error,
  input logic [3:0][7:0] event_pulse,
  input logic [15:0]     event_count [32]
);

  import flit_model::*;

  // CLEARING WRITE AND EVENT IN ONE CYCLE
  logic       clearing;
  logic [4:0] entry;
  logic       meeting;

  assign clearing = access_valid && access_write && !access_error && access_address[9:5] == 5'b00010;
  assign entry    = access_address[4:0];
  assign meeting  = rst_n && clearing && event_pulse[entry[4:3]][entry[2:0]];

  // COUNTER AFTERWARDS
  logic       due = 1'b0;
  logic [4:0] due_entry;

  always @(posedge clk) begin
    if (due && rst_n && event_count[due_entry] !== 16'd1) begin
      bench_error($sformatf("counter %0d of port %0d reads %0d after a clearing write met its event, not 1",
                            due_entry[2:0], due_entry[4:3], event_count[due_entry]));
    end
    due       <= meeting;
    due_entry <= entry;
    if (meeting) begin
      clear_coincidences++;
    end
  end

endmodule

// Only the make sim build compiles this file, because the sign-off bench
// must not reach inside the design.
bind register_block counter_clear_check u_clear_check (.*);
