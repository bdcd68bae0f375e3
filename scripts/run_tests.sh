#!/usr/bin/env bash
# Runs the project's test steps in order and prints one closing count line.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
  fi
}

for target in "$@"; do
  step "$target" make --no-print-directory "$target"
done

if [ ${#failed_steps[@]} -gt 0 ]; then
  echo "failed steps: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
