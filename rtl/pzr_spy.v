module pzr_spy (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        spy_req,
    input  wire        spy_freeze,
    input  wire        read_busy,
    input  wire        test_busy,
    input  wire [8:0]  write_pointer,
    input  wire [1:0]  write_word,
    output wire        spy_ack,
    output wire        spy_okay,
    output wire        frozen,
    output wire [31:0] control
);

    reg spy_answered;
    reg spy_answer_okay;
    reg spy_frozen;
    reg spy_frozen_seen;

    wire spy_clk;

    pzr_clock_gate u_spy_gate (
        .clk         (clk),
        .enable      (spy_req | spy_answered | spy_frozen | spy_frozen_seen | rst),
        .test_enable (scan_en),
        .gated_clk   (spy_clk)
    );

    // request answer, in reset too; a release waits for a spy read in flight
    wire pending = spy_req & ~spy_answered;
    wire wait_read = ~rst & spy_frozen & ~spy_freeze & read_busy;
    wire answer = pending & ~wait_read;
    wire refused = rst | (spy_freeze & ~spy_frozen & test_busy);
    wire take = answer & ~refused & (spy_freeze ^ spy_frozen);

    always @(posedge spy_clk) begin
        spy_answered <= spy_req & (spy_answered | answer);
    end

    assign spy_ack = spy_answered;
    assign spy_okay = spy_answer_okay;

    // freeze
    always @(posedge spy_clk) begin
        if (rst) begin
            spy_answer_okay <= 1'b0;
            spy_frozen <= 1'b0;
            spy_frozen_seen <= 1'b0;
        end else begin
            if (answer)
                spy_answer_okay <= ~refused;
            if (take)
                spy_frozen <= spy_freeze;
            spy_frozen_seen <= spy_frozen;
        end
    end

    // pointer and word number of the last word written, taken one edge after the freeze
    reg [8:0] spy_pointer;
    reg [1:0] spy_word_number;
    wire      capture_clk;

    pzr_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      ((spy_frozen & ~spy_frozen_seen) | rst),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    always @(posedge capture_clk) begin
        if (rst) begin
            spy_pointer <= 9'd0;
            spy_word_number <= 2'd0;
        end else begin
            spy_pointer <= write_pointer;
            spy_word_number <= write_word;
        end
    end

    assign frozen = spy_frozen;
    assign control = {15'd0, spy_pointer, 2'd0, spy_word_number, 3'd0, spy_frozen_seen};

endmodule
