module pzr_select_join (
    input  wire west_n,
    input  wire east_n,
    output wire word_n
);

    // a kit cell, which synthesis keeps, so that a channel's selection is complete inside the channel and no
    // gate mixes the words of both channels on the way to the column
    sg13g2_and2_1 u_join (
        .A (west_n),
        .B (east_n),
        .X (word_n)
    );

endmodule
