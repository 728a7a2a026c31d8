// Kit scan flops with a clock-to-output delay for the zero-delay scan shift run.
`timescale 1ns/1ps

// The kit's models have no delays, so a flop behind more clock buffers than its neighbour in the chain would take
// the neighbour's new value in the same time step. 20 ps on every scan flop's output keeps the shift ordered; hold
// in the shift mode is left to the sign-off timing.
`define DELAYED_SCAN_FLOP(name) \
  module delayed_``name (output QN, input D, input SE, input SI, input CLK); \
    wire cell_qn; \
    name``_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
    assign #0.02 QN = cell_qn; \
  endmodule

`DELAYED_SCAN_FLOP(SDFHx1)
`DELAYED_SCAN_FLOP(SDFHx2)
`DELAYED_SCAN_FLOP(SDFHx3)
`DELAYED_SCAN_FLOP(SDFHx4)
`DELAYED_SCAN_FLOP(SDFLx1)
`DELAYED_SCAN_FLOP(SDFLx2)
`DELAYED_SCAN_FLOP(SDFLx3)
`DELAYED_SCAN_FLOP(SDFLx4)
