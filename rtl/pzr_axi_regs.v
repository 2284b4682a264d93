module pzr_axi_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_q,
    input  wire        scan_en,
    input  wire        s_axi_awvalid,
    output reg         s_axi_awready,
    input  wire [7:0]  s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output reg         s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    output reg  [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    input  wire [7:0]  s_axi_araddr,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,
    input  wire        core_rst,
    input  wire        core_rst_late,
    input  wire        commit_ack,
    input  wire        start_ack,
    input  wire        start_okay,
    input  wire [31:0] spy_control,
    input  wire [31:0] x_spy_word_n,
    input  wire [31:0] y_spy_word_n,
    input  wire        sync_error,
    input  wire        synced,
    input  wire        filled,
    input  wire [31:0] trig_count,
    input  wire [15:0] test_status,
    input  wire [15:0] test_failure,
    output reg  [7:0]  stage_thr_x,
    output reg  [7:0]  stage_thr_y,
    output reg  [8:0]  stage_peak_cut,
    output reg  [8:0]  stage_tolerance,
    output reg  [10:0] stage_margin,
    output reg         stage_needs_core,
    output reg  [9:0]  stage_core_cut,
    output reg  [6:0]  stage_delay,
    output reg  [7:0]  stage_link_mask,
    output reg         commit_req,
    output wire        start_req,
    output wire        spy_req,
    output wire        spy_freeze,
    output reg         spy_read_busy,
    output wire [8:0]  spy_address,
    output reg  [2:0]  spy_bank,
    output reg         sync_error_clear
);

    localparam [1:0] RESP_OKAY = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    wire rst = ~rst_q;

    // readies and valids drop at the edge that first samples the reset port low
    wire run = rst_n & rst_q;

    // START request
    // The core sees a START only while the request is armed: a write address handshake since the last core reset
    // arms it, and a core reset disarms it. A core reset that precedes the first AXI reset thus takes no request
    // from the unreset AXI registers, and a request that a core reset disarms is answered SLVERR here.
    // A core reset of one cycle sampled at an axi_clk edge is active between two axi_clk edges only, so its copy
    // one core edge later also disarms. A handshake at the edge that sees only the copy is after the reset and arms.
    // spy requests share the arming
    reg start_held;
    reg start_armed;
    reg spy_held;

    assign start_req = start_held & start_armed;
    assign spy_req = spy_held & start_armed;

    // handshakes
    wire hs_aw = s_axi_awvalid & s_axi_awready;
    wire hs_w = s_axi_wvalid & s_axi_wready;
    wire hs_b = s_axi_bvalid & s_axi_bready;
    wire hs_ar = s_axi_arvalid & s_axi_arready;
    wire hs_r = s_axi_rvalid & s_axi_rready;

    // no register holds bits above 15, and addr[1:0] is ignored
    wire [21:0] unused_port_bits = {s_axi_wdata[31:16], s_axi_wstrb[3:2], s_axi_awaddr[1:0], s_axi_araddr[1:0]};

    // held write address and data
    reg        aw_full_q;
    reg        w_full_q;
    reg [5:0]  write_index_q;
    reg [15:0] write_data_q;
    reg [1:0]  write_strb_q;
    wire       aw_hold_clk;
    wire       w_hold_clk;

    pzr_clock_gate u_aw_hold_gate (
        .clk         (clk),
        .enable      (hs_aw | rst),
        .test_enable (scan_en),
        .gated_clk   (aw_hold_clk)
    );

    pzr_clock_gate u_w_hold_gate (
        .clk         (clk),
        .enable      (hs_w | rst),
        .test_enable (scan_en),
        .gated_clk   (w_hold_clk)
    );

    always @(posedge aw_hold_clk) begin
        if (rst)
            write_index_q <= 6'd0;
        else
            write_index_q <= s_axi_awaddr[7:2];
    end

    always @(posedge w_hold_clk) begin
        if (rst) begin
            write_data_q <= 16'd0;
            write_strb_q <= 2'd0;
        end else begin
            write_data_q <= s_axi_wdata[15:0];
            write_strb_q <= s_axi_wstrb[1:0];
        end
    end

    // a SPY_DATA read while frozen is answered one edge after its handshake, and a write of SPY_ADDRESS at its
    // handshake edge waits for it
    wire [5:0] read_index = s_axi_araddr[7:2];
    wire       spy_frozen = spy_control[0];
    wire       spy_read = hs_ar & (read_index == 6'd15) & spy_frozen;

    // write decode
    wire do_write = aw_full_q & w_full_q & ~(spy_read & (write_index_q == 6'd14));
    wire spy_control_write = write_index_q == 6'd13;
    wire write_error = (write_index_q == 6'd8) | (write_index_q == 6'd11) | (write_index_q == 6'd12)
                     | (write_index_q >= 6'd15) | (spy_control_write & ~write_strb_q[0]);
    wire commit = do_write & (write_index_q == 6'd0) & write_strb_q[0] & write_data_q[0];
    wire start = do_write & (write_index_q == 6'd10) & write_strb_q[0] & write_data_q[0];
    wire spy = do_write & spy_control_write & write_strb_q[0];
    wire release_commit = commit_req & commit_ack;
    wire release_start = start_held & (start_ack | ~start_armed);
    wire release_spy = spy_held & (start_ack | ~start_armed);
    wire plain_write = do_write & ~commit & ~start & ~spy;

    wire write_low = write_strb_q[0];
    wire write_high = write_strb_q[1];
    wire we_threshold = do_write & (write_index_q == 6'd1);
    wire we_peak_cut = do_write & (write_index_q == 6'd2);
    wire we_tolerance = do_write & (write_index_q == 6'd3);
    wire we_margin = do_write & (write_index_q == 6'd4);
    wire we_core_cut = do_write & (write_index_q == 6'd5);
    wire we_delay = do_write & (write_index_q == 6'd6);
    wire we_status = do_write & (write_index_q == 6'd7);
    wire we_link_mask = do_write & (write_index_q == 6'd9);
    wire we_spy_address = do_write & (write_index_q == 6'd14);

    // no write data is taken while a request is held, so the held data carries the requested freeze
    assign spy_freeze = write_data_q[0];

    // handshake state
    wire aw_full_next = (aw_full_q | hs_aw) & ~do_write;
    wire w_full_next = (w_full_q | hs_w) & ~do_write;
    wire bvalid_next = (s_axi_bvalid & ~hs_b) | plain_write | release_commit | release_start | release_spy;
    wire commit_next = (commit_req & ~commit_ack) | commit;
    wire start_next = (start_held & ~release_start) | start;
    wire spy_next = (spy_held & ~release_spy) | spy;
    wire write_held = bvalid_next | commit_next | start_next | spy_next;
    wire rvalid_next = (s_axi_rvalid & ~hs_r) | (hs_ar & ~spy_read) | spy_read_busy;

    always @(posedge clk) begin
        if (rst) begin
            aw_full_q <= 1'b0;
            w_full_q <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= RESP_OKAY;
            s_axi_arready <= 1'b0;
            s_axi_rvalid <= 1'b0;
            commit_req <= 1'b0;
            start_held <= 1'b0;
            start_armed <= 1'b0;
            spy_held <= 1'b0;
            spy_read_busy <= 1'b0;
            sync_error_clear <= 1'b0;
        end else begin
            aw_full_q <= aw_full_next;
            w_full_q <= w_full_next;
            s_axi_awready <= run & ~aw_full_next & ~write_held;
            s_axi_wready <= run & ~w_full_next & ~write_held;
            s_axi_bvalid <= run & bvalid_next;
            s_axi_arready <= run & ~rvalid_next & ~spy_read;
            s_axi_rvalid <= run & rvalid_next;
            commit_req <= commit_next;
            start_held <= start_next;
            start_armed <= ~core_rst & ((start_armed & ~core_rst_late) | hs_aw);
            spy_held <= spy_next;
            spy_read_busy <= spy_read;
            sync_error_clear <= we_status & write_low & write_data_q[0];

            if (plain_write)
                s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
            else if (release_commit)
                s_axi_bresp <= RESP_OKAY;
            else if (release_start)
                s_axi_bresp <= start_ack & start_okay ? RESP_OKAY : RESP_SLVERR;
            else if (release_spy)
                s_axi_bresp <= start_ack & start_okay ? RESP_OKAY : RESP_SLVERR;
        end
    end

    // staging registers
    wire thr_x_clk;
    wire thr_y_clk;
    wire peak_cut_clk;
    wire tolerance_clk;
    wire margin_clk;
    wire core_cut_clk;
    wire delay_clk;
    wire link_mask_clk;
    wire spy_address_low_clk;
    wire spy_address_high_clk;

    pzr_clock_gate u_thr_x_gate (
        .clk         (clk),
        .enable      ((we_threshold & write_low) | rst),
        .test_enable (scan_en),
        .gated_clk   (thr_x_clk)
    );

    pzr_clock_gate u_thr_y_gate (
        .clk         (clk),
        .enable      ((we_threshold & write_high) | rst),
        .test_enable (scan_en),
        .gated_clk   (thr_y_clk)
    );

    pzr_clock_gate u_peak_cut_gate (
        .clk         (clk),
        .enable      ((we_peak_cut & (write_low | write_high)) | rst),
        .test_enable (scan_en),
        .gated_clk   (peak_cut_clk)
    );

    pzr_clock_gate u_tolerance_gate (
        .clk         (clk),
        .enable      ((we_tolerance & (write_low | write_high)) | rst),
        .test_enable (scan_en),
        .gated_clk   (tolerance_clk)
    );

    pzr_clock_gate u_margin_gate (
        .clk         (clk),
        .enable      ((we_margin & (write_low | write_high)) | rst),
        .test_enable (scan_en),
        .gated_clk   (margin_clk)
    );

    pzr_clock_gate u_core_cut_gate (
        .clk         (clk),
        .enable      ((we_core_cut & (write_low | write_high)) | rst),
        .test_enable (scan_en),
        .gated_clk   (core_cut_clk)
    );

    pzr_clock_gate u_delay_gate (
        .clk         (clk),
        .enable      ((we_delay & write_low) | rst),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
    );

    pzr_clock_gate u_link_mask_gate (
        .clk         (clk),
        .enable      ((we_link_mask & write_low) | rst),
        .test_enable (scan_en),
        .gated_clk   (link_mask_clk)
    );

    pzr_clock_gate u_spy_address_low_gate (
        .clk         (clk),
        .enable      ((we_spy_address & write_low) | rst),
        .test_enable (scan_en),
        .gated_clk   (spy_address_low_clk)
    );

    pzr_clock_gate u_spy_address_high_gate (
        .clk         (clk),
        .enable      ((we_spy_address & write_high) | rst),
        .test_enable (scan_en),
        .gated_clk   (spy_address_high_clk)
    );

    always @(posedge thr_x_clk) begin
        if (rst)
            stage_thr_x <= 8'd4;
        else
            stage_thr_x <= write_data_q[7:0];
    end

    always @(posedge thr_y_clk) begin
        if (rst)
            stage_thr_y <= 8'd4;
        else
            stage_thr_y <= write_data_q[15:8];
    end

    always @(posedge peak_cut_clk) begin
        if (rst) begin
            stage_peak_cut <= 9'd12;
        end else begin
            if (write_low)
                stage_peak_cut[7:0] <= write_data_q[7:0];
            if (write_high)
                stage_peak_cut[8] <= write_data_q[8];
        end
    end

    always @(posedge tolerance_clk) begin
        if (rst) begin
            stage_tolerance <= 9'd32;
        end else begin
            if (write_low)
                stage_tolerance[7:0] <= write_data_q[7:0];
            if (write_high)
                stage_tolerance[8] <= write_data_q[8];
        end
    end

    always @(posedge margin_clk) begin
        if (rst) begin
            stage_margin <= 11'd16;
            stage_needs_core <= 1'b0;
        end else begin
            if (write_low)
                stage_margin[7:0] <= write_data_q[7:0];
            if (write_high) begin
                stage_margin[10:8] <= write_data_q[10:8];
                stage_needs_core <= write_data_q[11];
            end
        end
    end

    always @(posedge core_cut_clk) begin
        if (rst) begin
            stage_core_cut <= 10'd40;
        end else begin
            if (write_low)
                stage_core_cut[7:0] <= write_data_q[7:0];
            if (write_high)
                stage_core_cut[9:8] <= write_data_q[9:8];
        end
    end

    always @(posedge delay_clk) begin
        if (rst)
            stage_delay <= 7'd0;
        else
            stage_delay <= write_data_q[6:0];
    end

    always @(posedge link_mask_clk) begin
        if (rst)
            stage_link_mask <= 8'd0;
        else
            stage_link_mask <= write_data_q[7:0];
    end

    reg [7:0] spy_address_low;
    reg       spy_address_high;

    always @(posedge spy_address_low_clk) begin
        if (rst)
            spy_address_low <= 8'd0;
        else
            spy_address_low <= write_data_q[7:0];
    end

    always @(posedge spy_address_high_clk) begin
        if (rst) begin
            spy_address_high <= 1'b0;
            spy_bank <= 3'd0;
        end else begin
            spy_address_high <= write_data_q[8];
            spy_bank <= write_data_q[14:12];
        end
    end

    assign spy_address = {spy_address_high, spy_address_low};

    // read data, taken from the values before the edge
    // the channels' selections are one-hot over the eight banks, so the column's 2-to-1 selection is an or,
    // made at the read data registers
    wire [5:0] answer_index = spy_read_busy ? 6'd15 : read_index;
    wire       spy_read_okay = spy_read_busy & spy_frozen;
    reg [31:0] read_value;

    always @(*) begin
        case (answer_index)
            6'd1: read_value = {16'd0, stage_thr_y, stage_thr_x};
            6'd2: read_value = {23'd0, stage_peak_cut};
            6'd3: read_value = {23'd0, stage_tolerance};
            6'd4: read_value = {20'd0, stage_needs_core, stage_margin};
            6'd5: read_value = {22'd0, stage_core_cut};
            6'd6: read_value = {25'd0, stage_delay};
            6'd7: read_value = {28'd0, commit_req, filled, synced, sync_error};
            6'd8: read_value = trig_count;
            6'd9: read_value = {24'd0, stage_link_mask};
            6'd11: read_value = {16'd0, test_status};
            6'd12: read_value = {16'd0, test_failure};
            6'd13: read_value = spy_control;
            6'd14: read_value = {17'd0, spy_bank, 3'd0, spy_address};
            default: read_value = 32'd0;
        endcase
    end

    wire read_clk;

    pzr_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (hs_ar | spy_read_busy | rst),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // the channels' words join the read data at the register, so that the rest of the multiplexer stays by its
    // sources and no gate between the channels takes both words; they are zero but while a spy read is answered
    wire [31:0] read_value_n = ~read_value;
    wire [31:0] read_data;

    genvar index;

    generate
        for (index = 0; index < 32; index = index + 1) begin : g_read
            pzr_read_join u_read_join (
                .value_n  (read_value_n[index]),
                .x_word_n (x_spy_word_n[index]),
                .y_word_n (y_spy_word_n[index]),
                .joined   (read_data[index])
            );
        end
    endgenerate

    always @(posedge read_clk) begin
        if (rst) begin
            s_axi_rdata <= 32'd0;
            s_axi_rresp <= RESP_OKAY;
        end else begin
            s_axi_rdata <= read_data;
            s_axi_rresp <= (answer_index >= 6'd15) & ~spy_read_okay ? RESP_SLVERR : RESP_OKAY;
        end
    end

endmodule
