// Three event sources onto one counter input, one event per cycle
module vsw_event_merge #(
    parameter PENDING_W = 8
) (
    input  wire       clk,
    input  wire       rst,
    input  wire [2:0] ev,
    output reg        ev_out
);
    // Events that come together wait here. The link-loss drops come in bursts
    // of a few dozen at most, far below the saturation point.
    reg  [PENDING_W-1:0] pending;
    reg  [2:0]           ev_q;

    wire [1:0]           arriving = {1'b0, ev_q[0]} + {1'b0, ev_q[1]} + {1'b0, ev_q[2]};
    wire                 leaving  = pending != {PENDING_W{1'b0}};
    wire [PENDING_W:0]   next     = {1'b0, pending} + {{(PENDING_W - 1){1'b0}}, arriving}
                                  - {{PENDING_W{1'b0}}, leaving};

    always @(posedge clk or posedge rst)
        if (rst) begin
            pending <= {PENDING_W{1'b0}};
            ev_q    <= 3'd0;
            ev_out  <= 1'b0;
        end else begin
            ev_q    <= ev;
            pending <= next[PENDING_W] ? {PENDING_W{1'b1}} : next[PENDING_W-1:0];
            ev_out  <= leaving;
        end

`ifdef VSW_ASSERT
    always @(posedge clk)
        if (!rst && next[PENDING_W])
            $error("vsw_event_merge: pending count saturated, events lost");
`endif
endmodule
