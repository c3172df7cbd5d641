# SCAN FLOPS
# Every flop is swapped for its scan twin before the power grid is built, since scan_replace
# fails on this platform once the grid exists. The chains are stitched after placement.
set_dft_config -max_chains 2 -clock_mixing no_mix
scan_replace
