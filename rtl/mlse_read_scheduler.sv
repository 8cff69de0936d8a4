module mlse_read_scheduler (
    input  logic            clk,
    input  logic            reset,
    input  logic            window_done,
    input  logic [15:0]     window_count,
    output logic            queue_full,
    input  logic [15:0]     fwd_credit,
    input  logic [15:0]     rev_credit,
    input  logic [15:0]     cfg_window,
    input  logic [15:0]     cfg_load_pending,
    output logic [7:0]      read_enable,
    output logic [7:0][5:0] read_address,
    output logic [7:0][4:0] read_stream,
    output logic [7:0]      read_start,
    output logic [7:0]      read_cfg
);

    // reader 2t reads the forward stream of tile t, reader 2t+1 the reverse stream
    logic [31:0]           reader_request;
    logic [31:0]           reader_early;
    logic [31:0][8:0]      reader_word;
    logic [31:0]           reader_slot;
    logic [31:0][1:0]      reader_pending;
    logic [31:0]           reader_first;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]           reader_window_slot;
    logic [31:0]           reader_finish;
    logic [31:0]           reader_idle_ready;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [31:0]           reader_grant;
    logic [31:0]           reader_table;
    logic [15:0][1:0]      slot_busy;
    logic [15:0][1:0][5:0] slot_timer;
    logic [15:0][1:0][5:0] slot_timer_next;
    logic [15:0]           forward_round;

    logic [5:0]            oldest;
    logic [5:0]            oldest_next;
    logic [31:0]           window_mask;
    logic [5:0]            in_flight;
    logic [63:0]           priority_mask;
    logic [15:0]           table_distance;

    logic [8:0]            fresh_word;
    logic [3:0]            fresh_tile;
    logic                  fresh_ready;
    logic                  fresh_table;
    logic [7:0]            fresh_grant;
    logic [7:0]            fresh_sent;
    logic [7:0]            reader_sent_table;

    logic [7:0][63:0]      bank_request;
    logic [7:0][63:0]      bank_grant;
    logic [7:0][31:0]      bank_reader;
    logic [7:0]            bank_wanted;
    logic [7:0][31:0]      early_grant;
    logic [7:0]            early_wanted;
    logic [7:0]            early_free;

    assign table_distance = window_count - cfg_window;

    for (genvar tile = 0; tile < 16; tile++) begin : tiles
        logic        allocate;
        logic [5:0]  forward_window;
        logic [5:0]  window_distance;
        logic [15:0] table_offset;

        assign allocate = window_done & (window_count[3:0] == 4'(tile));

        // cycles since each queued window completed
        for (genvar slot = 0; slot < 2; slot++) begin : slots
            always_comb begin
                if (allocate & (window_count[4] == 1'(slot))) begin
                    slot_timer_next[tile][slot] = 6'd1;
                end else if (slot_timer[tile][slot] != 6'd63) begin
                    slot_timer_next[tile][slot] = slot_timer[tile][slot] + 6'd1;
                end else begin
                    slot_timer_next[tile][slot] = 6'd63;
                end
            end

            always_ff @(posedge clk) begin
                slot_timer[tile][slot] <= slot_timer_next[tile][slot];
            end

            assign slot_busy[tile][slot] = reader_pending[2 * tile][slot] | reader_pending[2 * tile + 1][slot];
        end

        mlse_stream_reader #(
            .TILE   (tile),
            .REVERSE(1'b0)
        ) forward_reader (
            .clk            (clk),
            .reset          (reset),
            .allocate       (allocate),
            .allocate_slot  (window_count[4]),
            .slot_timer_next(slot_timer_next[tile]),
            .credit_return  (fwd_credit[tile]),
            .grant          (reader_grant[2 * tile]),
            .request        (reader_request[2 * tile]),
            .early          (reader_early[2 * tile]),
            .word           (reader_word[2 * tile]),
            .slot           (reader_slot[2 * tile]),
            .window_slot    (reader_window_slot[2 * tile]),
            .pending        (reader_pending[2 * tile]),
            .first          (reader_first[2 * tile]),
            .finish         (reader_finish[2 * tile]),
            .idle_ready     (reader_idle_ready[2 * tile])
        );

        mlse_stream_reader #(
            .TILE   (tile),
            .REVERSE(1'b1)
        ) reverse_reader (
            .clk            (clk),
            .reset          (reset),
            .allocate       (allocate),
            .allocate_slot  (window_count[4]),
            .slot_timer_next(slot_timer_next[tile]),
            .credit_return  (rev_credit[tile]),
            .grant          (reader_grant[2 * tile + 1]),
            .request        (reader_request[2 * tile + 1]),
            .early          (reader_early[2 * tile + 1]),
            .word           (reader_word[2 * tile + 1]),
            .slot           (reader_slot[2 * tile + 1]),
            .window_slot    (reader_window_slot[2 * tile + 1]),
            .pending        (reader_pending[2 * tile + 1]),
            .first          (reader_first[2 * tile + 1]),
            .finish         (reader_finish[2 * tile + 1]),
            .idle_ready     (reader_idle_ready[2 * tile + 1])
        );

        // table load with the first forward word of a window at or after cfg_window
        always_ff @(posedge clk) begin
            if (reset) begin
                forward_round[tile] <= 1'b0;
            end else if (reader_finish[2 * tile] & reader_slot[2 * tile]) begin
                forward_round[tile] <= ~forward_round[tile];
            end
        end

        // a take lands on windows that are complete, so a flag one cycle old is still exact
        // for every window but the one completing now, which has its own flag below.
        // the round bit lags the reader's last grant like the reader state, and is applied here
        assign forward_window = {forward_round[tile] ^ (reader_finish[2 * tile] & reader_slot[2 * tile]),
                                 reader_window_slot[2 * tile], 4'(tile)};
        assign window_distance = window_count[5:0] - forward_window;
        assign table_offset = table_distance - {10'd0, window_distance};

        always_ff @(posedge clk) begin
            reader_table[2 * tile] <= cfg_load_pending[tile] & (table_offset < 16'h8000);
        end

        assign reader_table[2 * tile + 1] = 1'b0;
    end

    // oldest window whose reads are not finished
    always_comb begin
        if ((oldest != window_count[5:0]) & ~slot_busy[oldest[3:0]][oldest[4]]) begin
            oldest_next = oldest + 6'd1;
        end else begin
            oldest_next = oldest;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            oldest <= 6'd0;
            window_mask <= {32{1'b1}};
        end else begin
            oldest <= oldest_next;
            window_mask <= {32{1'b1}} << oldest_next[4:0];
        end
    end

    // a tile queues two windows; more than 32 in flight would alias the window age
    assign in_flight = window_count[5:0] - oldest;
    assign queue_full = slot_busy[window_count[3:0]][window_count[4]] | (in_flight == 6'd32);

    // arbitration position {slot, tile, reverse} orders requests by window age
    for (genvar window = 0; window < 32; window++) begin : masks
        assign priority_mask[2 * window] = window_mask[window];
        assign priority_mask[2 * window + 1] = window_mask[window];
    end

    for (genvar bank = 0; bank < 8; bank++) begin : banks
        for (genvar position = 0; position < 64; position++) begin : positions
            localparam int READER = position % 32;
            assign bank_request[bank][position] = reader_request[READER]
                & (reader_word[READER][2:0] == 3'(bank))
                & (reader_slot[READER] == 1'(position / 32));
        end

        mlse_read_arbiter arbiter (
            .request      (bank_request[bank]),
            .priority_mask(priority_mask),
            .grant        (bank_grant[bank])
        );

        assign bank_wanted[bank] = |bank_request[bank];
        assign bank_reader[bank] = bank_grant[bank][31:0] | bank_grant[bank][63:32] | early_grant[bank];
    end

    // forward word 0 of the window completing now, the youngest, takes its bank if no queued read wants it
    always_ff @(posedge clk) begin
        if (reset) begin
            fresh_word <= 9'd0;
        end else if (window_done) begin
            fresh_word <= fresh_word + 9'd6;
        end
    end

    assign fresh_tile = window_count[3:0];
    assign fresh_ready = window_done & reader_idle_ready[{fresh_tile, 1'b0}];

    // a take in the completing cycle can name this window, so its flag follows one cycle later
    always_ff @(posedge clk) begin
        fresh_table <= cfg_load_pending[fresh_tile] & (table_distance < 16'h8000);
        fresh_sent <= fresh_grant;
    end

    for (genvar bank = 0; bank < 8; bank++) begin : fresh
        assign fresh_grant[bank] = fresh_ready & (fresh_word[2:0] == 3'(bank)) & ~bank_wanted[bank];
    end

    // early reads, on a bank that no due read and no fresh read wants
    // The lowest reader wins here rather than the oldest window, because an
    // early read never holds back a due read.
    for (genvar bank = 0; bank < 8; bank++) begin : early_reads
        logic [31:0] wanted;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [63:0] pick;
        /* verilator lint_on UNUSEDSIGNAL */

        for (genvar reader = 0; reader < 32; reader++) begin : readers
            assign wanted[reader] = reader_early[reader] & (reader_word[reader][2:0] == 3'(bank));
        end

        mlse_read_arbiter arbiter (
            .request      ({32'd0, wanted}),
            .priority_mask({64{1'b1}}),
            .grant        (pick)
        );

        assign early_wanted[bank] = |wanted;
        assign early_free[bank] = ~bank_wanted[bank] & ~(fresh_ready & (fresh_word[2:0] == 3'(bank)));
        assign early_grant[bank] = {32{early_free[bank]}} & pick[31:0];
    end

    always_comb begin
        reader_grant = 32'd0;
        for (int bank = 0; bank < 8; bank++) begin
            reader_grant = reader_grant | bank_reader[bank];
        end
        reader_grant[{fresh_tile, 1'b0}] = reader_grant[{fresh_tile, 1'b0}] | (|fresh_grant);
    end

    // bank read register
    for (genvar bank = 0; bank < 8; bank++) begin : read_register
        logic [5:0] address;
        logic [4:0] stream;

        always_comb begin
            address = 6'd0;
            stream = 5'd0;
            for (int reader = 0; reader < 32; reader++) begin
                if (bank_reader[bank][reader]) begin
                    address = address | reader_word[reader][8:3];
                    stream = stream | 5'(reader);
                end
            end
            if (fresh_grant[bank]) begin
                address = fresh_word[8:3];
                stream = {fresh_tile, 1'b0};
            end
        end

        always_ff @(posedge clk) begin
            if (reset) begin
                read_enable[bank] <= 1'b0;
            end else begin
                read_enable[bank] <= bank_wanted[bank] | fresh_grant[bank] | (early_free[bank] & early_wanted[bank]);
            end
        end

        always_ff @(posedge clk) begin
            read_address[bank] <= address;
            read_stream[bank] <= stream;
            read_start[bank] <= |(bank_reader[bank] & reader_first) | fresh_grant[bank];
            reader_sent_table[bank] <= |(bank_reader[bank] & reader_table);
        end

        assign read_cfg[bank] = reader_sent_table[bank] | (fresh_sent[bank] & fresh_table);
    end

endmodule
