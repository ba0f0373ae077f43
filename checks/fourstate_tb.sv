`timescale 1ns/1ps
module fourstate_tb;
  import grebe_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 1200;

  logic                  clk = 1'b0;
  logic                  rst_n;
  logic                  in_valid;
  logic                  in_ready;
  logic [TAG_BITS-1:0]   in_tag;
  logic [WORD_BITS-1:0]  in_data;
  logic                  in_error;
  logic                  out_valid;
  logic                  out_ready;
  logic [LINE_BITS-1:0]  out_line;
  logic [WORD_BITS-1:0]  out_data;
  logic                  scan_en;
  logic [TOP_CHAINS-1:0] scan_in;
  logic [TOP_CHAINS-1:0] scan_out;

  grebe_bf dut (.*);

  always #0.5 clk = ~clk;

  // tile ports and resets, by reference into the slice
  logic [TILES-1:0] tile_rst_n, part_valid, ring_out_valid, rd_enable;
  `define TILE_PORTS(index) \
    assign tile_rst_n[index] = dut.u_tile``index.rst_n; \
    assign part_valid[index] = dut.u_tile``index.part_valid; \
    assign ring_out_valid[index] = dut.u_tile``index.ring_out_valid; \
    assign rd_enable[index] = dut.u_tile``index.rd_enable;
  `TILE_PORTS(0)
  `TILE_PORTS(1)
  `TILE_PORTS(2)
  `TILE_PORTS(3)
  `TILE_PORTS(4)
  `TILE_PORTS(5)
  `TILE_PORTS(6)
  `TILE_PORTS(7)

  // a level is checked from the first edge after its own reset input is released
  bit slice_out_of_reset = 1'b0;
  bit slice_reset_seen = 1'b0;
  bit [TILES-1:0] tile_out_of_reset = '0;
  bit [TILES-1:0] tile_reset_seen = '0;
  int cycle = 0;
  int unknown_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0) slice_reset_seen <= 1'b1;
    if (slice_reset_seen && rst_n === 1'b1) slice_out_of_reset <= 1'b1;
    for (int t = 0; t < TILES; t++) begin
      if (tile_rst_n[t] === 1'b0) tile_reset_seen[t] <= 1'b1;
      if (tile_reset_seen[t] && tile_rst_n[t] === 1'b1) tile_out_of_reset[t] <= 1'b1;
    end
  end

  int blocks_out = 0;
  int partial_beats = 0;
  int reads = 0;

  always @(negedge clk) begin
    automatic string unknown = "";
    if (out_valid === 1'b1 && out_ready === 1'b1) blocks_out++;
    if (part_valid[0] === 1'b1) partial_beats++;
    if (rd_enable[0] === 1'b1) reads++;
    if (slice_out_of_reset) begin
      if ($isunknown(in_ready)) unknown = {unknown, " in_ready"};
      if ($isunknown(out_valid)) unknown = {unknown, " out_valid"};
      if ($isunknown(in_error)) unknown = {unknown, " in_error"};
      if ($isunknown(scan_out)) unknown = {unknown, " scan_out"};
    end
    for (int t = 0; t < TILES; t++) begin
      if (tile_out_of_reset[t]) begin
        if ($isunknown(part_valid[t])) unknown = {unknown, $sformatf(" u_tile%0d.part_valid", t)};
        if ($isunknown(ring_out_valid[t])) unknown = {unknown, $sformatf(" u_tile%0d.ring_out_valid", t)};
        if ($isunknown(rd_enable[t])) unknown = {unknown, $sformatf(" u_tile%0d.rd_enable", t)};
      end
    end
    if (unknown != "") begin
      unknown_cycles++;
      if (unknown_cycles <= 10) $display("FOURSTATE unknown in cycle %0d:%s", cycle, unknown);
    end
  end

  // one input beat, held until taken
  task automatic send(input logic [TAG_BITS-1:0] tag, input logic [WORD_BITS-1:0] data);
    in_valid <= 1'b1;
    in_tag <= tag;
    in_data <= data;
    do @(posedge clk); while (in_ready !== 1'b1);
    in_valid <= 1'b0;
  endtask

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_tag = '0;
    in_data = '0;
    out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    // a commit, then two blocks of every channel; the first index after reset is dropped
    send({1'b1, 1'b1, 9'd0}, '0);
    for (int block = 0; block < 2; block++)
      for (int channel = 0; channel < CHANNELS; channel++)
        send({1'b0, 4'(block), 6'(channel)}, {8{32'(channel * 7919 + block)}});

    while (cycle < RESET_CYCLES + RUN_CYCLES) @(posedge clk);
    if (!slice_out_of_reset || tile_out_of_reset != '1) begin
      $error("FOURSTATE FAIL: a reset was never released (slice %0b, tiles %b)", slice_out_of_reset, tile_out_of_reset);
    end else if (unknown_cycles != 0) begin
      $error("FOURSTATE FAIL: control outputs unknown in %0d cycles", unknown_cycles);
    end else begin
      $display("FOURSTATE PASS: %0d cycles, %0d output blocks, %0d partial beats and %0d reads in u_tile0, no control output unknown after reset",
               cycle, blocks_out, partial_beats, reads);
    end
    $finish;
  end
endmodule
