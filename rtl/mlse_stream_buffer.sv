module mlse_stream_buffer #(
  parameter int DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        push,
  input  logic [63:0] push_word,
  input  logic        pop,
  output logic        present,
  output logic [63:0] head,
  output logic        credit
);

  // pointers and count are two bits wide, so DEPTH is at most 3
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] count;
  logic [DEPTH-1:0][63:0] slot;

  // word slots
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clk;
    logic [63:0] word;

    mlse_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == 2'(i)) || rst),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= push_word;
    end

    assign slot[i] = word;
  end

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == 2'(i)) begin
        head = head | slot[i];
      end
    end
  end

  assign present = count != 2'd0;

  // occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'(DEPTH - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(DEPTH - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + 2'(push) - 2'(pop);
      credit <= pop;
    end
  end

endmodule
