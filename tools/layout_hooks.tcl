# Options of the place and route tool

# Bound the skew of the clock trees, which the tree builder otherwise spends on timing
proc hook_cts_options {} {
  return {-max_skew 0.3}
}
