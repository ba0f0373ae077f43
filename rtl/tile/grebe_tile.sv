module grebe_tile
  import grebe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [2:0]                 tile_id,
  input  logic                       seq_run,
  input  logic                       seq_start,
  input  logic [3:0]                 seq_block,
  input  logic                       seq_apply,
  input  logic                       ring_in_valid,
  input  logic [RING_BITS-1:0]       ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_BITS-1:0]       ring_out_data,
  output logic                       rd_enable,
  output logic [ADDRESS_BITS-1:0]    rd_addr_even,
  output logic [ADDRESS_BITS-1:0]    rd_addr_odd,
  input  logic [WORD_BITS-1:0]       rd_data_even,
  input  logic [WORD_BITS-1:0]       rd_data_odd,
  output logic                       part_valid,
  output logic [BEAT_BITS-1:0]       part_data,
  input  logic                       scan_en,
  input  logic [TILE_CHAINS-1:0]     scan_in,
  output logic [TILE_CHAINS-1:0]     scan_out
);

  localparam int WORD_LANES = WORD_BITS / LANE_BITS;
  localparam int HELD_BITS = 2 * WORD_LANES * SAMPLE_BITS;
  localparam int SLOT_BITS = HALVES * SAMPLE_BITS;

  // stages after the address register: read loop, holding, aligner, interpolator
  localparam int HOLD_STAGE = 3;
  localparam int LAST_STAGE = 5;

  logic reset;

  always_ff @(posedge clk) reset <= !rst_n;

  // configuration
  logic apply;
  logic [TILE_CHANNELS*BASE_BITS-1:0] base;
  logic [TILE_CHANNELS*STEP_BITS-1:0] step;
  logic [SCANLINES*WEIGHT_BITS-1:0] weight;

  grebe_ring_node u_ring_node (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .tile_id       (tile_id),
    .seq_apply     (seq_apply),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .apply         (apply),
    .base          (base),
    .step          (step),
    .weight        (weight)
  );

  // window addresses
  logic window_first;
  logic window_last;
  logic window_line_end;
  logic window_half;
  logic window_start;
  logic [4:0] window_rotation;
  logic [2:0] window_fraction;
  logic generator_busy;

  grebe_delay_generator u_delay_generator (
    .clk            (clk),
    .reset          (reset),
    .seq_run        (seq_run),
    .seq_start      (seq_start),
    .seq_block      (seq_block),
    .base           (base),
    .step           (step),
    .rd_enable      (rd_enable),
    .rd_addr_even   (rd_addr_even),
    .rd_addr_odd    (rd_addr_odd),
    .window_first   (window_first),
    .window_last    (window_last),
    .window_line_end(window_line_end),
    .window_half    (window_half),
    .window_start   (window_start),
    .window_rotation(window_rotation),
    .window_fraction(window_fraction),
    .busy           (generator_busy)
  );

  // window pipeline
  logic [LAST_STAGE:1] valid_pipe;
  logic [LAST_STAGE:1] first_pipe;
  logic [LAST_STAGE:1] last_pipe;
  logic [LAST_STAGE:1] line_end_pipe;
  logic [LAST_STAGE:1] half_pipe;
  logic [LAST_STAGE:1] start_pipe;
  logic [HOLD_STAGE:1][4:0] rotation_pipe;
  logic [HOLD_STAGE:1][2:0] fraction_pipe;

  always_ff @(posedge clk) begin
    if (reset) valid_pipe <= '0;
    else valid_pipe <= {valid_pipe[LAST_STAGE-1:1], rd_enable};
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[LAST_STAGE-1:1], window_first};
    last_pipe <= {last_pipe[LAST_STAGE-1:1], window_last};
    line_end_pipe <= {line_end_pipe[LAST_STAGE-1:1], window_line_end};
    half_pipe <= {half_pipe[LAST_STAGE-1:1], window_half};
    start_pipe <= {start_pipe[LAST_STAGE-1:1], window_start};
    rotation_pipe <= {rotation_pipe[HOLD_STAGE-1:1], window_rotation};
    fraction_pipe <= {fraction_pipe[HOLD_STAGE-1:1], window_fraction};
  end

  // apodizer steps
  logic sum_ready;
  logic sum_half;
  logic product_ready;
  logic product_half;
  logic partial_ready;
  logic partial_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_ready <= 1'b0;
      product_ready <= 1'b0;
      partial_ready <= 1'b0;
    end else begin
      sum_ready <= valid_pipe[LAST_STAGE] && last_pipe[LAST_STAGE];
      product_ready <= sum_ready;
      partial_ready <= product_ready;
    end
  end

  always_ff @(posedge clk) begin
    sum_half <= half_pipe[LAST_STAGE];
    product_half <= sum_half;
    partial_half <= product_half;
  end

  // scanline weight
  logic [LINE_BITS-1:0] line;
  logic [2**LINE_BITS-1:0][WEIGHT_BITS-1:0] weight_table;
  logic [WEIGHT_BITS-1:0] line_weight;

  assign weight_table = (2**LINE_BITS*WEIGHT_BITS)'(weight);

  always_ff @(posedge clk) begin
    if (reset) line <= '0;
    else if (valid_pipe[LAST_STAGE] && start_pipe[LAST_STAGE]) line <= '0;
    else if (valid_pipe[LAST_STAGE] && line_end_pipe[LAST_STAGE]) line <= line == LINE_BITS'(SCANLINES - 1) ? '0 : line + 1'b1;
  end

  always_ff @(posedge clk) line_weight <= weight_table[line];

  // clock gates
  logic hold_clk;
  logic product_clk;
  logic partial_clk;

  grebe_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (valid_pipe[HOLD_STAGE-1]),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  grebe_clock_gate u_product_gate (
    .clk        (clk),
    .enable     (sum_ready),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  grebe_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (product_ready),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  // lanes
  logic [HELD_BITS-1:0] held;
  logic [(LANES+1)*SAMPLE_BITS-1:0] aligned;
  logic [LANES*PARTIAL_BITS-1:0] partials;
  logic load;

  assign load = !valid_pipe[LAST_STAGE] || first_pipe[LAST_STAGE];

  grebe_aligner u_aligner (
    .held    (held),
    .rotation(rotation_pipe[HOLD_STAGE]),
    .aligned (aligned)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [SLOT_BITS-1:0] read_even;
    logic [SLOT_BITS-1:0] read_odd;

    // lane i holds the word lanes HALVES*i to HALVES*i+HALVES-1
    for (genvar k = 0; k < HALVES; k++) begin : g_slot
      assign read_even[k*SAMPLE_BITS +: SAMPLE_BITS] = rd_data_even[(HALVES*i + k)*LANE_BITS +: SAMPLE_BITS];
      assign read_odd[k*SAMPLE_BITS +: SAMPLE_BITS] = rd_data_odd[(HALVES*i + k)*LANE_BITS +: SAMPLE_BITS];
    end

    grebe_lane u_lane (
      .clk        (clk),
      .hold_clk   (hold_clk),
      .product_clk(product_clk),
      .partial_clk(partial_clk),
      .read_even  (read_even),
      .read_odd   (read_odd),
      .held_even  (held[i*SLOT_BITS +: SLOT_BITS]),
      .held_odd   (held[HELD_BITS/2 + i*SLOT_BITS +: SLOT_BITS]),
      .early      (aligned[i*SAMPLE_BITS +: SAMPLE_BITS]),
      .late       (aligned[(i+1)*SAMPLE_BITS +: SAMPLE_BITS]),
      .fraction   (fraction_pipe[HOLD_STAGE]),
      .load       (load),
      .weight     (line_weight),
      .partial    (partials[i*PARTIAL_BITS +: PARTIAL_BITS])
    );
  end

  // partial beats
  logic sender_busy;

  grebe_partial_sender u_partial_sender (
    .clk          (clk),
    .reset        (reset),
    .partial_ready(partial_ready),
    .partial_half (partial_half),
    .partials     (partials),
    .part_valid   (part_valid),
    .part_data    (part_data),
    .busy         (sender_busy)
  );

  assign scan_out = '0;

  // the copy must find the tile empty, or a window would mix two tables
  logic busy;

  assign busy = generator_busy || |valid_pipe || sum_ready || product_ready || partial_ready || sender_busy;

  // checks
  logic checked;

  grebe_reset_check u_check (
    .clk    (clk),
    .reset  (reset),
    .checked(checked)
  );

  assert property (@(posedge clk) disable iff (reset || !checked) apply |-> !busy);

endmodule
