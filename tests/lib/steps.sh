# Named steps of a check script, sourced by tests/run_checks.sh and tests/signoff.sh

# The script sets step_logs, the folder of the logs. A failed step shows the
# last step_tail lines of its log, and every step shows the lines that match
# step_grep when it is set.
passed=0
failed=0
failures=()
step_tail=20
step_grep=

step() {
    local name=$1
    shift
    local log=$step_logs/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n "$step_tail" "$log" | sed 's/^/    /'
    fi
    if [[ -n $step_grep ]]; then
        grep -h "$step_grep" "$log" | sed 's/^/    /'
    fi
}
