module pzr_strip_peak (
    input  wire [7:0]  left,
    input  wire [7:0]  center,
    input  wire [7:0]  right,
    input  wire [7:0]  threshold,
    input  wire [8:0]  peak_cut,
    output wire [10:0] result
);

    wire [9:0] sum3    = {2'd0, left} + {2'd0, center} + {2'd0, right};
    wire       clip    = sum3[9];
    wire [8:0] energy3 = clip ? 9'd511 : sum3[8:0];

    wire peak = (center > threshold) && (center > left) && (center >= right) && (energy3 >= peak_cut);

    assign result = {peak, clip, energy3};

endmodule
