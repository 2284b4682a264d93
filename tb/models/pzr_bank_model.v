package pzr_bank_faults;

    localparam int MAX_FAULTS = 64;

    // fault types of the faults.hex records
    localparam int STUCK_0 = 1;
    localparam int STUCK_1 = 2;
    localparam int RISE_FAILS = 3;
    localparam int FALL_FAILS = 4;
    localparam int DECODER_NEXT = 5;
    localparam int DECODER_PREVIOUS = 6;
    localparam int WORD_COUPLING_UP = 7;
    localparam int WORD_COUPLING_DOWN = 8;
    localparam int BIT_COUPLING_UP = 9;
    localparam int BIT_COUPLING_DOWN = 10;

    // records of type (8 bits), bank (8), address (16) and bit (8)
    int fault_count = 0;
    bit [39:0] faults [MAX_FAULTS];

    bit checks_on = 1'b0;
    bit conflict_planted = 1'b0;
    int pin_errors = 0;
    bit [7:0] banks_found = 8'd0;

endpackage

`ifndef KIT_BANK_MODEL

module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input  wire        A_CLK,
    input  wire        A_MEN,
    input  wire        A_WEN,
    input  wire        A_REN,
    input  wire [8:0]  A_ADDR,
    input  wire [31:0] A_DIN,
    input  wire        A_DLY,
    output wire [31:0] A_DOUT,
    input  wire [31:0] A_BM,
    input  wire        A_BIST_CLK,
    input  wire        A_BIST_EN,
    input  wire        A_BIST_MEN,
    input  wire        A_BIST_WEN,
    input  wire        A_BIST_REN,
    input  wire [8:0]  A_BIST_ADDR,
    input  wire [31:0] A_BIST_DIN,
    input  wire [31:0] A_BIST_BM,
    input  wire        B_CLK,
    input  wire        B_MEN,
    input  wire        B_WEN,
    input  wire        B_REN,
    input  wire [8:0]  B_ADDR,
    input  wire [31:0] B_DIN,
    input  wire        B_DLY,
    output wire [31:0] B_DOUT,
    input  wire [31:0] B_BM,
    input  wire        B_BIST_CLK,
    input  wire        B_BIST_EN,
    input  wire        B_BIST_MEN,
    input  wire        B_BIST_WEN,
    input  wire        B_BIST_REN,
    input  wire [8:0]  B_BIST_ADDR,
    input  wire [31:0] B_BIST_DIN,
    input  wire [31:0] B_BIST_BM
);

    import pzr_bank_faults::*;

    reg [31:0] memory [0:511];
    reg [31:0] a_read;
    reg [31:0] b_read;
    int bank = -1;

    assign A_DOUT = a_read;
    assign B_DOUT = b_read;

    // bank number from the instance path, u_bank<k> in the RTL and in both netlists
    initial begin
        string path;
        path = $sformatf("%m");
        for (int k = 0; k + 6 < path.len(); k++)
            if (path.substr(k, k + 5) == "u_bank" && path[k + 6] >= "0" && path[k + 6] <= "7")
                bank = int'(path[k + 6]) - int'("0");
        if (bank < 0)
            $error("no u_bank<k> in the instance path %m, so no fault can be planted in this bank");
        else
            banks_found[bank] = 1'b1;
    end

    function automatic bit fault_here(input int index, input int address);
        bit [39:0] record;
        record = faults[index];
        return int'(record[31:24]) == bank && int'(record[23:8]) == address;
    endfunction

    // a stuck bit reads its value whatever the cell holds
    function automatic [31:0] read_word(input [8:0] address);
        bit [39:0] record;
        reg [31:0] word;
        word = memory[address];
        for (int f = 0; f < fault_count; f++) begin
            record = faults[f];
            if (fault_here(f, int'(address))) begin
                if (record[39:32] == STUCK_0)
                    word[record[4:0]] = 1'b0;
                else if (record[39:32] == STUCK_1)
                    word[record[4:0]] = 1'b1;
            end
        end
        return word;
    endfunction

    // the words that one write leaves at address - 1, address and address + 1
    task automatic write_effect(input [8:0] address, input [31:0] data, input [31:0] mask,
                                output [31:0] below, output [31:0] word, output [31:0] above,
                                output bit below_written, output bit above_written);
        bit [39:0] record;
        reg [31:0] old;
        reg [31:0] raised;
        int i;
        old = memory[address];
        word = (old & ~mask) | (data & mask);
        below = address > 0 ? memory[address - 1] : 32'd0;
        above = address < 511 ? memory[address + 1] : 32'd0;
        below_written = 1'b0;
        above_written = 1'b0;

        // transitions of the cell itself first, since the couplings follow the bit that really rose
        for (int f = 0; f < fault_count; f++) begin
            record = faults[f];
            i = int'(record[4:0]);
            if (fault_here(f, int'(address))) begin
                if (record[39:32] == RISE_FAILS && !old[i] && word[i])
                    word[i] = 1'b0;
                else if (record[39:32] == FALL_FAILS && old[i] && !word[i])
                    word[i] = 1'b1;
            end
        end
        raised = ~old & word;

        for (int f = 0; f < fault_count; f++) begin
            record = faults[f];
            i = int'(record[4:0]);
            if (fault_here(f, int'(address))) begin
                case (int'(record[39:32]))
                    DECODER_NEXT:
                        if (address < 511) begin
                            above = (above & ~mask) | (data & mask);
                            above_written = 1'b1;
                        end
                    DECODER_PREVIOUS:
                        if (address > 0) begin
                            below = (below & ~mask) | (data & mask);
                            below_written = 1'b1;
                        end
                    WORD_COUPLING_UP:
                        if (address < 511 && raised[i]) begin
                            above[i] = ~above[i];
                            above_written = 1'b1;
                        end
                    WORD_COUPLING_DOWN:
                        if (address > 0 && raised[i]) begin
                            below[i] = ~below[i];
                            below_written = 1'b1;
                        end
                    BIT_COUPLING_UP:
                        if (i < 31 && raised[i])
                            word[i + 1] = 1'b1;
                    BIT_COUPLING_DOWN:
                        if (i > 0 && raised[i])
                            word[i - 1] = 1'b1;
                    default: ;
                endcase
            end
        end
    endtask

    // a planted conflict turns port b to the address of port a for one edge
    function automatic [8:0] b_address();
        return conflict_planted ? A_ADDR : B_ADDR;
    endfunction

    // pin checks, once the bench has seen the first core reset reach the pins
    always @(posedge A_CLK) begin
        if (checks_on) begin
            if (A_BIST_EN || B_BIST_EN) begin
                pin_errors++;
                $error("bank %0d: A_BIST_EN %b B_BIST_EN %b, the macro's own test port is selected", bank, A_BIST_EN, B_BIST_EN);
            end
            if (A_MEN && (A_WEN || A_REN) && B_MEN && (B_WEN || B_REN) && A_ADDR == b_address()) begin
                pin_errors++;
                $error("bank %0d: port A and port B both address word %0d at one edge", bank, A_ADDR);
            end
        end
    end

    // port a
    always @(posedge A_CLK) begin
        reg [31:0] below;
        reg [31:0] word;
        reg [31:0] above;
        bit below_written;
        bit above_written;
        if (A_MEN && A_WEN) begin
            write_effect(A_ADDR, A_DIN, A_BM, below, word, above, below_written, above_written);
            memory[A_ADDR] <= word;
            if (below_written)
                memory[A_ADDR - 9'd1] <= below;
            if (above_written)
                memory[A_ADDR + 9'd1] <= above;
            if (A_REN)
                a_read <= word;
        end else if (A_MEN && A_REN) begin
            a_read <= read_word(A_ADDR);
        end
    end

    // port b
    always @(posedge B_CLK) begin
        reg [31:0] below;
        reg [31:0] word;
        reg [31:0] above;
        bit below_written;
        bit above_written;
        reg [8:0] address;
        address = b_address();
        if (B_MEN && B_WEN) begin
            write_effect(address, B_DIN, B_BM, below, word, above, below_written, above_written);
            memory[address] <= word;
            if (below_written)
                memory[address - 9'd1] <= below;
            if (above_written)
                memory[address + 9'd1] <= above;
            if (B_REN)
                b_read <= word;
        end else if (B_MEN && B_REN) begin
            b_read <= read_word(address);
        end
    end

endmodule

`endif
