module mlse_read_arbiter (
    input  logic [63:0] request,
    input  logic [63:0] priority_mask,
    output logic [63:0] grant
);

    logic [63:0] preferred;
    logic [63:0] preferred_grant;
    logic [63:0] wrapped_grant;
    logic        preferred_seen;
    logic        wrapped_seen;

    assign preferred = request & priority_mask;

    // lowest position at or above the oldest window, else the lowest overall
    always_comb begin
        preferred_seen = 1'b0;
        wrapped_seen = 1'b0;
        for (int position = 0; position < 64; position++) begin
            preferred_grant[position] = preferred[position] & ~preferred_seen;
            wrapped_grant[position] = request[position] & ~wrapped_seen;
            preferred_seen = preferred_seen | preferred[position];
            wrapped_seen = wrapped_seen | request[position];
        end
    end

    assign grant = preferred_seen ? preferred_grant : wrapped_grant;

endmodule
