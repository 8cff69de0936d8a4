module mlse_engine (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_enable,
  input  logic                 step_valid,
  input  logic                 step_first,
  input  logic                 step_last,
  input  logic                 write_valid,
  input  logic [5:0]           write_row,
  input  logic [63:0]          word,
  input  logic [2:0]           sample_index,
  input  logic [15:0][7:0]     level,
  output logic                 finish,
  output logic [47:0][4:0]     best_row
);

  localparam int COPIES = 4;

  // stage valids
  logic select_valid;
  logic metric_valid;
  logic acs_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
      metric_valid <= 1'b0;
      acs_valid <= 1'b0;
    end else begin
      select_valid <= step_valid;
      metric_valid <= select_valid;
      acs_valid <= metric_valid;
    end
  end

  // sample select
  logic select_clk;
  logic [7:0] sample;
  logic select_first;
  logic select_last;
  logic select_write;
  logic [5:0] select_row;

  mlse_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (step_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    sample <= word[8 * sample_index +: 8];
    select_first <= step_first;
    select_last <= step_last;
    select_write <= write_valid;
    select_row <= write_row;
  end

  // window table, taken at the first step
  logic table_clk;
  logic [15:0][7:0] window_level;

  mlse_clock_gate u_table_gate (
    .clk         (clk),
    .enable      ((step_valid && step_first) || rst),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    window_level <= level;
  end

  // branch metrics
  logic [15:0][6:0] metric;

  mlse_branch_metrics u_branch_metrics (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .enable      (select_valid),
    .sample      (sample),
    .level       (window_level),
    .metric      (metric)
  );

  logic metric_clk;
  logic metric_first;
  logic metric_last;
  logic metric_write;
  logic [5:0] metric_row;

  mlse_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (select_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    metric_first <= select_first;
    metric_last <= select_last;
    metric_write <= select_write;
    metric_row <= select_row;
  end

  // add, compare, select
  logic [COPIES-1:0][3:0][1:0] winner;
  logic [COPIES-1:0][3:0][1:0] competitor;
  logic [COPIES-1:0][3:0][2:0] scale;
  logic [1:0] best_state;

  mlse_acs #(
    .COPIES (COPIES)
  ) u_acs (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (test_enable),
    .enable       (metric_valid),
    .first        (metric_first),
    .metric       (metric),
    .capture_best (finish),
    .winner       (winner),
    .competitor   (competitor),
    .scale        (scale),
    .best_state   (best_state)
  );

  // write position, one-hot beside the decisions
  logic acs_control_clk;
  logic acs_last;
  logic [47:0] write_position;

  mlse_clock_gate u_acs_gate (
    .clk         (clk),
    .enable      (metric_valid || rst),
    .test_enable (test_enable),
    .gated_clk   (acs_control_clk)
  );

  always_ff @(posedge acs_control_clk) begin
    acs_last <= metric_last;
    for (int j = 0; j < 48; j++) begin
      write_position[j] <= metric_write && metric_row == 6'(j);
    end
  end

  // survivor rows
  logic [3:0][47:0][4:0] row;

  mlse_survivor #(
    .COPIES (COPIES)
  ) u_survivor (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (test_enable),
    .enable         (acs_valid),
    .winner         (winner),
    .competitor     (competitor),
    .scale          (scale),
    .write_position (write_position),
    .row            (row)
  );

  // the last step reaches the rows in this cycle
  assign finish = acs_valid && acs_last;

  assign best_row = row[best_state];

endmodule
