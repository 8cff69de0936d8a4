module mlse_result_buffer (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             finish,
  input  logic [47:0][4:0] forward_row,
  input  logic [47:0][4:0] backward_row,
  input  logic             grant,
  output logic             waiting,
  output logic             res_ready,
  output logic             res_valid,
  output logic [59:0]      res_data
);

  // fusion, one cycle after the last rows
  logic fuse;

  always_ff @(posedge clk) begin
    if (rst) begin
      fuse <= 1'b0;
    end else begin
      fuse <= finish;
    end
  end

  logic result_clk;
  logic [3:0][59:0] result;
  logic [47:0][4:0] fused;

  mlse_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (fuse || rst),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_comb begin
    for (int j = 0; j < 48; j++) begin
      if (backward_row[j][4:2] > forward_row[j][4:2]) begin
        fused[j] = backward_row[j];
      end else begin
        fused[j] = forward_row[j];
      end
    end
  end

  always_ff @(posedge result_clk) begin
    result <= fused;
  end

  // grant and beats
  logic taken;
  logic [2:0] beat;

  assign taken = grant && res_ready;
  assign waiting = res_ready && !grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_ready <= 1'b0;
      beat <= 3'd0;
      res_valid <= 1'b0;
    end else begin
      res_ready <= finish || (res_ready && !grant);
      beat <= {beat[1:0], taken};
      res_valid <= taken || beat != 3'd0;
    end
  end

  logic data_clk;
  logic [59:0] beat_data;

  mlse_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (taken || beat != 3'd0 || res_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_comb begin
    beat_data = '0;
    if (taken) begin
      beat_data = beat_data | result[0];
    end
    if (beat[0]) begin
      beat_data = beat_data | result[1];
    end
    if (beat[1]) begin
      beat_data = beat_data | result[2];
    end
    if (beat[2]) begin
      beat_data = beat_data | result[3];
    end
  end

  always_ff @(posedge data_clk) begin
    if (rst) begin
      res_data <= '0;
    end else begin
      res_data <= beat_data;
    end
  end

endmodule
