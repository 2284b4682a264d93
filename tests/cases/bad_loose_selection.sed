# the selection enabled by a spy read alone, without the stage register that is high only while frozen
s/{4{bist_spy & spy_read}}/{4{spy_read}}/
