module mlse_stream_reader #(
    parameter int TILE = 0,
    parameter bit REVERSE = 1'b0
) (
    input  logic            clk,
    input  logic            reset,
    input  logic            allocate,
    input  logic            allocate_slot,
    input  logic [1:0][5:0] slot_timer,
    input  logic            credit_return,
    input  logic            grant,
    output logic            request,
    output logic [8:0]      word,
    output logic            slot,
    output logic [1:0]      pending,
    output logic            first,
    output logic            finish
);

    // forward reads words 6k to 6k+7, reverse 6k+7 down to 6k
    localparam logic [8:0] START_WORD = REVERSE ? 9'(6 * TILE + 7) : 9'(6 * TILE);
    localparam logic [8:0] NEXT_WINDOW = REVERSE ? 9'd103 : 9'd89;
    localparam logic [1:0] START_CREDIT = REVERSE ? 2'd2 : 2'd3;

    logic [2:0] step;
    logic [1:0] credit;
    logic [5:0] timer;
    logic       active;
    logic       due;
    logic       fresh;

    assign active = pending[slot];
    assign timer = slot_timer[slot];

    // word j is due 8j cycles after completion, reverse two cycles later
    if (REVERSE) begin : reverse_due
        assign due = timer >= {step, 3'd2};
        assign fresh = 1'b0;
    end else begin : forward_due
        assign due = timer >= {step, 3'd0};
        assign fresh = allocate & ~active;
    end

    // forward word 0 is requested in the cycle that completes the window
    assign request = (credit != 2'd0) & ((active & due) | fresh);
    assign first = ~REVERSE & (step == 3'd0);
    assign finish = grant & (step == 3'd7);

    always_ff @(posedge clk) begin
        if (reset) begin
            step <= 3'd0;
            slot <= 1'b0;
            word <= START_WORD;
        end else if (grant) begin
            step <= step + 3'd1;
            if (finish) begin
                slot <= ~slot;
                word <= word + NEXT_WINDOW;
            end else if (REVERSE) begin
                word <= word - 9'd1;
            end else begin
                word <= word + 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            credit <= START_CREDIT;
        end else begin
            credit <= credit + {1'b0, credit_return} - {1'b0, grant};
        end
    end

    for (genvar index = 0; index < 2; index++) begin : slots
        always_ff @(posedge clk) begin
            if (reset) begin
                pending[index] <= 1'b0;
            end else if (allocate & (allocate_slot == 1'(index))) begin
                pending[index] <= 1'b1;
            end else if (finish & (slot == 1'(index))) begin
                pending[index] <= 1'b0;
            end
        end
    end

endmodule
