module mlse_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         in_valid,
    output logic         in_ready,
    input  logic [95:0]  in_data,
    output logic         out_valid,
    output logic [59:0]  out_data,
    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic [31:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic [31:0]  ring_out_data,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [205:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [205:0] scan_out
);

    logic             reset_release;
    logic             reset;

    logic             queue_full;
    logic             window_done;
    logic [15:0]      window_count;
    logic [15:0]      windows_complete;
    logic [7:0]       write_enable;
    logic [7:0][5:0]  write_address;
    logic [7:0][63:0] write_data;

    logic [7:0]       read_enable;
    logic [7:0][5:0]  read_address;
    logic [7:0][4:0]  read_stream;
    logic [7:0]       read_start;
    logic [7:0]       read_cfg;
    logic [7:0][63:0] read_data;

    logic [15:0]       fwd_valid;
    logic [15:0][63:0] fwd_word;
    logic [15:0]       rev_valid;
    logic [15:0][63:0] rev_word;
    logic [15:0]       fwd_credit;
    logic [15:0]       rev_credit;
    logic [15:0]       win_start;
    logic [15:0]       win_cfg;
    logic [15:0]       res_ready;
    logic [15:0]       res_grant;
    logic [15:0]       res_valid;
    logic [15:0][59:0] res_data;

    logic [127:0]     table_shadow;
    logic             update_request;
    logic             update_acknowledge;
    logic             update_report;
    logic [15:0]      update_window;
    logic [7:0]       update_count;
    logic [15:0]      table_loaded;
    logic [127:0]     cfg_ref;
    logic [15:0]      cfg_window;
    logic [15:0]      cfg_load_pending;

    // compute reset
    mlse_sync reset_sync (
        .clk(clk),
        .d  (rst_n),
        .q  (reset_release)
    );

    assign reset = ~reset_release;

    // ingress and banks
    mlse_ingress ingress (
        .clk             (clk),
        .reset           (reset),
        .in_valid        (in_valid),
        .in_ready        (in_ready),
        .in_data         (in_data),
        .queue_full      (queue_full),
        .window_done     (window_done),
        .window_count    (window_count),
        .windows_complete(windows_complete),
        .write_enable    (write_enable),
        .write_address   (write_address),
        .write_data      (write_data)
    );

    for (genvar bank = 0; bank < 8; bank++) begin : banks
        mlse_bank bank_memory (
            .clk          (clk),
            .scan_en      (scan_en),
            .read_enable  (read_enable[bank]),
            .read_address (read_address[bank]),
            .read_data    (read_data[bank]),
            .write_enable (write_enable[bank]),
            .write_address(write_address[bank]),
            .write_data   (write_data[bank])
        );
    end

    // read schedule and crossbar
    mlse_read_scheduler read_scheduler (
        .clk             (clk),
        .reset           (reset),
        .window_done     (window_done),
        .window_count    (window_count),
        .queue_full      (queue_full),
        .fwd_credit      (fwd_credit),
        .rev_credit      (rev_credit),
        .cfg_window      (cfg_window),
        .cfg_load_pending(cfg_load_pending),
        .read_enable     (read_enable),
        .read_address    (read_address),
        .read_stream     (read_stream),
        .read_start      (read_start),
        .read_cfg        (read_cfg)
    );

    mlse_crossbar crossbar (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .read_enable (read_enable),
        .read_stream (read_stream),
        .read_start  (read_start),
        .read_cfg    (read_cfg),
        .read_data   (read_data),
        .fwd_valid   (fwd_valid),
        .fwd_word    (fwd_word),
        .win_start   (win_start),
        .win_cfg     (win_cfg),
        .rev_valid   (rev_valid),
        .rev_word    (rev_word),
        .table_loaded(table_loaded)
    );

    // tiles, tile t in column t mod 8
    // the tiles take the synchronizer output without a column register. Their
    // port register already adds one cycle, and a second one would let results
    // and credits of dropped windows reach the top after its own reset has ended
    for (genvar tile = 0; tile < 16; tile++) begin : tiles
        mlse_tile detector (
            .clk       (clk),
            .rst_n     (reset_release),
            .fwd_valid (fwd_valid[tile]),
            .fwd_word  (fwd_word[tile]),
            .rev_valid (rev_valid[tile]),
            .rev_word  (rev_word[tile]),
            .fwd_credit(fwd_credit[tile]),
            .rev_credit(rev_credit[tile]),
            .win_start (win_start[tile]),
            .win_cfg   (win_cfg[tile]),
            .cfg_ref   (cfg_ref),
            .res_ready (res_ready[tile]),
            .res_grant (res_grant[tile]),
            .res_valid (res_valid[tile]),
            .res_data  (res_data[tile]),
            .scan_en   (scan_en),
            .scan_in   (scan_in[12 * tile +: 12]),
            .scan_out  (scan_out[12 * tile +: 12])
        );
    end

    // chains of the top's own registers are stitched after synthesis
    assign scan_out[205:192] = 14'd0;

    // egress
    mlse_egress egress (
        .clk       (clk),
        .reset     (reset),
        .res_ready (res_ready),
        .res_grant (res_grant),
        .res_valid (res_valid),
        .res_data  (res_data),
        .out_valid (out_valid),
        .out_data  (out_data)
    );

    // configuration ring and table control
    mlse_ring ring (
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data),
        .scan_en           (scan_en),
        .table_shadow      (table_shadow),
        .update_request    (update_request),
        .update_acknowledge(update_acknowledge),
        .update_report     (update_report),
        .update_window     (update_window),
        .update_count      (update_count)
    );

    mlse_config table_config (
        .clk               (clk),
        .rst               (reset),
        .ring_rst_n        (ring_rst_n),
        .scan_en           (scan_en),
        .table_shadow      (table_shadow),
        .update_request    (update_request),
        .update_acknowledge(update_acknowledge),
        .update_report     (update_report),
        .update_window     (update_window),
        .update_count      (update_count),
        .window_done       (window_done),
        .window_index      (window_count),
        .window_count      (windows_complete),
        .table_loaded      (table_loaded),
        .cfg_ref           (cfg_ref),
        .cfg_window        (cfg_window),
        .cfg_load_pending  (cfg_load_pending)
    );

endmodule
