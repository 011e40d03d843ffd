# Shared by the own checks check_flat.sh and check_scan.sh, which set CHECK_NAME before sourcing it.
slice_results=build/flow/omb_slice/results/asap7/omb_slice/base
top_results=build/flow_top/results/asap7/omb_top/base
# The ECO stage's routed database, which is the one signed, comes first where it exists.
slice_eco=build/flow/omb_slice/results/asap7/omb_slice/eco
# The slice's hold trim, on the ECO stage's database, is the one signed where it exists.
slice_trim=build/flow/omb_slice/results/asap7/omb_slice/trim
top_eco=build/flow_top/results/asap7/omb_top/eco

fail() {
  echo "$CHECK_NAME FAIL: $*"
  exit 1
}

# The first of the named databases that exists.
latest() {
  for database in "$@"; do
    if [ -f "$database" ]; then
      echo "$database"
      return
    fi
  done
}

require_tools() {
  for tool in "$@"; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
  done
}
