# Step runner shared by checks/ci.sh and checks/signoff.sh: one line a step,
# its log under $logs, and a closing count

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - started)) s), last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log" | sed 's/^/    /'
  fi
}

summary() {
  if ((failed)); then
    echo "failed: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  ((failed == 0))
}
