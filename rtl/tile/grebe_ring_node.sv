module grebe_ring_node
  import grebe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic [2:0]                           tile_id,
  input  logic                                 seq_apply,
  input  logic                                 ring_in_valid,
  input  logic [RING_BITS-1:0]                 ring_in_data,
  output logic                                 ring_out_valid,
  output logic [RING_BITS-1:0]                 ring_out_data,
  output logic                                 apply,
  output logic [TILE_CHANNELS*BASE_BITS-1:0]   base,
  output logic [TILE_CHANNELS*STEP_BITS-1:0]   step,
  output logic [SCANLINES*WEIGHT_BITS-1:0]     weight
);

  localparam int CHANNEL_FIELD_BITS = BASE_BITS + STEP_BITS;
  localparam int PAIRS = SCANLINES / 2;
  localparam int PAIR_BITS = 2 * WEIGHT_BITS;
  localparam int CHANNEL_BANK_BITS = TILE_CHANNELS * CHANNEL_FIELD_BITS;
  localparam int BANK_BITS = CHANNEL_BANK_BITS + PAIRS * PAIR_BITS;

  // ring stage
  logic [2:0] tile;

  always_ff @(posedge clk) begin
    tile <= tile_id;
    ring_out_data <= ring_in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      apply <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
      apply <= seq_apply;
    end
  end

  // word decode
  logic [2:0] word_tile;
  logic [RING_ADDRESS_BITS-1:0] word_address;
  logic hit;
  logic [CHANNEL_FIELD_BITS-1:0] channel_word;
  logic [PAIR_BITS-1:0] pair_word;

  assign word_tile = ring_out_data[RING_BITS-1 -: 3];
  assign word_address = ring_out_data[RING_DATA_BITS +: RING_ADDRESS_BITS];
  assign hit = ring_out_valid && word_tile == tile;
  assign channel_word = reset ? '0 : ring_out_data[CHANNEL_FIELD_BITS-1:0];
  assign pair_word = reset ? '0 : ring_out_data[PAIR_BITS-1:0];

  // pending bank
  logic [BANK_BITS-1:0] pending;

  for (genvar c = 0; c < TILE_CHANNELS; c++) begin : g_channel
    logic write;
    logic gated_clk;
    logic [CHANNEL_FIELD_BITS-1:0] register;

    assign write = reset || (hit && word_address == RING_ADDRESS_BITS'(c));

    grebe_clock_gate u_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) register <= channel_word;

    assign pending[c*CHANNEL_FIELD_BITS +: CHANNEL_FIELD_BITS] = register;
  end

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic write;
    logic gated_clk;
    logic [PAIR_BITS-1:0] register;

    assign write = reset || (hit && word_address == RING_ADDRESS_BITS'(WEIGHT_ADDRESS_FIRST + p));

    grebe_clock_gate u_gate (
      .clk        (clk),
      .enable     (write),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) register <= pair_word;

    assign pending[CHANNEL_BANK_BITS + p*PAIR_BITS +: PAIR_BITS] = register;
  end

  // active bank
  logic active_clk;
  logic [BANK_BITS-1:0] active;

  grebe_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (reset || apply),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  always_ff @(posedge active_clk) active <= reset ? '0 : pending;

  for (genvar c = 0; c < TILE_CHANNELS; c++) begin : g_table
    assign base[c*BASE_BITS +: BASE_BITS] = active[c*CHANNEL_FIELD_BITS +: BASE_BITS];
    assign step[c*STEP_BITS +: STEP_BITS] = active[c*CHANNEL_FIELD_BITS + BASE_BITS +: STEP_BITS];
  end

  assign weight = active[CHANNEL_BANK_BITS +: PAIRS*PAIR_BITS];

endmodule
