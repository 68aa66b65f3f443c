// Check flag pick of the queue's fetch stage, kept as its own module so that
// synthesis leaves it one LUT behind the carry chains of its block RAM inputs.
// With s1 set the flag is s0. Otherwise it is b1 or b0 as s0 picks (AND_MODE
// 0), or b0 and b1 (AND_MODE 1).
(* keep_hierarchy *)
module vsw_queue_pick #(
    parameter AND_MODE = 0
) (
    input  wire b0,
    input  wire b1,
    input  wire s1,
    input  wire s0,
    output wire flag
);
    generate
        if (AND_MODE) begin : both
            assign flag = s1 ? s0 : b0 && b1;
        end else begin : one
            assign flag = s1 ? s0 : (s0 ? b1 : b0);
        end
    endgenerate
endmodule
