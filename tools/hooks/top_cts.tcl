# The tree builder spends skew on timing unless bounded. At the top 40 ps keeps the
# tree well inside the 100 ps budget across the hierarchy: with 60 ps one gated branch
# ended 80 ps after the others once routed.
set cts_options {-max_skew 40}
