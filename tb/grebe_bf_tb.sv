`timescale 1ns / 1ps

module grebe_bf_tb;

  import grebe_pkg::*;

  localparam int STIMULUS_WORDS = 16384;
  localparam int EXPECTED_WORDS = 16384;
  localparam int CLEAR_MIN = 64;
  localparam int CLEAR_MAX = 80;
  localparam int ERROR_WAIT = 64;
  localparam int FIRST_RESET = 6;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_BEAT = 4'd1;
  localparam logic [3:0] OP_RESET = 4'd2;
  localparam logic [3:0] OP_IDLE = 4'd3;
  localparam logic [3:0] OP_DRAIN = 4'd4;
  localparam logic [3:0] OP_CHECK_ERROR = 4'd5;
  localparam logic [3:0] OP_BLOCK = 4'd1;
  localparam logic [3:0] OP_SEGMENT = 4'd2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [TAG_BITS-1:0] in_tag = '0;
  logic [WORD_BITS-1:0] in_data = '0;
  logic out_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_CHAINS-1:0] scan_in = '0;

  wire in_ready;
  wire in_error;
  wire out_valid;
  wire [LINE_BITS-1:0] out_line;
  wire [WORD_BITS-1:0] out_data;
  wire [TOP_CHAINS-1:0] scan_out;

  grebe_bf dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_tag(in_tag),
    .in_data(in_data),
    .in_error(in_error),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_line(out_line),
    .out_data(out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // settings
  string case_name = "";
  string case_dir = "tests/cases";
  real period_ns = 1.0;
  int seed = 1;
  int gap = 0;
  int stall = 0;
  int frame_limit = 0;
  int max_cycles = 200000;

  logic [287:0] stimulus [STIMULUS_WORDS];
  logic [271:0] expected [EXPECTED_WORDS];

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // random streams, one for input gaps and one for output stalls
  int unsigned gap_state = 32'h1;
  int unsigned stall_state = 32'h1;

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // failure
  longint cycle_count = 0;

  task automatic fail(input string message);
    $display("BENCH FAIL case=%s time=%0.3f ns cycle=%0d: %s", case_name, $realtime, cycle_count, message);
    $error("bench failed");
    $finish;
  endtask

  // observed outputs, sampled mid-cycle
  logic seen_in_ready;
  logic seen_out_valid;
  logic seen_in_error;
  logic [LINE_BITS-1:0] seen_line;
  logic [WORD_BITS-1:0] seen_data;

  logic held = 1'b0;
  logic [LINE_BITS-1:0] held_line;
  logic [WORD_BITS-1:0] held_data;

  // reset tracking
  logic started = 1'b0;
  logic in_reset = 1'b0;
  logic clearing = 1'b0;
  int reset_edges = 0;
  int release_edges = 0;
  int resets = 0;
  int clear_cycles = 0;

  // output checking
  int expected_index = 0;
  int blocks_checked = 0;
  int blocks_lost = 0;
  int segment_blocks = 0;
  int segments = 1;
  logic stalls_on = 1'b1;
  logic last_line_valid = 1'b0;
  logic [LINE_BITS-1:0] last_line;
  int runs = 0;
  longint run_start = 0;
  longint measure_start = 0;
  int measured_runs = 0;
  longint worst_interval = 0;

  function automatic string block_text(input logic [LINE_BITS-1:0] line, input logic [WORD_BITS-1:0] data);
    return $sformatf("line %0d data %064h", line, data);
  endfunction

  // blocks not taken before rst_n rises are lost
  task automatic end_segment();
    while (expected[expected_index][271:268] == OP_BLOCK) begin
      expected_index++;
      blocks_lost++;
    end
  endtask

  task automatic take_block(input logic [LINE_BITS-1:0] line, input logic [WORD_BITS-1:0] data);
    logic [271:0] word;
    word = expected[expected_index];
    if (word[271:268] != OP_BLOCK)
      fail($sformatf("block %0d of segment %0d not expected, received %s",
                     segment_blocks, segments, block_text(line, data)));
    if (line !== word[256+LINE_BITS-1:256] || data !== word[255:0])
      fail($sformatf("block %0d (segment %0d, block %0d) mismatch\n  expected %s\n  received %s",
                     blocks_checked, segments, segment_blocks,
                     block_text(word[256+LINE_BITS-1:256], word[255:0]), block_text(line, data)));
    expected_index++;
    blocks_checked++;
    segment_blocks++;

    // run boundaries for the frame period and line rate
    if (line == 0 && (!last_line_valid || last_line != 0)) begin
      if (runs >= 2 && frame_limit > 0 && cycle_count - run_start > frame_limit)
        fail($sformatf("run %0d of segment %0d started %0d cycles after the previous one, limit %0d",
                       runs, segments, cycle_count - run_start, frame_limit));
      if (runs >= 2 && cycle_count - run_start > worst_interval)
        worst_interval = cycle_count - run_start;
      if (runs == 1) begin
        measure_start = cycle_count;
        measured_runs = 0;
      end else if (runs > 1) begin
        measured_runs = runs - 1;
      end
      run_start = cycle_count;
      runs++;
    end
    last_line_valid = 1'b1;
    last_line = line;
  endtask

  // sample, check and drive out_ready at each falling edge
  task automatic cycle();
    @(negedge clk);
    cycle_count++;
    if (cycle_count > max_cycles)
      fail($sformatf("watchdog, no end after %0d cycles", max_cycles));

    seen_in_ready = in_ready;
    seen_out_valid = out_valid;
    seen_in_error = in_error;
    seen_line = out_line;
    seen_data = out_data;

    // reset and memory clear
    if (rst_n == 1'b0) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_edges = 0;
        held = 1'b0;
      end
      reset_edges++;
      if (reset_edges >= 2) begin
        started = 1'b1;
        if (seen_in_ready !== 1'b0 || seen_out_valid !== 1'b0)
          fail($sformatf("in_ready %b out_valid %b in reset cycle %0d", seen_in_ready, seen_out_valid, reset_edges));
      end
    end else if (in_reset) begin
      if (reset_edges < 4)
        fail($sformatf("reset of %0d cycles, at least 4 needed", reset_edges));
      in_reset = 1'b0;
      clearing = 1'b1;
      release_edges = 0;
      resets++;
      if (resets > 1) begin
        end_segment();
        if (expected[expected_index][271:268] != OP_SEGMENT)
          fail($sformatf("expected data has no segment end for reset %0d", resets - 1));
        expected_index++;
        segments++;
        segment_blocks = 0;
        runs = 0;
        last_line_valid = 1'b0;
      end
    end

    if (clearing) begin
      release_edges++;
      if (seen_in_ready === 1'b1) begin
        if (release_edges - 1 < CLEAR_MIN)
          fail($sformatf("in_ready rose %0d cycles after reset, before the memory clear", release_edges - 1));
        if (seen_in_error !== 1'b0)
          fail($sformatf("in_error %b after reset", seen_in_error));
        clear_cycles = release_edges - 1;
        clearing = 1'b0;
      end else if (seen_in_ready !== 1'b0 || seen_out_valid !== 1'b0) begin
        fail($sformatf("in_ready %b out_valid %b during the memory clear", seen_in_ready, seen_out_valid));
      end else if (release_edges - 1 >= CLEAR_MAX) begin
        fail($sformatf("in_ready still low %0d cycles after reset", release_edges - 1));
      end
    end

    // output hold while stalled
    if (started && !in_reset && !clearing) begin
      if (seen_out_valid !== 1'b0 && seen_out_valid !== 1'b1)
        fail($sformatf("out_valid is %b", seen_out_valid));
      if (seen_in_ready !== 1'b0 && seen_in_ready !== 1'b1)
        fail($sformatf("in_ready is %b", seen_in_ready));
      if (held) begin
        if (seen_out_valid !== 1'b1)
          fail($sformatf("out_valid fell while out_ready was low, after %s", block_text(held_line, held_data)));
        if (seen_line !== held_line || seen_data !== held_data)
          fail($sformatf("output changed while out_ready was low\n  before %s\n  after  %s",
                         block_text(held_line, held_data), block_text(seen_line, seen_data)));
      end
    end

    // output handshake for the coming edge
    out_ready = !(stalls_on && stall > 0 && next_random(stall_state) % 100 < stall);
    held = 1'b0;
    if (started && seen_out_valid === 1'b1) begin
      if (out_ready)
        take_block(seen_line, seen_data);
      else if (!in_reset) begin
        held = 1'b1;
        held_line = seen_line;
        held_data = seen_data;
      end
    end
  endtask

  // stimulus
  logic [287:0] word;
  logic [3:0] op;
  logic [15:0] argument;
  int position = 0;
  int drain_limit;

  task automatic wait_error(input logic value);
    in_valid = 1'b0;
    repeat (ERROR_WAIT) cycle();
    if (seen_in_error !== value)
      fail($sformatf("in_error is %b, expected %b (stimulus word %0d)", seen_in_error, value, position));
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      fail("no +case=NAME");
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap));
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("frame_limit=%d", frame_limit));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    gap_state = 32'h9e3779b9 ^ (seed * 32'h0001_0003);
    stall_state = 32'h6a09e667 ^ (seed * 32'h0003_0001);
    if (gap_state == 0) gap_state = 1;
    if (stall_state == 0) stall_state = 1;

    // case files, where unread words keep an unknown op
    for (int i = 0; i < STIMULUS_WORDS; i++) stimulus[i] = '1;
    for (int i = 0; i < EXPECTED_WORDS; i++) expected[i] = '1;
    $readmemh({case_dir, "/", case_name, "/stimulus.hex"}, stimulus);
    $readmemh({case_dir, "/", case_name, "/expected.hex"}, expected);
    for (int i = 0; i < EXPECTED_WORDS; i++) begin
      if (expected[i][271:268] == OP_END) break;
      if (i == EXPECTED_WORDS - 1 || !(expected[i][271:268] inside {OP_BLOCK, OP_SEGMENT}))
        fail($sformatf("expected.hex word %0d has op %0d (file missing or malformed)", i, expected[i][271:268]));
    end

    // power-up reset
    rst_n = 1'b0;
    in_valid = 1'b0;
    repeat (FIRST_RESET) cycle();
    rst_n = 1'b1;

    forever begin
      if (position >= STIMULUS_WORDS)
        fail("stimulus.hex has no end");
      word = stimulus[position];
      op = word[287:284];
      argument = word[271:256];
      case (op)
        OP_BEAT: begin
          in_valid = 1'b0;
          while (gap > 0 && next_random(gap_state) % 100 < gap) cycle();
          in_valid = 1'b1;
          in_tag = word[256+16+TAG_BITS-1:256+16];
          in_data = word[255:0];
          while (seen_in_ready !== 1'b1) cycle();
          cycle();
          in_valid = 1'b0;
        end
        OP_RESET: begin
          if (argument < 4)
            fail($sformatf("stimulus word %0d: reset of %0d cycles", position, argument));
          rst_n = 1'b0;
          in_valid = 1'b0;
          repeat (argument) cycle();
          rst_n = 1'b1;
        end
        OP_IDLE: begin
          in_valid = 1'b0;
          repeat (argument) cycle();
        end
        OP_DRAIN: begin
          in_valid = 1'b0;
          drain_limit = 4000 + 100 * argument;
          while (segment_blocks < argument) begin
            cycle();
            if (--drain_limit == 0)
              fail($sformatf("drain at stimulus word %0d: %0d of %0d blocks", position, segment_blocks, argument));
          end
        end
        OP_CHECK_ERROR: wait_error(argument[0]);
        OP_END: begin
          in_valid = 1'b0;
          stalls_on = 1'b0;
          drain_limit = 20000;
          while (expected[expected_index][271:268] == OP_BLOCK) begin
            cycle();
            if (--drain_limit == 0)
              fail($sformatf("end: block %0d of segment %0d never arrived", segment_blocks, segments));
          end
          if (expected[expected_index][271:268] != OP_END)
            fail("expected data has more segments than the stimulus has resets");
          wait_error(argument[0]);
          if (case_name == "workload") begin
            if (measured_runs < 10)
              fail($sformatf("only %0d runs measured for the line rate", measured_runs));
            $display("FIGURE line_rate_msps %0.2f",
                     measured_runs * LANES * 1000.0 / ((run_start - measure_start) * period_ns));
          end
          $display("FIGURE cycles %0d", cycle_count);
          $display("summary: case %s, %0d blocks checked, %0d lost at resets, %0d segments, %0d cycles, in_ready %0d cycles after reset, longest run interval %0d",
                   case_name, blocks_checked, blocks_lost, segments, cycle_count, clear_cycles, worst_interval);
          $display("BENCH PASS");
          $finish;
        end
        default: fail($sformatf("stimulus.hex word %0d has op %0d", position, op));
      endcase
      position++;
    end
  end

endmodule
