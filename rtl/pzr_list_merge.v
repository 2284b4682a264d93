module pzr_list_merge #(
    parameter PEAK_SLOTS = 4
) (
    input  wire                     empty,
    input  wire [17*PEAK_SLOTS-1:0] list,
    input  wire [17*PEAK_SLOTS-1:0] top,
    output reg  [17*PEAK_SLOTS-1:0] merged
);

    localparam N = PEAK_SLOTS;

    // both lists are sorted and list strips are lower, so a list entry wins a tie. absent entries hold energy 0.
    // an empty list is applied after the compares to keep it off the compare path
    reg [N*N-1:0] top_above;
    integer i;
    integer j;

    always @* begin
        for (i = 0; i < N; i = i + 1)
            for (j = 0; j < N; j = j + 1)
                top_above[i*N+j] = empty ? top[17*j+16] : top[17*j +: 9] > list[17*i +: 9];
    end

    // sorting makes every row and column of top_above a thermometer, so each place is read from one edge of it
    // without a count
    reg     list_place;
    reg     top_place;
    integer slot;
    integer ahead;

    always @* begin
        merged = {17*N{1'b0}};
        for (slot = 0; slot < N; slot = slot + 1)
            for (i = 0; i <= slot; i = i + 1) begin
                ahead = slot - i;
                list_place = list[17*i+16] & !empty;
                top_place = top[17*i+16];
                if (ahead > 0) begin
                    list_place = list_place & top_above[i*N+ahead-1];
                    top_place = top_place & !top_above[(ahead-1)*N+i];
                end
                list_place = list_place & !top_above[i*N+ahead];
                top_place = top_place & top_above[ahead*N+i];
                if (list_place)
                    merged[17*slot +: 17] = merged[17*slot +: 17] | list[17*i +: 17];
                if (top_place)
                    merged[17*slot +: 17] = merged[17*slot +: 17] | top[17*i +: 17];
            end
    end

endmodule
