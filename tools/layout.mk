# options that only the layout tool knows, passed to the flow scripts by name

# the tree builder spends skew on timing unless a bound is given, and aims at 4/5 of the slew
CTS_ARGS = -max_skew 30 -max_slew 60
