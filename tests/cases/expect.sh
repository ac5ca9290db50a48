# expect pass|fail [reason] command..., shared by the test scripts of tests/cases: a failure must
# exit nonzero and print the reason. The caller sets label and out, and counts passed and failed.
expect() {
    local want=$1
    local reason=""
    shift
    if [ "$want" = fail ]; then
        reason=$1
        shift
    fi
    "$@" > "$out/last.log" 2>&1
    local got=$?
    if { [ "$want" = pass ] && [ "$got" -eq 0 ]; } \
        || { [ "$want" = fail ] && [ "$got" -ne 0 ] && grep -qF -- "$reason" "$out/last.log"; }; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "$label: expected $want ${reason:+($reason) }from: $*"
        cat "$out/last.log"
    fi
}
