// the kit's sequential models are udp tables, which verilator cannot read, so these stand in for them

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always_ff @(posedge CLK) QN <= ~D;
endmodule

// clock gate: enable latched while the clock is low
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
