# Step runner shared by the landing checks and the whole sign-off: one log a step under $step_logs,
# a PASS or FAIL line each, and a count line at the end.
passed=0
failed=0

verdict() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($step_logs/$name.log)"
    tail -n 25 "$step_logs/$name.log"
    failed=$((failed + 1))
  fi
}

step() {
  local name=$1
  shift
  "$@" > "$step_logs/$name.log" 2>&1
  verdict "$name" $?
}

finish() {
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
