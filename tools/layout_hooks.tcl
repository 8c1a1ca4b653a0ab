# Options of the place and route tool

# Bound the skew of the clock trees, which the tree builder otherwise spends on timing
# Build without the data paths: with the gate copies, a timing-driven build came out 1.1 ns later.
proc hook_cts_options {} {
  return {-max_skew 0.3 -no_timing}
}
