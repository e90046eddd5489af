module sde_flush_side
  import sde_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic peer_reset,
  input  logic peer_request,
  input  logic peer_acknowledge,
  output logic request,
  output logic acknowledge,
  output logic is_open,
  output logic clear_pointer
);

  // bit 2 of the requester state is the request level itself, so the level
  // that crosses comes straight from a flop
  typedef enum logic [2:0] {
    REQUESTER_IDLE = 3'b000,
    REQUESTER_DROP = 3'b001,
    REQUESTER_PEND = 3'b010,
    REQUESTER_REQ  = 3'b100,
    REQUESTER_WAIT = 3'b101
  } requester_t;

  localparam int WAIT_BITS = $clog2(FLUSH_GUARD);

  requester_t requester_q;
  logic [WAIT_BITS-1:0] wait_count_q;
  logic acknowledge_q;

  // requester; a reset while the request is down and the old acknowledge may
  // still be high waits in PEND, so that the old acknowledge is not taken for
  // an answer to the new request. With the peer in reset too, PEND is taken
  // whatever the state, which makes the state known after power-up.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      if (peer_reset || requester_q == REQUESTER_DROP || requester_q == REQUESTER_PEND) begin
        requester_q <= REQUESTER_PEND;
      end else begin
        requester_q <= REQUESTER_REQ;
      end
      wait_count_q <= '0;
    end else begin
      case (requester_q)
        // an acknowledge to a request dropped by the reset may still be on
        // its way, so the low one is trusted only after the guard
        REQUESTER_PEND: begin
          if (wait_count_q != WAIT_BITS'(FLUSH_GUARD - 1)) begin
            wait_count_q <= wait_count_q + 1'b1;
          end else if (!peer_acknowledge) begin
            requester_q <= REQUESTER_REQ;
            wait_count_q <= '0;
          end
        end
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
        REQUESTER_IDLE: begin
          wait_count_q <= '0;
        end
        default: begin
          requester_q <= REQUESTER_REQ;
          wait_count_q <= '0;
        end
      endcase
    end
  end

  // acknowledger: the synchronized request registered once, also in reset, so
  // that a reset never drops an acknowledge that the peer is counting on
  always_ff @(posedge clk) begin
    acknowledge_q <= peer_request;
  end

  assign request = requester_q[2];
  assign acknowledge = acknowledge_q;

  assign is_open = reset_n && requester_q == REQUESTER_IDLE && !acknowledge_q && !peer_request;

  // the pointer holds through a reset of this side alone, so a peer that has
  // not yet seen the request never sees it jump; it clears once the exchange
  // has stopped the peer, or while both sides are in reset
  assign clear_pointer = acknowledge_q || peer_request || requester_q == REQUESTER_WAIT || requester_q == REQUESTER_DROP
                         || (!reset_n && peer_reset);

endmodule
