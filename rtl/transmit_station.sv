// Transmit station: one register stage for a port's ACK, NAK and link credits.
module transmit_station (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       port_ack_valid,
  input  logic       port_ack_nak,
  input  logic [9:0] port_ack_seq,
  input  logic [3:0] port_credit,
  output logic       tx_ack_valid,
  output logic       tx_ack_nak,
  output logic [9:0] tx_ack_seq,
  output logic [3:0] tx_credit
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_ack_valid <= 1'b0;
      tx_ack_nak   <= 1'b0;
      tx_ack_seq   <= '0;
      tx_credit    <= '0;
    end else begin
      tx_ack_valid <= port_ack_valid;
      tx_ack_nak   <= port_ack_nak;
      tx_ack_seq   <= port_ack_seq;
      tx_credit    <= port_credit;
    end
  end

endmodule
