module mlse_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fwd_valid,
  input  logic [63:0]  fwd_word,
  input  logic         rev_valid,
  input  logic [63:0]  rev_word,
  output logic         fwd_credit,
  output logic         rev_credit,
  input  logic         win_start,
  input  logic         win_cfg,
  input  logic [127:0] cfg_ref,
  output logic         res_ready,
  input  logic         res_grant,
  output logic         res_valid,
  output logic [59:0]  res_data,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // port registers
  logic rst_n_q;
  logic fwd_valid_q;
  logic [63:0] fwd_word_q;
  logic rev_valid_q;
  logic [63:0] rev_word_q;
  logic win_start_q;
  logic win_cfg_q;
  logic [127:0] cfg_ref_q;
  logic res_grant_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    fwd_valid_q <= fwd_valid;
    fwd_word_q <= fwd_word;
    rev_valid_q <= rev_valid;
    rev_word_q <= rev_word;
    win_start_q <= win_start;
    win_cfg_q <= win_cfg;
    cfg_ref_q <= cfg_ref;
    res_grant_q <= res_grant;
  end

  logic rst;

  assign rst = !rst_n_q;

  // table register
  // The reset is left out of this gate enable on purpose: the table has no
  // reset and loads only with win_start and win_cfg, in reset or not.
  logic table_clk;
  logic [15:0][7:0] level;

  mlse_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (win_start_q && win_cfg_q),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    level <= cfg_ref_q;
  end

  // stream buffers
  logic step;
  logic pop;
  logic fwd_present;
  logic rev_present;
  logic [63:0] fwd_head;
  logic [63:0] rev_head;

  mlse_stream_buffer #(
    .DEPTH (3)
  ) u_forward_buffer (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .push        (fwd_valid_q),
    .push_word   (fwd_word_q),
    .pop         (pop),
    .present     (fwd_present),
    .head        (fwd_head),
    .credit      (fwd_credit)
  );

  mlse_stream_buffer #(
    .DEPTH (2)
  ) u_reverse_buffer (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .push        (rev_valid_q),
    .push_word   (rev_word_q),
    .pop         (pop),
    .present     (rev_present),
    .head        (rev_head),
    .credit      (rev_credit)
  );

  // step control
  logic [5:0] step_count;
  logic first;
  logic last;
  logic waiting;

  assign first = step_count == 6'd0;
  assign last = step_count == 6'd63;
  assign step = fwd_present && rev_present && !(last && waiting);
  assign pop = step && step_count[2:0] == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_count <= 6'd0;
    end else if (step) begin
      step_count <= step_count + 6'd1;
    end
  end

  // write positions: forward i - 8 at sample i, backward i - 9 at sample i = 63 - step
  logic fwd_write;
  logic rev_write;
  logic [5:0] fwd_row;
  logic [5:0] rev_row;

  assign fwd_write = step_count >= 6'd8 && step_count <= 6'd55;
  assign fwd_row = step_count - 6'd8;
  assign rev_write = step_count >= 6'd7 && step_count <= 6'd54;
  assign rev_row = 6'd54 - step_count;

  // backward table: L(p, c) = REF[4c + p]
  logic [15:0][7:0] transposed;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int c = 0; c < 4; c++) begin
        transposed[4 * p + c] = level[4 * c + p];
      end
    end
  end

  // engines
  logic fwd_finish;
  logic rev_finish;
  logic [47:0][4:0] fwd_best;
  logic [47:0][4:0] rev_best;

  mlse_engine u_forward (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .step_valid   (step),
    .step_first   (first),
    .step_last    (last),
    .write_valid  (fwd_write),
    .write_row    (fwd_row),
    .word         (fwd_head),
    .sample_index (step_count[2:0]),
    .level        (level),
    .finish       (fwd_finish),
    .best_row     (fwd_best)
  );

  mlse_engine u_backward (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .step_valid   (step),
    .step_first   (first),
    .step_last    (last),
    .write_valid  (rev_write),
    .write_row    (rev_row),
    .word         (rev_head),
    .sample_index (~step_count[2:0]),
    .level        (transposed),
    .finish       (rev_finish),
    .best_row     (rev_best)
  );

  // fusion and results
  mlse_result_buffer u_result_buffer (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .finish       (fwd_finish && rev_finish),
    .forward_row  (fwd_best),
    .backward_row (rev_best),
    .grant        (res_grant_q),
    .waiting      (waiting),
    .res_ready    (res_ready),
    .res_valid    (res_valid),
    .res_data     (res_data)
  );

  // chains are stitched after synthesis
  assign scan_out = '0;

endmodule
