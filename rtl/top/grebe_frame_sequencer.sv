module grebe_frame_sequencer
  import grebe_pkg::*;
#(
  parameter int CREDITS = 6
)
(
  input  logic                    clk,
  input  logic                    rst_n,

  // memory clear
  output logic                    memory_ready,
  output logic                    clear_valid,
  output logic [ADDRESS_BITS-1:0] clear_address,

  // input stage
  input  logic                    frame_done,
  input  logic [3:0]              frame_block,
  input  logic                    commit_taken,
  output logic                    memory_busy,
  output logic                    commit_waiting,

  // memory port 0 and injector
  input  logic [TILES-1:0]        read_strobe,
  input  logic                    injector_idle,

  // sum tree and output stage
  input  logic                    block_written,
  input  logic                    credit_return,

  // tiles
  output logic [TILES-1:0]        seq_run,
  output logic [TILES-1:0]        seq_start,
  output logic [TILES-1:0][3:0]   seq_block,
  output logic [TILES-1:0]        seq_apply
);

  localparam int APPLY_GAP = 4;
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // memory clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= 1'b1;
      clear_address <= '0;
      memory_ready <= 1'b0;
    end else if (clear_valid) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == ADDRESS_BITS'(SRAM_WORDS - 1)) begin
        clear_valid <= 1'b0;
        memory_ready <= 1'b1;
      end
    end
  end

  // commit and copy
  logic       run_pending;
  logic       pending_needs_copy;
  logic       running;
  logic       applying;
  logic [1:0] apply_count;
  logic       copy_issue;
  logic       copy_done;
  logic [3:0] lines_in_flight;

  assign copy_issue = commit_waiting & !applying & injector_idle & !running
                    & (lines_in_flight == 4'd0) & !(run_pending & !pending_needs_copy);
  assign copy_done = applying & (apply_count == 2'(APPLY_GAP - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_waiting <= 1'b0;
      applying <= 1'b0;
      apply_count <= '0;
    end else begin
      if (commit_taken) begin
        commit_waiting <= 1'b1;
      end
      if (copy_issue) begin
        applying <= 1'b1;
        apply_count <= '0;
      end
      if (applying) begin
        apply_count <= apply_count + 2'd1;
      end
      if (copy_done) begin
        applying <= 1'b0;
        commit_waiting <= 1'b0;
      end
    end
  end

  // frame pending and memory reads
  logic       read_seen;
  logic [8:0] reads;
  logic [3:0] run_block;
  logic       start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_seen <= 1'b0;
    end else begin
      read_seen <= read_strobe[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_pending <= 1'b0;
      pending_needs_copy <= 1'b0;
      memory_busy <= 1'b0;
      reads <= '0;
      run_block <= '0;
    end else begin
      if (frame_done) begin
        run_pending <= 1'b1;
        pending_needs_copy <= commit_waiting & !copy_done;
        memory_busy <= 1'b1;
        run_block <= frame_block;
      end else begin
        if (start) begin
          run_pending <= 1'b0;
          reads <= '0;
        end
        if (copy_done) begin
          pending_needs_copy <= 1'b0;
        end
        if (read_seen & memory_busy) begin
          reads <= reads + 9'd1;
          if (reads == 9'(RUN_WINDOWS - 1)) begin
            memory_busy <= 1'b0;
          end
        end
      end
    end
  end

  // window issue with output credits
  logic [5:0]             line;
  logic [2:0]             window;
  logic                   first;
  logic [CREDIT_BITS-1:0] credits;
  logic                   issue;
  logic                   reserve;

  assign start = run_pending & !running & !(pending_needs_copy & commit_waiting);
  assign issue = running & ((window != 3'd0) | (credits != '0));
  assign reserve = issue & (window == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      first <= 1'b0;
      line <= '0;
      window <= '0;
    end else if (start) begin
      running <= 1'b1;
      first <= 1'b1;
      line <= '0;
      window <= '0;
    end else if (issue) begin
      first <= 1'b0;
      window <= window + 3'd1;
      if (window == 3'(TILE_CHANNELS - 1)) begin
        line <= line + 6'd1;
        if (line == 6'(SCANLINES - 1)) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CREDITS);
      lines_in_flight <= '0;
    end else begin
      credits <= credits - CREDIT_BITS'(reserve) + CREDIT_BITS'(credit_return);
      lines_in_flight <= lines_in_flight + 4'(reserve) - 4'(block_written);
    end
  end

  // two register stages to every tile
  logic       run_q;
  logic       start_q;
  logic [3:0] block_q;
  logic       apply_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      start_q <= 1'b0;
      block_q <= '0;
      apply_q <= 1'b0;
      seq_run <= '0;
      seq_start <= '0;
      seq_block <= '0;
      seq_apply <= '0;
    end else begin
      run_q <= issue;
      start_q <= issue & first;
      block_q <= run_block;
      apply_q <= copy_issue;
      seq_run <= {TILES{run_q}};
      seq_start <= {TILES{start_q}};
      seq_block <= {TILES{block_q}};
      seq_apply <= {TILES{apply_q}};
    end
  end

  // checks
  logic checked;

  grebe_reset_check u_check (
    .clk    (clk),
    .reset  (!rst_n),
    .checked(checked)
  );

  read_lockstep: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) read_strobe == '0 || read_strobe == '1);
  credit_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) credits <= CREDIT_BITS'(CREDITS));
  flight_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) !(block_written && lines_in_flight == 4'd0));

endmodule
