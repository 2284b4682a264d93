module pzr_test_column (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         axi_rst_n,
    input  wire         scan_en,

    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [7:0]   s_axi_awaddr,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    output wire [1:0]   s_axi_bresp,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    input  wire [7:0]   s_axi_araddr,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,

    input  wire         commit_ack,
    input  wire         sync_error,
    input  wire         synced,
    input  wire         filled,
    input  wire [31:0]  trig_count,
    input  wire [8:0]   capture_write_addr,
    input  wire [255:0] capture_write_data,
    input  wire [8:0]   capture_read_addr,
    input  wire [1:0]   write_word,
    input  wire [255:0] s1_data,

    output wire [7:0]   stage_thr_x,
    output wire [7:0]   stage_thr_y,
    output wire [8:0]   stage_peak_cut,
    output wire [8:0]   stage_tolerance,
    output wire [10:0]  stage_margin,
    output wire         stage_needs_core,
    output wire [9:0]   stage_core_cut,
    output wire [6:0]   stage_delay,
    output wire [7:0]   stage_link_mask,
    output wire         commit_req,
    output wire         sync_error_clear,
    output wire         core_rst,
    output wire         test_drive,
    output wire         x_write_enable,
    output wire [8:0]   x_write_addr,
    output wire [127:0] x_write_data,
    output wire [3:0]   x_read_enable,
    output wire [8:0]   x_read_addr,
    output wire         y_write_enable,
    output wire [8:0]   y_write_addr,
    output wire [127:0] y_write_data,
    output wire [3:0]   y_read_enable,
    output wire [8:0]   y_read_addr
);

    // axi_clk rises with every second rising edge of core_clk, as the chip's clock unit gives it
    reg  axi_phase;
    wire axi_clk;

    always @(posedge core_clk) begin
        axi_phase <= ~axi_phase;
    end

    pzr_clock_gate u_axi_gate (
        .clk         (core_clk),
        .enable      (axi_phase),
        .test_enable (1'b0),
        .gated_clk   (axi_clk)
    );

    // reset port registers
    reg core_rst_q;
    reg core_rst_late_q;
    reg axi_rst_q;

    always @(posedge core_clk) begin
        core_rst_q <= core_rst_n;
        core_rst_late_q <= core_rst_q;
    end

    always @(posedge axi_clk) begin
        axi_rst_q <= axi_rst_n;
    end

    assign core_rst = ~core_rst_q;

    wire core_rst_late = ~core_rst_late_q;

    // memory test unit and link spy
    wire        start_req;
    wire        start_ack;
    wire        start_okay;
    wire        test_busy;
    wire        test_keep;
    wire        test_write_enable;
    wire        test_read_enable;
    wire        test_force_even;
    wire        test_force_odd;
    wire [8:0]  test_address;
    wire [15:0] test_status;
    wire [15:0] test_failure;
    wire [3:0]  x_fail;
    wire [3:0]  y_fail;
    wire        test_clear;
    wire        spy_req;
    wire        spy_freeze;
    wire        spy_read_busy;
    wire [8:0]  spy_address;
    wire [2:0]  spy_bank;
    wire        spy_frozen;
    wire [31:0] spy_control;
    wire [31:0] x_spy_word_n;
    wire [31:0] y_spy_word_n;

    pzr_memory_test u_memory_test (
        .clk               (core_clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .start_req         (start_req),
        .spy_req           (spy_req),
        .spy_freeze        (spy_freeze),
        .spy_read_busy     (spy_read_busy),
        .test_drive        (test_drive),
        .spy_address       (spy_address),
        .write_pointer     (capture_write_addr),
        .write_word        (write_word),
        .bank_fail         ({y_fail, x_fail}),
        .start_ack         (start_ack),
        .start_okay        (start_okay),
        .spy_frozen        (spy_frozen),
        .spy_control       (spy_control),
        .busy              (test_busy),
        .test_clear        (test_clear),
        .test_keep         (test_keep),
        .test_write_enable (test_write_enable),
        .test_read_enable  (test_read_enable),
        .test_force_even   (test_force_even),
        .test_force_odd    (test_force_odd),
        .test_address      (test_address),
        .status            (test_status),
        .failure           (test_failure)
    );

    // register stages of both channels
    wire unused_y_test_drive;

    pzr_test_channel #(
        .CHANNEL (0)
    ) u_test_x (
        .clk               (core_clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .busy              (test_busy),
        .test_clear        (test_clear),
        .spy               (spy_frozen),
        .spy_bank          (spy_bank),
        .spy_read          (spy_read_busy),
        .test_keep         (test_keep),
        .test_write_enable (test_write_enable),
        .test_read_enable  (test_read_enable),
        .test_force_even   (test_force_even),
        .test_force_odd    (test_force_odd),
        .test_address      (test_address),
        .write_addr        (capture_write_addr),
        .write_data        (capture_write_data[127:0]),
        .read_addr         (capture_read_addr),
        .read_word         (s1_data[127:0]),
        .bank_write_enable (x_write_enable),
        .bank_write_addr   (x_write_addr),
        .bank_write_data   (x_write_data),
        .bank_read_enable  (x_read_enable),
        .bank_read_addr    (x_read_addr),
        .test_drive        (test_drive),
        .fail              (x_fail),
        .spy_word_n        (x_spy_word_n)
    );

    pzr_test_channel #(
        .CHANNEL (1)
    ) u_test_y (
        .clk               (core_clk),
        .rst               (core_rst),
        .scan_en           (scan_en),
        .busy              (test_busy),
        .test_clear        (test_clear),
        .spy               (spy_frozen),
        .spy_bank          (spy_bank),
        .spy_read          (spy_read_busy),
        .test_keep         (test_keep),
        .test_write_enable (test_write_enable),
        .test_read_enable  (test_read_enable),
        .test_force_even   (test_force_even),
        .test_force_odd    (test_force_odd),
        .test_address      (test_address),
        .write_addr        (capture_write_addr),
        .write_data        (capture_write_data[255:128]),
        .read_addr         (capture_read_addr),
        .read_word         (s1_data[255:128]),
        .bank_write_enable (y_write_enable),
        .bank_write_addr   (y_write_addr),
        .bank_write_data   (y_write_data),
        .bank_read_enable  (y_read_enable),
        .bank_read_addr    (y_read_addr),
        .test_drive        (unused_y_test_drive),
        .fail              (y_fail),
        .spy_word_n        (y_spy_word_n)
    );

    // axi registers
    pzr_axi_regs u_axi_regs (
        .clk              (axi_clk),
        .rst_n            (axi_rst_n),
        .rst_q            (axi_rst_q),
        .scan_en          (scan_en),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .core_rst         (core_rst),
        .core_rst_late    (core_rst_late),
        .commit_ack       (commit_ack),
        .start_ack        (start_ack),
        .start_okay       (start_okay),
        .spy_control      (spy_control),
        .x_spy_word_n     (x_spy_word_n),
        .y_spy_word_n     (y_spy_word_n),
        .sync_error       (sync_error),
        .synced           (synced),
        .filled           (filled),
        .trig_count       (trig_count),
        .test_status      (test_status),
        .test_failure     (test_failure),
        .stage_thr_x      (stage_thr_x),
        .stage_thr_y      (stage_thr_y),
        .stage_peak_cut   (stage_peak_cut),
        .stage_tolerance  (stage_tolerance),
        .stage_margin     (stage_margin),
        .stage_needs_core (stage_needs_core),
        .stage_core_cut   (stage_core_cut),
        .stage_delay      (stage_delay),
        .stage_link_mask  (stage_link_mask),
        .commit_req       (commit_req),
        .start_req        (start_req),
        .spy_req          (spy_req),
        .spy_freeze       (spy_freeze),
        .spy_read_busy    (spy_read_busy),
        .spy_address      (spy_address),
        .spy_bank         (spy_bank),
        .sync_error_clear (sync_error_clear)
    );

endmodule
