module pzr_memory_test (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        start_req,
    input  wire        spy_req,
    input  wire        spy_freeze,
    input  wire        spy_read_busy,
    input  wire        test_drive,
    input  wire [8:0]  spy_address,
    input  wire [8:0]  write_pointer,
    input  wire [1:0]  write_word,
    input  wire [7:0]  bank_fail,
    output wire        start_ack,
    output wire        start_okay,
    output wire        spy_frozen,
    output wire [31:0] spy_control,
    output wire        busy,
    output wire        test_clear,
    output wire        test_keep,
    output wire        test_write_enable,
    output wire        test_read_enable,
    output wire        test_force_even,
    output wire        test_force_odd,
    output wire [8:0]  test_address,
    output wire [15:0] status,
    output wire [15:0] failure
);

    localparam [2:0] LAST_ELEMENT = 3'd5;
    localparam [2:0] END_ELEMENT = 3'd6;

    // position of a bank edge: background, element, idle edge, write edge of a pair, address
    localparam [14:0] FIRST_POSITION = {1'b0, 3'd0, 1'b1, 1'b0, 9'd0};

    // next position of march c-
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

    reg bist_start_seen;
    reg bist_start_ack;
    reg bist_start_okay;
    reg bist_busy;
    reg spy_freeze_q;

    // the register stages hold the function off the banks for a run or a freeze, one edge after the unit
    wire spy_seen = test_drive & ~bist_busy;

    wire unit_clk;

    pzr_clock_gate u_unit_gate (
        .clk         (clk),
        .enable      (bist_busy | start_req | spy_req | bist_start_seen | capture | rst),
        .test_enable (scan_en),
        .gated_clk   (unit_clk)
    );

    // answer to a start or spy request, given at the first edge that sees it, in reset too
    // a spy release waits while a spy read is in flight
    wire request = start_req | spy_req;
    wire spy_wait = ~rst & spy_freeze_q & ~spy_freeze & spy_read_busy;
    wire answer = request & ~bist_start_seen & ~(spy_req & spy_wait);
    wire take = start_req & answer & ~bist_busy & ~spy_freeze_q & ~rst;
    wire spy_okay = spy_req & ~rst & ~(spy_freeze & ~spy_freeze_q & bist_busy);

    always @(posedge unit_clk) begin
        bist_start_seen <= request & (bist_start_seen | answer);
        bist_start_ack <= answer;
    end

    assign start_ack = bist_start_ack;
    assign start_okay = bist_start_okay;
    assign test_clear = take;

    // bank position, two edges ahead of the banks
    reg        bist_drive;
    reg [14:0] bist_position;

    wire       edge_background = bist_position[14];
    wire [2:0] edge_element = bist_position[13:11];
    wire       edge_idle = bist_position[10];
    wire       edge_write = bist_position[9];

    wire edge_pair = (edge_element != 3'd0) && (edge_element < LAST_ELEMENT);
    wire write_op = ~edge_idle & ((edge_element == 3'd0) | (edge_pair & edge_write));
    wire read_op = ~edge_idle & ((edge_element == LAST_ELEMENT) | (edge_pair & ~edge_write));
    wire word_one = edge_pair & (edge_write ^ ~edge_element[0]);

    assign test_keep = ~bist_drive;
    assign test_write_enable = ~bist_drive | write_op;
    assign test_read_enable = ~bist_drive | read_op;
    assign test_force_even = bist_drive & (word_one ^ edge_background);
    assign test_force_odd = bist_drive & word_one;
    assign test_address = spy_freeze_q ? spy_address : bist_position[8:0];

    // the position register is idle while frozen, so it keeps the pointer and word number that a freeze captures
    // one edge after it is taken
    wire        capture = spy_freeze_q & ~spy_seen;
    wire [10:0] spy_capture = bist_position[10:0] & {11{spy_seen}};

    assign spy_frozen = spy_freeze_q;
    assign spy_control = {15'd0, spy_capture[8:0], 2'd0, spy_capture[10:9], 3'd0, spy_seen};

    // the check position trails the bank position by four edges, the time from a read to its fail bit here
    reg [2:0]  bist_lag;
    reg [14:0] bist_check;

    wire        check_move = bist_lag[2];
    wire [14:0] check_next = march_next(bist_check);
    wire        run_end = check_move & (check_next[13:11] == END_ELEMENT);

    // lowest failing bank
    reg [7:0] bist_bank_fail;
    reg [2:0] lowest_bank;
    integer   bank;

    always @(*) begin
        lowest_bank = 3'd0;
        for (bank = 7; bank >= 0; bank = bank - 1)
            if (bank_fail[bank])
                lowest_bank = bank[2:0];
    end

    wire first_fail = (|bank_fail) & ~(|bist_bank_fail);

    reg       bist_done;
    reg [8:0] bist_fail_address;
    reg [2:0] bist_fail_element;
    reg       bist_fail_background;
    reg [2:0] bist_fail_bank;

    always @(posedge unit_clk) begin
        if (rst) begin
            bist_start_okay <= 1'b0;
            spy_freeze_q <= 1'b0;
            bist_busy <= 1'b0;
            bist_done <= 1'b0;
            bist_drive <= 1'b0;
            bist_bank_fail <= 8'd0;
            bist_fail_address <= 9'd0;
            bist_fail_element <= 3'd0;
            bist_fail_background <= 1'b0;
            bist_fail_bank <= 3'd0;
        end else begin
            bist_start_okay <= take | (answer & spy_okay);

            if (answer & spy_okay)
                spy_freeze_q <= spy_freeze;

            if (capture)
                bist_position[10:0] <= {write_word, write_pointer};

            if (take) begin
                bist_busy <= 1'b1;
                bist_done <= 1'b0;
                bist_drive <= 1'b1;
                bist_position <= FIRST_POSITION;
                bist_lag <= 3'd0;
                bist_check <= FIRST_POSITION;
                bist_bank_fail <= 8'd0;
                bist_fail_address <= 9'd0;
                bist_fail_element <= 3'd0;
                bist_fail_background <= 1'b0;
                bist_fail_bank <= 3'd0;
            end else if (bist_busy) begin
                if (edge_element == END_ELEMENT)
                    bist_drive <= 1'b0;
                else if (bist_drive)
                    bist_position <= march_next(bist_position);

                if (check_move)
                    bist_check <= check_next;
                else
                    bist_lag <= bist_lag + 3'd1;

                bist_bank_fail <= bank_fail;

                if (first_fail) begin
                    bist_fail_address <= bist_check[8:0];
                    bist_fail_element <= bist_check[13:11];
                    bist_fail_background <= bist_check[14];
                    bist_fail_bank <= lowest_bank;
                end

                if (run_end) begin
                    bist_busy <= 1'b0;
                    bist_done <= 1'b1;
                end
            end
        end
    end

    assign busy = bist_busy;
    assign status = {bist_bank_fail, 5'd0, |bist_bank_fail, bist_done, bist_busy};
    assign failure = {bist_fail_bank, bist_fail_background, bist_fail_element, bist_fail_address};

endmodule
