module mlse_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [127:0] table_shadow,
  input  logic         update_request,
  output logic         update_acknowledge,
  output logic         update_report,
  output logic [15:0]  update_window,
  output logic [7:0]   update_count,
  input  logic         window_done,
  input  logic [15:0]  window_index,
  input  logic [15:0]  window_count,
  input  logic [15:0]  table_loaded,
  output logic [127:0] cfg_ref,
  output logic [15:0]  cfg_window,
  output logic [15:0]  cfg_load_pending
);

  // request and ring reset synchronizers
  logic request;
  logic ring_released;

  mlse_sync u_request_sync (
    .clk (clk),
    .d   (update_request),
    .q   (request)
  );

  mlse_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_released)
  );

  // tiles of the complete windows since the last take
  // kept as a mask that each completing window adds its tile to, so that the
  // take condition needs no window arithmetic
  logic [15:0] completed_tiles;
  logic [15:0] completing;
  logic [15:0] needed;
  logic        table_ready;

  assign completing = window_done ? 16'd1 << window_index[3:0] : 16'd0;
  assign needed = completed_tiles | completing;
  assign table_ready = (cfg_load_pending & needed) == 16'd0;

  // take condition
  // A take needs the request in two consecutive cycles out of reset and loads
  // at the second edge, which can be A2 of rst_n, where the reset is not yet
  // seen. A take there is acknowledged and counted, and applies from window 0
  // after the reset like a take before A2.
  logic acknowledge;
  logic ready;
  logic armed;
  logic load;

  assign ready = request && !acknowledge && !rst && table_ready;
  assign load = armed && ready;

  always_ff @(posedge clk) begin
    armed <= ready && !load;
  end

  // table capture
  // table_shadow crosses from the ring clock unsynchronized. the ring side
  // takes no table write while its request is up and until it has seen the
  // acknowledge fall, and after a ring reset the last possible take lands
  // before the first new write, by the clock bound of the integration notes
  logic take_clk;

  mlse_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    cfg_ref <= table_shadow;
    cfg_window <= window_count;
  end

  assign update_window = cfg_window;

  // acknowledge
  // It rises with the take and is held for at least 16 cycles, more than three
  // ring clock periods, so the ring side sees every take, even one that a ring
  // reset or a compute reset meets.
  logic [3:0] hold;

  always_ff @(posedge clk) begin
    if (load) begin
      hold <= 4'd15;
    end else if (hold != 4'd0) begin
      hold <= hold - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      acknowledge <= 1'b1;
    end else if (hold == 4'd0 && !request) begin
      acknowledge <= 1'b0;
    end
  end

  assign update_acknowledge = acknowledge;

  // count restart
  // a compute reset that ends while ring_rst_n is low, as at power-up, clears
  // the count in its first cycle after the reset, and the report lets the ring
  // side copy the cleared value. any other reset keeps the count
  logic restart;
  logic clear;
  logic [3:0] report_hold;

  always_ff @(posedge clk) begin
    restart <= rst && !ring_released;
  end

  assign clear = restart && !rst;

  always_ff @(posedge clk) begin
    if (clear) begin
      report_hold <= 4'd15;
    end else if (report_hold != 4'd0) begin
      report_hold <= report_hold - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      update_report <= 1'b1;
    end else if (report_hold == 4'd0) begin
      update_report <= 1'b0;
    end
  end

  // tables taken
  logic count_clk;

  mlse_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (load || clear),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    update_count <= clear ? 8'd0 : update_count + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || load) begin
      completed_tiles <= 16'd0;
    end else begin
      completed_tiles <= needed;
    end
  end

  // tiles still to load the table
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_load_pending <= 16'd0;
    end else if (load) begin
      cfg_load_pending <= 16'hFFFF;
    end else begin
      cfg_load_pending <= cfg_load_pending & ~table_loaded;
    end
  end

endmodule
