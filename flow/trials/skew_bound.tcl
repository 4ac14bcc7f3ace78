# The tree builder's skew bound halved
set cts_max_skew 0.075
