module mlse_ring (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  output logic [127:0] table_shadow,
  output logic         update_request,
  input  logic         update_acknowledge,
  input  logic [15:0]  update_window,
  input  logic [7:0]   update_count
);

  localparam logic [7:0] AddressUpdate = 8'h08;
  localparam logic [7:0] AddressUpdateWindow = 8'h09;
  localparam logic [7:0] AddressUpdateCount = 8'h0A;
  localparam logic [7:0] AddressBlockId = 8'h0B;
  localparam logic [15:0] BlockId = 16'h4D4C;

  // reset and acknowledge synchronizers
  logic reset_released;
  logic ring_rst;
  logic acknowledge;

  mlse_sync u_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (reset_released)
  );

  mlse_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (update_acknowledge),
    .q   (acknowledge)
  );

  assign ring_rst = !reset_released;

  // input port register
  logic        in_valid;
  logic [31:0] in_frame;
  logic        in_clk;

  mlse_clock_gate u_in_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid && !ring_rst;
  end

  always_ff @(posedge in_clk) begin
    in_frame <= ring_in_data;
  end

  // frame fields
  logic        response;
  logic        write;
  logic [5:0]  hop;
  logic [7:0]  address;
  logic [15:0] data;
  logic        execute;
  logic        write_access;

  assign response = in_frame[31];
  assign write = in_frame[30];
  assign hop = in_frame[29:24];
  assign address = in_frame[23:16];
  assign data = in_frame[15:0];
  assign execute = !response && hop == 6'd0;
  assign write_access = in_valid && execute && write && !ring_rst;

  // update handshake
  logic request;
  logic pending;
  logic table_write;
  logic update_set;

  assign pending = request || acknowledge;
  assign table_write = write_access && !pending && address[7:3] == 5'd0;
  assign update_set = write_access && !pending && address == AddressUpdate && data[0];

  always_ff @(posedge ring_clk) begin
    request <= !ring_rst && (update_set || (request && !acknowledge));
  end

  assign update_request = request;

  // table registers
  for (genvar n = 0; n < 8; n++) begin : g_pair
    logic [15:0] ref_pair;
    logic        pair_clk;

    mlse_clock_gate u_pair_gate (
      .clk         (ring_clk),
      .enable      (table_write && address[2:0] == 3'(n)),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      ref_pair <= data;
    end

    assign table_shadow[16*n +: 16] = ref_pair;
  end

  // copy of the last take
  // the copy has no reset and loads whenever the synchronized acknowledge
  // is high, so a take that lands during a ring reset still reaches it
  logic [15:0] window_copy;
  logic [7:0]  count_copy;
  logic        copy_clk;

  mlse_clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (acknowledge),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    window_copy <= update_window;
    count_copy <= update_count;
  end

  // register value after the access
  logic [15:0] register_value;

  always_comb begin
    register_value = 16'd0;
    if (address[7:3] == 5'd0) begin
      register_value = write && !pending ? data : table_shadow[16*address[2:0] +: 16];
    end
    if (address == AddressUpdate) begin
      register_value = {15'd0, pending || (write && data[0])};
    end
    if (address == AddressUpdateWindow) begin
      register_value = window_copy;
    end
    if (address == AddressUpdateCount) begin
      register_value = {8'd0, count_copy};
    end
    if (address == AddressBlockId) begin
      register_value = BlockId;
    end
  end

  // hop decrement, execution or pass-through
  logic [31:0] next_frame;

  always_comb begin
    next_frame = in_frame;
    if (execute) begin
      next_frame[31] = 1'b1;
      next_frame[15:0] = register_value;
    end else if (!response) begin
      next_frame[29:24] = hop - 6'd1;
    end
  end

  // output port register
  logic        out_valid;
  logic [31:0] out_frame;
  logic        out_clk;

  mlse_clock_gate u_out_gate (
    .clk         (ring_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge ring_clk) begin
    out_valid <= in_valid && !ring_rst;
  end

  always_ff @(posedge out_clk) begin
    out_frame <= next_frame;
  end

  assign ring_out_valid = out_valid;
  assign ring_out_data = out_frame;

endmodule
