# SCAN FLOPS
# Flops become scan flops here, so that every later timing step sees their setup and delay.
# The chains are stitched by location once the cells are placed.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

