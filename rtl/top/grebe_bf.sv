module grebe_bf
  import grebe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [TAG_BITS-1:0]   in_tag,
  input  logic [WORD_BITS-1:0]  in_data,
  output logic                  in_error,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [LINE_BITS-1:0]  out_line,
  output logic [WORD_BITS-1:0]  out_data,
  input  logic                  scan_en,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int FIFO_DEPTH = 6;

  // reset
  logic             port_rst_n;
  logic             input_rst_n;
  logic             sequencer_rst_n;
  logic             injector_rst_n;
  logic             ring_rst_n;
  logic             sum_rst_n;
  logic             output_rst_n;
  logic [TILES-1:0] memory_rst_n;
  logic [TILES-1:0] tile_rst_n;

  grebe_reset_pipeline u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .input_rst_n    (input_rst_n),
    .sequencer_rst_n(sequencer_rst_n),
    .injector_rst_n (injector_rst_n),
    .ring_rst_n     (ring_rst_n),
    .sum_rst_n      (sum_rst_n),
    .output_rst_n   (output_rst_n),
    .memory_rst_n   (memory_rst_n),
    .tile_rst_n     (tile_rst_n)
  );

  // input stage
  logic                    memory_ready;
  logic                    clear_valid;
  logic [ADDRESS_BITS-1:0] clear_address;
  logic                    memory_busy;
  logic                    commit_waiting;
  logic                    frame_done;
  logic [3:0]              frame_block;
  logic                    commit_taken;
  logic                    config_ready;
  logic                    config_valid;
  logic [7:0]              config_mask;
  logic [WORD_BITS-1:0]    config_data;
  logic                    write_valid;
  logic                    write_clear;
  logic [2:0]              write_tile;
  logic                    write_odd;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [WORD_BITS-1:0]    write_data;

  grebe_input_stage u_input (
    .clk           (clk),
    .port_rst_n    (port_rst_n),
    .rst_n         (input_rst_n),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_tag        (in_tag),
    .in_data       (in_data),
    .in_error      (in_error),
    .memory_ready  (memory_ready),
    .clear_valid   (clear_valid),
    .clear_address (clear_address),
    .memory_busy   (memory_busy),
    .commit_waiting(commit_waiting),
    .frame_done    (frame_done),
    .frame_block   (frame_block),
    .commit_taken  (commit_taken),
    .config_ready  (config_ready),
    .config_valid  (config_valid),
    .config_mask   (config_mask),
    .config_data   (config_data),
    .write_valid   (write_valid),
    .write_clear   (write_clear),
    .write_tile    (write_tile),
    .write_odd     (write_odd),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // frame sequencer
  logic                  injector_idle;
  logic [TILES-1:0]      read_strobe;
  logic                  block_valid;
  logic [LINE_BITS-1:0]  block_line;
  logic [WORD_BITS-1:0]  block_data;
  logic                  credit_return;
  logic [TILES-1:0]      seq_run;
  logic [TILES-1:0]      seq_start;
  logic [TILES-1:0][3:0] seq_block;
  logic [TILES-1:0]      seq_apply;

  grebe_frame_sequencer #(
    .CREDITS(FIFO_DEPTH)
  ) u_sequencer (
    .clk           (clk),
    .rst_n         (sequencer_rst_n),
    .memory_ready  (memory_ready),
    .clear_valid   (clear_valid),
    .clear_address (clear_address),
    .frame_done    (frame_done),
    .frame_block   (frame_block),
    .commit_taken  (commit_taken),
    .memory_busy   (memory_busy),
    .commit_waiting(commit_waiting),
    .read_strobe   (read_strobe),
    .injector_idle (injector_idle),
    .block_written (block_valid),
    .credit_return (credit_return),
    .seq_run       (seq_run),
    .seq_start     (seq_start),
    .seq_block     (seq_block),
    .seq_apply     (seq_apply)
  );

  // configuration ring
  logic                                ring_inject_valid;
  logic [RING_BITS-1:0]                ring_inject_data;
  logic                                ring_cross_valid;
  logic [RING_BITS-1:0]                ring_cross_data;
  logic [TILES-1:0]                    ring_valid;
  logic [RING_BITS-1:0]                ring_data [TILES];
  logic [RING_BITS-1:0]                ring_return_unused;

  grebe_config_injector u_injector (
    .clk         (clk),
    .rst_n       (injector_rst_n),
    .scan_en     (scan_en),
    .config_valid(config_valid),
    .config_mask (config_mask),
    .config_data (config_data),
    .config_ready(config_ready),
    .ring_valid  (ring_inject_valid),
    .ring_data   (ring_inject_data),
    .return_valid(ring_valid[4]),
    .idle        (injector_idle)
  );

  // the ring crosses the spine between the two rows
  grebe_ring_stage u_ring_cross (
    .clk      (clk),
    .rst_n    (ring_rst_n),
    .in_valid (ring_valid[3]),
    .in_data  (ring_data[3]),
    .out_valid(ring_cross_valid),
    .out_data (ring_cross_data)
  );

  // memory ports
  logic [TILES-1:0]                   rd_enable;
  logic [TILES-1:0][ADDRESS_BITS-1:0] rd_addr_even;
  logic [TILES-1:0][ADDRESS_BITS-1:0] rd_addr_odd;
  logic [TILES-1:0][WORD_BITS-1:0]    rd_data_even;
  logic [TILES-1:0][WORD_BITS-1:0]    rd_data_odd;

  grebe_memory_port #(
    .PORT(0)
  ) u_port0 (
    .clk          (clk),
    .rst_n        (memory_rst_n[0]),
    .scan_en      (scan_en),
    .rd_enable    (rd_enable[0]),
    .rd_addr_even (rd_addr_even[0]),
    .rd_addr_odd  (rd_addr_odd[0]),
    .rd_data_even (rd_data_even[0]),
    .rd_data_odd  (rd_data_odd[0]),
    .read_strobe  (read_strobe[0]),
    .write_valid  (write_valid),
    .write_clear  (write_clear),
    .write_tile   (write_tile),
    .write_odd    (write_odd),
    .write_address(write_address),
    .write_data   (write_data)
  );

  grebe_memory_port #(
    .PORT(1)
  ) u_port1 (
    .clk          (clk),
    .rst_n        (memory_rst_n[1]),
    .scan_en      (scan_en),
    .rd_enable    (rd_enable[1]),
    .rd_addr_even (rd_addr_even[1]),
    .rd_addr_odd  (rd_addr_odd[1]),
    .rd_data_even (rd_data_even[1]),
    .rd_data_odd  (rd_data_odd[1]),
    .read_strobe  (read_strobe[1]),
    .write_valid  (write_valid),
    .write_clear  (write_clear),
    .write_tile   (write_tile),
    .write_odd    (write_odd),
    .write_address(write_address),
    .write_data   (write_data)
  );

  grebe_memory_port #(
    .PORT(2)
  ) u_port2 (
    .clk          (clk),
    .rst_n        (memory_rst_n[2]),
    .scan_en      (scan_en),
    .rd_enable    (rd_enable[2]),
    .rd_addr_even (rd_addr_even[2]),
    .rd_addr_odd  (rd_addr_odd[2]),
    .rd_data_even (rd_data_even[2]),
    .rd_data_odd  (rd_data_odd[2]),
    .read_strobe  (read_strobe[2]),
    .write_valid  (write_valid),
    .write_clear  (write_clear),
    .write_tile   (write_tile),
    .write_odd    (write_odd),
    .write_address(write_address),
    .write_data   (write_data)
  );

  grebe_memory_port #(
    .PORT(3)
  ) u_port3 (
    .clk          (clk),
    .rst_n        (memory_rst_n[3]),
    .scan_en      (scan_en),
    .rd_enable    (rd_enable[3]),
    .rd_addr_even (rd_addr_even[3]),
    .rd_addr_odd  (rd_addr_odd[3]),
    .rd_data_even (rd_data_even[3]),
    .rd_data_odd  (rd_data_odd[3]),
    .read_strobe  (read_strobe[3]),
    .write_valid  (write_valid),
    .write_clear  (write_clear),
    .write_tile   (write_tile),
    .write_odd    (write_odd),
    .write_address(write_address),
    .write_data   (write_data)
  );

  grebe_memory_port #(
    .PORT(4)
  ) u_port4 (
    .clk          (clk),
    .rst_n        (memory_rst_n[4]),
    .scan_en      (scan_en),
    .rd_enable    (rd_enable[4]),
    .rd_addr_even (rd_addr_even[4]),
    .rd_addr_odd  (rd_addr_odd[4]),
    .rd_data_even (rd_data_even[4]),
    .rd_data_odd  (rd_data_odd[4]),
    .read_strobe  (read_strobe[4]),
    .write_valid  (write_valid),
    .write_clear  (write_clear),
    .write_tile   (write_tile),
    .write_odd    (write_odd),
    .write_address(write_address),
    .write_data   (write_data)
  );

  grebe_memory_port #(
    .PORT(5)
  ) u_port5 (
    .clk          (clk),
    .rst_n        (memory_rst_n[5]),
    .scan_en      (scan_en),
    .rd_enable    (rd_enable[5]),
    .rd_addr_even (rd_addr_even[5]),
    .rd_addr_odd  (rd_addr_odd[5]),
    .rd_data_even (rd_data_even[5]),
    .rd_data_odd  (rd_data_odd[5]),
    .read_strobe  (read_strobe[5]),
    .write_valid  (write_valid),
    .write_clear  (write_clear),
    .write_tile   (write_tile),
    .write_odd    (write_odd),
    .write_address(write_address),
    .write_data   (write_data)
  );

  grebe_memory_port #(
    .PORT(6)
  ) u_port6 (
    .clk          (clk),
    .rst_n        (memory_rst_n[6]),
    .scan_en      (scan_en),
    .rd_enable    (rd_enable[6]),
    .rd_addr_even (rd_addr_even[6]),
    .rd_addr_odd  (rd_addr_odd[6]),
    .rd_data_even (rd_data_even[6]),
    .rd_data_odd  (rd_data_odd[6]),
    .read_strobe  (read_strobe[6]),
    .write_valid  (write_valid),
    .write_clear  (write_clear),
    .write_tile   (write_tile),
    .write_odd    (write_odd),
    .write_address(write_address),
    .write_data   (write_data)
  );

  grebe_memory_port #(
    .PORT(7)
  ) u_port7 (
    .clk          (clk),
    .rst_n        (memory_rst_n[7]),
    .scan_en      (scan_en),
    .rd_enable    (rd_enable[7]),
    .rd_addr_even (rd_addr_even[7]),
    .rd_addr_odd  (rd_addr_odd[7]),
    .rd_data_even (rd_data_even[7]),
    .rd_data_odd  (rd_data_odd[7]),
    .read_strobe  (read_strobe[7]),
    .write_valid  (write_valid),
    .write_clear  (write_clear),
    .write_tile   (write_tile),
    .write_odd    (write_odd),
    .write_address(write_address),
    .write_data   (write_data)
  );

  // tiles
  logic [TILES-1:0]                  part_valid;
  logic [TILES-1:0][BEAT_BITS-1:0]   part_data;
  logic [TILES-1:0][TILE_CHAINS-1:0] tile_scan_out;

  grebe_tile u_tile0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .tile_id       (3'd0),
    .seq_run       (seq_run[0]),
    .seq_start     (seq_start[0]),
    .seq_block     (seq_block[0]),
    .seq_apply     (seq_apply[0]),
    .ring_in_valid (ring_inject_valid),
    .ring_in_data  (ring_inject_data),
    .ring_out_valid(ring_valid[0]),
    .ring_out_data (ring_data[0]),
    .rd_enable     (rd_enable[0]),
    .rd_addr_even  (rd_addr_even[0]),
    .rd_addr_odd   (rd_addr_odd[0]),
    .rd_data_even  (rd_data_even[0]),
    .rd_data_odd   (rd_data_odd[0]),
    .part_valid    (part_valid[0]),
    .part_data     (part_data[0]),
    .scan_en       (scan_en),
    .scan_in       ({scan_in[3], scan_in[2], scan_in[1], scan_in[0]}),
    .scan_out      (tile_scan_out[0])
  );

  grebe_tile u_tile1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .tile_id       (3'd1),
    .seq_run       (seq_run[1]),
    .seq_start     (seq_start[1]),
    .seq_block     (seq_block[1]),
    .seq_apply     (seq_apply[1]),
    .ring_in_valid (ring_valid[0]),
    .ring_in_data  (ring_data[0]),
    .ring_out_valid(ring_valid[1]),
    .ring_out_data (ring_data[1]),
    .rd_enable     (rd_enable[1]),
    .rd_addr_even  (rd_addr_even[1]),
    .rd_addr_odd   (rd_addr_odd[1]),
    .rd_data_even  (rd_data_even[1]),
    .rd_data_odd   (rd_data_odd[1]),
    .part_valid    (part_valid[1]),
    .part_data     (part_data[1]),
    .scan_en       (scan_en),
    .scan_in       ({scan_in[7], scan_in[6], scan_in[5], scan_in[4]}),
    .scan_out      (tile_scan_out[1])
  );

  grebe_tile u_tile2 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .tile_id       (3'd2),
    .seq_run       (seq_run[2]),
    .seq_start     (seq_start[2]),
    .seq_block     (seq_block[2]),
    .seq_apply     (seq_apply[2]),
    .ring_in_valid (ring_valid[1]),
    .ring_in_data  (ring_data[1]),
    .ring_out_valid(ring_valid[2]),
    .ring_out_data (ring_data[2]),
    .rd_enable     (rd_enable[2]),
    .rd_addr_even  (rd_addr_even[2]),
    .rd_addr_odd   (rd_addr_odd[2]),
    .rd_data_even  (rd_data_even[2]),
    .rd_data_odd   (rd_data_odd[2]),
    .part_valid    (part_valid[2]),
    .part_data     (part_data[2]),
    .scan_en       (scan_en),
    .scan_in       ({scan_in[11], scan_in[10], scan_in[9], scan_in[8]}),
    .scan_out      (tile_scan_out[2])
  );

  grebe_tile u_tile3 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .tile_id       (3'd3),
    .seq_run       (seq_run[3]),
    .seq_start     (seq_start[3]),
    .seq_block     (seq_block[3]),
    .seq_apply     (seq_apply[3]),
    .ring_in_valid (ring_valid[2]),
    .ring_in_data  (ring_data[2]),
    .ring_out_valid(ring_valid[3]),
    .ring_out_data (ring_data[3]),
    .rd_enable     (rd_enable[3]),
    .rd_addr_even  (rd_addr_even[3]),
    .rd_addr_odd   (rd_addr_odd[3]),
    .rd_data_even  (rd_data_even[3]),
    .rd_data_odd   (rd_data_odd[3]),
    .part_valid    (part_valid[3]),
    .part_data     (part_data[3]),
    .scan_en       (scan_en),
    .scan_in       ({scan_in[15], scan_in[14], scan_in[13], scan_in[12]}),
    .scan_out      (tile_scan_out[3])
  );

  grebe_tile u_tile4 (
    .clk           (clk),
    .rst_n         (tile_rst_n[4]),
    .tile_id       (3'd4),
    .seq_run       (seq_run[4]),
    .seq_start     (seq_start[4]),
    .seq_block     (seq_block[4]),
    .seq_apply     (seq_apply[4]),
    .ring_in_valid (ring_valid[5]),
    .ring_in_data  (ring_data[5]),
    .ring_out_valid(ring_valid[4]),
    .ring_out_data (ring_return_unused),
    .rd_enable     (rd_enable[4]),
    .rd_addr_even  (rd_addr_even[4]),
    .rd_addr_odd   (rd_addr_odd[4]),
    .rd_data_even  (rd_data_even[4]),
    .rd_data_odd   (rd_data_odd[4]),
    .part_valid    (part_valid[4]),
    .part_data     (part_data[4]),
    .scan_en       (scan_en),
    .scan_in       ({scan_in[19], scan_in[18], scan_in[17], scan_in[16]}),
    .scan_out      (tile_scan_out[4])
  );

  grebe_tile u_tile5 (
    .clk           (clk),
    .rst_n         (tile_rst_n[5]),
    .tile_id       (3'd5),
    .seq_run       (seq_run[5]),
    .seq_start     (seq_start[5]),
    .seq_block     (seq_block[5]),
    .seq_apply     (seq_apply[5]),
    .ring_in_valid (ring_valid[6]),
    .ring_in_data  (ring_data[6]),
    .ring_out_valid(ring_valid[5]),
    .ring_out_data (ring_data[5]),
    .rd_enable     (rd_enable[5]),
    .rd_addr_even  (rd_addr_even[5]),
    .rd_addr_odd   (rd_addr_odd[5]),
    .rd_data_even  (rd_data_even[5]),
    .rd_data_odd   (rd_data_odd[5]),
    .part_valid    (part_valid[5]),
    .part_data     (part_data[5]),
    .scan_en       (scan_en),
    .scan_in       ({scan_in[23], scan_in[22], scan_in[21], scan_in[20]}),
    .scan_out      (tile_scan_out[5])
  );

  grebe_tile u_tile6 (
    .clk           (clk),
    .rst_n         (tile_rst_n[6]),
    .tile_id       (3'd6),
    .seq_run       (seq_run[6]),
    .seq_start     (seq_start[6]),
    .seq_block     (seq_block[6]),
    .seq_apply     (seq_apply[6]),
    .ring_in_valid (ring_valid[7]),
    .ring_in_data  (ring_data[7]),
    .ring_out_valid(ring_valid[6]),
    .ring_out_data (ring_data[6]),
    .rd_enable     (rd_enable[6]),
    .rd_addr_even  (rd_addr_even[6]),
    .rd_addr_odd   (rd_addr_odd[6]),
    .rd_data_even  (rd_data_even[6]),
    .rd_data_odd   (rd_data_odd[6]),
    .part_valid    (part_valid[6]),
    .part_data     (part_data[6]),
    .scan_en       (scan_en),
    .scan_in       ({scan_in[27], scan_in[26], scan_in[25], scan_in[24]}),
    .scan_out      (tile_scan_out[6])
  );

  grebe_tile u_tile7 (
    .clk           (clk),
    .rst_n         (tile_rst_n[7]),
    .tile_id       (3'd7),
    .seq_run       (seq_run[7]),
    .seq_start     (seq_start[7]),
    .seq_block     (seq_block[7]),
    .seq_apply     (seq_apply[7]),
    .ring_in_valid (ring_cross_valid),
    .ring_in_data  (ring_cross_data),
    .ring_out_valid(ring_valid[7]),
    .ring_out_data (ring_data[7]),
    .rd_enable     (rd_enable[7]),
    .rd_addr_even  (rd_addr_even[7]),
    .rd_addr_odd   (rd_addr_odd[7]),
    .rd_data_even  (rd_data_even[7]),
    .rd_data_odd   (rd_data_odd[7]),
    .part_valid    (part_valid[7]),
    .part_data     (part_data[7]),
    .scan_en       (scan_en),
    .scan_in       ({scan_in[31], scan_in[30], scan_in[29], scan_in[28]}),
    .scan_out      (tile_scan_out[7])
  );

  assign scan_out = tile_scan_out;

  // sum tree and output
  grebe_sum_tree u_sum (
    .clk        (clk),
    .rst_n      (sum_rst_n),
    .scan_en    (scan_en),
    .part_valid (part_valid),
    .part_data  (part_data),
    .block_valid(block_valid),
    .block_line (block_line),
    .block_data (block_data)
  );

  grebe_output_stage #(
    .DEPTH(FIFO_DEPTH)
  ) u_output (
    .clk          (clk),
    .port_rst_n   (port_rst_n),
    .rst_n        (output_rst_n),
    .scan_en      (scan_en),
    .block_valid  (block_valid),
    .block_line   (block_line),
    .block_data   (block_data),
    .credit_return(credit_return),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_line     (out_line),
    .out_data     (out_data)
  );

endmodule
