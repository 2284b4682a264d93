module pzr_column_miter #(
    parameter STATE_BITS = 1,
    parameter RESET_STATE = 0
) (
    input  wire         core_rst_n,
    input  wire         axi_rst_n,
    input  wire         scan_en,
    input  wire         s_axi_awvalid,
    input  wire [7:0]   s_axi_awaddr,
    input  wire         s_axi_wvalid,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_bready,
    input  wire         s_axi_arvalid,
    input  wire [7:0]   s_axi_araddr,
    input  wire         s_axi_rready,
    input  wire         commit_ack,
    input  wire         sync_error,
    input  wire         synced,
    input  wire         filled,
    input  wire [31:0]  trig_count,
    input  wire [8:0]   capture_write_addr,
    input  wire [255:0] capture_write_data,
    input  wire [8:0]   capture_read_addr,
    input  wire [1:0]   write_word,
    input  wire [255:0] s1_data
);

    localparam OUTPUT_BITS = 418;

    // the script makes every register step on the global clock and then ties core_clk low
    wire core_clk;

    wire [OUTPUT_BITS-1:0] reference_out;
    wire [OUTPUT_BITS-1:0] mutant_out;

    // both columns see the same inputs, and every output bit is compared
    pzr_test_column reference (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .axi_rst_n          (axi_rst_n),
        .scan_en            (scan_en),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (reference_out[0]),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (reference_out[1]),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_bvalid       (reference_out[2]),
        .s_axi_bready       (s_axi_bready),
        .s_axi_bresp        (reference_out[4:3]),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (reference_out[5]),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_rvalid       (reference_out[6]),
        .s_axi_rready       (s_axi_rready),
        .s_axi_rdata        (reference_out[38:7]),
        .s_axi_rresp        (reference_out[40:39]),
        .commit_ack         (commit_ack),
        .sync_error         (sync_error),
        .synced             (synced),
        .filled             (filled),
        .trig_count         (trig_count),
        .capture_write_addr (capture_write_addr),
        .capture_write_data (capture_write_data),
        .capture_read_addr  (capture_read_addr),
        .write_word         (write_word),
        .s1_data            (s1_data),
        .stage_thr_x        (reference_out[48:41]),
        .stage_thr_y        (reference_out[56:49]),
        .stage_peak_cut     (reference_out[65:57]),
        .stage_tolerance    (reference_out[74:66]),
        .stage_margin       (reference_out[85:75]),
        .stage_needs_core   (reference_out[86]),
        .stage_core_cut     (reference_out[96:87]),
        .stage_delay        (reference_out[103:97]),
        .stage_link_mask    (reference_out[111:104]),
        .commit_req         (reference_out[112]),
        .sync_error_clear   (reference_out[113]),
        .core_rst           (reference_out[114]),
        .test_drive         (reference_out[115]),
        .x_write_enable     (reference_out[116]),
        .x_write_addr       (reference_out[125:117]),
        .x_write_data       (reference_out[253:126]),
        .x_read_enable      (reference_out[257:254]),
        .x_read_addr        (reference_out[266:258]),
        .y_write_enable     (reference_out[267]),
        .y_write_addr       (reference_out[276:268]),
        .y_write_data       (reference_out[404:277]),
        .y_read_enable      (reference_out[408:405]),
        .y_read_addr        (reference_out[417:409])
    );

    mutant_pzr_test_column mutant (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .axi_rst_n          (axi_rst_n),
        .scan_en            (scan_en),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (mutant_out[0]),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (mutant_out[1]),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_bvalid       (mutant_out[2]),
        .s_axi_bready       (s_axi_bready),
        .s_axi_bresp        (mutant_out[4:3]),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (mutant_out[5]),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_rvalid       (mutant_out[6]),
        .s_axi_rready       (s_axi_rready),
        .s_axi_rdata        (mutant_out[38:7]),
        .s_axi_rresp        (mutant_out[40:39]),
        .commit_ack         (commit_ack),
        .sync_error         (sync_error),
        .synced             (synced),
        .filled             (filled),
        .trig_count         (trig_count),
        .capture_write_addr (capture_write_addr),
        .capture_write_data (capture_write_data),
        .capture_read_addr  (capture_read_addr),
        .write_word         (write_word),
        .s1_data            (s1_data),
        .stage_thr_x        (mutant_out[48:41]),
        .stage_thr_y        (mutant_out[56:49]),
        .stage_peak_cut     (mutant_out[65:57]),
        .stage_tolerance    (mutant_out[74:66]),
        .stage_margin       (mutant_out[85:75]),
        .stage_needs_core   (mutant_out[86]),
        .stage_core_cut     (mutant_out[96:87]),
        .stage_delay        (mutant_out[103:97]),
        .stage_link_mask    (mutant_out[111:104]),
        .commit_req         (mutant_out[112]),
        .sync_error_clear   (mutant_out[113]),
        .core_rst           (mutant_out[114]),
        .test_drive         (mutant_out[115]),
        .x_write_enable     (mutant_out[116]),
        .x_write_addr       (mutant_out[125:117]),
        .x_write_data       (mutant_out[253:126]),
        .x_read_enable      (mutant_out[257:254]),
        .x_read_addr        (mutant_out[266:258]),
        .y_write_enable     (mutant_out[267]),
        .y_write_addr       (mutant_out[276:268]),
        .y_write_data       (mutant_out[404:277]),
        .y_read_enable      (mutant_out[408:405]),
        .y_read_addr        (mutant_out[417:409])
    );

    // Both columns power up in one state, as the same chip would. The script ties these wires to the register
    // outputs of each column after flattening.
    wire [STATE_BITS-1:0] reference_state;
    wire [STATE_BITS-1:0] mutant_state;

    initial assume (reference_state == mutant_state);

    // both resets held for the first eight core_clk edges, as in the proofs of the equivalence check
    reg [3:0] reset_edges = 4'd0;
    wire      reset_done = reset_edges == 4'd8;

    always @(posedge core_clk) begin
        if (!reset_done)
            reset_edges <= reset_edges + 4'd1;
    end

    always @(*) begin
        if (!reset_done)
            assume (!core_rst_n && !axi_rst_n);
    end

    always @(*) begin
        if (reset_done)
            assert (reference_out == mutant_out);
    end

    // both columns in one state when the resets are released
    generate
        if (RESET_STATE) begin : g_reset_state
            always @(*) begin
                if (reset_done)
                    assert (reference_state == mutant_state);
            end
        end
    endgenerate

endmodule
