module grebe_lane
  import grebe_pkg::*;
(
  input  logic                            clk,
  input  logic                            hold_clk,
  input  logic                            product_clk,
  input  logic                            partial_clk,
  input  logic [HALVES*SAMPLE_BITS-1:0]   read_even,
  input  logic [HALVES*SAMPLE_BITS-1:0]   read_odd,
  output logic [HALVES*SAMPLE_BITS-1:0]   held_even,
  output logic [HALVES*SAMPLE_BITS-1:0]   held_odd,
  input  logic [SAMPLE_BITS-1:0]          early,
  input  logic [SAMPLE_BITS-1:0]          late,
  input  logic [2:0]                      fraction,
  input  logic                            load,
  input  logic [WEIGHT_BITS-1:0]          weight,
  output logic [PARTIAL_BITS-1:0]         partial
);

  // read words
  always_ff @(posedge hold_clk) begin
    held_even <= read_even;
    held_odd <= read_odd;
  end

  // aligned pair
  logic signed [SAMPLE_BITS-1:0] aligned_early;
  logic signed [SAMPLE_BITS-1:0] aligned_late;
  logic [2:0] aligned_fraction;

  always_ff @(posedge clk) begin
    aligned_early <= early;
    aligned_late <= late;
    aligned_fraction <= fraction;
  end

  // interpolation as 8 * late + f * (early - late)
  logic signed [INTERP_BITS-1:0] wide_early;
  logic signed [INTERP_BITS-1:0] wide_late;
  logic signed [INTERP_BITS-1:0] difference;
  logic signed [INTERP_BITS-1:0] interpolated_next;
  logic signed [INTERP_BITS-1:0] interpolated;

  assign wide_early = INTERP_BITS'(aligned_early);
  assign wide_late = INTERP_BITS'(aligned_late);
  assign difference = wide_early - wide_late;
  assign interpolated_next = (wide_late <<< 3)
                           + (aligned_fraction[0] ? difference : '0)
                           + (aligned_fraction[1] ? difference <<< 1 : '0)
                           + (aligned_fraction[2] ? difference <<< 2 : '0);

  always_ff @(posedge clk) interpolated <= interpolated_next;

  // channel sum
  logic signed [SUM_BITS-1:0] sum;

  always_ff @(posedge clk) sum <= load ? SUM_BITS'(interpolated) : sum + SUM_BITS'(interpolated);

  grebe_apodizer u_apodizer (
    .product_clk(product_clk),
    .partial_clk(partial_clk),
    .sum        (sum),
    .weight     (weight),
    .partial    (partial)
  );

endmodule
