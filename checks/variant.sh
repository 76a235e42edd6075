# Top variant that a check judges, sourced by the checks with root set.
# NCE_TOP_VARIANT names a flow variant of the top, whose own RTL and bench
# stand in build/VARIANT/src; the default, base, is
# the released top. The slices are the released ones in every variant.

# select_variant LABEL sets variant, top_results, slice_results, source_root and outputs
select_variant() {
  local label=$1
  variant=${NCE_TOP_VARIANT:-base}
  top_results=$root/build/nce_top/results/asap7/nce_top/$variant
  slice_results=$root/build/nce_slice/results/asap7/nce_slice/base
  source_root=$root
  outputs=$root/build
  if [[ $variant == base ]]; then
    return
  fi
  if [[ ! $variant =~ ^[a-z][a-z0-9]*$ ]]; then
    echo "$label FAIL: top variant '$variant' is not a flow variant name"
    exit 1
  fi
  source_root=$root/build/$variant/src
  outputs=$root/build/$variant
  echo "$label variant $variant: top results $top_results, sources $source_root, outputs $outputs"
}

# A variant's top database or netlist must be one of its own results
check_top_input() {
  local label=$1 path=$2
  if [[ $variant != base && $(realpath -m "$path") != "$(realpath -m "$top_results")"/* ]]; then
    echo "$label FAIL: $path is not in the results of top variant $variant ($top_results)"
    exit 1
  fi
}

# The variant's RTL and bench, for the checks that simulate
check_sources() {
  local label=$1
  if [[ ! -s $source_root/design.json ]]; then
    echo "$label FAIL: no design.json in $source_root, the sources of top variant $variant"
    exit 1
  fi
}
