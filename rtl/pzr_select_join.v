module pzr_select_join (
    input  wire low_n,
    input  wire high_n,
    output wire joined
);

    // a kit cell, which synthesis keeps, so that a channel's selection is complete inside the channel and no
    // gate mixes the words of both channels on the way to the column
    sg13g2_nand2_1 u_join (
        .A (low_n),
        .B (high_n),
        .Y (joined)
    );

endmodule
