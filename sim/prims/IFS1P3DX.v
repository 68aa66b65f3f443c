// Behavioural model of the ECP5 IFS1P3DX, simulation only
module IFS1P3DX (CD, D, SP, SCLK, Q);
    parameter GSR = "ENABLED";
    input  CD;
    input  D;
    input  SP;
    input  SCLK;
    output reg Q;

    initial Q = 1'b0;

    always @(posedge SCLK or posedge CD)
        if (CD)
            Q <= 1'b0;
        else if (SP)
            Q <= D;
endmodule
