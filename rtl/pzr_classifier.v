module pzr_classifier #(
    parameter PEAK_SLOTS = 4
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      scan_en,
    input  wire                      flush,
    input  wire                      s12_load,
    input  wire                      s12_marker,
    input  wire                      s12_valid,
    input  wire                      s12_ambiguous,
    input  wire                      s12_clip,
    input  wire [PEAK_SLOTS-1:0]     s12_core,
    input  wire [10*PEAK_SLOTS-1:0]  s12_energy,
    input  wire [6*PEAK_SLOTS-1:0]   s12_x_strip,
    input  wire [6*PEAK_SLOTS-1:0]   s12_y_strip,
    output wire [47:0]               trig_word,
    output wire                      trig_valid,
    output wire                      marker_done
);

    localparam N = PEAK_SLOTS;

    genvar a;
    genvar b;

    // order of the cores: energy first, then the lower x strip
    wire [17*N-1:0] order_key;

    generate
        for (a = 0; a < N; a = a + 1) begin : g_key
            assign order_key[17*a +: 17] = {s12_core[a], s12_energy[10*a +: 10], ~s12_x_strip[6*a +: 6]};
        end
    endgenerate

    // above[a*N+b] is set when slot b comes before slot a, cores never tie because their x strips differ
    wire [N*N-1:0] above;

    generate
        for (a = 0; a < N; a = a + 1) begin : g_above_a
            for (b = 0; b < N; b = b + 1) begin : g_above_b
                if (a == b) begin : g_self
                    assign above[a*N+b] = 1'b0;
                end else if (a < b) begin : g_compare
                    assign above[a*N+b] = order_key[17*b +: 17] > order_key[17*a +: 17];
                end else begin : g_mirror
                    assign above[a*N+b] = !above[b*N+a];
                end
            end
        end
    endgenerate

    // rank and pick
    reg [2:0]   rank;
    reg [2:0]   core_total;
    reg [N-1:0] first;
    reg [N-1:0] second;
    reg [9:0]   lead_energy;
    reg [9:0]   next_energy;
    reg [5:0]   lead_x_strip;
    reg [5:0]   lead_y_strip;
    integer slot;
    integer other;

    always @* begin
        first = {N{1'b0}};
        second = {N{1'b0}};
        core_total = 3'd0;
        lead_energy = 10'd0;
        next_energy = 10'd0;
        lead_x_strip = 6'd0;
        lead_y_strip = 6'd0;
        for (slot = 0; slot < N; slot = slot + 1) begin
            rank = 3'd0;
            for (other = 0; other < N; other = other + 1)
                rank = rank + {2'd0, above[slot*N+other]};
            first[slot] = s12_core[slot] && rank == 3'd0;
            second[slot] = s12_core[slot] && rank == 3'd1;
            core_total = core_total + {2'd0, s12_core[slot]};
            if (first[slot]) begin
                lead_energy = s12_energy[10*slot +: 10];
                lead_x_strip = s12_x_strip[6*slot +: 6];
                lead_y_strip = s12_y_strip[6*slot +: 6];
            end
            if (second[slot])
                next_energy = s12_energy[10*slot +: 10];
        end
    end

    wire [1:0] core_count = (core_total > 3'd2) ? 2'd2 : core_total[1:0];

    // spacing of every slot pair, picked by the two leading cores
    wire [N-1:0] leading = first | second;
    reg  [5:0]   x_spacing;
    reg  [5:0]   y_spacing;
    reg  [5:0]   x_low;
    reg  [5:0]   x_high;
    reg  [5:0]   y_low;
    reg  [5:0]   y_high;

    always @* begin
        x_spacing = 6'd0;
        y_spacing = 6'd0;
        for (slot = 0; slot < N; slot = slot + 1) begin
            for (other = slot + 1; other < N; other = other + 1) begin
                x_low = s12_x_strip[6*slot +: 6];
                x_high = s12_x_strip[6*other +: 6];
                y_low = s12_y_strip[6*slot +: 6];
                y_high = s12_y_strip[6*other +: 6];
                if (leading[slot] && leading[other]) begin
                    x_spacing = (x_high >= x_low) ? x_high - x_low : x_low - x_high;
                    y_spacing = (y_high >= y_low) ? y_high - y_low : y_low - y_high;
                end
            end
        end
    end

    // s13 leading cores
    wire s13_clk;

    pzr_clock_gate u_s13_gate (
        .clk         (clk),
        .enable      (s12_load | rst),
        .test_enable (scan_en),
        .gated_clk   (s13_clk)
    );

    reg       s13_load;
    reg       s13_marker;
    reg       s13_valid;
    reg [1:0] s13_core_count;
    reg       s13_ambiguous;
    reg       s13_clip;
    reg [5:0] s13_x_spacing;
    reg [5:0] s13_y_spacing;
    reg [9:0] s13_lead_energy;
    reg [9:0] s13_second_energy;
    reg [5:0] s13_lead_x_strip;
    reg [5:0] s13_lead_y_strip;

    always @(posedge clk) begin
        if (rst)
            s13_load <= 1'b0;
        else
            s13_load <= s12_load;
    end

    always @(posedge s13_clk) begin
        s13_marker        <= s12_marker & ~rst;
        s13_valid         <= s12_valid & ~flush & ~rst;
        s13_core_count    <= core_count;
        s13_ambiguous     <= s12_ambiguous;
        s13_clip          <= s12_clip;
        s13_x_spacing     <= x_spacing;
        s13_y_spacing     <= y_spacing;
        s13_lead_energy   <= lead_energy;
        s13_second_energy <= next_energy;
        s13_lead_x_strip  <= lead_x_strip;
        s13_lead_y_strip  <= lead_y_strip;
    end

    // s14 output registers, cleared in every cycle without a word
    wire        emit = s13_load & s13_valid & ~flush & ~rst;
    wire [47:0] word = {
        s13_core_count,
        s13_ambiguous,
        s13_clip,
        s13_x_spacing,
        s13_y_spacing,
        s13_lead_energy,
        s13_second_energy,
        s13_lead_x_strip,
        s13_lead_y_strip
    };

    reg [47:0] s14_trig_word;
    reg        s14_trig_valid;

    always @(posedge clk) begin
        s14_trig_valid <= emit;
        s14_trig_word  <= emit ? word : 48'd0;
    end

    assign trig_word   = s14_trig_word;
    assign trig_valid  = s14_trig_valid;
    assign marker_done = s13_load & s13_marker;

endmodule
