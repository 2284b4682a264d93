module pzr_link_capture (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [31:0]  link0_data,
    input  wire [31:0]  link1_data,
    input  wire [31:0]  link2_data,
    input  wire [31:0]  link3_data,
    input  wire [31:0]  link4_data,
    input  wire [31:0]  link5_data,
    input  wire [31:0]  link6_data,
    input  wire [31:0]  link7_data,
    input  wire         link_start,
    input  wire         cfg_track,
    input  wire [6:0]   cfg_delay,
    input  wire         marker_attach,
    input  wire         test_drive,
    output wire [8:0]   bank_write_addr,
    output wire [255:0] bank_write_data,
    output wire [8:0]   bank_read_addr,
    input  wire [255:0] bank_read_data,
    output reg  [255:0] s1_data,
    output reg  [3:0]   s1_tag,
    output wire         flush,
    output wire         boundary_next,
    output wire         synced,
    output wire         marker_taken,
    output wire         sync_error_set,
    output wire         filled,
    output wire [1:0]   write_word
);

    // input registers
    reg [255:0] in_link_q;
    reg         in_start_q;

    always @(posedge clk) begin
        in_link_q <= {link7_data, link6_data, link5_data, link4_data, link3_data, link2_data, link1_data, link0_data};
        in_start_q <= link_start;
    end

    // write pointer
    reg [8:0] wptr_q;

    always @(posedge clk) begin
        if (rst)
            wptr_q <= 9'd0;
        else
            wptr_q <= wptr_q + 9'd1;
    end

    assign bank_write_addr = wptr_q;
    assign bank_write_data = in_link_q;

    // framing
    reg [1:0] exp_phase_q;
    reg       synced_q;

    wire [1:0] cur_phase = in_start_q ? 2'd0 : exp_phase_q;
    wire [1:0] next_phase = (cur_phase == 2'd2) ? 2'd0 : cur_phase + 2'd1;
    wire       phase_zero = (exp_phase_q == 2'd0);

    wire sync_edge = ~rst & ~synced_q & in_start_q;
    wire realign = ~rst & synced_q & in_start_q & ~phase_zero;
    wire missing = ~rst & synced_q & ~in_start_q & phase_zero;

    assign boundary_next = ~rst & (in_start_q | (synced_q & phase_zero));
    assign flush = realign;
    assign sync_error_set = realign | missing;
    assign synced = synced_q;

    // number of the word that port a writes next, 3 while not synchronized
    assign write_word = (synced_q | in_start_q) ? cur_phase : 2'd3;

    always @(posedge clk) begin
        if (rst) begin
            exp_phase_q <= 2'd0;
            synced_q <= 1'b0;
        end else begin
            exp_phase_q <= next_phase;
            synced_q <= synced_q | in_start_q;
        end
    end

    // delay copy
    reg [6:0] delay_copy;
    wire      delay_clk;

    pzr_clock_gate u_delay_gate (
        .clk         (clk),
        .enable      (cfg_track | marker_attach | rst),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
    );

    always @(posedge delay_clk) begin
        if (rst)
            delay_copy <= 7'd0;
        else
            delay_copy <= cfg_delay;
    end

    // the copy already holds the new code at the marked boundary, so a change is kept here
    reg  delay_changed_q;
    wire delay_differs = (cfg_delay != delay_copy);

    assign marker_taken = marker_attach & boundary_next;

    always @(posedge clk) begin
        if (rst)
            delay_changed_q <= 1'b0;
        else if (marker_attach & ~marker_taken)
            delay_changed_q <= delay_changed_q | delay_differs;
        else
            delay_changed_q <= 1'b0;
    end

    // the banks hold the memory test's words after a run, so the fill restarts at the first boundary after it
    reg refill_q;

    always @(posedge clk) begin
        if (rst)
            refill_q <= 1'b0;
        else if (test_drive)
            refill_q <= 1'b1;
        else if (boundary_next)
            refill_q <= 1'b0;
    end

    // fill tracking
    reg [6:0] fill_count_q;

    wire refill = refill_q & ~test_drive;
    wire restart = sync_edge | realign | (marker_taken & (delay_changed_q | delay_differs)) | refill;
    wire fill_ok = ~restart & (fill_count_q >= delay_copy);

    always @(posedge clk) begin
        if (rst)
            fill_count_q <= 7'd0;
        else if (boundary_next & restart)
            fill_count_q <= 7'd0;
        else if (boundary_next & (fill_count_q != 7'd127))
            fill_count_q <= fill_count_q + 7'd1;
    end

    // read address, one edge ahead of the read
    reg  [8:0] read_addr_q;
    wire [8:0] read_offset = {1'b0, delay_copy, 1'b0} + {2'b00, delay_copy} + 9'd2;

    // the reset value keeps the two ports apart through a reset
    always @(posedge clk) begin
        if (rst)
            read_addr_q <= 9'd256;
        else
            read_addr_q <= wptr_q - read_offset;
    end

    assign bank_read_addr = read_addr_q;

    // tag of the word read at the last edge, never valid for a word read while the memory test drives the banks
    reg [1:0] read_group_q;
    reg       read_valid_q;
    reg       read_marker_q;

    // a realign cuts the crossing being read, so its marker moves to the new one
    always @(posedge clk) begin
        if (rst) begin
            read_group_q <= 2'd3;
            read_valid_q <= 1'b0;
            read_marker_q <= 1'b0;
        end else if (boundary_next) begin
            read_group_q <= 2'd0;
            read_valid_q <= fill_ok & ~test_drive;
            read_marker_q <= marker_taken | (realign & read_marker_q);
        end else if (read_group_q[1]) begin
            read_group_q <= 2'd3;
            read_valid_q <= 1'b0;
            read_marker_q <= 1'b0;
        end else begin
            read_group_q <= read_group_q + 2'd1;
            read_valid_q <= read_valid_q & ~test_drive;
        end
    end

    // read registers
    always @(posedge clk) begin
        s1_data <= bank_read_data;
    end

    always @(posedge clk) begin
        if (rst)
            s1_tag <= 4'b0011;
        else
            s1_tag <= {read_marker_q, read_valid_q & ~flush, read_group_q};
    end

    // status of the last crossing read
    reg filled_q;

    always @(posedge clk) begin
        if (rst)
            filled_q <= 1'b0;
        else if (read_group_q == 2'd0)
            filled_q <= read_valid_q & ~flush;
    end

    assign filled = filled_q;

endmodule
