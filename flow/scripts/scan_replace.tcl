# Scan flops in place of plain ones; chains are stitched after placement
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace
