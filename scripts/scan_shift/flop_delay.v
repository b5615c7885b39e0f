// Register cells with a clock-to-output delay, for gate-level simulation
//
// The library's models switch in zero time, so a flop behind a deeper clock
// branch (a buffer tree or a clock gate) would capture the bit that its
// neighbor launched on the same edge. Every register output is delayed by
// 100 ps, which no zero-delay clock path can match.
`timescale 1ns/10ps

module SDFHx1_delayed (output QN, input D, input SE, input SI, input CLK);
    wire qn;
    SDFHx1_ASAP7_75t_R register (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.1 QN = qn;
endmodule

module SDFHx2_delayed (output QN, input D, input SE, input SI, input CLK);
    wire qn;
    SDFHx2_ASAP7_75t_R register (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.1 QN = qn;
endmodule

module SDFHx3_delayed (output QN, input D, input SE, input SI, input CLK);
    wire qn;
    SDFHx3_ASAP7_75t_R register (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.1 QN = qn;
endmodule

module SDFHx4_delayed (output QN, input D, input SE, input SI, input CLK);
    wire qn;
    SDFHx4_ASAP7_75t_R register (.QN(qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
    assign #0.1 QN = qn;
endmodule

module DFFHQNx1_delayed (output QN, input D, input CLK);
    wire qn;
    DFFHQNx1_ASAP7_75t_R register (.QN(qn), .D(D), .CLK(CLK));
    assign #0.1 QN = qn;
endmodule

module DFFHQNx2_delayed (output QN, input D, input CLK);
    wire qn;
    DFFHQNx2_ASAP7_75t_R register (.QN(qn), .D(D), .CLK(CLK));
    assign #0.1 QN = qn;
endmodule

module DFFHQNx3_delayed (output QN, input D, input CLK);
    wire qn;
    DFFHQNx3_ASAP7_75t_R register (.QN(qn), .D(D), .CLK(CLK));
    assign #0.1 QN = qn;
endmodule

module DFFASRHQNx1_delayed (output QN, input D, input RESETN, input SETN, input CLK);
    wire qn;
    DFFASRHQNx1_ASAP7_75t_R register (.QN(qn), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
    assign #0.1 QN = qn;
endmodule
