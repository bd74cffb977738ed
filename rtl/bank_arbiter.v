// Arbiter of one memory macro

module bank_arbiter #(
    parameter REQUESTERS = 5
) (
    input                   clk,
    input                   rst,
    input  [REQUESTERS-1:0] request,
    input                   loader_request,
    output [REQUESTERS-1:0] grant
);

    // later marks the requesters after the last winner, which come first next time
    reg  [REQUESTERS-1:0] later;
    reg  [REQUESTERS-1:0] winner;
    reg  [REQUESTERS-1:0] next_later;
    reg                   ahead;
    integer               i;
    integer               j;

    // A requester wins when every other one either does not ask or comes after it.
    // The map loader writes only at a drained boundary, so it never has to wait.
    always @* begin
        for (i = 0; i < REQUESTERS; i = i + 1) begin
            winner[i] = request[i] & ~loader_request;
            for (j = 0; j < REQUESTERS; j = j + 1) begin
                if (j < i)
                    ahead = later[i] & ~later[j];
                else
                    ahead = later[i] | ~later[j];
                if (j != i)
                    winner[i] = winner[i] & (~request[j] | ahead);
            end
        end
    end

    assign grant = winner;

    always @* begin
        next_later[0] = 1'b0;
        for (i = 1; i < REQUESTERS; i = i + 1)
            next_later[i] = next_later[i-1] | winner[i-1];
    end

    always @(posedge clk) begin
        if (rst)
            later <= {REQUESTERS{1'b0}};
        else if (|winner)
            later <= next_later;
    end

endmodule
