module pzr_column_facts #(
    parameter FACT = "release_start"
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

    // the script makes every register step on the global clock and then ties core_clk low
    wire core_clk;

    pzr_test_column column (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .axi_rst_n          (axi_rst_n),
        .scan_en            (scan_en),
        .s_axi_awvalid      (s_axi_awvalid),
        .s_axi_awready      (),
        .s_axi_awaddr       (s_axi_awaddr),
        .s_axi_wvalid       (s_axi_wvalid),
        .s_axi_wready       (),
        .s_axi_wdata        (s_axi_wdata),
        .s_axi_wstrb        (s_axi_wstrb),
        .s_axi_bvalid       (),
        .s_axi_bready       (s_axi_bready),
        .s_axi_bresp        (),
        .s_axi_arvalid      (s_axi_arvalid),
        .s_axi_arready      (),
        .s_axi_araddr       (s_axi_araddr),
        .s_axi_rvalid       (),
        .s_axi_rready       (s_axi_rready),
        .s_axi_rdata        (),
        .s_axi_rresp        (),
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
        .stage_thr_x        (),
        .stage_thr_y        (),
        .stage_peak_cut     (),
        .stage_tolerance    (),
        .stage_margin       (),
        .stage_needs_core   (),
        .stage_core_cut     (),
        .stage_delay        (),
        .stage_link_mask    (),
        .commit_req         (),
        .sync_error_clear   (),
        .core_rst           (),
        .test_drive         (),
        .x_write_enable     (),
        .x_write_addr       (),
        .x_write_data       (),
        .x_read_enable      (),
        .x_read_addr        (),
        .y_write_enable     (),
        .y_write_addr       (),
        .y_write_data       (),
        .y_read_enable      (),
        .y_read_addr        ()
    );

    // Signals of the column, tied by the script after flattening. The edge of a register's gated clock is the
    // enable that its gate holds before the core_clk edge, so each fact is checked exactly where the register
    // takes its next state.
    wire axi_enable;
    wire axi_test_enable;
    wire axi_reset;
    wire start_held;
    wire release_start;
    wire unit_enable;
    wire unit_test_enable;
    wire core_reset;
    wire take;
    wire bist_busy;
    wire first_fail;
    wire bist_drive;
    wire [2:0] bist_lag;
    wire [14:0] bist_position;
    wire [14:0] bist_check;
    wire run_end;
    wire spy_freeze_q;
    wire [1:0] keep;
    wire [1:0] read_edge;
    wire [1:0] compare;

    wire axi_edge = axi_enable | axi_test_enable;
    wire unit_edge = unit_enable | unit_test_enable;

    localparam [2:0] LAST_ELEMENT = 3'd5;
    localparam [2:0] END_ELEMENT = 3'd6;
    localparam [14:0] FIRST_POSITION = {1'b0, 3'd0, 1'b1, 1'b0, 9'd0};

    // March C- as the memory test steps it. A wrong copy can only make a supporting fact fail, since every fact that
    // uses it is asserted and proved.
    function [14:0] march_next;
        input [14:0] position;
        reg       background;
        reg [2:0] element;
        reg       idle;
        reg       write_edge;
        reg [8:0] address;
        reg       down;
        reg       pair;
        reg       last_address;
        begin
            {background, element, idle, write_edge, address} = position;
            down = (element == 3'd3) || (element == 3'd4);
            pair = (element != 3'd0) && (element < LAST_ELEMENT);
            last_address = down ? (address == 9'd0) : (address == 9'd511);
            if (idle) begin
                idle = 1'b0;
                address = down ? 9'd511 : 9'd0;
            end else if (pair && !write_edge) begin
                write_edge = 1'b1;
            end else if (last_address) begin
                write_edge = 1'b0;
                idle = 1'b1;
                if (element != LAST_ELEMENT) begin
                    element = element + 3'd1;
                end else if (!background) begin
                    background = 1'b1;
                    element = 3'd0;
                end else begin
                    element = END_ELEMENT;
                end
            end else begin
                write_edge = 1'b0;
                address = down ? address - 9'd1 : address + 9'd1;
            end
            march_next = {background, element, idle, write_edge, address};
        end
    endfunction

    // both resets held for the first eight core_clk edges, as in the miter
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

    // The reset branch of each register ignores the expression, so the facts are checked with the reset low.
    generate
        if (FACT == "release_start") begin : g_release_start
            always @(*) begin
                if (reset_done && axi_edge && !axi_reset)
                    assert ((start_held & ~release_start) == (start_held & 1'b0));
            end
        end else if (FACT == "release_never") begin : g_release_never
            always @(*) begin
                if (reset_done && axi_edge && !axi_reset)
                    assert ((start_held & ~release_start) == (start_held & 1'b1));
            end
        end else if (FACT == "fail_bank") begin : g_fail_bank
            // a start taken loads the field ahead of the mutant's line
            always @(*) begin
                if (reset_done && unit_edge && !core_reset && !take)
                    assert ((bist_busy & first_fail) == (1'b1 & first_fail));
            end

            // Supporting facts for the induction. A run keeps the bank position four march steps ahead of the check
            // position until the bank position ends, and no read or comparison of the channels is left at its end.
            wire [14:0] check_ahead = march_next(march_next(march_next(march_next(bist_check))));
            wire [14:0] lag_position = bist_lag == 3'd0 ? FIRST_POSITION
                                     : bist_lag == 3'd1 ? march_next(FIRST_POSITION)
                                     : bist_lag == 3'd2 ? march_next(march_next(FIRST_POSITION))
                                     : march_next(march_next(march_next(FIRST_POSITION)));

            always @(*) begin
                if (reset_done) begin
                    assert (bist_busy || !first_fail);
                    assert (!bist_busy || !spy_freeze_q);
                    assert (bist_busy || (read_edge == 2'b00 && compare == 2'b00));
                    if (bist_busy && !bist_lag[2])
                        assert (bist_check == FIRST_POSITION && bist_position == lag_position && bist_drive);
                    if (bist_busy && bist_lag[2])
                        assert (bist_position == check_ahead || bist_position[13:11] == END_ELEMENT);
                    if (bist_busy && bist_position[13:11] != END_ELEMENT)
                        assert (bist_drive);
                    if (bist_busy && run_end)
                        assert (keep == 2'b11 && read_edge == 2'b00 && compare == 2'b00);
                end
            end
        end
    endgenerate

endmodule
