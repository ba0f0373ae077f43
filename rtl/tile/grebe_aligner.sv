module grebe_aligner
  import grebe_pkg::*;
(
  input  logic [2*WORD_BITS/LANE_BITS*SAMPLE_BITS-1:0]  held,
  input  logic [4:0]                                    rotation,
  output logic [(LANES+1)*SAMPLE_BITS-1:0]              aligned
);

  localparam int HELD_SAMPLES = 2 * WORD_BITS / LANE_BITS;
  localparam int HELD_BITS = HELD_SAMPLES * SAMPLE_BITS;
  localparam int SHIFTS = 5;

  // rotate right, longest shift first
  logic [HELD_BITS-1:0] stage [SHIFTS+1];

  assign stage[0] = held;

  for (genvar k = 0; k < SHIFTS; k++) begin : g_shift
    localparam int DISTANCE = (HELD_SAMPLES / 2 >> k) * SAMPLE_BITS;
    logic [HELD_BITS-1:0] rotated;

    assign rotated = {stage[k][DISTANCE-1:0], stage[k][HELD_BITS-1:DISTANCE]};
    assign stage[k+1] = rotation[SHIFTS-1-k] ? rotated : stage[k];
  end

  assign aligned = stage[SHIFTS][(LANES+1)*SAMPLE_BITS-1:0];

endmodule
