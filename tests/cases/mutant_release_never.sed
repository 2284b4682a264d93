# ~release_start stuck at 1 where start_next is formed, so a START is held for good
s/(start_held & ~release_start)/(start_held \& 1'b1)/
