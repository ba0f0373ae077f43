module grebe_sum_tree
  import grebe_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic [TILES-1:0]                part_valid,
  input  logic [TILES-1:0][BEAT_BITS-1:0] part_data,
  output logic                            block_valid,
  output logic [LINE_BITS-1:0]            block_line,
  output logic [WORD_BITS-1:0]            block_data
);

  localparam int OPERANDS = TILES + 1;
  localparam int ROUND = 1 << (ROUND_SHIFT - 1);
  localparam int BEATS = LANES / BEAT_LANES;
  localparam int SHIFTED_BITS = TREE_BITS - ROUND_SHIFT;

  typedef logic [TREE_BITS-1:0] tree_t;

  // input registers
  logic [TILES-1:0]                valid_in;
  logic [TILES-1:0][BEAT_BITS-1:0] data_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= '0;
    end else begin
      valid_in <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_in <= part_data;
  end

  // carry-save reduction of eight partials and the rounding constant
  tree_t reduced_sum [BEAT_LANES];
  tree_t reduced_carry [BEAT_LANES];

  always_comb begin
    tree_t operand [OPERANDS];
    tree_t level1 [6];
    tree_t level2 [4];
    tree_t level3 [3];
    for (int lane = 0; lane < BEAT_LANES; lane++) begin
      for (int tile = 0; tile < TILES; tile++) begin
        operand[tile] = TREE_BITS'($signed(data_in[tile][lane*PARTIAL_BITS +: PARTIAL_BITS]));
      end
      operand[TILES] = TREE_BITS'(ROUND);
      for (int group = 0; group < 3; group++) begin
        level1[2*group] = operand[3*group] ^ operand[3*group+1] ^ operand[3*group+2];
        level1[2*group+1] = ((operand[3*group] & operand[3*group+1])
                          | (operand[3*group] & operand[3*group+2])
                          | (operand[3*group+1] & operand[3*group+2])) << 1;
      end
      for (int group = 0; group < 2; group++) begin
        level2[2*group] = level1[3*group] ^ level1[3*group+1] ^ level1[3*group+2];
        level2[2*group+1] = ((level1[3*group] & level1[3*group+1])
                          | (level1[3*group] & level1[3*group+2])
                          | (level1[3*group+1] & level1[3*group+2])) << 1;
      end
      level3[0] = level2[0] ^ level2[1] ^ level2[2];
      level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
      level3[2] = level2[3];
      reduced_sum[lane] = level3[0] ^ level3[1] ^ level3[2];
      reduced_carry[lane] = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
    end
  end

  logic  valid_reduced;
  tree_t sum_q [BEAT_LANES];
  tree_t carry_q [BEAT_LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_reduced <= 1'b0;
    end else begin
      valid_reduced <= valid_in[0];
    end
  end

  always_ff @(posedge clk) begin
    sum_q <= reduced_sum;
    carry_q <= reduced_carry;
  end

  // final add, shift and saturation
  logic [BEAT_LANES*OUTPUT_BITS-1:0] beat_samples;

  always_comb begin
    logic [SHIFTED_BITS-1:0] shifted;
    for (int lane = 0; lane < BEAT_LANES; lane++) begin
      shifted = SHIFTED_BITS'((sum_q[lane] + carry_q[lane]) >> ROUND_SHIFT);
      if (shifted[SHIFTED_BITS-1:OUTPUT_BITS-1] == '0 || shifted[SHIFTED_BITS-1:OUTPUT_BITS-1] == '1) begin
        beat_samples[lane*OUTPUT_BITS +: OUTPUT_BITS] = shifted[OUTPUT_BITS-1:0];
      end else begin
        beat_samples[lane*OUTPUT_BITS +: OUTPUT_BITS] = {shifted[SHIFTED_BITS-1], {(OUTPUT_BITS-1){!shifted[SHIFTED_BITS-1]}}};
      end
    end
  end

  logic                              valid_beat;
  logic [BEAT_LANES*OUTPUT_BITS-1:0] beat_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_beat <= 1'b0;
    end else begin
      valid_beat <= valid_reduced;
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= beat_samples;
  end

  // block assembly
  logic [1:0]           beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      block_line <= '0;
    end else if (valid_beat) begin
      beat_count <= beat_count + 2'd1;
      if (beat_count == 2'(BEATS - 1)) begin
        block_line <= (block_line == LINE_BITS'(SCANLINES - 1)) ? '0 : block_line + 1'b1;
      end
    end
  end

  for (genvar index = 0; index < BEATS - 1; index++) begin : g_held
    logic                              held_clock;
    logic [BEAT_LANES*OUTPUT_BITS-1:0] value;

    grebe_clock_gate u_held_gate (
      .clk        (clk),
      .enable     (valid_beat & (beat_count == 2'(index))),
      .test_enable(scan_en),
      .gated_clk  (held_clock)
    );

    always_ff @(posedge held_clock) begin
      value <= beat_q;
    end
  end

  assign block_valid = valid_beat & (beat_count == 2'(BEATS - 1));
  assign block_data = {beat_q, g_held[2].value, g_held[1].value, g_held[0].value};

  // checks
  logic checked;

  grebe_reset_check u_check (
    .clk    (clk),
    .reset  (!rst_n),
    .checked(checked)
  );

  lockstep: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) valid_in == '0 || valid_in == '1);

endmodule
