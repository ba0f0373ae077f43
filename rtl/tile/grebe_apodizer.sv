module grebe_apodizer
  import grebe_pkg::*;
(
  input  logic                            product_clk,
  input  logic                            partial_clk,
  input  logic signed [SUM_BITS-1:0]      sum,
  input  logic [WEIGHT_BITS-1:0]          weight,
  output logic signed [PARTIAL_BITS-1:0]  partial
);

  localparam int LOW_WEIGHT_BITS = WEIGHT_BITS / 2;
  localparam int HIGH_WEIGHT_BITS = WEIGHT_BITS - LOW_WEIGHT_BITS;
  localparam int LOW_BITS = SUM_BITS + LOW_WEIGHT_BITS;
  localparam int HIGH_BITS = SUM_BITS + HIGH_WEIGHT_BITS;

  // two half products
  logic signed [LOW_WEIGHT_BITS:0] low_weight;
  logic signed [HIGH_WEIGHT_BITS:0] high_weight;
  logic signed [LOW_BITS-1:0] low_product;
  logic signed [HIGH_BITS-1:0] high_product;

  assign low_weight = {1'b0, weight[LOW_WEIGHT_BITS-1:0]};
  assign high_weight = {1'b0, weight[WEIGHT_BITS-1:LOW_WEIGHT_BITS]};

  always_ff @(posedge product_clk) begin
    low_product <= LOW_BITS'(sum) * LOW_BITS'(low_weight);
    high_product <= HIGH_BITS'(sum) * HIGH_BITS'(high_weight);
  end

  // sum of the halves
  always_ff @(posedge partial_clk) begin
    partial <= PARTIAL_BITS'(low_product) + (PARTIAL_BITS'(high_product) <<< LOW_WEIGHT_BITS);
  end

endmodule
