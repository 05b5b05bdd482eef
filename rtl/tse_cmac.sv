// Complex multiply lane

module tse_cmac (
  input  logic               clk,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic signed [11:0] tap_i,
  input  logic signed [11:0] tap_q,
  output logic signed [28:0] product_i,
  output logic signed [28:0] product_q
);

  logic signed [27:0] partial_ii;
  logic signed [27:0] partial_qq;
  logic signed [27:0] partial_qi;
  logic signed [27:0] partial_iq;

  // Form the partial products
  always_ff @(posedge clk) begin
    partial_ii <= 28'(sample_i) * 28'(tap_i);
    partial_qq <= 28'(sample_q) * 28'(tap_q);
    partial_qi <= 28'(sample_q) * 28'(tap_i);
    partial_iq <= 28'(sample_i) * 28'(tap_q);
  end

  // Sum them as sample times conjugate tap
  always_ff @(posedge clk) begin
    product_i <= 29'(partial_ii) + 29'(partial_qq);
    product_q <= 29'(partial_qi) - 29'(partial_iq);
  end

endmodule
