# ~release_start stuck at 0 where start_next is formed
s/(start_held & ~release_start)/(start_held \& 1'b0)/
