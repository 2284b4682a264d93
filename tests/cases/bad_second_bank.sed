# banks 0 and 4 keep B_MEN high while frozen, beside the addressed bank; the selection still takes the addressed one
s/assign bank_read_enable = bist_read_enable;/assign bank_read_enable = bist_read_enable | {3'b000, bist_spy};/
