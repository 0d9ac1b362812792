// The kit's register models update through UDPs in the active region, so a
// register behind one more zero-delay buffer or clock gate than its driver
// takes the new value in the same edge. These models update with
// nonblocking assignments instead. A clock edge to x leaves the output x
// unless it keeps its value, as the UDPs do.

`timescale 1ns/1ps

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) begin
    if (CLK === 1'b1)
      QN <= ~D;
    else if (QN !== ~D)
      QN <= 1'bx;
  end
endmodule

module DFFHQNx2_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  DFFHQNx1_ASAP7_75t_R register (.QN(QN), .D(D), .CLK(CLK));
endmodule

module DFFHQNx3_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
  DFFHQNx1_ASAP7_75t_R register (.QN(QN), .D(D), .CLK(CLK));
endmodule

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  DFFHQNx1_ASAP7_75t_R register (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  DFFHQNx1_ASAP7_75t_R register (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  DFFHQNx1_ASAP7_75t_R register (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
  DFFHQNx1_ASAP7_75t_R register (.QN(QN), .D(SE ? SI : D), .CLK(CLK));
endmodule

// SETN wins when both are low, as in the kit's table. QN follows a reset
// through the assignment, so a reset held from time zero needs no event.
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  reg held;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (SETN === 1'b0)
      held <= 1'b0;
    else if (RESETN === 1'b0)
      held <= 1'b1;
    else if (RESETN !== 1'b1 || SETN !== 1'b1)
      held <= 1'bx;
    else if (CLK === 1'b1)
      held <= ~D;
    else if (held !== ~D)
      held <= 1'bx;
  end
  assign QN = SETN === 1'b0 ? 1'b0 : RESETN === 1'b0 ? 1'b1 : held;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0)
      open <= ENA | SE;
    else if (CLK !== 1'b1 && open !== (ENA | SE))
      open <= 1'bx;
  end
  assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  ICGx1_ASAP7_75t_R gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
