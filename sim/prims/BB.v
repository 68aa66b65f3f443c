// Behavioural model of the ECP5 BB bidirectional buffer, simulation only
module BB (I, T, O, B);
    input  I;
    input  T;
    output O;
    inout  B;

    assign B = T ? 1'bz : I;
    assign O = B;
endmodule
