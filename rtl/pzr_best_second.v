module pzr_best_second #(
    parameter COUNT       = 8,
    parameter KEY_WIDTH   = 11,
    parameter INDEX_WIDTH = 3
) (
    input  wire [COUNT*KEY_WIDTH-1:0]   keys,
    input  wire [COUNT*INDEX_WIDTH-1:0] indices,
    output reg  [KEY_WIDTH-1:0]         best_key,
    output reg  [INDEX_WIDTH-1:0]       best_index,
    output reg  [KEY_WIDTH-1:0]         second_key
);

    // all pairs are compared at once with ties to the lower position, so the order is strict. the best entry is
    // beaten by none and the second by exactly one
    reg [COUNT*COUNT-1:0] beaten;
    reg [COUNT-1:0]       first;
    reg [COUNT-1:0]       second;
    reg                   seen_one;
    reg                   seen_two;
    integer a;
    integer b;

    always @* begin
        beaten = {COUNT*COUNT{1'b0}};
        for (a = 0; a < COUNT; a = a + 1)
            for (b = a + 1; b < COUNT; b = b + 1) begin
                beaten[b*COUNT+a] = keys[a*KEY_WIDTH +: KEY_WIDTH] <= keys[b*KEY_WIDTH +: KEY_WIDTH];
                beaten[a*COUNT+b] = !beaten[b*COUNT+a];
            end
    end

    always @* begin
        for (a = 0; a < COUNT; a = a + 1) begin
            seen_one = 1'b0;
            seen_two = 1'b0;
            for (b = 0; b < COUNT; b = b + 1) begin
                seen_two = seen_two | (seen_one & beaten[a*COUNT+b]);
                seen_one = seen_one | beaten[a*COUNT+b];
            end
            first[a] = !seen_one;
            second[a] = seen_one && !seen_two;
        end
    end

    always @* begin
        best_key = {KEY_WIDTH{1'b0}};
        best_index = {INDEX_WIDTH{1'b0}};
        second_key = {KEY_WIDTH{1'b0}};
        for (a = 0; a < COUNT; a = a + 1) begin
            best_key = best_key | ({KEY_WIDTH{first[a]}} & keys[a*KEY_WIDTH +: KEY_WIDTH]);
            best_index = best_index | ({INDEX_WIDTH{first[a]}} & indices[a*INDEX_WIDTH +: INDEX_WIDTH]);
            second_key = second_key | ({KEY_WIDTH{second[a]}} & keys[a*KEY_WIDTH +: KEY_WIDTH]);
        end
    end

endmodule
