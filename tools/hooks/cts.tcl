# the tree builder trades skew for slack unless bounded; 60 ps leaves room under the 80 ps target
set cts_options {-max_skew 60}
