module mlse_crossbar (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic [7:0]       read_enable,
    input  logic [7:0][4:0]  read_stream,
    input  logic [7:0]       read_start,
    input  logic [7:0]       read_cfg,
    input  logic [7:0][63:0] read_data,
    output logic [15:0]      fwd_valid,
    output logic [15:0][63:0] fwd_word,
    output logic [15:0]      win_start,
    output logic [15:0]      win_cfg,
    output logic [15:0]      rev_valid,
    output logic [15:0][63:0] rev_word,
    output logic [15:0]      table_loaded
);

    logic [7:0]        macro_busy;
    logic [7:0][4:0]   macro_stream;
    logic [7:0]        macro_start;
    logic [7:0]        macro_cfg;

    logic [7:0][31:0]  side_select;
    logic [7:0]        side_start;
    logic [7:0]        side_cfg;
    logic [7:0][63:0]  side_data;

    logic [31:0]       stream_valid;
    logic [31:0][63:0] stream_word;

    for (genvar bank = 0; bank < 8; bank++) begin : banks
        logic        side_clk;
        logic [63:0] side_word;

        // tag held while the macro reads
        always_ff @(posedge clk) begin
            if (reset) begin
                macro_busy[bank] <= 1'b0;
            end else begin
                macro_busy[bank] <= read_enable[bank];
            end
        end

        always_ff @(posedge clk) begin
            macro_stream[bank] <= read_stream[bank];
            macro_start[bank] <= read_start[bank];
            macro_cfg[bank] <= read_cfg[bank];
        end

        // bank-side register with the stream select already decoded
        always_ff @(posedge clk) begin
            if (reset) begin
                side_select[bank] <= 32'd0;
            end else begin
                side_select[bank] <= {31'd0, macro_busy[bank]} << macro_stream[bank];
            end
        end

        always_ff @(posedge clk) begin
            side_start[bank] <= macro_start[bank];
            side_cfg[bank] <= macro_cfg[bank];
        end

        mlse_clock_gate side_gate (
            .clk        (clk),
            .enable     (macro_busy[bank] | reset),
            .test_enable(scan_en),
            .gated_clk  (side_clk)
        );

        always_ff @(posedge side_clk) begin
            side_word <= read_data[bank];
        end

        assign side_data[bank] = side_word;
    end

    // stream multiplexers, four per tile column
    for (genvar column = 0; column < 8; column++) begin : columns
        for (genvar row = 0; row < 2; row++) begin : rows
            localparam int TILE = column + 8 * row;

            for (genvar direction = 0; direction < 2; direction++) begin : streams
                localparam int STREAM = 2 * TILE + direction;

                logic [7:0]  hit;
                logic        next_valid;
                logic [63:0] next_word;
                logic        stream_clk;
                logic [63:0] word;

                for (genvar bank = 0; bank < 8; bank++) begin : hits
                    assign hit[bank] = side_select[bank][STREAM];
                end

                assign next_valid = |hit;

                always_comb begin
                    next_word = 64'd0;
                    for (int bank = 0; bank < 8; bank++) begin
                        next_word = next_word | ({64{hit[bank]}} & side_data[bank]);
                    end
                end

                always_ff @(posedge clk) begin
                    if (reset) begin
                        stream_valid[STREAM] <= 1'b0;
                    end else begin
                        stream_valid[STREAM] <= next_valid;
                    end
                end

                mlse_clock_gate stream_gate (
                    .clk        (clk),
                    .enable     (next_valid | reset),
                    .test_enable(scan_en),
                    .gated_clk  (stream_clk)
                );

                always_ff @(posedge stream_clk) begin
                    word <= next_word;
                end

                assign stream_word[STREAM] = word;
            end

            // window start and table load go with forward word 0; both stay high in reset
            always_ff @(posedge clk) begin
                if (reset) begin
                    win_start[TILE] <= 1'b1;
                    win_cfg[TILE] <= 1'b1;
                end else begin
                    win_start[TILE] <= |(streams[0].hit & side_start);
                    win_cfg[TILE] <= |(streams[0].hit & side_start & side_cfg);
                end
            end

            assign fwd_valid[TILE] = stream_valid[2 * TILE];
            assign fwd_word[TILE] = stream_word[2 * TILE];
            assign rev_valid[TILE] = stream_valid[2 * TILE + 1];
            assign rev_word[TILE] = stream_word[2 * TILE + 1];
            assign table_loaded[TILE] = fwd_valid[TILE] & win_start[TILE] & win_cfg[TILE];
        end
    end

endmodule
