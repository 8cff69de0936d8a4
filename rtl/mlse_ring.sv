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
  input  logic         update_report,
  input  logic [15:0]  update_window,
  input  logic [7:0]   update_count
);

  localparam logic [7:0] AddressUpdate = 8'h08;
  localparam logic [7:0] AddressUpdateWindow = 8'h09;
  localparam logic [7:0] AddressUpdateCount = 8'h0A;
  localparam logic [7:0] AddressBlockId = 8'h0B;
  localparam logic [15:0] BlockId = 16'h4D4C;

  // reset, acknowledge and report synchronizers
  logic reset_released;
  logic ring_rst;
  logic acknowledge;
  logic report;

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

  mlse_sync u_report_sync (
    .clk (ring_clk),
    .d   (update_report),
    .q   (report)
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

  // output port register
  // An access is decided when the frame enters this register, and its write is
  // stored only when the frame leaves. The synchronized reset is not yet high at
  // the second low sample, so this is the first edge at which a frame taken at
  // the first low sample can still be dropped with no effect.
  logic        out_valid;
  logic [31:0] out_frame;
  logic        out_clk;
  logic        store_table;
  logic        store_update;
  logic        leave;
  logic [31:0] next_frame;
  logic        table_write;
  logic        update_set;

  mlse_clock_gate u_out_gate (
    .clk         (ring_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge ring_clk) begin
    out_valid <= in_valid && !ring_rst;
    store_table <= table_write;
    store_update <= update_set;
  end

  always_ff @(posedge out_clk) begin
    out_frame <= next_frame;
  end

  assign leave = out_valid && !ring_rst;

  // the synchronized reset masks the port, so that no frame leaves after the second low sample
  assign ring_out_valid = out_valid && reset_released;
  assign ring_out_data = out_frame;

  // update handshake
  // A ring reset clears the pending bit at once, while an acknowledge from before
  // the reset can still be high. A new request therefore waits for the acknowledge
  // to fall, and only an acknowledge seen while requesting completes a commit.
  logic pending;
  logic pending_seen;
  logic request;
  logic granted;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      pending <= 1'b0;
    end else if (leave && store_update) begin
      pending <= 1'b1;
    end else if (granted && !acknowledge) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || acknowledge) begin
      request <= 1'b0;
    end else if ((leave && store_update) || (pending && !granted)) begin
      request <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || !acknowledge) begin
      granted <= 1'b0;
    end else if (request) begin
      granted <= 1'b1;
    end
  end

  // the request register clears only at the edge after A2, so the synchronized
  // reset withdraws it from A2 on, and a random value at power-up never leaves
  assign update_request = request && reset_released;

  // an update on its way out already counts as pending
  assign pending_seen = pending || store_update;
  assign table_write = write_access && !pending_seen && address[7:3] == 5'd0;
  assign update_set = write_access && !pending_seen && address == AddressUpdate && data[0];

  // table registers
  logic [7:0][15:0] pair_value;

  for (genvar n = 0; n < 8; n++) begin : g_pair
    logic [15:0] ref_pair;
    logic        pair_clk;
    logic        store;

    assign store = store_table && out_frame[18:16] == 3'(n);

    mlse_clock_gate u_pair_gate (
      .clk         (ring_clk),
      .enable      (leave && store),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      ref_pair <= out_frame[15:0];
    end

    assign table_shadow[16*n +: 16] = ref_pair;

    // a write still in the output register is read back from there
    assign pair_value[n] = store ? out_frame[15:0] : ref_pair;
  end

  // copy of the last take
  // the copy has no reset and loads whenever the synchronized acknowledge or
  // report is high, so a take or a cleared count that lands during a ring
  // reset still reaches it
  logic [15:0] window_copy;
  logic [7:0]  count_copy;
  logic        copy_clk;

  mlse_clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (acknowledge || report),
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
      register_value = write && !pending_seen ? data : pair_value[address[2:0]];
    end
    if (address == AddressUpdate) begin
      register_value = {15'd0, pending_seen || (write && data[0])};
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
  always_comb begin
    next_frame = in_frame;
    if (execute) begin
      next_frame[31] = 1'b1;
      next_frame[15:0] = register_value;
    end else if (!response) begin
      next_frame[29:24] = hop - 6'd1;
    end
  end

endmodule
