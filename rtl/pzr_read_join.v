module pzr_read_join (
    input  wire value_n,
    input  wire x_word_n,
    input  wire y_word_n,
    output wire joined
);

    // a kit cell, which synthesis keeps, so that the words of the two channels meet only at the read data register
    sg13g2_nand3_1 u_join (
        .A (value_n),
        .B (x_word_n),
        .C (y_word_n),
        .Y (joined)
    );

endmodule
