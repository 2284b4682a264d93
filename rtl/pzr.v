module pzr #(
    parameter PEAK_SLOTS = 4
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        axi_clk,
    input  wire        axi_rst_n,

    input  wire [31:0] link0_data,
    input  wire [31:0] link1_data,
    input  wire [31:0] link2_data,
    input  wire [31:0] link3_data,
    input  wire [31:0] link4_data,
    input  wire [31:0] link5_data,
    input  wire [31:0] link6_data,
    input  wire [31:0] link7_data,
    input  wire        link_start,

    output wire [47:0] trig_word,
    output wire        trig_valid,

    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [7:0]  s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output wire        s_axi_bvalid,
    input  wire        s_axi_bready,
    output wire [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output wire        s_axi_arready,
    input  wire [7:0]  s_axi_araddr,
    output wire        s_axi_rvalid,
    input  wire        s_axi_rready,
    output wire [31:0] s_axi_rdata,
    output wire [1:0]  s_axi_rresp,

    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam LIST_WIDTH = 17 * PEAK_SLOTS;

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

    wire core_rst = ~core_rst_q;
    wire core_rst_late = ~core_rst_late_q;

    // chains are stitched after placement
    assign scan_out = 8'd0;

    wire [7:0] unused_scan_in = scan_in;

    // core set and staging
    wire [7:0]  stage_thr_x;
    wire [7:0]  stage_thr_y;
    wire [8:0]  stage_peak_cut;
    wire [8:0]  stage_tolerance;
    wire [10:0] stage_margin;
    wire        stage_needs_core;
    wire [9:0]  stage_core_cut;
    wire [6:0]  stage_delay;
    wire [7:0]  stage_link_mask;

    wire [7:0]  cfg_thr_x;
    wire [7:0]  cfg_thr_y;
    wire [8:0]  cfg_peak_cut;
    wire [8:0]  cfg_tolerance;
    wire [10:0] cfg_margin;
    wire        cfg_needs_core;
    wire [9:0]  cfg_core_cut;
    wire [6:0]  cfg_delay;
    wire [7:0]  cfg_link_mask;
    wire        cfg_track;

    wire commit_req;
    wire commit_ack;
    wire marker_attach;
    wire marker_taken;
    wire marker_done;

    // link capture and banks
    wire [8:0]   capture_write_addr;
    wire [255:0] capture_write_data;
    wire [8:0]   capture_read_addr;
    wire [255:0] bank_read_data;
    wire         test_drive;

    wire [255:0] s1_data;
    wire [3:0]   s1_tag;
    wire         flush;
    wire         boundary_next;
    wire         synced;
    wire         sync_error_set;
    wire         filled;
    wire [1:0]   write_word;

    pzr_link_capture u_link_capture (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .link0_data      (link0_data),
        .link1_data      (link1_data),
        .link2_data      (link2_data),
        .link3_data      (link3_data),
        .link4_data      (link4_data),
        .link5_data      (link5_data),
        .link6_data      (link6_data),
        .link7_data      (link7_data),
        .link_start      (link_start),
        .cfg_track       (cfg_track),
        .cfg_delay       (cfg_delay),
        .marker_attach   (marker_attach),
        .test_drive      (test_drive),
        .bank_write_addr (capture_write_addr),
        .bank_write_data (capture_write_data),
        .bank_read_addr  (capture_read_addr),
        .bank_read_data  (bank_read_data),
        .s1_data         (s1_data),
        .s1_tag          (s1_tag),
        .flush           (flush),
        .boundary_next   (boundary_next),
        .synced          (synced),
        .marker_taken    (marker_taken),
        .sync_error_set  (sync_error_set),
        .filled          (filled),
        .write_word      (write_word)
    );

    // memory test and the gates at the bank pins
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

    // link spy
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

    wire         x_write_enable;
    wire [8:0]   x_write_addr;
    wire [127:0] x_write_data;
    wire [3:0]   x_read_enable;
    wire [8:0]   x_read_addr;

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

    wire         y_write_enable;
    wire [8:0]   y_write_addr;
    wire [127:0] y_write_data;
    wire [3:0]   y_read_enable;
    wire [8:0]   y_read_addr;
    wire         unused_y_test_drive;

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

    pzr_bank u_bank0 (
        .clk          (core_clk),
        .write_enable (x_write_enable),
        .write_addr   (x_write_addr),
        .write_data   (x_write_data[31:0]),
        .read_enable  (x_read_enable[0]),
        .read_addr    (x_read_addr),
        .read_data    (bank_read_data[31:0])
    );

    pzr_bank u_bank1 (
        .clk          (core_clk),
        .write_enable (x_write_enable),
        .write_addr   (x_write_addr),
        .write_data   (x_write_data[63:32]),
        .read_enable  (x_read_enable[1]),
        .read_addr    (x_read_addr),
        .read_data    (bank_read_data[63:32])
    );

    pzr_bank u_bank2 (
        .clk          (core_clk),
        .write_enable (x_write_enable),
        .write_addr   (x_write_addr),
        .write_data   (x_write_data[95:64]),
        .read_enable  (x_read_enable[2]),
        .read_addr    (x_read_addr),
        .read_data    (bank_read_data[95:64])
    );

    pzr_bank u_bank3 (
        .clk          (core_clk),
        .write_enable (x_write_enable),
        .write_addr   (x_write_addr),
        .write_data   (x_write_data[127:96]),
        .read_enable  (x_read_enable[3]),
        .read_addr    (x_read_addr),
        .read_data    (bank_read_data[127:96])
    );

    pzr_bank u_bank4 (
        .clk          (core_clk),
        .write_enable (y_write_enable),
        .write_addr   (y_write_addr),
        .write_data   (y_write_data[31:0]),
        .read_enable  (y_read_enable[0]),
        .read_addr    (y_read_addr),
        .read_data    (bank_read_data[159:128])
    );

    pzr_bank u_bank5 (
        .clk          (core_clk),
        .write_enable (y_write_enable),
        .write_addr   (y_write_addr),
        .write_data   (y_write_data[63:32]),
        .read_enable  (y_read_enable[1]),
        .read_addr    (y_read_addr),
        .read_data    (bank_read_data[191:160])
    );

    pzr_bank u_bank6 (
        .clk          (core_clk),
        .write_enable (y_write_enable),
        .write_addr   (y_write_addr),
        .write_data   (y_write_data[95:64]),
        .read_enable  (y_read_enable[2]),
        .read_addr    (y_read_addr),
        .read_data    (bank_read_data[223:192])
    );

    pzr_bank u_bank7 (
        .clk          (core_clk),
        .write_enable (y_write_enable),
        .write_addr   (y_write_addr),
        .write_data   (y_write_data[127:96]),
        .read_enable  (y_read_enable[3]),
        .read_addr    (y_read_addr),
        .read_data    (bank_read_data[255:224])
    );

    // datapath
    wire [175:0] s3_x;
    wire [175:0] s3_y;
    wire [3:0]   s3_tag;

    wire [LIST_WIDTH-1:0] s5_x_list;
    wire [LIST_WIDTH-1:0] s5_y_list;
    wire [3:0]            s5_tag;

    pzr_peak_finder u_peak_finder (
        .clk          (core_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .flush        (flush),
        .s1_data      (s1_data),
        .s1_tag       (s1_tag),
        .cfg_track    (cfg_track),
        .cfg_thr_x    (cfg_thr_x),
        .cfg_thr_y    (cfg_thr_y),
        .cfg_peak_cut (cfg_peak_cut),
        .cfg_link_mask (cfg_link_mask),
        .s3_x         (s3_x),
        .s3_y         (s3_y),
        .s3_tag       (s3_tag)
    );

    pzr_peak_select #(
        .PEAK_SLOTS (PEAK_SLOTS)
    ) u_peak_select (
        .clk       (core_clk),
        .rst       (core_rst),
        .flush     (flush),
        .s3_x      (s3_x),
        .s3_y      (s3_y),
        .s3_tag    (s3_tag),
        .s5_x_list (s5_x_list),
        .s5_y_list (s5_y_list),
        .s5_tag    (s5_tag)
    );

    wire                       s12_load;
    wire                       s12_marker;
    wire                       s12_valid;
    wire                       s12_ambiguous;
    wire                       s12_clip;
    wire [PEAK_SLOTS-1:0]      s12_core;
    wire [10*PEAK_SLOTS-1:0]   s12_energy;
    wire [6*PEAK_SLOTS-1:0]    s12_x_strip;
    wire [6*PEAK_SLOTS-1:0]    s12_y_strip;

    pzr_pairing #(
        .PEAK_SLOTS (PEAK_SLOTS)
    ) u_pairing (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .flush         (flush),
        .cfg_track     (cfg_track),
        .cfg_tolerance (cfg_tolerance),
        .cfg_margin    (cfg_margin),
        .cfg_needs_core (cfg_needs_core),
        .cfg_core_cut  (cfg_core_cut),
        .s5_x_list     (s5_x_list),
        .s5_y_list     (s5_y_list),
        .s5_tag        (s5_tag),
        .s12_load      (s12_load),
        .s12_marker    (s12_marker),
        .s12_valid     (s12_valid),
        .s12_ambiguous (s12_ambiguous),
        .s12_clip      (s12_clip),
        .s12_core      (s12_core),
        .s12_energy    (s12_energy),
        .s12_x_strip   (s12_x_strip),
        .s12_y_strip   (s12_y_strip)
    );

    pzr_classifier #(
        .PEAK_SLOTS (PEAK_SLOTS)
    ) u_classifier (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .flush         (flush),
        .s12_load      (s12_load),
        .s12_marker    (s12_marker),
        .s12_valid     (s12_valid),
        .s12_ambiguous (s12_ambiguous),
        .s12_clip      (s12_clip),
        .s12_core      (s12_core),
        .s12_energy    (s12_energy),
        .s12_x_strip   (s12_x_strip),
        .s12_y_strip   (s12_y_strip),
        .trig_word     (trig_word),
        .trig_valid    (trig_valid),
        .marker_done   (marker_done)
    );

    // configuration and status
    pzr_core_config u_core_config (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .stage_thr_x     (stage_thr_x),
        .stage_thr_y     (stage_thr_y),
        .stage_peak_cut  (stage_peak_cut),
        .stage_tolerance (stage_tolerance),
        .stage_margin    (stage_margin),
        .stage_needs_core (stage_needs_core),
        .stage_core_cut  (stage_core_cut),
        .stage_delay     (stage_delay),
        .stage_link_mask (stage_link_mask),
        .commit_req      (commit_req),
        .boundary_next   (boundary_next),
        .synced          (synced),
        .marker_taken    (marker_taken),
        .marker_done     (marker_done),
        .cfg_thr_x       (cfg_thr_x),
        .cfg_thr_y       (cfg_thr_y),
        .cfg_peak_cut    (cfg_peak_cut),
        .cfg_tolerance   (cfg_tolerance),
        .cfg_margin      (cfg_margin),
        .cfg_needs_core  (cfg_needs_core),
        .cfg_core_cut    (cfg_core_cut),
        .cfg_delay       (cfg_delay),
        .cfg_link_mask   (cfg_link_mask),
        .cfg_track       (cfg_track),
        .marker_attach   (marker_attach),
        .commit_ack      (commit_ack)
    );

    wire        sync_error;
    wire        sync_error_clear;
    wire [31:0] trig_count;

    pzr_core_status u_core_status (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .sync_error_set   (sync_error_set),
        .sync_error_clear (sync_error_clear),
        .trig_valid       (trig_valid),
        .sync_error       (sync_error),
        .trig_count       (trig_count)
    );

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
