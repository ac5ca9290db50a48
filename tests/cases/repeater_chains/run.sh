#!/usr/bin/env bash
# scripts/repeater_chains.tcl must stop with a nonzero exit on inputs it cannot read
set -u
cd "$(dirname "$0")/../../.."
out=build/tests/repeater_chains
mkdir -p "$out"
passed=0
failed=0
expect_fail() {
    local label=$1
    shift
    env "$@" openroad -exit -no_init -no_splash -threads 1 scripts/repeater_chains.tcl > "$out/$label.log" 2>&1
    local got=$?
    if [ "$got" -ne 0 ] && grep -q "^chains: FAIL" "$out/$label.log"; then
        passed=$((passed + 1))
        echo "repeater_chains: $label fails as it must: $(grep '^chains: FAIL' "$out/$label.log")"
    else
        failed=$((failed + 1))
        echo "repeater_chains: $label gave exit $got without a failure line (see $out/$label.log)"
    fi
}
# 64 kB of random bytes in place of a database
head -c 65536 /dev/urandom > "$out/garbage.odb"

expect_fail missing_odb TMN_ODB="$out/missing.odb"
expect_fail garbage_odb TMN_ODB="$out/garbage.odb"
expect_fail bad_minimum TMN_ODB="$out/garbage.odb" TMN_CHAIN_MIN=five
expect_fail missing_spef TMN_ODB="$out/garbage.odb" TMN_SPEF="$out/missing.spef"
echo "repeater_chains: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
