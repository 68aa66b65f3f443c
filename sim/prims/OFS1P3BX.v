// Behavioural model of the ECP5 OFS1P3BX, simulation only
module OFS1P3BX (PD, D, SP, SCLK, Q);
    parameter GSR = "ENABLED";
    input  PD;
    input  D;
    input  SP;
    input  SCLK;
    output reg Q;

    initial Q = 1'b1;

    always @(posedge SCLK or posedge PD)
        if (PD)
            Q <= 1'b1;
        else if (SP)
            Q <= D;
endmodule
