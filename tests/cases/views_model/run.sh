#!/usr/bin/env bash
# The model check passes a model that matches the flat figures and fails tampered ones
set -u
cd "$(dirname "$0")/../../.."
here=tests/cases/views_model
out=build/tests/views_model
mkdir -p "$out"
label=views_model
passed=0
failed=0
source tests/cases/expect.sh

# check pass|fail name model figures [reason]
check() {
    local want=$1 name=$2 lib=$3 figures=$4
    shift 4
    expect "$want" "$@" env TMN_LIB="$lib" TMN_FIGURES="$figures" TMN_TOLERANCE_PS=5 TMN_EARLY_TOLERANCE_PS=40 \
        TMN_REPORT="$out/$name.rpt" sta -no_init -no_splash -exit scripts/views/model_check.tcl
}

# a setup 20 ps longer, a slow corner's clock-to-output, no hold arc, a port that the model lacks
sed 's/values("-110.78")/values("-90.78")/' "$here/good.lib" > "$out/long_setup.lib"
sed 's/values("462.00, 492.00")/values("502.00, 532.00")/' "$here/good.lib" > "$out/slow_output.lib"
awk '/^      timing\(\) \{$/ { group = $0 "\n"; inside = 1; next }
    inside { group = group $0 "\n"; if ($0 == "      }") { inside = 0; if (group !~ /hold_rising/) printf "%s", group }; next }
    { print }' "$here/good.lib" > "$out/no_hold.lib"
printf 'port\tpix_in_sof\tinput\n' | cat "$here/flat.tsv" - > "$out/extra_port.tsv"
printf 'corner\tSS\n' > "$out/empty.tsv"

check pass good "$here/good.lib" "$here/flat.tsv"
check fail long_setup "$out/long_setup.lib" "$here/flat.tsv" "FAIL setup of pix_in_valid"
check fail slow_output "$out/slow_output.lib" "$here/flat.tsv" "FAIL clock_to_output_max of pix_out_valid"
check fail no_hold "$out/no_hold.lib" "$here/flat.tsv" "FAIL hold of pix_in_valid has no arc"
check fail extra_port "$here/good.lib" "$out/extra_port.tsv" "FAIL pix_in_sof is in the netlist but not in the model"
check fail empty "$here/good.lib" "$out/empty.tsv" "holds no corner, ports or figures"
echo "views_model: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
