module mlse_acs #(
  parameter int COPIES = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,
  input  logic                        enable,
  input  logic                        first,
  input  logic [15:0][6:0]            metric,
  input  logic                        capture_best,
  output logic [COPIES-1:0][3:0][1:0] winner,
  output logic [COPIES-1:0][3:0][1:0] competitor,
  output logic [COPIES-1:0][3:0][2:0] scale,
  output logic [1:0]                  best_state
);

  localparam int PAIR_LOW [6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_HIGH [6] = '{1, 2, 3, 2, 3, 3};

  // ahead[q][r] is set when q is taken before r: less in the modulo order, or equal with the lower index
  function automatic logic [3:0][3:0] order(input logic [5:0][8:0] gap);
    logic [3:0][3:0] ahead;
    ahead = '0;
    for (int k = 0; k < 6; k++) begin
      ahead[PAIR_LOW[k]][PAIR_HIGH[k]] = gap[k][8];
      ahead[PAIR_HIGH[k]][PAIR_LOW[k]] = !gap[k][8];
    end
    return ahead;
  endfunction

  function automatic logic [3:0] first_of(input logic [3:0][3:0] ahead);
    logic [3:0] taken;
    for (int q = 0; q < 4; q++) begin
      taken[q] = 1'b1;
      for (int r = 0; r < 4; r++) begin
        if (r != q) begin
          taken[q] = taken[q] && ahead[q][r];
        end
      end
    end
    return taken;
  endfunction

  function automatic logic [3:0] second_of(input logic [3:0][3:0] ahead, input logic [3:0] winner_onehot);
    logic [3:0] taken;
    for (int q = 0; q < 4; q++) begin
      taken[q] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (p != q) begin
          logic term;
          term = winner_onehot[p];
          for (int r = 0; r < 4; r++) begin
            if (r != p && r != q) begin
              term = term && ahead[q][r];
            end
          end
          taken[q] = taken[q] || term;
        end
      end
    end
    return taken;
  endfunction

  function automatic logic [1:0] encode(input logic [3:1] onehot);
    return {onehot[3] || onehot[2], onehot[3] || onehot[1]};
  endfunction

  // gap is a - b - 1, so its top bit gives a <= b and its inverse is b - a
  function automatic logic [5:0][8:0] gaps(input logic [3:0][8:0] value);
    logic [5:0][8:0] gap;
    for (int k = 0; k < 6; k++) begin
      gap[k] = value[PAIR_LOW[k]] + ~value[PAIR_HIGH[k]];
    end
    return gap;
  endfunction

  // scaled difference when the competitor index is above the winner's
  function automatic logic [2:0] scale_above(input logic [7:3] difference);
    if (difference[7] || difference[6]) begin
      return 3'd7;
    end
    return difference[5:3];
  endfunction

  // scaled difference when the competitor index is below the winner's, from difference - 1
  function automatic logic [2:0] scale_below(input logic [7:0] less);
    if (less[7] || less[6] || less[5:3] == 3'd7) begin
      return 3'd7;
    end
    return less[5:3] + {2'b00, less[2:0] == 3'd7};
  endfunction

  logic acs_clk;

  mlse_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable || rst),
    .test_enable (test_enable),
    .gated_clk   (acs_clk)
  );

  logic [3:0][8:0] path_metric;
  logic [3:0][8:0] start;

  assign start = first ? '0 : path_metric;

  // add, compare, select
  logic [3:0][8:0] path_next;
  logic [3:0][1:0] winner_next;
  logic [3:0][1:0] competitor_next;
  logic [3:0][2:0] scale_next;

  for (genvar c = 0; c < 4; c++) begin : g_state
    logic [3:0][8:0] candidate;
    logic [5:0][8:0] gap;
    logic [3:0][3:0] ahead;
    logic [3:0] win;
    logic [3:0] second;

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        candidate[p] = start[p] + {2'b00, metric[4 * p + c]};
      end
      gap = gaps(candidate);
      ahead = order(gap);
      win = first_of(ahead);
      second = second_of(ahead, win);
    end

    always_comb begin
      path_next[c] = '0;
      for (int p = 0; p < 4; p++) begin
        if (win[p]) begin
          path_next[c] = path_next[c] | candidate[p];
        end
      end
    end

    always_comb begin
      scale_next[c] = '0;
      for (int k = 0; k < 6; k++) begin
        if (win[PAIR_LOW[k]] && second[PAIR_HIGH[k]]) begin
          scale_next[c] = scale_next[c] | scale_above(~gap[k][7:3]);
        end
        if (win[PAIR_HIGH[k]] && second[PAIR_LOW[k]]) begin
          scale_next[c] = scale_next[c] | scale_below(gap[k][7:0]);
        end
      end
    end

    assign winner_next[c] = encode(win[3:1]);
    assign competitor_next[c] = encode(second[3:1]);
  end

  always_ff @(posedge acs_clk) begin
    path_metric <= path_next;
  end

  // decision copies
  // Each copy steers a quarter of the survivor rows. The keep attribute stops
  // synthesis from merging the copies back into one register.
  for (genvar k = 0; k < COPIES; k++) begin : g_copy
    (* keep *)
    always_ff @(posedge acs_clk) begin
      winner[k] <= winner_next;
      competitor[k] <= competitor_next;
      scale[k] <= scale_next;
    end
  end

  // best final state
  logic [3:0][3:0] final_ahead;
  logic [3:1] best_onehot;

  assign final_ahead = order(gaps(path_metric));

  always_comb begin
    for (int q = 1; q < 4; q++) begin
      best_onehot[q] = 1'b1;
      for (int r = 0; r < 4; r++) begin
        if (r != q) begin
          best_onehot[q] = best_onehot[q] && final_ahead[q][r];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_best) begin
      best_state <= encode(best_onehot);
    end
  end

endmodule
