module pzr_peak_select #(
    parameter PEAK_SLOTS = 4
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      flush,
    input  wire [175:0]              s3_x,
    input  wire [175:0]              s3_y,
    input  wire [3:0]                s3_tag,
    output reg  [17*PEAK_SLOTS-1:0]  s5_x_list,
    output reg  [17*PEAK_SLOTS-1:0]  s5_y_list,
    output reg  [3:0]                s5_tag
);

    localparam N = PEAK_SLOTS;

    // top slots of the group
    wire [17*N-1:0] x_top;
    wire [17*N-1:0] y_top;

    pzr_group_select #(
        .PEAK_SLOTS (N)
    ) u_x_group (
        .strips (s3_x),
        .group  (s3_tag[1:0]),
        .top    (x_top)
    );

    pzr_group_select #(
        .PEAK_SLOTS (N)
    ) u_y_group (
        .strips (s3_y),
        .group  (s3_tag[1:0]),
        .top    (y_top)
    );

    // s4 group results
    reg [17*N-1:0] s4_x_top;
    reg [17*N-1:0] s4_y_top;
    reg [3:0]      s4_tag;

    always @(posedge clk) begin
        s4_x_top <= x_top;
        s4_y_top <= y_top;
        if (rst)
            s4_tag <= 4'b0011;
        else
            s4_tag <= {s3_tag[3], s3_tag[2] & ~flush, s3_tag[1:0]};
    end

    // merge into the running list, which group 0 starts afresh
    wire            first_group = s4_tag[1:0] == 2'd0;
    wire [17*N-1:0] x_merged;
    wire [17*N-1:0] y_merged;

    pzr_list_merge #(
        .PEAK_SLOTS (N)
    ) u_x_merge (
        .empty  (first_group),
        .list   (s5_x_list),
        .top    (s4_x_top),
        .merged (x_merged)
    );

    pzr_list_merge #(
        .PEAK_SLOTS (N)
    ) u_y_merge (
        .empty  (first_group),
        .list   (s5_y_list),
        .top    (s4_y_top),
        .merged (y_merged)
    );

    // s5 running list
    wire valid = s4_tag[2] & (first_group | s5_tag[2]) & ~flush;

    always @(posedge clk) begin
        s5_x_list <= x_merged;
        s5_y_list <= y_merged;
        if (rst)
            s5_tag <= 4'b0011;
        else
            s5_tag <= {s4_tag[3], valid, s4_tag[1:0]};
    end

endmodule
