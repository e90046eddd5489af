module sde_flush_side
  import sde_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic peer_request,
  input  logic peer_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic is_open,
  output logic clear_pointer
);

  // bit 1 of the requester state is the request level itself, so the level
  // that crosses comes straight from a flop
  typedef enum logic [1:0] {
    REQUESTER_IDLE = 2'b00,
    REQUESTER_DROP = 2'b01,
    REQUESTER_REQ  = 2'b10,
    REQUESTER_WAIT = 2'b11
  } requester_t;

  localparam int WAIT_BITS = $clog2(FLUSH_WAIT);

  requester_t requester_q;
  logic [WAIT_BITS-1:0] wait_count_q;
  logic acknowledge_q;

  // requester
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      requester_q <= REQUESTER_REQ;
      wait_count_q <= '0;
    end else begin
      case (requester_q)
        REQUESTER_REQ: begin
          wait_count_q <= '0;
          if (peer_acknowledge) begin
            requester_q <= REQUESTER_WAIT;
          end
        end
        REQUESTER_WAIT: begin
          wait_count_q <= wait_count_q + 1'b1;
          if (wait_count_q == WAIT_BITS'(FLUSH_WAIT - 1)) begin
            requester_q <= REQUESTER_DROP;
          end
        end
        REQUESTER_DROP: begin
          wait_count_q <= '0;
          if (!peer_acknowledge) begin
            requester_q <= REQUESTER_IDLE;
          end
        end
        default: begin
          wait_count_q <= '0;
        end
      endcase
    end
  end

  // acknowledger, which answers also while its own request is pending
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge_q <= 1'b0;
    end else begin
      acknowledge_q <= peer_request;
    end
  end

  assign request = requester_q[1];
  assign acknowledge = acknowledge_q;

  assign is_open = reset_n && requester_q == REQUESTER_IDLE && !acknowledge_q && !peer_request;
  // the pointer holds through reset, so a peer that has not yet seen the
  // request never sees it jump; it clears once the exchange has stopped the peer
  assign clear_pointer = reset_n && (acknowledge_q || peer_request || requester_q == REQUESTER_WAIT || requester_q == REQUESTER_DROP);

endmodule
