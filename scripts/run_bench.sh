#!/usr/bin/env bash
set -u

if [ $# -lt 4 ]; then
    echo "usage: $0 LOG_DIR RUN_LIST PERIOD_NS COMMAND..." >&2
    exit 2
fi

log_dir=$1
run_list=$2
period_ns=$3
shift 3
mkdir -p "$log_dir"

failed=0
total_start=$(date +%s.%N)
while IFS= read -r plusargs || [ -n "$plusargs" ]; do
    [ -z "$plusargs" ] && continue
    name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
    log="$log_dir/$name.log"

    # A run passes when the simulator exits 0 and its last BENCH line is BENCH PASS.
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$@" $plusargs +period_ns=$period_ns > "$log" 2>&1
    status=$?
    end=$(date +%s.%N)

    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
        result=FAIL
        failed=$((failed + 1))
    else
        result=PASS
    fi
    first_error=$(grep -m 1 '^ERROR at' "$log" || grep -m 1 -i 'error' "$log")
    figures=$(grep -E '^FIGURE (sustained|peak)' "$log" | tr '\n' ' ')
    printf '%-44s %-4s %6.2f s  %s%s\n' "$name" "$result" "$(echo "$end - $start" | bc)" "$figures" "$first_error"
done < "$run_list"
total_end=$(date +%s.%N)

printf 'total %.2f s, %d failed\n' "$(echo "$total_end - $total_start" | bc)" "$failed"
[ $failed -eq 0 ]
