module pzr_spy (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        spy_take,
    input  wire        spy_freeze,
    input  wire        test_drive,
    input  wire        test_busy,
    input  wire [10:0] capture,
    output wire        frozen,
    output wire        frozen_seen,
    output wire [31:0] control
);

    reg  spy_frozen;
    wire spy_clk;

    pzr_clock_gate u_spy_gate (
        .clk         (clk),
        .enable      (spy_take | rst),
        .test_enable (scan_en),
        .gated_clk   (spy_clk)
    );

    always @(posedge spy_clk) begin
        if (rst)
            spy_frozen <= 1'b0;
        else
            spy_frozen <= spy_freeze;
    end

    // the register stages hold the function off the banks for a run or a freeze, one edge after the core
    wire spy_seen = test_drive & ~test_busy;

    assign frozen = spy_frozen;
    assign frozen_seen = spy_seen;
    assign control = {15'd0, capture[8:0], 2'd0, capture[10:9], 3'd0, spy_seen};

endmodule
