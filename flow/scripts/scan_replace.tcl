# Pinite-TEQ scan flops

# Plan the chains and swap every flop for its scan twin; stitching follows placement
set_dft_config -max_chains $::env(PINITE_SCAN_CHAINS) -clock_mixing clock_mix
report_dft_config
scan_replace
