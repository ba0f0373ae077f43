module grebe_reset_pipeline
  import grebe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             port_rst_n,
  output logic             input_rst_n,
  output logic             sequencer_rst_n,
  output logic             injector_rst_n,
  output logic             ring_rst_n,
  output logic             sum_rst_n,
  output logic             output_rst_n,
  output logic [TILES-1:0] memory_rst_n,
  output logic [TILES-1:0] tile_rst_n
);

  logic spine_rst_n;

  // every unit sees the pulse after the same two stages
  always_ff @(posedge clk) begin
    port_rst_n <= rst_n;
    spine_rst_n <= port_rst_n;
    input_rst_n <= spine_rst_n;
    sequencer_rst_n <= spine_rst_n;
    injector_rst_n <= spine_rst_n;
    ring_rst_n <= spine_rst_n;
    sum_rst_n <= spine_rst_n;
    output_rst_n <= spine_rst_n;
    memory_rst_n <= {TILES{spine_rst_n}};
    tile_rst_n <= {TILES{spine_rst_n}};
  end

endmodule
