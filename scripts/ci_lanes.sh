#!/usr/bin/env bash
# Run the CI steps of mk/ci.mk in lanes, side by side, and count them.
#
# usage: scripts/ci_lanes.sh FIRST -- LANE_A -- LANE_B -- AFTER_B
#
# FIRST runs alone (the platform copy, which both lanes read). The steps of
# lane A and of lane B then run one after the other within their lane, the
# two lanes side by side. The steps of AFTER_B start together once lane B
# has ended. Every step runs even when an earlier one failed, as in a
# sequential run; a step's output is printed whole when it ends. The last
# line is "N passed, M failed", and the exit status is 1 when any step failed
# or did not report.
set -u

work=build/ci
rm -rf "$work"
mkdir -p "$work"

first=()
lane_a=()
lane_b=()
after_b=()
group=0
for word in "$@"; do
    if [ "$word" = "--" ]; then
        group=$((group + 1))
        continue
    fi
    case $group in
        0) first+=("$word") ;;
        1) lane_a+=("$word") ;;
        2) lane_b+=("$word") ;;
        3) after_b+=("$word") ;;
        *) echo "ci_lanes: too many groups"; exit 1 ;;
    esac
done
all=("${first[@]}" "${lane_a[@]}" "${lane_b[@]}" "${after_b[@]}")
if [ "${#all[@]}" -eq 0 ]; then
    echo "ci_lanes: no steps given"
    exit 1
fi

# Run one step into its log, record the result, and print the log whole
run_step() {
    local step=$1
    local start
    start=$(date +%s)
    if make --no-print-directory "$step" > "$work/$step.log" 2>&1; then
        echo "ci: step $step passed in $(( $(date +%s) - start )) s" >> "$work/$step.log"
        echo passed > "$work/$step.result"
    else
        echo "ci: step $step FAILED after $(( $(date +%s) - start )) s" >> "$work/$step.log"
        echo failed > "$work/$step.result"
    fi
    flock "$work/print.lock" sh -c "echo 'ci: step $step'; cat '$work/$step.log'"
}

for step in "${first[@]}"; do
    run_step "$step"
done

(
    for step in "${lane_a[@]}"; do
        run_step "$step"
    done
) &
lane_a_pid=$!

(
    for step in "${lane_b[@]}"; do
        run_step "$step"
    done
    pids=()
    for step in "${after_b[@]}"; do
        run_step "$step" &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid"
    done
) &
lane_b_pid=$!

wait "$lane_a_pid"
wait "$lane_b_pid"

# Count every step; one without a result counts as failed
passed=0
failed=0
for step in "${all[@]}"; do
    result=$(cat "$work/$step.result" 2>/dev/null || echo missing)
    if [ "$result" = passed ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "ci: step $step $result"
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
