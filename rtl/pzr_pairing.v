module pzr_pairing #(
    parameter PEAK_SLOTS = 4
) (
    input  wire                       clk,
    input  wire                       rst,
    input  wire                       scan_en,
    input  wire                       flush,
    input  wire                       cfg_track,
    input  wire [8:0]                 cfg_tolerance,
    input  wire [10:0]                cfg_margin,
    input  wire                       cfg_needs_core,
    input  wire [9:0]                 cfg_core_cut,
    input  wire [17*PEAK_SLOTS-1:0]   s5_x_list,
    input  wire [17*PEAK_SLOTS-1:0]   s5_y_list,
    input  wire [3:0]                 s5_tag,
    output reg                        s12_load,
    output reg                        s12_marker,
    output reg                        s12_valid,
    output reg                        s12_ambiguous,
    output reg                        s12_clip,
    output reg  [PEAK_SLOTS-1:0]      s12_core,
    output reg  [10*PEAK_SLOTS-1:0]   s12_energy,
    output reg  [6*PEAK_SLOTS-1:0]    s12_x_strip,
    output reg  [6*PEAK_SLOTS-1:0]    s12_y_strip
);

    localparam N            = PEAK_SLOTS;
    localparam PAIRS        = N * N;
    localparam SHARED       = N * (N - 1);
    localparam PERMS        = factorial(N);
    localparam GROUPS       = (PERMS + 7) / 8;
    localparam INDEX_WIDTH  = ceil_log2(GROUPS) + 3;
    localparam TABLE_PERMS  = 1 << INDEX_WIDTH;
    localparam ROWS         = 64;

    localparam [TABLE_PERMS*N*2-1:0] PERM_TABLE = perm_table(0);
    localparam [ROWS*PERMS-1:0]      KEPT_TABLE = kept_table(PERM_TABLE);

    // no sum reaches 2047, so it marks an assignment that is not kept
    localparam [10:0] KEY_NONE = 11'h7ff;

    localparam [8:0]  TOLERANCE_RESET = 9'd32;
    localparam [10:0] MARGIN_RESET    = 11'd16;
    localparam [9:0]  CORE_CUT_RESET  = 10'd40;

    // permutation tables

    function integer factorial;
        input integer n;
        integer k;
        begin
            factorial = 1;
            for (k = 2; k <= n; k = k + 1)
                factorial = factorial * k;
        end
    endfunction

    function integer ceil_log2;
        input integer n;
        integer k;
        begin
            ceil_log2 = 0;
            for (k = 0; (1 << k) < n; k = k + 1)
                ceil_log2 = k + 1;
        end
    endfunction

    // every permutation in lexicographic order, by repeated next-permutation steps
    function [TABLE_PERMS*N*2-1:0] perm_table;
        input integer unused;
        reg [2*N-1:0] perm;
        reg [1:0]     hold;
        integer index;
        integer i;
        integer pivot;
        integer swap;
        integer low;
        integer high;
        begin
            perm_table = {TABLE_PERMS*N*2{1'b0}};
            for (i = 0; i < N; i = i + 1)
                perm[2*i +: 2] = i[1:0];
            for (index = 0; index < PERMS; index = index + 1) begin
                perm_table[index*N*2 +: 2*N] = perm;
                pivot = -1;
                for (i = 0; i < N - 1; i = i + 1)
                    if (perm[2*i +: 2] < perm[2*i+2 +: 2])
                        pivot = i;
                if (pivot >= 0) begin
                    swap = pivot + 1;
                    for (i = pivot + 1; i < N; i = i + 1)
                        if (perm[2*i +: 2] > perm[2*pivot +: 2])
                            swap = i;
                    hold = perm[2*pivot +: 2];
                    perm[2*pivot +: 2] = perm[2*swap +: 2];
                    perm[2*swap +: 2] = hold;
                    for (i = 0; 2 * i < N - 2 - pivot; i = i + 1) begin
                        low = pivot + 1 + i;
                        high = N - 1 - i;
                        hold = perm[2*low +: 2];
                        perm[2*low +: 2] = perm[2*high +: 2];
                        perm[2*high +: 2] = hold;
                    end
                end
            end
        end
    endfunction

    // ordered pair (a, b) of distinct slot values, numbered densely
    function integer pair_code;
        input [1:0] a;
        input [1:0] b;
        begin
            pair_code = {30'd0, a} * (N - 1) + ((b < a) ? {30'd0, b} : {30'd0, b} - 1);
        end
    endfunction

    // kept when the class pairs min(nx, ny) present peaks and p is the first of its class. with a full class the
    // slots outside it may take any remaining value, so the first one gives them the remaining values in order
    function [ROWS*PERMS-1:0] kept_table;
        input [TABLE_PERMS*N*2-1:0] perms;
        reg [2*N-1:0] perm;
        reg [N-1:0]   paired;
        integer x_count;
        integer y_count;
        integer index;
        integer i;
        integer k;
        integer pairs;
        integer in_order;
        begin
            kept_table = {ROWS*PERMS{1'b0}};
            for (x_count = 0; x_count <= N; x_count = x_count + 1)
                for (y_count = 0; y_count <= N; y_count = y_count + 1)
                    for (index = 0; index < PERMS; index = index + 1) begin
                        perm = perms[index*N*2 +: 2*N];
                        pairs = 0;
                        in_order = 1;
                        for (i = 0; i < N; i = i + 1) begin
                            paired[i] = (i < x_count) && ({30'd0, perm[2*i +: 2]} < y_count);
                            if (paired[i])
                                pairs = pairs + 1;
                        end
                        for (i = 0; i < N; i = i + 1)
                            for (k = i + 1; k < N; k = k + 1)
                                if (!paired[i] && !paired[k] && perm[2*i +: 2] > perm[2*k +: 2])
                                    in_order = 0;
                        if (pairs == ((x_count < y_count) ? x_count : y_count) && in_order != 0)
                            kept_table[(x_count*8+y_count)*PERMS+index] = 1'b1;
                    end
        end
    endfunction

    genvar i;
    genvar j;
    genvar p;
    genvar g;

    // load pulses
    wire s8_start = s5_tag[1:0] == 2'd2;

    reg s8_load;
    reg s9_load;
    reg s10_load;
    reg s11_load;

    always @(posedge clk) begin
        if (rst) begin
            s8_load  <= 1'b0;
            s9_load  <= 1'b0;
            s10_load <= 1'b0;
            s11_load <= 1'b0;
            s12_load <= 1'b0;
        end else begin
            s8_load  <= s8_start;
            s9_load  <= s8_load;
            s10_load <= s9_load;
            s11_load <= s10_load;
            s12_load <= s11_load;
        end
    end

    // slot fields
    wire [9*N-1:0] x_energy;
    wire [9*N-1:0] y_energy;
    wire [6*N-1:0] x_strip;
    wire [6*N-1:0] y_strip;
    wire [N-1:0]   x_present;
    wire [N-1:0]   y_present;
    wire [N-1:0]   x_clip;
    wire [N-1:0]   y_clip;

    generate
        for (i = 0; i < N; i = i + 1) begin : g_slot
            assign x_energy[9*i +: 9]  = s5_x_list[17*i +: 9];
            assign y_energy[9*i +: 9]  = s5_y_list[17*i +: 9];
            assign x_strip[6*i +: 6]   = s5_x_list[17*i+9 +: 6];
            assign y_strip[6*i +: 6]   = s5_y_list[17*i+9 +: 6];
            assign x_clip[i]           = s5_x_list[17*i+15];
            assign y_clip[i]           = s5_y_list[17*i+15];
            assign x_present[i]        = s5_x_list[17*i+16];
            assign y_present[i]        = s5_y_list[17*i+16];
        end
    endgenerate

    // mismatch of every pair
    wire [9*PAIRS-1:0] mismatch;

    generate
        for (i = 0; i < N; i = i + 1) begin : g_mismatch_x
            for (j = 0; j < N; j = j + 1) begin : g_mismatch_y
                wire [8:0] ex = x_energy[9*i +: 9];
                wire [8:0] ey = y_energy[9*j +: 9];
                assign mismatch[9*(i*N+j) +: 9] = (ex >= ey) ? ex - ey : ey - ex;
            end
        end
    endgenerate

    reg [2:0] x_count;
    reg [2:0] y_count;
    integer slot;

    always @* begin
        x_count = 3'd0;
        y_count = 3'd0;
        for (slot = 0; slot < N; slot = slot + 1) begin
            x_count = x_count + {2'd0, x_present[slot]};
            y_count = y_count + {2'd0, y_present[slot]};
        end
    end

    wire list_clip = |{x_present & x_clip, y_present & y_clip};

    // s8 mismatch and list copy
    wire s8_clk;

    pzr_clock_gate u_s8_gate (
        .clk         (clk),
        .enable      (s8_start | rst),
        .test_enable (scan_en),
        .gated_clk   (s8_clk)
    );

    reg               s8_marker;
    reg               s8_valid;
    reg [9*PAIRS-1:0] s8_mismatch;
    reg [9*N-1:0]     s8_x_energy;
    reg [9*N-1:0]     s8_y_energy;
    reg [6*N-1:0]     s8_x_strip;
    reg [6*N-1:0]     s8_y_strip;
    reg [2:0]         s8_x_count;
    reg [2:0]         s8_y_count;
    reg               s8_clip;

    always @(posedge s8_clk) begin
        s8_marker   <= s5_tag[3] & ~rst;
        s8_valid    <= s5_tag[2] & ~flush & ~rst;
        s8_mismatch <= mismatch;
        s8_x_energy <= x_energy;
        s8_y_energy <= y_energy;
        s8_x_strip  <= x_strip;
        s8_y_strip  <= y_strip;
        s8_x_count  <= x_count;
        s8_y_count  <= y_count;
        s8_clip     <= list_clip;
    end

    // configuration copy, loaded at r+9 of a marked crossing
    wire config_clk;
    wire config_load = (s8_load & s8_marker) | cfg_track;

    pzr_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (config_load | rst),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    reg [8:0]  tolerance_copy;
    reg [10:0] margin_copy;
    reg        needs_core_copy;
    reg [9:0]  core_cut_copy;

    always @(posedge config_clk) begin
        if (rst) begin
            tolerance_copy <= TOLERANCE_RESET;
            margin_copy    <= MARGIN_RESET;
            needs_core_copy <= 1'b0;
            core_cut_copy  <= CORE_CUT_RESET;
        end else begin
            tolerance_copy <= cfg_tolerance;
            margin_copy    <= cfg_margin;
            needs_core_copy <= cfg_needs_core;
            core_cut_copy  <= cfg_core_cut;
        end
    end

    // assignment sums, pair sums shared between assignments
    wire [10*SHARED-1:0] front_sum;
    wire [11*PERMS-1:0]  sum;

    generate
        for (i = 0; i < N; i = i + 1) begin : g_front_a
            for (j = 0; j < N; j = j + 1) begin : g_front_b
                if (i != j) begin : g_pair
                    localparam integer CODE = pair_code(i, j);
                    assign front_sum[10*CODE +: 10] = {1'b0, s8_mismatch[9*(0*N+i) +: 9]} + {1'b0, s8_mismatch[9*(1*N+j) +: 9]};
                end
            end
        end

        if (N == 4) begin : g_back_pair
            wire [10*SHARED-1:0] back_sum;

            for (i = 0; i < N; i = i + 1) begin : g_back_a
                for (j = 0; j < N; j = j + 1) begin : g_back_b
                    if (i != j) begin : g_pair
                        localparam integer CODE = pair_code(i, j);
                        assign back_sum[10*CODE +: 10] = {1'b0, s8_mismatch[9*(2*N+i) +: 9]} + {1'b0, s8_mismatch[9*(3*N+j) +: 9]};
                    end
                end
            end

            for (p = 0; p < PERMS; p = p + 1) begin : g_sum
                localparam integer FRONT = pair_code(PERM_TABLE[2*N*p +: 2], PERM_TABLE[2*N*p+2 +: 2]);
                localparam integer BACK  = pair_code(PERM_TABLE[2*N*p+4 +: 2], PERM_TABLE[2*N*p+6 +: 2]);
                assign sum[11*p +: 11] = {1'b0, front_sum[10*FRONT +: 10]} + {1'b0, back_sum[10*BACK +: 10]};
            end
        end else begin : g_back_single
            for (p = 0; p < PERMS; p = p + 1) begin : g_sum
                localparam integer FRONT = pair_code(PERM_TABLE[2*N*p +: 2], PERM_TABLE[2*N*p+2 +: 2]);
                localparam integer LAST  = {30'd0, PERM_TABLE[2*N*p+4 +: 2]};
                assign sum[11*p +: 11] = {1'b0, front_sum[10*FRONT +: 10]} + {2'b0, s8_mismatch[9*(2*N+LAST) +: 9]};
            end
        end
    endgenerate

    // kept assignments for the peak counts
    wire [5:0]       kept_row = {s8_x_count, s8_y_count};
    wire [PERMS-1:0] kept = KEPT_TABLE[kept_row*PERMS +: PERMS];
    wire [11*PERMS-1:0] key;

    generate
        for (p = 0; p < PERMS; p = p + 1) begin : g_key
            assign key[11*p +: 11] = kept[p] ? sum[11*p +: 11] : KEY_NONE;
        end
    endgenerate

    // s9 sums
    wire s9_clk;

    pzr_clock_gate u_s9_gate (
        .clk         (clk),
        .enable      (s8_load | rst),
        .test_enable (scan_en),
        .gated_clk   (s9_clk)
    );

    reg                s9_marker;
    reg                s9_valid;
    reg [11*PERMS-1:0] s9_sum;

    always @(posedge s9_clk) begin
        s9_marker <= s8_marker & ~rst;
        s9_valid  <= s8_valid & ~flush & ~rst;
        s9_sum    <= key;
    end

    // best and second best of each group of eight assignments
    wire [11*GROUPS-1:0] group_best;
    wire [11*GROUPS-1:0] group_second;
    wire [3*GROUPS-1:0]  group_index;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_group
            wire [11*8-1:0] keys;
            wire [3*8-1:0]  leaf_index;

            for (p = 0; p < 8; p = p + 1) begin : g_leaf
                localparam [2:0] LEAF = p;
                if (8 * g + p < PERMS) begin : g_perm
                    assign keys[11*p +: 11] = s9_sum[11*(8*g+p) +: 11];
                end else begin : g_pad
                    assign keys[11*p +: 11] = KEY_NONE;
                end
                assign leaf_index[3*p +: 3] = LEAF;
            end

            pzr_best_second #(
                .COUNT       (8),
                .KEY_WIDTH   (11),
                .INDEX_WIDTH (3)
            ) u_best (
                .keys        (keys),
                .indices     (leaf_index),
                .best_key    (group_best[11*g +: 11]),
                .best_index  (group_index[3*g +: 3]),
                .second_key  (group_second[11*g +: 11])
            );
        end
    endgenerate

    // s10 partial best and second best
    wire s10_clk;

    pzr_clock_gate u_s10_gate (
        .clk         (clk),
        .enable      (s9_load | rst),
        .test_enable (scan_en),
        .gated_clk   (s10_clk)
    );

    reg                 s10_marker;
    reg                 s10_valid;
    reg [11*GROUPS-1:0] s10_best;
    reg [11*GROUPS-1:0] s10_second;
    reg [3*GROUPS-1:0]  s10_index;

    always @(posedge s10_clk) begin
        s10_marker <= s9_marker & ~rst;
        s10_valid  <= s9_valid & ~flush & ~rst;
        s10_best   <= group_best;
        s10_second <= group_second;
        s10_index  <= group_index;
    end

    // final pick over the group results. a group best never exceeds its own second and is placed ahead of it,
    // so the entry ranked second overall holds the second-best sum
    wire [INDEX_WIDTH*2*GROUPS-1:0] full_index;
    wire [10:0]                     best_sum;
    wire [10:0]                     second_sum;
    wire [INDEX_WIDTH-1:0]          best_index;

    generate
        for (g = 0; g < GROUPS; g = g + 1) begin : g_full_index
            if (GROUPS > 1) begin : g_grouped
                localparam [INDEX_WIDTH-4:0] GROUP = g;
                assign full_index[INDEX_WIDTH*g +: INDEX_WIDTH] = {GROUP, s10_index[3*g +: 3]};
            end else begin : g_single
                assign full_index[INDEX_WIDTH*g +: INDEX_WIDTH] = s10_index[3*g +: 3];
            end
            assign full_index[INDEX_WIDTH*(GROUPS+g) +: INDEX_WIDTH] = {INDEX_WIDTH{1'b0}};
        end
    endgenerate

    pzr_best_second #(
        .COUNT       (2 * GROUPS),
        .KEY_WIDTH   (11),
        .INDEX_WIDTH (INDEX_WIDTH)
    ) u_best_final (
        .keys        ({s10_second, s10_best}),
        .indices     (full_index),
        .best_key    (best_sum),
        .best_index  (best_index),
        .second_key  (second_sum)
    );

    // core test of every pair, read from s8 which still holds this crossing
    wire [PAIRS-1:0] core_pair;

    generate
        for (i = 0; i < N; i = i + 1) begin : g_core_x
            for (j = 0; j < N; j = j + 1) begin : g_core_y
                localparam [2:0] X_SLOT = i;
                localparam [2:0] Y_SLOT = j;
                wire [9:0] pair_energy = {1'b0, s8_x_energy[9*i +: 9]} + {1'b0, s8_y_energy[9*j +: 9]};
                wire       present = (s8_x_count > X_SLOT) && (s8_y_count > Y_SLOT);
                wire       matched = s8_mismatch[9*(i*N+j) +: 9] <= tolerance_copy;
                assign core_pair[i*N+j] = present && matched && (pair_energy >= core_cut_copy);
            end
        end
    endgenerate

    // s11 best and second-best assignment
    wire s11_clk;

    pzr_clock_gate u_s11_gate (
        .clk         (clk),
        .enable      (s10_load | rst),
        .test_enable (scan_en),
        .gated_clk   (s11_clk)
    );

    reg                   s11_marker;
    reg                   s11_valid;
    reg [10:0]            s11_best_sum;
    reg [INDEX_WIDTH-1:0] s11_best_index;
    reg [10:0]            s11_second_sum;
    reg [PAIRS-1:0]       s11_core_pair;
    reg [9*N-1:0]         s11_x_energy;
    reg [9*N-1:0]         s11_y_energy;
    reg [6*N-1:0]         s11_x_strip;
    reg [6*N-1:0]         s11_y_strip;
    reg                   s11_clip;

    always @(posedge s11_clk) begin
        s11_marker     <= s10_marker & ~rst;
        s11_valid      <= s10_valid & ~flush & ~rst;
        s11_best_sum   <= best_sum;
        s11_best_index <= best_index;
        s11_second_sum <= second_sum;
        s11_core_pair  <= core_pair;
        s11_x_energy   <= s8_x_energy;
        s11_y_energy   <= s8_y_energy;
        s11_x_strip    <= s8_x_strip;
        s11_y_strip    <= s8_y_strip;
        s11_clip       <= s8_clip;
    end

    // ambiguity, the best assignment is always kept
    wire        second_kept = s11_second_sum != KEY_NONE;
    wire [10:0] sum_gap     = s11_second_sum - s11_best_sum;
    wire        ambiguous   = second_kept && (sum_gap < margin_copy);

    // cores of the best assignment
    wire [2*N-1:0]  best_perm = PERM_TABLE[s11_best_index*N*2 +: 2*N];
    reg  [N-1:0]    core;
    reg  [10*N-1:0] core_energy;
    reg  [6*N-1:0]  core_y_strip;
    reg  [8:0]      partner_energy;
    integer x_slot;
    integer y_slot;

    always @* begin
        core = {N{1'b0}};
        core_energy = {10*N{1'b0}};
        core_y_strip = {6*N{1'b0}};
        for (x_slot = 0; x_slot < N; x_slot = x_slot + 1) begin
            partner_energy = 9'd0;
            for (y_slot = 0; y_slot < N; y_slot = y_slot + 1) begin
                if (best_perm[2*x_slot +: 2] == y_slot[1:0]) begin
                    core[x_slot] = s11_core_pair[x_slot*N+y_slot];
                    partner_energy = s11_y_energy[9*y_slot +: 9];
                    core_y_strip[6*x_slot +: 6] = s11_y_strip[6*y_slot +: 6];
                end
            end
            core_energy[10*x_slot +: 10] = {1'b0, s11_x_energy[9*x_slot +: 9]} + {1'b0, partner_energy};
        end
    end

    // s12 ambiguity and cores
    wire s12_clk;

    pzr_clock_gate u_s12_gate (
        .clk         (clk),
        .enable      (s11_load | rst),
        .test_enable (scan_en),
        .gated_clk   (s12_clk)
    );

    always @(posedge s12_clk) begin
        s12_marker    <= s11_marker & ~rst;
        s12_valid     <= s11_valid & ~flush & ~rst;
        s12_ambiguous <= ambiguous & (~needs_core_copy | (|core));
        s12_clip      <= s11_clip;
        s12_core      <= core;
        s12_energy    <= core_energy;
        s12_x_strip   <= s11_x_strip;
        s12_y_strip   <= core_y_strip;
    end

endmodule
