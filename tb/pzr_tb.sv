`timescale 1ns/1ps

module pzr_tb;

    localparam int MAX_CYCLES = 65536;
    localparam int MAX_AXI = MAX_CYCLES / 2;
    localparam int MAX_OPS = 1024;
    localparam int MAX_FAULTS = pzr_bank_faults::MAX_FAULTS;
    localparam bit [5:0] BIST_STATUS_WORD = 6'h0B;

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
    reg [39:0] fault_records [0:MAX_FAULTS-1];

    string test;
    string cases;
    string names [$];
    string folder;
    real period_ns;
    real half;
    int cycles;
    int write_count;
    int read_count;
    int word_count;
    int errors;
    int report_limit;
    int total_cycles;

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
    bit interval_seen;

    // memory test
    int fault_total;
    bit [7:0] fault_banks;
    int done_reads;
    bit [7:0] fail_banks_seen;
    bit plant_faults;
    int conflict_edge;
    int edge_count;
    int first_reset_edge;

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

    // A read of BIST_STATUS with done set must show exactly the banks of the planted faults, since the test finds
    // every fault of its list. This is checked from faults.hex alone, apart from the model's expected read data.
    task automatic check_memory_test(input int j, input reg [7:0] address);
        bit [7:0] banks;
        if (address[7:2] != BIST_STATUS_WORD || s_axi_rresp !== 2'b00 || s_axi_rdata[1] !== 1'b1)
            return;
        done_reads++;
        banks = s_axi_rdata[15:8];
        fail_banks_seen |= banks;
        if (banks !== fault_banks || s_axi_rdata[2] !== (fault_banks != 0))
            mismatch($sformatf("%s axi edge %0d: BIST_STATUS %08h has fail %b and bank bits %02h, the planted faults give %b and %02h",
                               folder, j, s_axi_rdata, s_axi_rdata[2], banks, fault_banks != 0, fault_banks));
    endtask

    // handshakes at the coming axi edge: the slave outputs are registers, stable until then
    task automatic count_handshakes(input int j);
        if (s_axi_awvalid && s_axi_awready === 1'b1)
            aw_index++;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
            w_index++;
        if (s_axi_bready && s_axi_bvalid === 1'b1)
            b_index++;
        if (s_axi_arvalid && s_axi_arready === 1'b1)
            ar_index++;
        if (s_axi_rready && s_axi_rvalid === 1'b1) begin
            check_memory_test(j, read_ops[r_index][7:0]);
            r_index++;
        end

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
                mismatch($sformatf("%s core edge %0d: trig_valid %b trig_word %012h, expected %b %012h",
                                   folder, n, trig_valid, trig_word, e[48], e[47:0]));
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
                    interval_seen = 1;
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
            mismatch($sformatf("%s axi edge %0d: awready %b wready %b bvalid %b arready %b rvalid %b, expected %b %b %b %b %b",
                               folder, j, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid,
                               e[46], e[45], e[44], e[43], e[42]));
        if (e[44] && s_axi_bresp !== e[37:36])
            mismatch($sformatf("%s axi edge %0d: bresp %b, expected %b", folder, j, s_axi_bresp, e[37:36]));
        if (e[42] && (s_axi_rresp !== e[33:32] || s_axi_rdata !== e[31:0]))
            mismatch($sformatf("%s axi edge %0d: rresp %b rdata %08h, expected %b %08h",
                               folder, j, s_axi_rresp, s_axi_rdata, e[33:32], e[31:0]));
    endtask

    // the case folders of one run, separated by '+'
    task automatic split_names(input string list);
        int first;
        first = 0;
        for (int k = 0; k <= list.len(); k++) begin
            if (k == list.len() || list[k] == "+") begin
                if (k > first)
                    names.push_back(list.substr(first, k - 1));
                first = k + 1;
            end
        end
    endtask

    task automatic read_meta(input string name);
        folder = {cases, name, "/"};
        for (int k = 0; k < 4; k++)
            meta[k] = 0;
        $readmemh({folder, "meta.hex"}, meta);
        cycles = int'(meta[0]);
        write_count = int'(meta[1]);
        read_count = int'(meta[2]);
        word_count = int'(meta[3]);
        if (cycles < 16 || cycles > MAX_CYCLES || cycles % 2 != 0) begin
            $display("BENCH FAIL");
            $fatal(1, "case %s missing, too long or of odd length", folder);
        end
    endtask

    // The bank model checks its pins from the second core edge after the one that first samples core_rst_n low, when
    // the reset has reached the pins. Before that a netlist starts from random register values.
    task automatic track_pin_checks(input int n);
        if (first_reset_edge < 0 && stim[n][257] == 1'b0)
            first_reset_edge = edge_count;
        if (first_reset_edge >= 0 && edge_count == first_reset_edge + 1)
            pzr_bank_faults::checks_on = 1'b1;
        pzr_bank_faults::conflict_planted = edge_count + 1 == conflict_edge;
        if (edge_count + 1 == conflict_edge)
            $display("planting a conflict of the bank ports at core edge %0d of the run", conflict_edge);
        edge_count++;
    endtask

    // faults.hex of the case, if it has one, into the bank model
    task automatic load_faults();
        int file;
        reg [39:0] record;
        string place;
        fault_total = 0;
        fault_banks = 8'd0;
        for (int k = 0; k < MAX_FAULTS; k++)
            fault_records[k] = {40{1'b1}};
        file = $fopen({folder, "faults.hex"}, "r");
        if (file != 0) begin
            $fclose(file);
            $readmemh({folder, "faults.hex"}, fault_records);
        end
        while (fault_total < MAX_FAULTS && fault_records[fault_total] !== {40{1'b1}})
            fault_total++;

        for (int k = 0; k < fault_total; k++) begin
            record = fault_records[k];
            place = $sformatf("type %0d in bank %0d, word %0d, bit %0d", record[39:32], record[31:24], record[23:8], record[7:0]);
            if (record[39:32] < 1 || record[39:32] > 10 || record[31:24] > 7 || record[23:8] > 511 || record[7:0] > 31
                || (record[39:32] inside {8'd5, 8'd7} && record[23:8] == 511)
                || (record[39:32] inside {8'd6, 8'd8} && record[23:8] == 0)
                || (record[39:32] == 8'd9 && record[7:0] == 31)
                || (record[39:32] == 8'd10 && record[7:0] == 0))
                mismatch($sformatf("%s: fault %0d (%s) cannot be placed", folder, k, place));
            fault_banks[record[26:24]] = 1'b1;
            $display("fault %0d: %s", k, place);
        end

        pzr_bank_faults::fault_count = plant_faults ? fault_total : 0;
        for (int k = 0; k < MAX_FAULTS; k++)
            pzr_bank_faults::faults[k] = k < fault_total ? fault_records[k] : 40'd0;
        if (fault_total > 0 && plant_faults)
            $display("%s: %0d faults planted in banks %02h", folder, fault_total, fault_banks);
        else if (fault_total > 0)
            $display("%s: %0d faults in banks %02h, not planted (+plant_faults=0)", folder, fault_total, fault_banks);
    endtask

    // one case folder from its own resets; it starts on an axi edge, as every case has an even length
    task automatic run_case(input string name);
        read_meta(name);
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
                 folder, cycles, write_count, read_count, word_count, period_ns);
        load_faults();
        done_reads = 0;
        fail_banks_seen = 8'd0;

        aw_index = 0;
        w_index = 0;
        b_index = 0;
        ar_index = 0;
        r_index = 0;
        words_seen = 0;
        previous_edge = 0;
        previous_origin = -10;
        interval_seen = 0;

        // inputs for edge 0
        apply_stimulus(0);
        axi_rst_n = stim[0][258];
        drive_master(0);
        count_handshakes(0);

        for (int n = 0; n < cycles; n++) begin
            @(negedge core_clk);
            track_pin_checks(n);
            check_trigger(n);
            if (n % 2 == 0) begin
                check_axi(n / 2);
                if (n + 2 < cycles) begin
                    axi_rst_n = stim[n + 2][258];
                    drive_master(n / 2 + 1);
                    count_handshakes(n / 2 + 1);
                end
            end
            if (n + 1 < cycles)
                apply_stimulus(n + 1);
        end

        if (aw_index != write_count || w_index != write_count || b_index != write_count
            || ar_index != read_count || r_index != read_count)
            mismatch($sformatf("%s: master left operations open: aw %0d w %0d b %0d of %0d, ar %0d r %0d of %0d",
                               folder, aw_index, w_index, b_index, write_count, ar_index, r_index, read_count));
        if (words_seen != word_count)
            mismatch($sformatf("%s: %0d trigger words seen, expected %0d", folder, words_seen, word_count));
        if (!interval_seen)
            mismatch($sformatf("%s: no pair of consecutive valid trigger words to measure", folder));

        if (fault_total > 0 || done_reads > 0)
            $display("memory test %s: %0d reads of BIST_STATUS with done, bank fail bits %02h, faults in banks %02h",
                     folder, done_reads, fail_banks_seen, fault_banks);
        if (fault_total > 0 && done_reads == 0)
            mismatch($sformatf("%s: %0d faults planted and no read of BIST_STATUS with done", folder, fault_total));
        if (fault_total > 0 && pzr_bank_faults::banks_found != 8'hff)
            mismatch($sformatf("%s: faults planted, and the bank model is in place in banks %02h only", folder,
                               pzr_bank_faults::banks_found));
    endtask

    initial begin
        for (int l = 0; l < 8; l++)
            link_data[l] = 32'd0;
        errors = 0;
        if (!$value$plusargs("report_limit=%d", report_limit))
            report_limit = 40;
        latency_min = 1 << 30;
        latency_max = -1;
        interval_min = 1 << 30;
        interval_max = -1;

        if (!$value$plusargs("test=%s", test)) begin
            $display("BENCH FAIL");
            $fatal(1, "no +test=NAME given");
        end
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases/";
        if (cases.len() > 0 && cases[cases.len() - 1] != "/")
            cases = {cases, "/"};
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.3167;

        // +plant_faults=0 and +plant_conflict=EDGE exist for the bench's own failing cases
        if (!$value$plusargs("plant_faults=%d", plant_faults))
            plant_faults = 1'b1;
        if (!$value$plusargs("plant_conflict=%d", conflict_edge))
            conflict_edge = -1;
        edge_count = 0;
        first_reset_edge = -1;
        pzr_bank_faults::checks_on = 1'b0;
        pzr_bank_faults::conflict_planted = 1'b0;
        pzr_bank_faults::pin_errors = 0;
        pzr_bank_faults::fault_count = 0;
        half = period_ns / 2.0;
        split_names(test);
        if (names.size() == 0) begin
            $display("BENCH FAIL");
            $fatal(1, "no case named in +test=%s", test);
        end
        total_cycles = 0;
        foreach (names[k]) begin
            read_meta(names[k]);
            total_cycles += cycles + 400;
        end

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
                #(half * 2.0 * total_cycles);
                mismatch("watchdog: the run did not end in time");
                $display("BENCH FAIL");
                $finish;
            end
        join_none

        foreach (names[k])
            run_case(names[k]);

        $display("FIGURE interval_cycles_min %0d", interval_min);
        $display("FIGURE interval_cycles_max %0d", interval_max);
        $display("FIGURE latency_cycles_min %0d", latency_min);
        $display("FIGURE latency_cycles_max %0d", latency_max);
        if (test == "workload")
            $display("FIGURE crossings %0d", words_seen);
        if (pzr_bank_faults::pin_errors > 0)
            mismatch($sformatf("%0d errors at the bank pins", pzr_bank_faults::pin_errors));
        if (pzr_bank_faults::banks_found != 8'h00 && pzr_bank_faults::banks_found != 8'hff)
            mismatch($sformatf("the bank model found its bank number in banks %02h only", pzr_bank_faults::banks_found));
        if (errors == 0)
            $display("BENCH PASS");
        else begin
            $display("%0d mismatches", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
