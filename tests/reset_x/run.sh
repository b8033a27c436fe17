#!/usr/bin/env bash
# usage: run.sh RTL_DIR WORK_DIR
set -u -o pipefail

rtl_dir=$1
work_dir=$2
here=$(dirname "$0")
time_limit=60

fail() {
  echo "reset-x: FAIL, $1"
  exit 1
}

# inputs
for tool in iverilog vvp timeout sed; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
test -n "${PDK_ROOT:-}" || fail "PDK_ROOT is not set"
sram_verilog=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$sram_verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram_verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram_verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v"
  "$sram_verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  tb/models/sg13g2_slgcp_1.v
)
for file in "${models[@]}" "$here/ccm_reset_x_tb.sv" "$here/icarus_copy.sed" "$rtl_dir/ccm.sv"; do
  test -f "$file" || fail "$file is missing"
done

# copy of the RTL that Icarus accepts
rm -rf "$work_dir"
mkdir -p "$work_dir/rtl"
for file in "$rtl_dir"/*.sv; do
  sed -f "$here/icarus_copy.sed" "$file" > "$work_dir/rtl/$(basename "$file")" || fail "sed on $file"
done
diff -r "$rtl_dir" "$work_dir/rtl" > "$work_dir/icarus_copy.diff"
echo "reset-x: $(grep -c '^<' "$work_dir/icarus_copy.diff") RTL lines removed or cast for Icarus," \
  "listed in $work_dir/icarus_copy.diff"

# the bench module is listed first so that its time unit is the one in force. Icarus reports
# "sorry: constant selects in always_* processes" for part selects in always_comb and makes that
# process sensitive to the whole vector, which costs time but changes no value
if ! iverilog -g2012 -DFUNCTIONAL -s ccm_reset_x_tb -o "$work_dir/ccm_reset_x.vvp" \
    "$here/ccm_reset_x_tb.sv" "${models[@]}" "$work_dir"/rtl/*.sv > "$work_dir/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work_dir/compile.log" | tail -20
  fail "compile error, see $work_dir/compile.log"
fi

timeout "$time_limit" vvp -n "$work_dir/ccm_reset_x.vvp" > "$work_dir/sim.log" 2>&1
status=$?
grep -E '^(RESET-X|samples|pixels|CORE_STATUS)' "$work_dir/sim.log"
test $status -ne 124 || fail "time-out after $time_limit s"
test $status -eq 0 || fail "vvp exit $status, see $work_dir/sim.log"
# the last line before the simulator's own closing note decides
last=$(grep -v '^[^ ]*: \$finish called at' "$work_dir/sim.log" | tail -n 1)
test "$last" = "RESET-X PASS" || fail "see $work_dir/sim.log"
echo "reset-x: PASS"
