module grebe_block_fifo
#(
  parameter int DEPTH = 6,
  parameter int WIDTH = 262
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] write_entry,
  input  logic             read,
  output logic             empty,
  output logic [WIDTH-1:0] read_entry
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0]        read_select;
  logic [COUNT_BITS-1:0]   count;
  logic [WIDTH-1:0]        storage [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(read);
    end
  end

  // storage, one clock gate an entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] value;

    grebe_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (write & (write_pointer == POINTER_BITS'(entry))),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= write_entry;
    end

    assign storage[entry] = value;
  end

  assign empty = count == '0;
  // one-hot read select
  always_comb begin
    read_entry = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      read_entry = read_entry | (storage[entry] & {WIDTH{read_select[entry]}});
    end
  end

  // checks
  logic checked;

  grebe_reset_check u_check (
    .clk    (clk),
    .reset  (!rst_n),
    .checked(checked)
  );

  no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) !(write && !read && count == COUNT_BITS'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) !(read && empty));

endmodule
