module mlse_bank (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        read_enable,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,
    input  logic        write_enable,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data
);

    logic read_clk;
    logic write_clk;

    // the macro burns power on every clock edge, so each port clock runs only when used
    mlse_clock_gate read_gate (
        .clk        (clk),
        .enable     (read_enable),
        .test_enable(scan_en),
        .gated_clk  (read_clk)
    );

    mlse_clock_gate write_gate (
        .clk        (clk),
        .enable     (write_enable),
        .test_enable(scan_en),
        .gated_clk  (write_clk)
    );

    fakeregfile_64x64 memory (
        .rclk     (read_clk),
        .ren_in   (read_enable),
        .raddr_in (read_address),
        .rdata_out(read_data),
        .wclk     (write_clk),
        .wen_in   (write_enable),
        .waddr_in (write_address),
        .wdata_in (write_data),
        .wmask_in ({64{1'b1}})
    );

endmodule
