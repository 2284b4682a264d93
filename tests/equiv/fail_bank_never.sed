# bist_busy stuck at 0 in the logic of bist_fail_bank, so the field never loads
s/bist_fail_bank <= lowest_bank;/bist_fail_bank <= bist_fail_bank;/
