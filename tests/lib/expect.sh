# Self-test cases, each a command and the exit code it must give

# The script sets work, the folder of the logs, and expect_grep, the lines of
# each log to show, and exits with failed.
failed=0

expect() {
    local want=$1 name=$2
    shift 2
    "$@" >"$work/$name.log" 2>&1
    local got=$?
    if ((got == want)); then
        echo "PASS $name exits $got"
    else
        echo "FAIL $name exits $got, expected $want (see $work/$name.log)"
        failed=1
    fi
    grep -h "$expect_grep" "$work/$name.log" | sed 's/^/    /'
}
