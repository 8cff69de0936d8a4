module mlse_stream_reader #(
    parameter int TILE = 0,
    parameter bit REVERSE = 1'b0
) (
    input  logic            clk,
    input  logic            reset,
    input  logic            allocate,
    input  logic            allocate_slot,
    input  logic [1:0][5:0] slot_timer_next,
    input  logic            credit_return,
    input  logic            grant,
    output logic            request,
    output logic            early,
    output logic [8:0]      word,
    output logic            slot,
    output logic            window_slot,
    output logic [1:0]      pending,
    output logic            first,
    output logic            finish,
    output logic            idle_ready
);

    // forward reads words 6k to 6k+7, reverse 6k+7 down to 6k
    localparam logic [8:0] START_WORD = REVERSE ? 9'(6 * TILE + 7) : 9'(6 * TILE);
    localparam logic [8:0] NEXT_WINDOW = REVERSE ? 9'd103 : 9'd89;
    localparam logic [1:0] START_CREDIT = REVERSE ? 2'd2 : 2'd3;
    localparam logic [2:0] DUE_OFFSET = REVERSE ? 3'd2 : 3'd0;

    // A grant is applied to the reader state one cycle late, in the cycle in
    // which a granted reader rests anyway, so that the arbiters reach only the
    // grant register and the bank read register. The held registers are exact
    // whenever the request is not masked, and the views apply the last grant
    // for the rest of the scheduler.
    logic       granted;
    logic       request_held;
    logic       early_held;
    logic [2:0] step_held;
    logic       slot_held;
    logic [8:0] word_held;
    logic [1:0] credit_held;
    logic [1:0] pending_held;

    always_ff @(posedge clk) begin
        if (reset) begin
            granted <= 1'b0;
        end else begin
            granted <= grant;
        end
    end

    // views with the last grant applied
    logic       last;
    logic       window_end;
    logic [2:0] step_view;
    logic [8:0] next_word;
    logic [1:0] credit_view;

    assign last = step_held == 3'd7;
    assign window_end = granted & last;
    assign step_view = step_held + {2'd0, granted};
    assign window_slot = slot_held ^ window_end;
    assign credit_view = credit_held - {1'b0, granted};

    for (genvar index = 0; index < 2; index++) begin : views
        assign pending[index] = pending_held[index] & ~(window_end & (slot_held == 1'(index)));
    end

    always_comb begin
        if (last) begin
            next_word = word_held + NEXT_WINDOW;
        end else if (REVERSE) begin
            next_word = word_held - 9'd1;
        end else begin
            next_word = word_held + 9'd1;
        end
    end

    // arbitration side
    assign request = request_held & ~granted;
    assign early = early_held & ~granted;
    assign word = word_held;
    assign slot = slot_held;
    assign first = ~REVERSE & (step_held == 3'd0);
    assign finish = window_end;
    assign idle_ready = ~REVERSE & ~pending[window_slot] & (credit_view != 2'd0);

    // request for the next cycle, from word j due 8j cycles after completion (reverse two later)
    logic active_next;
    logic due_next;
    logic credit_next;

    assign active_next = pending[window_slot] | (allocate & (allocate_slot == window_slot));
    assign due_next = slot_timer_next[window_slot] >= {step_view, DUE_OFFSET};
    assign credit_next = (credit_view != 2'd0) | credit_return;

    always_ff @(posedge clk) begin
        if (reset) begin
            request_held <= 1'b0;
        end else begin
            request_held <= active_next & due_next & credit_next;
        end
    end

    // early request while a credit is free
    // The first read of a window is never early, because the first reverse
    // word is written only one cycle before it is due.
    always_ff @(posedge clk) begin
        if (reset) begin
            early_held <= 1'b0;
        end else begin
            early_held <= active_next & ~due_next & credit_next & (step_view != 3'd0);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            step_held <= 3'd0;
            slot_held <= 1'b0;
            word_held <= START_WORD;
        end else if (granted) begin
            step_held <= step_view;
            slot_held <= window_slot;
            word_held <= next_word;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            credit_held <= START_CREDIT;
        end else begin
            credit_held <= credit_view + {1'b0, credit_return};
        end
    end

    for (genvar index = 0; index < 2; index++) begin : slots
        always_ff @(posedge clk) begin
            if (reset) begin
                pending_held[index] <= 1'b0;
            end else if (allocate & (allocate_slot == 1'(index))) begin
                pending_held[index] <= 1'b1;
            end else begin
                pending_held[index] <= pending[index];
            end
        end
    end

endmodule
