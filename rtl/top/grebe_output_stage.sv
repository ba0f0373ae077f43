module grebe_output_stage
  import grebe_pkg::*;
#(
  parameter int DEPTH = 6
)
(
  input  logic                 clk,
  input  logic                 port_rst_n,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // blocks from the sum tree
  input  logic                 block_valid,
  input  logic [LINE_BITS-1:0] block_line,
  input  logic [WORD_BITS-1:0] block_data,
  output logic                 credit_return,

  // slice output port
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [LINE_BITS-1:0] out_line,
  output logic [WORD_BITS-1:0] out_data
);

  localparam int ENTRY_BITS = LINE_BITS + WORD_BITS;

  logic                  empty;
  logic                  pop;
  logic [ENTRY_BITS-1:0] head;
  logic                  out_clock;

  grebe_block_fifo #(
    .DEPTH(DEPTH),
    .WIDTH(ENTRY_BITS)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (block_valid),
    .write_entry({block_line, block_data}),
    .read       (pop),
    .empty      (empty),
    .read_entry (head)
  );

  // output register
  assign pop = !empty & (!out_valid | out_ready) & port_rst_n;

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      out_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      out_valid <= !empty | (out_valid & !out_ready);
      credit_return <= pop;
    end
  end

  grebe_clock_gate u_out_gate (
    .clk        (clk),
    .enable     (pop),
    .test_enable(scan_en),
    .gated_clk  (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_line <= head[ENTRY_BITS-1:WORD_BITS];
    out_data <= head[WORD_BITS-1:0];
  end

endmodule
