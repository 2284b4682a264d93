module pzr_group_select #(
    parameter PEAK_SLOTS = 4
) (
    input  wire [175:0]             strips,
    input  wire [1:0]               group,
    output reg  [17*PEAK_SLOTS-1:0] top
);

    localparam N = PEAK_SLOTS;

    // neighboring strips are never both peaks, so each strip pair yields one candidate. candidates keep strip
    // order, which settles ties
    reg [7:0]  present;
    reg [71:0] energy;
    reg [7:0]  clip;
    reg [31:0] local_strip;
    reg        low_peak;
    reg        high_peak;
    integer m;

    always @* begin
        for (m = 0; m < 8; m = m + 1) begin
            low_peak = strips[22*m+10];
            high_peak = strips[22*m+21];
            present[m] = low_peak | high_peak;
            clip[m] = (low_peak & strips[22*m+9]) | (high_peak & strips[22*m+20]);
            energy[9*m +: 9] = ({9{low_peak}} & strips[22*m +: 9]) | ({9{high_peak}} & strips[22*m+11 +: 9]);
            local_strip[4*m +: 4] = {m[2:0], ~low_peak};
        end
    end

    // rank of every candidate
    reg [63:0] beaten;
    reg [23:0] rank;
    integer a;
    integer b;

    always @* begin
        beaten = 64'd0;
        for (a = 0; a < 8; a = a + 1)
            for (b = a + 1; b < 8; b = b + 1) begin
                beaten[b*8+a] = energy[9*a +: 9] >= energy[9*b +: 9];
                beaten[a*8+b] = !beaten[b*8+a];
            end
        for (a = 0; a < 8; a = a + 1) begin
            rank[3*a +: 3] = 3'd0;
            for (b = 0; b < 8; b = b + 1)
                rank[3*a +: 3] = rank[3*a +: 3] + {2'd0, beaten[a*8+b]};
        end
    end

    // slot k takes the present candidate of rank k
    integer slot;

    always @* begin
        top = {17*N{1'b0}};
        for (slot = 0; slot < N; slot = slot + 1)
            for (a = 0; a < 8; a = a + 1)
                if (present[a] && rank[3*a +: 3] == slot[2:0])
                    top[17*slot +: 17] = {1'b1, clip[a], group, local_strip[4*a +: 4], energy[9*a +: 9]};
    end

endmodule
