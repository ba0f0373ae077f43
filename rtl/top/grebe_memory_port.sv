module grebe_memory_port
  import grebe_pkg::*;
#(
  parameter int PORT = 0
)
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // tile read
  input  logic                    rd_enable,
  input  logic [ADDRESS_BITS-1:0] rd_addr_even,
  input  logic [ADDRESS_BITS-1:0] rd_addr_odd,
  output logic [WORD_BITS-1:0]    rd_data_even,
  output logic [WORD_BITS-1:0]    rd_data_odd,
  output logic                    read_strobe,

  // write broadcast
  input  logic                    write_valid,
  input  logic                    write_clear,
  input  logic [2:0]              write_tile,
  input  logic                    write_odd,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WORD_BITS-1:0]    write_data
);

  logic                    selected;
  logic                    write_even_next;
  logic                    write_odd_next;
  logic                    data_clock;
  logic [WORD_BITS-1:0]    data_q;
  logic                    even_enable_q;
  logic                    even_write_q;
  logic [ADDRESS_BITS-1:0] even_address_q;
  logic                    odd_enable_q;
  logic                    odd_write_q;
  logic [ADDRESS_BITS-1:0] odd_address_q;

  // request mux, a tile read wins
  assign selected = write_valid & (write_clear | (write_tile == 3'(PORT)));
  assign write_even_next = selected & (write_clear | !write_odd);
  assign write_odd_next = selected & (write_clear | write_odd);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_enable_q <= 1'b0;
      even_write_q <= 1'b0;
      odd_enable_q <= 1'b0;
      odd_write_q <= 1'b0;
    end else begin
      even_enable_q <= rd_enable | write_even_next;
      even_write_q <= !rd_enable & write_even_next;
      odd_enable_q <= rd_enable | write_odd_next;
      odd_write_q <= !rd_enable & write_odd_next;
    end
  end

  always_ff @(posedge clk) begin
    even_address_q <= rd_enable ? rd_addr_even : write_address;
    odd_address_q <= rd_enable ? rd_addr_odd : write_address;
  end

  // write data
  grebe_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (selected),
    .test_enable(scan_en),
    .gated_clk  (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_q <= write_data;
  end

  // pins driven straight from the registers
  grebe_sram u_sram_even (
    .clk       (clk),
    .enable    (even_enable_q),
    .write     (even_write_q),
    .address   (even_address_q),
    .write_data(data_q),
    .read_data (rd_data_even)
  );

  grebe_sram u_sram_odd (
    .clk       (clk),
    .enable    (odd_enable_q),
    .write     (odd_write_q),
    .address   (odd_address_q),
    .write_data(data_q),
    .read_data (rd_data_odd)
  );

  assign read_strobe = even_enable_q & !even_write_q;

  // checks
  logic checked;

  grebe_reset_check u_check (
    .clk    (clk),
    .reset  (!rst_n),
    .checked(checked)
  );

  // the sequencer keeps reads and writes apart
  no_collision: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checked) !(rd_enable && selected));

endmodule
