#!/usr/bin/env bash
# ==========================================================================
# ci_steps.sh : run the landing steps and count them
# ==========================================================================
# Each argument is a make target. Every step runs, a failed one too, and
# the script fails when any step failed.
set -u

passed=0
failed=0
missed=()
log_dir=${BUILD:-build}/ci
mkdir -p "$log_dir"

for step in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
        passed=$((passed + 1))
        verdict=PASS
    else
        failed=$((failed + 1))
        missed+=("$step")
        verdict=FAIL
    fi
    printf '%-5s %-28s %5d s\n' "$verdict" "$step" $(( $(date +%s) - start ))
    if [ "$verdict" = FAIL ]; then
        tail -n 25 "$log_dir/$step.log" | sed 's/^/      /'
    fi
done

[ ${#missed[@]} -gt 0 ] && echo "failed steps: ${missed[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
