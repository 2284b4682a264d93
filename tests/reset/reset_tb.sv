`timescale 1ns/1ps

module reset_tb;

    localparam real CORE_HALF = 4.158;

    // clocks and ports
    logic core_clk = 0;
    logic axi_clk = 0;
    logic core_rst_n = 1;
    logic axi_rst_n = 1;
    logic [31:0] link_data [8];
    logic link_start = 0;
    wire [47:0] trig_word;
    wire trig_valid;
    logic s_axi_awvalid = 0, s_axi_wvalid = 0, s_axi_bready = 0, s_axi_arvalid = 0, s_axi_rready = 0;
    logic [7:0] s_axi_awaddr = 0, s_axi_araddr = 0;
    logic [31:0] s_axi_wdata = 0;
    logic [3:0] s_axi_wstrb = 0;
    wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
    wire [1:0] s_axi_bresp, s_axi_rresp;
    wire [31:0] s_axi_rdata;
    wire [7:0] scan_out;

    pzr dut (
        .core_clk(core_clk), .core_rst_n(core_rst_n), .axi_clk(axi_clk), .axi_rst_n(axi_rst_n),
        .link0_data(link_data[0]), .link1_data(link_data[1]), .link2_data(link_data[2]),
        .link3_data(link_data[3]), .link4_data(link_data[4]), .link5_data(link_data[5]),
        .link6_data(link_data[6]), .link7_data(link_data[7]), .link_start(link_start),
        .trig_word(trig_word), .trig_valid(trig_valid),
        .s_axi_awvalid(s_axi_awvalid), .s_axi_awready(s_axi_awready), .s_axi_awaddr(s_axi_awaddr),
        .s_axi_wvalid(s_axi_wvalid), .s_axi_wready(s_axi_wready), .s_axi_wdata(s_axi_wdata),
        .s_axi_wstrb(s_axi_wstrb), .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(s_axi_bready),
        .s_axi_bresp(s_axi_bresp), .s_axi_arvalid(s_axi_arvalid), .s_axi_arready(s_axi_arready),
        .s_axi_araddr(s_axi_araddr), .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(s_axi_rready),
        .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
        .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out)
    );

    // axi_clk rises with every second core_clk edge; both change in one step so that neither domain sees the
    // other's new values at a shared edge
    initial forever begin
        #(CORE_HALF) core_clk = 1; axi_clk = ~axi_clk;
        #(CORE_HALF) core_clk = 0;
    end

    // register map, reset values and responses
    // SPY_DATA answers SLVERR with data 0 while no freeze is in force
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam int REGISTERS = 16;
    localparam logic [7:0] ADDRESS [REGISTERS] = '{8'h00, 8'h04, 8'h08, 8'h0c, 8'h10, 8'h14, 8'h18, 8'h1c, 8'h20,
                                                   8'h24, 8'h28, 8'h2c, 8'h30, 8'h34, 8'h38, 8'h3c};
    localparam logic [31:0] RESET_VALUE [REGISTERS] = '{0, 32'h0404, 12, 32, 16, 40, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    localparam logic [1:0] RESET_RESPONSE [REGISTERS] = '{OKAY, OKAY, OKAY, OKAY, OKAY, OKAY, OKAY, OKAY, OKAY,
                                                          OKAY, OKAY, OKAY, OKAY, OKAY, OKAY, SLVERR};
    localparam logic [31:0] TEST_VALUE [REGISTERS] = '{0, 32'h3a5c, 32'h1a5, 32'h0c3, 32'hda5, 32'h2c7, 32'h55, 0, 0,
                                                       32'ha5, 0, 0, 0, 0, 32'h5155, 0};
    localparam string NAME [REGISTERS] = '{"CONTROL", "THRESHOLD", "PEAK_CUT", "TOLERANCE", "MARGIN", "CORE_CUT",
                                           "DELAY", "STATUS", "TRIG_COUNT", "LINK_MASK", "BIST_CONTROL",
                                           "BIST_STATUS", "BIST_FAIL", "SPY_CONTROL", "SPY_ADDRESS", "SPY_DATA"};

    function automatic bit staging(input int index);
        return index >= 1 && index <= 6 || index == 9 || index == 14;
    endfunction

    function automatic bit core_register(input int index);
        return index == 7 || index == 8 || index == 11 || index == 12 || index == 13 || index == 15;
    endfunction

    int errors = 0;
    bit core_known = 0;
    bit axi_known = 0;
    bit core_reset_done = 0;
    int trig_seen = 0;
    int trig_nonzero = 0;

    task automatic error(input string message);
        errors++;
        if (errors <= 20) $display("%t ERROR %s", $time, message);
    endtask

    // control outputs, sampled at every edge of their clock once their reset has acted
    always @(posedge core_clk) if (core_known) begin
        if ($isunknown(trig_valid)) error("trig_valid is unknown");
        else if ($isunknown(trig_word)) error($sformatf("trig_word is unknown (%h)", trig_word));
        else if (!trig_valid && trig_word != 0) error($sformatf("trig_word %h while trig_valid is low", trig_word));
        if (trig_valid === 1) trig_seen++;
        if (trig_valid === 1 && trig_word != 0) trig_nonzero++;
    end

    always @(posedge axi_clk) if (axi_known) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
            error($sformatf("AXI control output unknown: awready %b wready %b bvalid %b arready %b rvalid %b",
                            s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid));
    end

    // crossings: link_start every third core cycle, strip energies from a running pattern
    bit traffic = 0;
    int word = 0;
    logic [31:0] seed = 32'h1f2e3d4c;

    always @(posedge core_clk) begin
        #1;
        link_start = traffic && word == 0;
        for (int link = 0; link < 8; link++) begin
            seed = seed * 32'd1664525 + 32'd1013904223;
            link_data[link] = traffic ? seed : 32'd0;
        end
        word = (word + 1) % 3;
    end

    // AXI master
    task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes);
        bit address_done = 0;
        bit data_done = 0;
        int cycles = 0;
        @(posedge axi_clk) #1;
        s_axi_awvalid = 1; s_axi_awaddr = address;
        s_axi_wvalid = 1; s_axi_wdata = data; s_axi_wstrb = strobes;
        s_axi_bready = 1;
        while (!(address_done && data_done)) begin
            @(posedge axi_clk);
            if (s_axi_awvalid && s_axi_awready === 1) address_done = 1;
            if (s_axi_wvalid && s_axi_wready === 1) data_done = 1;
            #1;
            if (address_done) s_axi_awvalid = 0;
            if (data_done) s_axi_wvalid = 0;
            if (++cycles > 200) begin error($sformatf("write of %h not accepted", address)); return; end
        end
        do begin
            @(posedge axi_clk);
            if (++cycles > 400) begin error($sformatf("no response to the write of %h", address)); return; end
        end while (s_axi_bvalid !== 1);
        if (s_axi_bresp !== 2'b00) error($sformatf("write of %h answered %b", address, s_axi_bresp));
        #1 s_axi_bready = 0;
    endtask

    task automatic axi_read(input logic [7:0] address, output logic [31:0] data, input logic [1:0] expected = OKAY);
        int cycles = 0;
        data = 'x;
        @(posedge axi_clk) #1;
        s_axi_arvalid = 1; s_axi_araddr = address; s_axi_rready = 1;
        do begin
            @(posedge axi_clk);
            if (++cycles > 200) begin error($sformatf("read of %h not accepted", address)); return; end
        end while (s_axi_arready !== 1);
        #1 s_axi_arvalid = 0;
        do begin
            @(posedge axi_clk);
            if (++cycles > 400) begin error($sformatf("no data for the read of %h", address)); return; end
        end while (s_axi_rvalid !== 1);
        data = s_axi_rdata;
        if (s_axi_rresp !== expected)
            error($sformatf("read of %h answered %b, %b expected", address, s_axi_rresp, expected));
        #1 s_axi_rready = 0;
    endtask

    // every register against its reset value; the core's registers only once the core has been reset
    task automatic read_back(input string when);
        logic [31:0] data;
        int wrong = 0;
        for (int index = 0; index < REGISTERS; index++) begin
            if (core_register(index) && !core_reset_done) continue;
            axi_read(ADDRESS[index], data, RESET_RESPONSE[index]);
            if (data !== RESET_VALUE[index]) begin
                error($sformatf("%s reads %h after %s, reset value %h", NAME[index], data, when, RESET_VALUE[index]));
                wrong++;
            end
        end
        $display("%t read back after %s: %0s", $time, when, wrong ? "wrong" : "every register at its reset value");
    endtask

    task automatic write_test_values();
        logic [31:0] data;
        for (int index = 1; index < REGISTERS; index++)
            if (staging(index)) axi_write(ADDRESS[index], TEST_VALUE[index], 4'b0011);
        for (int index = 1; index < REGISTERS; index++) begin
            if (!staging(index)) continue;
            axi_read(ADDRESS[index], data);
            if (data !== TEST_VALUE[index]) error($sformatf("%s reads %h after a write of %h", NAME[index], data,
                                                           TEST_VALUE[index]));
        end
    endtask

    // a reset is held for six edges of its clock; it has acted two edges after the port is sampled low
    task automatic core_reset();
        if ($test$plusargs("skip_core_reset")) begin
            $display("%t core reset skipped", $time);
        end else begin
            @(posedge core_clk) #1 core_rst_n = 0;
            repeat (6) @(posedge core_clk);
            #1 core_rst_n = 1;
        end
        core_known = 1;
        core_reset_done = 1;
    endtask

    task automatic axi_reset();
        @(posedge axi_clk) #1 axi_rst_n = 0;
        repeat (2) @(posedge axi_clk);
        #1 axi_known = 1;
        repeat (4) @(posedge axi_clk);
        #1 axi_rst_n = 1;
    endtask

    task automatic both_resets();
        @(posedge axi_clk) #1 core_rst_n = 0; axi_rst_n = 0;
        repeat (6) @(posedge axi_clk);
        #1 core_rst_n = 1; axi_rst_n = 1;
    endtask

    task automatic unknown_outputs(input string when);
        $display("%t after %s: trig_valid %b, readies %b%b%b, valids %b%b", $time, when, trig_valid,
                 s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid);
    endtask

    initial begin
        logic [31:0] data;
        int earlier;
        realtime started;
        int nonzero;

        for (int link = 0; link < 8; link++) link_data[link] = 0;

        // every register starts unknown
        repeat (4) @(posedge core_clk);
        unknown_outputs("start");

        // the first reset alone, from an unknown state
        if ($test$plusargs("axi_first")) begin
            axi_reset();
            repeat (20) @(posedge axi_clk);
            unknown_outputs("AXI reset alone");
            read_back("AXI reset alone");
            core_reset();
            repeat (40) @(posedge core_clk);
            unknown_outputs("core reset alone");
        end else begin
            core_reset();
            repeat (40) @(posedge core_clk);
            unknown_outputs("core reset alone");
            axi_reset();
            repeat (20) @(posedge axi_clk);
            unknown_outputs("AXI reset alone");
        end
        read_back("the first two resets");

        // traffic before any commit runs on the core copies that the resets and the implied commit left
        earlier = trig_seen;
        nonzero = trig_nonzero;
        traffic = 1;
        repeat (90) @(posedge core_clk);
        traffic = 0;
        if (trig_seen == earlier) error("no trigger word before the first commit");
        if (trig_nonzero == nonzero) error("no trigger word other than 0 before the first commit");
        $display("%t traffic before any commit: %0d trigger words", $time, trig_seen - earlier);
        core_reset();
        repeat (10) @(posedge core_clk);

        // staging registers written, then an AXI reset alone
        write_test_values();
        axi_write(8'h00, 32'd1, 4'b0001);
        axi_reset();
        repeat (10) @(posedge axi_clk);
        read_back("an AXI reset of written registers");

        // both resets together
        write_test_values();
        both_resets();
        repeat (10) @(posedge axi_clk);
        read_back("both resets");

        // a core reset in mid-traffic with the AXI side up and a committed delay
        axi_write(8'h18, 32'd2, 4'b0001);
        axi_write(8'h04, 32'h0808, 4'b0011);
        axi_write(8'h00, 32'd1, 4'b0001);
        earlier = trig_seen;
        nonzero = trig_nonzero;
        traffic = 1;
        repeat (120) @(posedge core_clk);
        if (trig_seen == earlier) error("no trigger word before the core reset");
        if (trig_nonzero == nonzero) error("no trigger word other than 0 before the core reset");
        earlier = trig_seen;
        core_reset();
        repeat (120) @(posedge core_clk);
        if (trig_seen == earlier) error("no trigger word after the core reset");
        axi_read(8'h1c, data);
        if ($isunknown(data) || data[1] !== 1) error($sformatf("STATUS reads %h after the core reset in traffic", data));
        axi_read(8'h20, data);
        if ($isunknown(data) || data == 0) error($sformatf("TRIG_COUNT reads %h after the core reset in traffic", data));
        axi_read(8'h18, data);
        if (data !== 2) error($sformatf("DELAY reads %h after the core reset, 2 written", data));
        axi_read(8'h04, data);
        if (data !== 32'h0808) error($sformatf("THRESHOLD reads %h after the core reset, 0808 written", data));
        $display("%t core reset in traffic: %0d trigger words before, %0d after", $time, earlier, trig_seen - earlier);

        // a core reset with every link masked in the staging register: the implied commit applies it
        axi_write(8'h24, 32'hff, 4'b0001);
        core_reset();
        earlier = trig_seen;
        nonzero = trig_nonzero;
        repeat (120) @(posedge core_clk);
        if (trig_seen == earlier) error("no trigger word after the core reset with every link masked");
        if (trig_nonzero != nonzero)
            error($sformatf("%0d trigger words other than 0 with every link masked", trig_nonzero - nonzero));
        axi_read(8'h24, data);
        if (data !== 32'hff) error($sformatf("LINK_MASK reads %h after the core reset, ff written", data));
        $display("%t core reset with every link masked: %0d trigger words, all 0", $time, trig_seen - earlier);

        // a memory test run cut by a core reset, then one that runs to its end
        axi_write(8'h28, 32'd1, 4'b0001);
        repeat (200) @(posedge core_clk);
        axi_read(8'h2c, data);
        if (data !== 32'h1) error($sformatf("BIST_STATUS reads %h in a run, busy alone expected", data));
        core_reset();
        repeat (10) @(posedge core_clk);
        axi_read(8'h2c, data);
        if (data !== 0) error($sformatf("BIST_STATUS reads %h after a core reset in a run", data));
        axi_read(8'h30, data);
        if (data !== 0) error($sformatf("BIST_FAIL reads %h after a core reset in a run", data));
        started = $realtime;
        axi_write(8'h28, 32'd1, 4'b0001);
        do begin
            repeat (64) @(posedge core_clk);
            axi_read(8'h2c, data);
            earlier = int'(($realtime - started) / (2 * CORE_HALF));
        end while (data === 32'h1 && earlier < 12000);
        if (data !== 32'h2) error($sformatf("BIST_STATUS reads %h after %0d core cycles of a run, done alone expected",
                                            data, earlier));
        if (earlier < 10256) error($sformatf("BIST_STATUS reads done %0d core cycles after START, before its 10,256 edges",
                                             earlier));
        $display("%t memory test: a run cut by a core reset, then one whose done a read %0d core cycles after its START saw",
                 $time, earlier);

        // a freeze that a core reset ends
        axi_write(8'h34, 32'd1, 4'b0001);
        axi_read(8'h34, data);
        if ($isunknown(data) || data[0] !== 1) error($sformatf("SPY_CONTROL reads %h in a freeze", data));
        axi_read(8'h3c, data);
        if ($isunknown(data)) error($sformatf("SPY_DATA reads %h in a freeze", data));
        core_reset();
        repeat (10) @(posedge core_clk);
        axi_read(8'h34, data);
        if (data !== 0) error($sformatf("SPY_CONTROL reads %h after a core reset in a freeze", data));
        axi_read(8'h3c, data, SLVERR);
        if (data !== 0) error($sformatf("SPY_DATA reads %h after a core reset in a freeze", data));
        $display("%t link spy: a freeze ended by a core reset", $time);

        if (errors) $fatal(1, "reset-sim FAIL: %0d errors", errors);
        $display("reset-sim PASS: no unknown control output after any reset, registers read back at reset values");
        $finish;
    end

    initial begin
        #400us;
        $fatal(1, "reset-sim FAIL: timeout");
    end

endmodule
