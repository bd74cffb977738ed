// Rotating-priority picker: one-hot grant, first request after the previous winner

module rotating_picker #(
    parameter WIDTH = 6
) (
    input  [WIDTH-1:0] request,
    input  [WIDTH-1:0] previous,
    output [WIDTH-1:0] grant
);

    reg [WIDTH-1:0] after_previous;
    reg [WIDTH-1:0] upper_first;
    reg [WIDTH-1:0] lower_first;
    reg             upper_seen;
    reg             lower_seen;
    integer         i;

    always @* begin
        after_previous[0] = 1'b0;
        for (i = 1; i < WIDTH; i = i + 1)
            after_previous[i] = after_previous[i-1] | previous[i-1];

        upper_seen = 1'b0;
        lower_seen = 1'b0;
        for (i = 0; i < WIDTH; i = i + 1) begin
            upper_first[i] = request[i] & after_previous[i] & ~upper_seen;
            upper_seen = upper_seen | (request[i] & after_previous[i]);
            lower_first[i] = request[i] & ~lower_seen;
            lower_seen = lower_seen | request[i];
        end
    end

    assign grant = upper_seen ? upper_first : lower_first;

endmodule
