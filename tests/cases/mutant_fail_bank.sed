# bist_busy stuck at 1 in the logic of bist_fail_bank: the field loads at a first fail whether or not a run is busy
/bist_done <= 1'b1;/{
n
n
a\
            if (first_fail && !take) bist_fail_bank <= lowest_bank;
}
