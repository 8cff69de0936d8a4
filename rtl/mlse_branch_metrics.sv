module mlse_branch_metrics (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic                 enable,
  input  logic [7:0]           sample,
  input  logic [15:0][7:0]     level,
  output logic [15:0][6:0]     metric
);

  logic metric_clk;

  mlse_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable || rst),
    .test_enable (test_enable),
    .gated_clk   (metric_clk)
  );

  // saturated distance to each level
  logic [15:0][6:0] distance;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [7:0] magnitude;
      if (sample >= level[i]) begin
        magnitude = sample - level[i];
      end else begin
        magnitude = level[i] - sample;
      end
      distance[i] = magnitude[7] ? 7'd127 : magnitude[6:0];
    end
  end

  always_ff @(posedge metric_clk) begin
    metric <= distance;
  end

endmodule
