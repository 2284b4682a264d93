`timescale 1ns/1ps

module scan_tb;

    `include "chains.vh"

    // walking one, alternating bits and a pseudo-random run, each longer than every chain
    localparam int SEGMENT = LONGEST_CHAIN + 8;
    localparam int PATTERN = 3 * SEGMENT;
    localparam int CYCLES = LONGEST_CHAIN + PATTERN;

    logic core_clk = 0;
    logic axi_clk = 0;
    logic [7:0] scan_in = 0;
    wire [7:0] scan_out;
    wire [47:0] trig_word;
    wire trig_valid;
    wire s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
    wire [1:0] s_axi_bresp, s_axi_rresp;
    wire [31:0] s_axi_rdata;

    pzr dut (
        .core_clk(core_clk), .core_rst_n(1'b1), .axi_clk(axi_clk), .axi_rst_n(1'b1),
        .link0_data(32'd0), .link1_data(32'd0), .link2_data(32'd0), .link3_data(32'd0),
        .link4_data(32'd0), .link5_data(32'd0), .link6_data(32'd0), .link7_data(32'd0),
        .link_start(1'b0), .trig_word(trig_word), .trig_valid(trig_valid),
        .s_axi_awvalid(1'b0), .s_axi_awready(s_axi_awready), .s_axi_awaddr(8'd0),
        .s_axi_wvalid(1'b0), .s_axi_wready(s_axi_wready), .s_axi_wdata(32'd0), .s_axi_wstrb(4'd0),
        .s_axi_bvalid(s_axi_bvalid), .s_axi_bready(1'b0), .s_axi_bresp(s_axi_bresp),
        .s_axi_arvalid(1'b0), .s_axi_arready(s_axi_arready), .s_axi_araddr(8'd0),
        .s_axi_rvalid(s_axi_rvalid), .s_axi_rready(1'b0), .s_axi_rdata(s_axi_rdata), .s_axi_rresp(s_axi_rresp),
        .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
    );

    bit pattern [8][PATTERN];
    int checked [8];
    int mismatches [8];
    int first_mismatch [8];

    // every chain gets its own bits, so crossed chains of equal length show up too
    initial begin
        logic [15:0] lfsr;
        for (int chain = 0; chain < 8; chain++) begin
            lfsr = 16'hace1 ^ 16'(chain * 16'h1357);
            for (int t = 0; t < SEGMENT; t++) begin
                pattern[chain][t] = (t == chain + 1);
                pattern[chain][SEGMENT + t] = ((t + chain) % 2) == 1;
                pattern[chain][2 * SEGMENT + t] = lfsr[0];
                lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hb400 : 16'h0000);
            end
            first_mismatch[chain] = -1;
        end
    end

    // both clocks at the shift rate; outputs are compared and inputs changed while the clocks are low
    initial begin
        int age;
        int failed;

        #1;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < 8; chain++) begin
                age = cycle - CHAIN_LENGTH[chain];
                if (age >= 0 && age < PATTERN) begin
                    checked[chain]++;
                    if (scan_out[chain] !== (pattern[chain][age] ^ CHAIN_INVERTS[chain])) begin
                        mismatches[chain]++;
                        if (first_mismatch[chain] < 0) first_mismatch[chain] = age;
                    end
                end
                scan_in[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
            end
            #4 core_clk = 1; axi_clk = 1;
            #5 core_clk = 0; axi_clk = 0;
            #1;
        end

        failed = 0;
        for (int chain = 0; chain < 8; chain++) begin
            if (checked[chain] != PATTERN || mismatches[chain] != 0) failed++;
            $display("chain %0d: %0d flops, %0d bits checked, %0d wrong%s", chain, CHAIN_LENGTH[chain],
                     checked[chain], mismatches[chain],
                     mismatches[chain] ? $sformatf(", first at pattern bit %0d", first_mismatch[chain]) : "");
        end
        if (failed) $fatal(1, "scan-sim FAIL: %0d of 8 chains do not shift their pattern", failed);
        $display("scan-sim PASS: 8 chains shift %0d bits each after their own length", PATTERN);
        $finish;
    end

endmodule
