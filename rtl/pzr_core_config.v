module pzr_core_config (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire [7:0]  stage_thr_x,
    input  wire [7:0]  stage_thr_y,
    input  wire [8:0]  stage_peak_cut,
    input  wire [8:0]  stage_tolerance,
    input  wire [10:0] stage_margin,
    input  wire        stage_needs_core,
    input  wire [9:0]  stage_core_cut,
    input  wire [6:0]  stage_delay,
    input  wire [7:0]  stage_link_mask,
    input  wire        commit_req,
    input  wire        boundary_next,
    input  wire        synced,
    input  wire        marker_taken,
    input  wire        marker_done,
    output reg  [7:0]  cfg_thr_x,
    output reg  [7:0]  cfg_thr_y,
    output reg  [8:0]  cfg_peak_cut,
    output reg  [8:0]  cfg_tolerance,
    output reg  [10:0] cfg_margin,
    output reg         cfg_needs_core,
    output reg  [9:0]  cfg_core_cut,
    output reg  [6:0]  cfg_delay,
    output reg  [7:0]  cfg_link_mask,
    output reg         cfg_track,
    output wire        marker_attach,
    output reg         commit_ack
);

    reg commit_taken_q;
    reg commit_live_q;
    reg marker_pending_q;

    wire commit_load = synced & boundary_next & commit_req & ~commit_taken_q & ~commit_ack;

    // core set
    wire cfg_clk;

    pzr_clock_gate u_cfg_gate (
        .clk         (clk),
        .enable      (rst | ~synced | commit_load),
        .test_enable (scan_en),
        .gated_clk   (cfg_clk)
    );

    always @(posedge cfg_clk) begin
        if (rst) begin
            cfg_thr_x <= 8'd4;
            cfg_thr_y <= 8'd4;
            cfg_peak_cut <= 9'd12;
            cfg_tolerance <= 9'd32;
            cfg_margin <= 11'd16;
            cfg_needs_core <= 1'b0;
            cfg_core_cut <= 10'd40;
            cfg_delay <= 7'd0;
            cfg_link_mask <= 8'd0;
        end else begin
            cfg_thr_x <= stage_thr_x;
            cfg_thr_y <= stage_thr_y;
            cfg_peak_cut <= stage_peak_cut;
            cfg_tolerance <= stage_tolerance;
            cfg_margin <= stage_margin;
            cfg_needs_core <= stage_needs_core;
            cfg_core_cut <= stage_core_cut;
            cfg_delay <= stage_delay;
            cfg_link_mask <= stage_link_mask;
        end
    end

    // unit copies follow one edge behind, so they also take the value of the sync edge
    always @(posedge clk) begin
        if (rst)
            cfg_track <= 1'b1;
        else
            cfg_track <= ~synced;
    end

    // commit handshake
    always @(posedge clk) begin
        if (rst | ~synced) begin
            commit_taken_q <= 1'b0;
            commit_live_q <= 1'b0;
            marker_pending_q <= 1'b0;
            commit_ack <= commit_req;
        end else begin
            if (commit_load)
                commit_taken_q <= 1'b1;
            else if (marker_done)
                commit_taken_q <= 1'b0;

            // an axi reset drops the request; a later commit must not take this marker's answer
            if (commit_load)
                commit_live_q <= 1'b1;
            else if (~commit_req)
                commit_live_q <= 1'b0;

            if (commit_load)
                marker_pending_q <= 1'b1;
            else if (marker_taken)
                marker_pending_q <= 1'b0;

            commit_ack <= commit_req & (commit_ack | (marker_done & commit_taken_q & commit_live_q));
        end
    end

    assign marker_attach = marker_pending_q;

endmodule
