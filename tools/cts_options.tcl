# the tree builder spends skew on timing unless a bound holds it
set tree_options [list -max_skew $::env(CTS_MAX_SKEW)]
