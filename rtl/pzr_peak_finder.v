module pzr_peak_finder (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         flush,
    input  wire [255:0] s1_data,
    input  wire [3:0]   s1_tag,
    input  wire         cfg_track,
    input  wire [7:0]   cfg_thr_x,
    input  wire [7:0]   cfg_thr_y,
    input  wire [8:0]   cfg_peak_cut,
    input  wire [7:0]   cfg_link_mask,
    output reg  [175:0] s3_x,
    output reg  [175:0] s3_y,
    output reg  [3:0]   s3_tag
);

    localparam [7:0] THRESHOLD_RESET = 8'd4;
    localparam [8:0] PEAK_CUT_RESET  = 9'd12;

    // configuration copy, loaded at r+2 of a marked crossing
    wire config_clk;
    wire config_load = (s1_tag[3] && s1_tag[1:0] == 2'd0) || cfg_track;

    pzr_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_load | rst),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    reg [7:0] thr_x_copy;
    reg [7:0] thr_y_copy;
    reg [8:0] peak_cut_copy;
    reg [7:0] link_mask_copy;

    always @(posedge config_clk) begin
        if (rst) begin
            thr_x_copy    <= THRESHOLD_RESET;
            thr_y_copy    <= THRESHOLD_RESET;
            peak_cut_copy <= PEAK_CUT_RESET;
            link_mask_copy <= 8'd0;
        end else begin
            thr_x_copy    <= cfg_thr_x;
            thr_y_copy    <= cfg_thr_y;
            peak_cut_copy <= cfg_peak_cut;
            link_mask_copy <= cfg_link_mask;
        end
    end

    // s2 group held for its right neighbor, with the last strip of the group before
    wire first_group = s1_tag[1:0] == 2'd0;

    reg [255:0] s2_data;
    reg [7:0]   s2_x_left;
    reg [7:0]   s2_y_left;
    reg [3:0]   s2_tag;

    always @(posedge clk) begin
        s2_data   <= s1_data;
        s2_x_left <= first_group ? 8'd0 : s2_data[127:120];
        s2_y_left <= first_group ? 8'd0 : s2_data[255:248];
        if (rst)
            s2_tag <= 4'b0011;
        else
            s2_tag <= {s1_tag[3], s1_tag[2] & ~flush, s1_tag[1:0]};
    end

    // right neighbor of strip 15 comes from the next group of the same crossing
    wire       last_group = s2_tag[1:0] == 2'd2;
    wire [7:0] x_right = last_group ? 8'd0 : s1_data[7:0];
    wire [7:0] y_right = last_group ? 8'd0 : s1_data[135:128];

    // masked links read as zero in the peak test, under the mask copy of the crossing under test
    wire [255:0] word_mask;

    genvar link;

    generate
        for (link = 0; link < 8; link = link + 1) begin : g_link
            assign word_mask[32*link +: 32] = {32{~link_mask_copy[link]}};
        end
    endgenerate

    wire [255:0] s2_held = s2_data & word_mask;
    wire [7:0]   x_left = s2_x_left & word_mask[127:120];
    wire [7:0]   y_left = s2_y_left & word_mask[255:248];
    wire [7:0]   x_right_held = x_right & word_mask[7:0];
    wire [7:0]   y_right_held = y_right & word_mask[135:128];

    wire [143:0] x_strips = {x_right_held, s2_held[127:0], x_left};
    wire [143:0] y_strips = {y_right_held, s2_held[255:128], y_left};

    // peak test of every strip
    wire [175:0] x_result;
    wire [175:0] y_result;

    genvar k;

    generate
        for (k = 0; k < 16; k = k + 1) begin : g_strip
            pzr_strip_peak u_x (
                .left      (x_strips[8*k +: 8]),
                .center    (x_strips[8*k+8 +: 8]),
                .right     (x_strips[8*k+16 +: 8]),
                .threshold (thr_x_copy),
                .peak_cut  (peak_cut_copy),
                .result    (x_result[11*k +: 11])
            );

            pzr_strip_peak u_y (
                .left      (y_strips[8*k +: 8]),
                .center    (y_strips[8*k+8 +: 8]),
                .right     (y_strips[8*k+16 +: 8]),
                .threshold (thr_y_copy),
                .peak_cut  (peak_cut_copy),
                .result    (y_result[11*k +: 11])
            );
        end
    endgenerate

    // s3 peak flags and 3-strip energies
    always @(posedge clk) begin
        s3_x <= x_result;
        s3_y <= y_result;
        if (rst)
            s3_tag <= 4'b0011;
        else
            s3_tag <= {s2_tag[3], s2_tag[2] & ~flush, s2_tag[1:0]};
    end

endmodule
