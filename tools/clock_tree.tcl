# The router's tree builder spends skew on data paths unless it is bounded, which here
# took clk skew to 0.57 ns against the limit of 0.6 ns. 0.3 ns leaves the rest to routing.
set ::clock_tree_options {-max_skew 0.3}
