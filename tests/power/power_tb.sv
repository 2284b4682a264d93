`timescale 1ns/1ps

module power_tb;

    real core_half = 4.15835;
    localparam int WINDOW = 2048;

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

    initial begin
        if ($value$plusargs("core_half_ns=%f", core_half)) $display("core clock half period %.5f ns", core_half);
        forever begin
            #(core_half) core_clk = 1; axi_clk = ~axi_clk;
            #(core_half) core_clk = 0;
        end
    end

    // crossings with a few peaks a plane: strips mostly low, one byte in eight high
    int word = 0;
    logic [31:0] seed = 32'h2468ace1;

    always @(posedge core_clk) begin
        #1;
        link_start = word == 0;
        for (int link = 0; link < 8; link++) begin
            for (int strip = 0; strip < 4; strip++) begin
                seed = seed * 32'd1664525 + 32'd1013904223;
                link_data[link][8*strip +: 8] = seed[31:29] == 0 ? seed[23:16] : {5'd0, seed[18:16]};
            end
        end
        word = (word + 1) % 3;
    end

    task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
        @(posedge axi_clk) #1;
        s_axi_awvalid = 1; s_axi_awaddr = address;
        s_axi_wvalid = 1; s_axi_wdata = data; s_axi_wstrb = 4'b0001;
        s_axi_bready = 1;
        do @(posedge axi_clk); while (s_axi_awready !== 1);
        #1 s_axi_awvalid = 0; s_axi_wvalid = 0;
        do @(posedge axi_clk); while (s_axi_bvalid !== 1);
        if (s_axi_bresp !== 2'b00) $fatal(1, "power-sim FAIL: write of %h answered %b", address, s_axi_bresp);
        #1 s_axi_bready = 0;
    endtask

    initial begin
        string vcd;
        for (int link = 0; link < 8; link++) link_data[link] = 0;
        if (!$value$plusargs("vcd=%s", vcd)) $fatal(1, "power-sim FAIL: no +vcd=FILE");

        // both resets, then traffic long enough to fill the alignment delay
        repeat (2) @(posedge axi_clk);
        #1 core_rst_n = 0; axi_rst_n = 0;
        repeat (6) @(posedge axi_clk);
        #1 core_rst_n = 1; axi_rst_n = 1;
        repeat (600) @(posedge core_clk);

        // the window lies well inside a run, or in traffic alone
        if ($test$plusargs("memory_test")) begin
            axi_write(8'h28, 32'd1);
            repeat (3000) @(posedge core_clk);
        end
        $dumpfile(vcd);
        $dumpvars(0, dut);
        repeat (WINDOW) @(posedge core_clk);
        $dumpoff;
        $display("power-sim PASS: %0d core cycles dumped to %s, memory test %0d", WINDOW, vcd,
                 $test$plusargs("memory_test"));
        $finish;
    end

    initial begin
        #200us;
        $fatal(1, "power-sim FAIL: timeout");
    end

endmodule
