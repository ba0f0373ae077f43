module grebe_delay_generator
  import grebe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 seq_run,
  input  logic                                 seq_start,
  input  logic [3:0]                           seq_block,
  input  logic [TILE_CHANNELS*BASE_BITS-1:0]   base,
  input  logic [TILE_CHANNELS*STEP_BITS-1:0]   step,
  output logic                                 rd_enable,
  output logic [ADDRESS_BITS-1:0]              rd_addr_even,
  output logic [ADDRESS_BITS-1:0]              rd_addr_odd,
  output logic                                 window_first,
  output logic                                 window_last,
  output logic                                 window_line_end,
  output logic                                 window_half,
  output logic                                 window_start,
  output logic [4:0]                           window_rotation,
  output logic [2:0]                           window_fraction,
  output logic                                 busy
);

  localparam int DELAY_BITS = 18;
  localparam int LINE_WINDOWS = TILE_CHANNELS * HALVES;
  localparam int WINDOW_BITS = HALVES > 1 ? 4 : 3;

  // sequencer inputs
  logic run;
  logic start;
  logic [3:0] block;

  always_ff @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
      start <= 1'b0;
    end else begin
      run <= seq_run;
      start <= seq_start;
    end
  end

  always_ff @(posedge clk) block <= seq_block;

  // window position
  logic [WINDOW_BITS-1:0] window_count;
  logic [WINDOW_BITS-1:0] window;
  logic [2:0] channel;
  logic half;
  logic line_end;
  logic first_line_held;
  logic first_line;

  assign window = start ? '0 : window_count;
  assign channel = window[2:0];
  assign half = HALVES > 1 ? window[WINDOW_BITS-1] : 1'b0;
  assign line_end = window == WINDOW_BITS'(LINE_WINDOWS - 1);
  assign first_line = start || first_line_held;

  always_ff @(posedge clk) begin
    if (reset) begin
      window_count <= '0;
      first_line_held <= 1'b0;
    end else if (run) begin
      window_count <= line_end ? '0 : window + 1'b1;
      first_line_held <= first_line && !line_end;
    end
  end

  logic [3:0] run_block;

  always_ff @(posedge clk) begin
    if (start) run_block <= block;
  end

  // delay select
  logic signed [DELAY_BITS-1:0] accumulated [TILE_CHANNELS];
  logic valid;
  logic signed [DELAY_BITS-1:0] delay;
  logic signed [STEP_BITS-1:0] delay_step;
  logic [2:0] delay_channel;
  logic delay_half;
  logic delay_line_end;
  logic delay_start;

  always_ff @(posedge clk) begin
    if (reset) valid <= 1'b0;
    else valid <= run;
  end

  always_ff @(posedge clk) begin
    delay <= first_line ? DELAY_BITS'(base[channel*BASE_BITS +: BASE_BITS]) : accumulated[channel];
    delay_step <= step[channel*STEP_BITS +: STEP_BITS];
    delay_channel <= channel;
    delay_half <= half;
    delay_line_end <= line_end;
    delay_start <= start;
  end

  // next scanline
  logic advance;

  assign advance = valid && delay_half == 1'(HALVES - 1);

  always_ff @(posedge clk) begin
    if (advance) accumulated[delay_channel] <= delay + DELAY_BITS'(delay_step);
  end

  // clamp
  logic [BASE_BITS-1:0] clamped;

  always_comb begin
    if (delay < 0) clamped = '0;
    else if (delay > DELAY_BITS'(DELAY_MAX)) clamped = BASE_BITS'(DELAY_MAX);
    else clamped = delay[BASE_BITS-1:0];
  end

  // word addresses and window offset
  logic [7:0] sample_delay;
  logic [3:0] second_block;
  logic first_odd;
  logic [2:0] odd_index;
  logic [4:0] rotation;

  assign sample_delay = clamped[BASE_BITS-1:3];
  assign second_block = run_block - sample_delay[7:4];
  assign first_odd = !second_block[0];
  assign odd_index = second_block[3:1] - 3'(first_odd);

  // the odd word comes first when the first block is odd, so the held pair is rotated by half a pair
  assign rotation = {first_odd, ~sample_delay[3:0]} + {1'b0, delay_half, 3'b000};

  always_ff @(posedge clk) begin
    if (reset) rd_enable <= 1'b0;
    else rd_enable <= valid;
  end

  always_ff @(posedge clk) begin
    rd_addr_even <= {delay_channel, second_block[3:1]};
    rd_addr_odd <= {delay_channel, odd_index};
    window_first <= delay_channel == 3'd0;
    window_last <= delay_channel == 3'd7;
    window_line_end <= delay_line_end;
    window_half <= delay_half;
    window_start <= delay_start;
    window_rotation <= rotation;
    window_fraction <= clamped[2:0];
  end

  assign busy = run || valid || rd_enable;

endmodule
