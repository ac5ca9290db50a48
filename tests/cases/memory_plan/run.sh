#!/usr/bin/env bash
# The memory-plan and withdrawn-shape scripts pass on the plan's 24 memories and fail on a withdrawn
# one, and the plan fails where the DEF and the netlist do not hold the same memories
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/memory_plan
out=build/tests/memory_plan
mkdir -p "$out"
label=memory_plan
passed=0
failed=0
source tests/cases/expect.sh

# the same netlist with one curve bank on the withdrawn shape
sed 's/fakeram_256x64 \\u_lane1.u_knot.g_bank\[7\]/fakeram_256x128 \\u_lane1.u_knot.g_bank[7]/' "$here/good.v" > "$out/withdrawn.v"

# DEFs with one histogram bank missing, one curve bank too many, and one bank on the withdrawn shape
sed -e '/u_lane1.u_hist.g_bank\\\[2\\\]/d' -e 's/^COMPONENTS 26 ;/COMPONENTS 25 ;/' "$here/good.def" > "$out/missing.def"
sed -e 's/^COMPONENTS 26 ;/COMPONENTS 27 ;/' \
    -e '/^END COMPONENTS/i\    - u_lane1.u_knot.g_bank\\[8\\].u_bank.u_sram fakeram_256x64 + FIXED ( 441774 2160 ) FN ;' \
    "$here/good.def" > "$out/extra.def"
sed 's/u_lane0.u_knot.g_bank\\\[3\\\].u_bank.u_sram fakeram_256x64/u_lane0.u_knot.g_bank\\[3\\].u_bank.u_sram fakeram_256x128/' \
    "$here/good.def" > "$out/withdrawn.def"

expect pass python3 scripts/memory_plan.py "$here/good.v" --out "$out/good.rst"
expect pass python3 scripts/check_withdrawn.py "$here/good.v"
expect fail "fakeram_256x128 is not in the memory plan" \
    python3 scripts/memory_plan.py "$out/withdrawn.v" --out "$out/withdrawn.rst"
expect fail "" python3 scripts/check_withdrawn.py "$out/withdrawn.v"

expect pass python3 scripts/memory_plan.py "$here/good.v" --def "$here/good.def" --run fixture --out "$out/good_def.rst"
expect fail "u_lane1.u_hist.g_bank[2].u_bank.u_sram: in the netlist but not in the DEF" \
    python3 scripts/memory_plan.py "$here/good.v" --def "$out/missing.def" --out "$out/missing.rst"
expect fail "u_lane1.u_knot.g_bank[8].u_bank.u_sram: in the DEF but not in the netlist" \
    python3 scripts/memory_plan.py "$here/good.v" --def "$out/extra.def" --out "$out/extra.rst"
expect fail "fakeram_256x128 in the DEF is not in the memory plan" \
    python3 scripts/memory_plan.py "$here/good.v" --def "$out/withdrawn.def" --out "$out/withdrawn_def.rst"
echo "memory_plan: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
