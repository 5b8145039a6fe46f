// Flop models for netlist simulation

// The kit's flop models capture through sequential UDPs, which Verilator may evaluate in data order within one
// clock edge, so that a value runs through a whole chain of flops at once. These capture with nonblocking assignments.

module DFFHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= !D;

endmodule

module DFFHQNx1_ASAP7_75t_SL (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= !D;

endmodule

module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= !D;

endmodule

module DFFHQNx2_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= !D;

endmodule

module DFFHQNx2_ASAP7_75t_SL (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= !D;

endmodule

module DFFHQNx2_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= !D;

endmodule

module DFFHQNx3_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= !D;

endmodule

module DFFHQNx3_ASAP7_75t_SL (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= !D;

endmodule

module DFFHQNx3_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= !D;

endmodule

module SDFHx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= SE ? !SI : !D;

endmodule

module SDFHx1_ASAP7_75t_SL (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= SE ? !SI : !D;

endmodule

module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= SE ? !SI : !D;

endmodule

module SDFHx2_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= SE ? !SI : !D;

endmodule

module SDFHx2_ASAP7_75t_SL (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= SE ? !SI : !D;

endmodule

module SDFHx2_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= SE ? !SI : !D;

endmodule

module SDFHx3_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= SE ? !SI : !D;

endmodule

module SDFHx3_ASAP7_75t_SL (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= SE ? !SI : !D;

endmodule

module SDFHx3_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= SE ? !SI : !D;

endmodule

module SDFHx4_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= SE ? !SI : !D;

endmodule

module SDFHx4_ASAP7_75t_SL (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= SE ? !SI : !D;

endmodule

module SDFHx4_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= SE ? !SI : !D;

endmodule
