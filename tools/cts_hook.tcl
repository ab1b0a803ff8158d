# Clock tree options of the layout tool

# Copy a clock gate whose registers stand in two places
# Each copy then drives one group from beside it. In release 2.0 the compare-stage gates of B3 and N0 to N3
# reached part of their registers through a branch that read 20 to 26 ps later routed than when the tree
# was balanced, and hold repair added 1,687 cells for it after routing.
set cts_tool_options {-clone_clock_gates}
