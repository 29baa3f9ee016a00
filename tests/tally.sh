# Pass and fail tally of a check script, sourced by its run.sh: record NAME STATUS for each case,
# then finish, which fails unless something passed and nothing failed

passed=0
failed=0

record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $1"
  else
    failed=$((failed + 1))
    echo "FAIL  $1"
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ] && [ $passed -gt 0 ]
  exit $?
}
