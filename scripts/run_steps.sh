#!/usr/bin/env bash
# Run the CI steps in order and count them

set -u
log_dir=${LOG_DIR:-build/ci}
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

# run each named make target, keep going after a failure
for target in "$@"; do
    start=$(date +%s)
    echo "=== step $target: started $(date -u +%H:%M:%S)"
    # a step named a+b+c runs its targets side by side
    if make --no-print-directory -j "$(awk -F+ '{print NF}' <<<"$target")" --output-sync=target ${target//+/ } \
        >"$log_dir/$target.log" 2>&1; then
        passed=$((passed + 1))
        verdict=PASS
    else
        failed=$((failed + 1))
        failed_names+=("$target")
        verdict=FAIL
        tail -n 40 "$log_dir/$target.log"
    fi
    echo "=== step $target: $verdict after $(( $(date +%s) - start )) s (log $log_dir/$target.log)"
done

# summarize
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failed_names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
