// Cycles from a host header leaving the RX FIFO to its dispatch UR entering the
// local completion queue, checked against the figure that the host TX
// arbiter's window after non-posted headers is built on
`include "vsw_defs.vh"

module vsw_tb_ur_delay #(
    parameter EXPECTED = 8,
    parameter HISTORY  = 32
) (
    input  wire                 clk,
    input  wire                 rx_take,
    input  wire [`VSW_NH_W-1:0] rx_nh,
    input  wire                 du_take,
    input  wire [127:0]         du_nh
);
    // set by a test that plants a wrong figure
    integer expected = EXPECTED;
    integer checked  = 0;
    integer errors   = 0;
    integer shortest = 1 << 30;
    integer longest  = 0;

    integer cycle = 0;
    reg [23:0] key   [0:HISTORY-1];
    integer    stamp [0:HISTORY-1];
    integer    head  = 0;

    integer n, found, delay;

    always @(posedge clk) begin
        cycle = cycle + 1;

        if (du_take) begin
            found = -1;
            for (n = 0; n < HISTORY; n = n + 1)
                if (found < 0 && key[(head - 1 - n + HISTORY) % HISTORY] ==
                    {du_nh[`VSW_NH_REQID], du_nh[`VSW_NH_TAG]} &&
                    stamp[(head - 1 - n + HISTORY) % HISTORY] >= 0)
                    found = (head - 1 - n + HISTORY) % HISTORY;
            if (found < 0) begin
                errors = errors + 1;
                $display("ERROR vsw_tb_ur_delay: dispatch UR for requester %h tag %h with no header",
                         du_nh[`VSW_NH_REQID], du_nh[`VSW_NH_TAG]);
            end else begin
                delay = cycle - stamp[found];
                stamp[found] = -1;
                checked = checked + 1;
                if (delay < shortest)
                    shortest = delay;
                if (delay > longest)
                    longest = delay;
                if (delay != expected) begin
                    errors = errors + 1;
                    $display("ERROR vsw_tb_ur_delay: dispatch UR %0d cycles after its header, not %0d",
                             delay, expected);
                end
            end
        end

        if (rx_take) begin
            key[head]   = {rx_nh[`VSW_NH_REQID], rx_nh[`VSW_NH_TAG]};
            stamp[head] = cycle;
            head = (head + 1) % HISTORY;
        end
    end

    initial
        for (n = 0; n < HISTORY; n = n + 1)
            stamp[n] = -1;
endmodule
