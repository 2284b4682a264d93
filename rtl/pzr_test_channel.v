module pzr_test_channel #(
    parameter CHANNEL = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         busy,
    input  wire         test_clear,
    input  wire         spy,
    input  wire [2:0]   spy_bank,
    input  wire         spy_read,
    input  wire         test_keep,
    input  wire         test_write_enable,
    input  wire         test_read_enable,
    input  wire         test_force_even,
    input  wire         test_force_odd,
    input  wire [8:0]   test_address,
    input  wire [8:0]   write_addr,
    input  wire [127:0] write_data,
    input  wire [8:0]   read_addr,
    input  wire [127:0] read_word,
    output wire         bank_write_enable,
    output wire [8:0]   bank_write_addr,
    output wire [127:0] bank_write_data,
    output wire [3:0]   bank_read_enable,
    output wire [8:0]   bank_read_addr,
    output wire         test_drive,
    output wire [3:0]   fail,
    output wire [31:0]  spy_word_n
);

    reg  bist_spy;
    wire stage_clk;

    pzr_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (busy | spy | bist_spy | test_clear | rst),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // register stage, reset to the function's own values
    // while frozen, port a rests and port b reads the addressed bank alone
    reg       bist_keep;
    reg       bist_write_enable;
    reg [3:0] bist_read_enable;
    reg       bist_force_even;
    reg       bist_force_odd;
    reg [8:0] bist_address;

    wire       spy_here = spy & (spy_bank[2] == (CHANNEL != 0));
    wire [3:0] spy_select = {4{spy_here}} & (4'b0001 << spy_bank[1:0]);

    always @(posedge stage_clk) begin
        if (rst) begin
            bist_keep <= 1'b1;
            bist_spy <= 1'b0;
            bist_write_enable <= 1'b1;
            bist_read_enable <= 4'b1111;
            bist_force_even <= 1'b0;
            bist_force_odd <= 1'b0;
        end else begin
            bist_keep <= test_keep & ~spy;
            bist_spy <= spy;
            bist_write_enable <= test_write_enable & ~spy;
            bist_read_enable <= spy ? spy_select : {4{test_read_enable}};
            bist_force_even <= test_force_even;
            bist_force_odd <= test_force_odd;
        end
        bist_address <= test_address;
    end

    assign test_drive = ~bist_keep;

    // gates at the bank pins
    assign bank_write_enable = bist_write_enable;
    assign bank_read_enable = bist_read_enable;
    assign bank_write_addr = bist_keep ? write_addr : bist_address;
    assign bank_read_addr = bist_keep ? read_addr : bist_address;
    assign bank_write_data = (write_data & {128{bist_keep}}) | {64{bist_force_odd, bist_force_even}};

    // port b of the bank that SPY_ADDRESS named at the edge before reads alone while frozen
    assert property (@(posedge clk) ~bist_keep & ~busy |-> (bank_read_enable & ~({4{$past(spy_bank[2]) == (CHANNEL != 0)}}
        & (4'b0001 << $past(spy_bank[1:0])))) == 4'd0)
        else $error("B_MEN of a bank other than the addressed one is high while frozen, channel %0d", CHANNEL);

    // expected classes, lined up with the read registers
    // port a rests at a read edge, so the force values carry the word that the read expects
    reg bist_read_edge;
    reg bist_read_even;
    reg bist_read_odd;
    reg bist_compare;
    reg bist_expect_even;
    reg bist_expect_odd;

    always @(posedge stage_clk) begin
        if (rst) begin
            bist_read_edge <= 1'b0;
            bist_compare <= 1'b0;
        end else begin
            bist_read_edge <= busy & ~bist_keep & bist_read_enable[0];
            bist_compare <= bist_read_edge;
        end
        bist_read_even <= bist_force_even;
        bist_read_odd <= bist_force_odd;
        bist_expect_even <= bist_read_even;
        bist_expect_odd <= bist_read_odd;
    end

    // all-zero and all-one reductions of each parity class
    wire [3:0] mismatch;

    genvar bank;
    genvar index;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            wire [15:0] even_bits;
            wire [15:0] odd_bits;

            for (index = 0; index < 16; index = index + 1) begin : g_bit
                assign even_bits[index] = read_word[32*bank + 2*index];
                assign odd_bits[index] = read_word[32*bank + 2*index + 1];
            end

            wire even_wrong = bist_expect_even ? ~&even_bits : |even_bits;
            wire odd_wrong = bist_expect_odd ? ~&odd_bits : |odd_bits;

            assign mismatch[bank] = even_wrong | odd_wrong;
        end
    endgenerate

    // sticky fail bits, cleared at a start taken and while the function owns the banks with no comparison left
    reg [3:0] bist_fail;

    always @(posedge stage_clk) begin
        if (rst | test_clear | (bist_keep & ~bist_compare))
            bist_fail <= 4'd0;
        else if (bist_compare)
            bist_fail <= bist_fail | mismatch;
    end

    assign fail = bist_fail;

    // spy selection of the read registers, still but while a spy read is answered
    wire [3:0]  spy_enable = {4{bist_spy & spy_read}} & bist_read_enable;
    // banks 0 and 2 of a channel stand in the west column and banks 1 and 3 in the east one, so each half of the
    // selection stays in its half of the channel
    wire [31:0] spy_west_n = ~((read_word[31:0] & {32{spy_enable[0]}}) | (read_word[95:64] & {32{spy_enable[2]}}));
    wire [31:0] spy_east_n = ~((read_word[63:32] & {32{spy_enable[1]}}) | (read_word[127:96] & {32{spy_enable[3]}}));

    generate
        for (index = 0; index < 32; index = index + 1) begin : g_spy
            pzr_select_join u_spy_join (
                .west_n (spy_west_n[index]),
                .east_n (spy_east_n[index]),
                .word_n (spy_word_n[index])
            );
        end
    endgenerate

    // the selection and its word to the column stay still while not frozen
    assert property (@(posedge clk) bist_keep | busy |-> spy_enable == 4'd0 && &spy_word_n)
        else $error("spy selection moved while not frozen, channel %0d", CHANNEL);

endmodule
