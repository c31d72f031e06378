// Configuration, status and event counter registers in the core clock domain.
module register_block (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [9:0]       access_address,     // word address, APB address bits 11:2
  input  logic [15:0]      access_write_data,
  output logic [31:0]      access_read_data,
  output logic             access_error,
  output logic [3:0]       cfg_enable,
  output logic [15:0]      cfg_marker_period,
  output logic [15:0]      cfg_nak_timer,
  output logic [3:0]       cfg_ack_count,
  output logic [7:0]       cfg_ack_timer,
  input  logic [3:0][3:0]  sts_lane_lock,
  input  logic [3:0]       sts_aligned,
  input  logic [3:0]       sts_dropping,
  input  logic [3:0][7:0]  sts_event,          // counter order, PORT_ACCEPTED in bit 0
  input  logic [3:0][19:0] credit_count
);

  localparam logic [31:0] ID_VALUE = 32'h4252_5801;

  // DECODE
  logic select_id;
  logic select_ctrl;
  logic select_marker_period;
  logic select_nak_timer;
  logic select_ack_control;
  logic select_status;
  logic select_counter;
  logic select_credit;

  assign select_id            = access_address == 10'h000;
  assign select_ctrl          = access_address == 10'h001;
  assign select_marker_period = access_address == 10'h002;
  assign select_nak_timer     = access_address == 10'h003;
  assign select_ack_control   = access_address == 10'h004;
  assign select_status        = access_address == 10'h005;
  assign select_counter       = access_address[9:5] == 5'b00010;
  assign select_credit        = access_address[9:2] == 8'h20;

  logic [4:0] counter_entry;
  logic [1:0] credit_port;

  assign counter_entry = access_address[4:0];
  assign credit_port   = access_address[1:0];

  // ERRORS
  logic mapped;
  logic read_only;
  logic configuration;
  logic below_minimum;
  logic refused;

  assign mapped        = select_id | select_ctrl | select_marker_period | select_nak_timer | select_ack_control | select_status | select_counter | select_credit;
  assign read_only     = select_id | select_status | select_credit;
  assign configuration = select_marker_period | select_nak_timer | select_ack_control;
  assign below_minimum = (select_marker_period | select_nak_timer) & (access_write_data[15:4] == '0);
  assign refused       = configuration & ((|cfg_enable) | below_minimum);

  assign access_error = !mapped | (access_write & (read_only | refused));

  logic write_enable;

  assign write_enable = access_valid & access_write & !access_error;

  // CONTROL AND CONFIGURATION
  logic [15:2] marker_period;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable    <= 4'hF;
      marker_period <= 14'(1024 >> 2);
      cfg_nak_timer <= 16'd256;
      cfg_ack_count <= 4'd4;
      cfg_ack_timer <= 8'd32;
    end else if (write_enable) begin
      if (select_ctrl) begin
        cfg_enable <= access_write_data[3:0];
      end
      if (select_marker_period) begin
        marker_period <= access_write_data[15:2];
      end
      if (select_nak_timer) begin
        cfg_nak_timer <= access_write_data[15:0];
      end
      if (select_ack_control) begin
        cfg_ack_count <= access_write_data[3:0];
        cfg_ack_timer <= access_write_data[15:8];
      end
    end
  end

  assign cfg_marker_period = {marker_period, 2'b00};

  // STATUS INPUTS
  // The partitions' status pins are registered here before the counters,
  // because they arrive from the far corners of the die.
  logic [3:0][3:0] lane_lock;
  logic [3:0]      aligned;
  logic [3:0]      dropping;
  logic [3:0][7:0] event_pulse;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_lock   <= '0;
      aligned     <= '0;
      dropping    <= '0;
      event_pulse <= '0;
    end else begin
      lane_lock   <= sts_lane_lock;
      aligned     <= sts_aligned;
      dropping    <= sts_dropping;
      event_pulse <= sts_event;
    end
  end

  // EVENT COUNTERS
  // Counter k of port p is entry 8p + k, which is also its word address
  // within the counter block. A clearing write and an event in one cycle
  // leave the counter at 1.
  logic [15:0] event_count [32];

  for (genvar p = 0; p < 4; p++) begin : g_port
    for (genvar k = 0; k < 8; k++) begin : g_event
      logic        clear;
      logic [15:0] count;

      assign clear = write_enable & select_counter & (counter_entry == 5'(8*p + k));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count <= '0;
        end else if (clear) begin
          count <= {15'b0, event_pulse[p][k]};
        end else if (event_pulse[p][k] & (count != 16'hFFFF)) begin
          count <= count + 16'd1;
        end
      end

      assign event_count[8*p + k] = count;
    end
  end

  // CREDIT COUNTERS
  logic [19:0] credit_value [4];

  for (genvar p = 0; p < 4; p++) begin : g_credit
    assign credit_value[p] = credit_count[p];
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_id) begin
      read_value = ID_VALUE;
    end
    if (select_ctrl) begin
      read_value = {28'b0, cfg_enable};
    end
    if (select_marker_period) begin
      read_value = {16'b0, cfg_marker_period};
    end
    if (select_nak_timer) begin
      read_value = {16'b0, cfg_nak_timer};
    end
    if (select_ack_control) begin
      read_value = {16'b0, cfg_ack_timer, 4'b0, cfg_ack_count};
    end
    if (select_status) begin
      read_value = {lane_lock, 8'b0, dropping, aligned};
    end
    if (select_counter) begin
      read_value = {16'b0, event_count[counter_entry]};
    end
    if (select_credit) begin
      read_value = {12'b0, credit_value[credit_port]};
    end
  end

  assign access_read_data = access_write ? '0 : read_value;

endmodule
