module grebe_reset_check
  import grebe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  output logic checked
);

  // registers power up unknown, so checks wait until reset has been held for its minimum length
  logic [2:0] held = '0;
  logic       armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset !== 1'b1) begin
      held <= '0;
    end else if (held != 3'(RESET_CYCLES)) begin
      held <= held + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset === 1'b1 && held == 3'(RESET_CYCLES - 1)) begin
      armed <= 1'b1;
    end
  end

  assign checked = armed;

endmodule
