module pzr_core_status (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        sync_error_set,
    input  wire        sync_error_clear,
    input  wire        trig_valid,
    output wire        sync_error,
    output wire [31:0] trig_count
);

    // the clear stays high for a whole axi cycle, so act on its first core edge only
    reg  clear_seen_q;
    reg  sync_error_q;
    wire clear_pulse = sync_error_clear & ~clear_seen_q;

    always @(posedge clk) begin
        if (rst)
            clear_seen_q <= 1'b0;
        else
            clear_seen_q <= sync_error_clear;
    end

    always @(posedge clk) begin
        if (rst)
            sync_error_q <= 1'b0;
        else if (sync_error_set)
            sync_error_q <= 1'b1;
        else if (clear_pulse)
            sync_error_q <= 1'b0;
    end

    assign sync_error = sync_error_q;

    // trigger count
    reg  [31:0] count_q;
    wire        count_clk;

    pzr_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (trig_valid | rst),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (rst)
            count_q <= 32'd0;
        else
            count_q <= count_q + 32'd1;
    end

    // count_q lags the output register by one edge
    assign trig_count = count_q + {31'd0, trig_valid};

endmodule
