module grebe_partial_sender
  import grebe_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            partial_ready,
  input  logic                            partial_half,
  input  logic [LANES*PARTIAL_BITS-1:0]   partials,
  output logic                            part_valid,
  output logic [BEAT_BITS-1:0]            part_data,
  output logic                            busy
);

  localparam int LINE_LANES = LANES * HALVES;

  // whole scanline
  logic [LINE_LANES*PARTIAL_BITS-1:0] line;

  if (HALVES == 1) begin : g_whole
    assign line = partials;
  end else begin : g_halves
    logic [LANES*PARTIAL_BITS-1:0] first_half;

    always_ff @(posedge clk) begin
      if (partial_ready && !partial_half) first_half <= partials;
    end

    assign line = {partials, first_half};
  end

  // beats
  logic send;
  logic [1:0] beat;
  logic sending;

  assign send = partial_ready && partial_half == 1'(HALVES - 1);
  assign sending = send || beat != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= 2'd0;
      part_valid <= 1'b0;
    end else begin
      beat <= sending ? beat + 2'd1 : beat;
      part_valid <= sending;
    end
  end

  always_ff @(posedge clk) part_data <= line[beat*BEAT_BITS +: BEAT_BITS];

  assign busy = part_valid || beat != 2'd0;

endmodule
