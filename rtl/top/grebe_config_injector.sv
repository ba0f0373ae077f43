module grebe_config_injector
  import grebe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // hand-off from the input stage
  input  logic                 config_valid,
  input  logic [7:0]           config_mask,
  input  logic [WORD_BITS-1:0] config_data,
  output logic                 config_ready,

  // ring
  output logic                 ring_valid,
  output logic [RING_BITS-1:0] ring_data,
  input  logic                 return_valid,
  output logic                 idle
);

  localparam int SLOTS = WORD_BITS / RING_BITS;

  logic [SLOTS-1:0]     remaining;
  logic [SLOTS-1:0]     lowest;
  logic [WORD_BITS-1:0] beat;
  logic                 beat_clock;
  logic [RING_BITS-1:0] word;
  logic                 returned;
  logic [4:0]           in_flight;

  // lowest slot still to send
  assign lowest = remaining & (~remaining + 1'b1);

  always_comb begin
    word = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      word = word | (beat[slot*RING_BITS +: RING_BITS] & {RING_BITS{lowest[slot]}});
    end
  end

  // a new beat may replace the one whose last word leaves now
  assign config_ready = (remaining & (remaining - 1'b1)) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (config_valid) begin
      remaining <= config_mask;
    end else begin
      remaining <= remaining & ~lowest;
    end
  end

  grebe_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (config_valid),
    .test_enable(scan_en),
    .gated_clk  (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat <= config_data;
  end

  // one ring word a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_valid <= 1'b0;
    end else begin
      ring_valid <= remaining != '0;
    end
  end

  always_ff @(posedge clk) begin
    ring_data <= word;
  end

  // words in flight on the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
      in_flight <= '0;
    end else begin
      returned <= return_valid;
      in_flight <= in_flight + 5'(remaining != '0) - 5'(returned);
    end
  end

  assign idle = (remaining == '0) & (in_flight == '0);

  // checks
  logic checked;

  grebe_reset_check u_check (
    .clk    (clk),
    .reset  (!rst_n),
    .checked(checked)
  );

  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) !(returned && in_flight == '0));

endmodule
