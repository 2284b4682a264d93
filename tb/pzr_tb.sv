`timescale 1ns/1ps

module pzr_tb;

    localparam int MAX_CYCLES = 16384;
    localparam int MAX_AXI = MAX_CYCLES / 2;
    localparam int MAX_OPS = 1024;

    // ports
    reg core_clk = 1'b0;
    reg core_rst_n = 1'b0;
    reg axi_clk = 1'b0;
    reg axi_rst_n = 1'b0;
    reg [31:0] link_data [0:7];
    reg link_start = 1'b0;
    wire [47:0] trig_word;
    wire trig_valid;
    reg s_axi_awvalid = 1'b0;
    wire s_axi_awready;
    reg [7:0] s_axi_awaddr = 8'd0;
    reg s_axi_wvalid = 1'b0;
    wire s_axi_wready;
    reg [31:0] s_axi_wdata = 32'd0;
    reg [3:0] s_axi_wstrb = 4'd0;
    wire s_axi_bvalid;
    reg s_axi_bready = 1'b0;
    wire [1:0] s_axi_bresp;
    reg s_axi_arvalid = 1'b0;
    wire s_axi_arready;
    reg [7:0] s_axi_araddr = 8'd0;
    wire s_axi_rvalid;
    reg s_axi_rready = 1'b0;
    wire [31:0] s_axi_rdata;
    wire [1:0] s_axi_rresp;
    reg scan_en = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire [7:0] scan_out;

    pzr dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .axi_clk       (axi_clk),
        .axi_rst_n     (axi_rst_n),
        .link0_data    (link_data[0]),
        .link1_data    (link_data[1]),
        .link2_data    (link_data[2]),
        .link3_data    (link_data[3]),
        .link4_data    (link_data[4]),
        .link5_data    (link_data[5]),
        .link6_data    (link_data[6]),
        .link7_data    (link_data[7]),
        .link_start    (link_start),
        .trig_word     (trig_word),
        .trig_valid    (trig_valid),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // case files
    reg [259:0] stim [0:MAX_CYCLES-1];
    reg [51:0] trig_expected [0:MAX_CYCLES-1];
    reg [47:0] axi_expected [0:MAX_AXI-1];
    reg [31:0] word_origin [0:MAX_CYCLES-1];
    reg [95:0] write_ops [0:MAX_OPS-1];
    reg [39:0] read_ops [0:MAX_OPS-1];
    reg [31:0] meta [0:3];

    string test;
    string folder;
    real period_ns;
    real half;
    int cycles;
    int write_count;
    int read_count;
    int word_count;
    int errors;
    int report_limit;

    // master state
    int aw_index;
    int w_index;
    int b_index;
    int ar_index;
    int r_index;

    // figures
    int words_seen;
    int latency_min;
    int latency_max;
    int interval_min;
    int interval_max;
    int previous_edge;
    int previous_origin;

    task automatic mismatch(input string what);
        errors++;
        if (errors == 1)
            $display("BENCH FAIL");
        if (errors <= report_limit)
            $error("%s", what);
    endtask

    task automatic apply_stimulus(input int n);
        reg [259:0] s;
        s = stim[n];
        for (int l = 0; l < 8; l++)
            link_data[l] = s[32*l +: 32];
        link_start = s[256];
        core_rst_n = s[257];
    endtask

    // master outputs for axi edge j, from the handshakes up to edge j-1
    task automatic drive_master(input int j);
        reg [95:0] wop;
        reg [39:0] rop;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr = 8'd0;
        s_axi_wvalid = 1'b0;
        s_axi_wdata = 32'd0;
        s_axi_wstrb = 4'd0;
        s_axi_bready = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 8'd0;
        s_axi_rready = 1'b0;
        if (axi_rst_n !== 1'b1)
            return;
        if (aw_index < write_count) begin
            wop = write_ops[aw_index];
            if (j >= int'(wop[95:72]) + int'(wop[71:64])) begin
                s_axi_awvalid = 1'b1;
                s_axi_awaddr = wop[47:40];
            end
        end
        if (w_index < write_count) begin
            wop = write_ops[w_index];
            if (j >= int'(wop[95:72]) + int'(wop[63:56])) begin
                s_axi_wvalid = 1'b1;
                s_axi_wdata = wop[31:0];
                s_axi_wstrb = wop[35:32];
            end
        end
        if (b_index < write_count) begin
            wop = write_ops[b_index];
            if (j >= int'(wop[95:72]) + int'(wop[55:48]))
                s_axi_bready = 1'b1;
        end
        if (ar_index < read_count) begin
            rop = read_ops[ar_index];
            if (j >= int'(rop[39:16])) begin
                s_axi_arvalid = 1'b1;
                s_axi_araddr = rop[7:0];
            end
        end
        if (r_index < read_count) begin
            rop = read_ops[r_index];
            if (j >= int'(rop[39:16]) + int'(rop[15:8]))
                s_axi_rready = 1'b1;
        end
    endtask

    // handshakes at the coming axi edge: the slave outputs are registers, stable until then
    task automatic count_handshakes();
        if (s_axi_awvalid && s_axi_awready === 1'b1)
            aw_index++;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
            w_index++;
        if (s_axi_bready && s_axi_bvalid === 1'b1)
            b_index++;
        if (s_axi_arvalid && s_axi_arready === 1'b1)
            ar_index++;
        if (s_axi_rready && s_axi_rvalid === 1'b1)
            r_index++;

        // a transfer cut by the reset is issued again from its start
        if (axi_rst_n !== 1'b1) begin
            aw_index = b_index;
            w_index = b_index;
            ar_index = r_index;
        end
    endtask

    task automatic check_trigger(input int n);
        reg [51:0] e;
        reg [31:0] origin;
        int r;
        int latency;
        e = trig_expected[n];
        if (e[49]) begin
            if (trig_valid !== e[48] || trig_word !== e[47:0])
                mismatch($sformatf("core edge %0d: trig_valid %b trig_word %012h, expected %b %012h",
                                   n, trig_valid, trig_word, e[48], e[47:0]));
        end
        if (trig_valid === 1'b1 && e[49]) begin
            if (words_seen < word_count) begin
                origin = word_origin[words_seen];
                r = int'(origin[31:8]) + 1 + 3 * (int'(origin[7:0]) + 1);
                latency = n - r;
                if (latency < latency_min)
                    latency_min = latency;
                if (latency > latency_max)
                    latency_max = latency;
                if (words_seen > 0 && int'(origin[31:8]) == previous_origin + 3) begin
                    if (n - previous_edge < interval_min)
                        interval_min = n - previous_edge;
                    if (n - previous_edge > interval_max)
                        interval_max = n - previous_edge;
                end
                previous_origin = int'(origin[31:8]);
                previous_edge = n;
            end
            words_seen++;
        end
    endtask

    task automatic check_axi(input int j);
        reg [47:0] e;
        e = axi_expected[j];
        if (!e[47])
            return;
        if (s_axi_awready !== e[46] || s_axi_wready !== e[45] || s_axi_bvalid !== e[44]
            || s_axi_arready !== e[43] || s_axi_rvalid !== e[42])
            mismatch($sformatf("axi edge %0d: awready %b wready %b bvalid %b arready %b rvalid %b, expected %b %b %b %b %b",
                               j, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                               e[46], e[45], e[44], e[43], e[42]));
        if (e[44] && s_axi_bresp !== e[37:36])
            mismatch($sformatf("axi edge %0d: bresp %b, expected %b", j, s_axi_bresp, e[37:36]));
        if (e[42] && (s_axi_rresp !== e[33:32] || s_axi_rdata !== e[31:0]))
            mismatch($sformatf("axi edge %0d: rresp %b rdata %08h, expected %b %08h",
                               j, s_axi_rresp, s_axi_rdata, e[33:32], e[31:0]));
    endtask

    initial begin
        for (int l = 0; l < 8; l++)
            link_data[l] = 32'd0;
        errors = 0;
        if (!$value$plusargs("report_limit=%d", report_limit))
            report_limit = 40;
        aw_index = 0;
        w_index = 0;
        b_index = 0;
        ar_index = 0;
        r_index = 0;
        words_seen = 0;
        latency_min = 1 << 30;
        latency_max = -1;
        interval_min = 1 << 30;
        interval_max = -1;
        previous_edge = 0;
        previous_origin = -10;

        if (!$value$plusargs("test=%s", test)) begin
            $display("BENCH FAIL");
            $fatal(1, "no +test=NAME given");
        end
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.3167;
        half = period_ns / 2.0;
        folder = {"tests/cases/", test, "/"};
        meta[0] = 0;
        $readmemh({folder, "meta.hex"}, meta);
        cycles = int'(meta[0]);
        write_count = int'(meta[1]);
        read_count = int'(meta[2]);
        word_count = int'(meta[3]);
        if (cycles < 16 || cycles > MAX_CYCLES) begin
            $display("BENCH FAIL");
            $fatal(1, "case %s missing or too long", test);
        end
        $readmemh({folder, "stim.hex"}, stim);
        $readmemh({folder, "trig.hex"}, trig_expected);
        $readmemh({folder, "axi.hex"}, axi_expected);
        if (word_count > 0)
            $readmemh({folder, "words.hex"}, word_origin);
        if (write_count > 0)
            $readmemh({folder, "writes.hex"}, write_ops);
        if (read_count > 0)
            $readmemh({folder, "reads.hex"}, read_ops);
        $display("run %s: %0d core cycles, %0d writes, %0d reads, %0d trigger words, period %f ns",
                 test, cycles, write_count, read_count, word_count, period_ns);

        // both clocks from time, axi_clk rising with every second core_clk rising edge
        fork
            forever begin
                #(half) core_clk = ~core_clk;
            end
            begin
                #(half) axi_clk = 1'b1;
                forever begin
                    #(half);
                    #(half) axi_clk = ~axi_clk;
                end
            end
            begin
                #(half * 2.0 * (cycles + 400));
                mismatch("watchdog: the run did not end in time");
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        // inputs for edge 0
        apply_stimulus(0);
        axi_rst_n = stim[0][258];
        drive_master(0);
        count_handshakes();

        for (int n = 0; n < cycles; n++) begin
            @(negedge core_clk);
            check_trigger(n);
            if (n % 2 == 0) begin
                check_axi(n / 2);
                if (n + 2 < cycles) begin
                    axi_rst_n = stim[n + 2][258];
                    drive_master(n / 2 + 1);
                    count_handshakes();
                end
            end
            if (n + 1 < cycles)
                apply_stimulus(n + 1);
        end

        if (aw_index != write_count || w_index != write_count || b_index != write_count
            || ar_index != read_count || r_index != read_count)
            mismatch($sformatf("master left operations open: aw %0d w %0d b %0d of %0d, ar %0d r %0d of %0d",
                               aw_index, w_index, b_index, write_count, ar_index, r_index, read_count));
        if (words_seen != word_count)
            mismatch($sformatf("%0d trigger words seen, expected %0d", words_seen, word_count));
        if (latency_max < 0 || interval_max < 0)
            mismatch("no pair of consecutive valid trigger words to measure");

        $display("FIGURE interval_cycles_min %0d", interval_min);
        $display("FIGURE interval_cycles_max %0d", interval_max);
        $display("FIGURE latency_cycles_min %0d", latency_min);
        $display("FIGURE latency_cycles_max %0d", latency_max);
        if (test == "workload")
            $display("FIGURE crossings %0d", words_seen);
        if (errors == 0)
            $display("BENCH PASS");
        else begin
            $display("%0d mismatches", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
