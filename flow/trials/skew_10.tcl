# The tree builder's skew bound at 0.10 ns
set cts_max_skew 0.10
