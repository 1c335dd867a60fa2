#!/usr/bin/env bash
# Unit bench of the bank: lint, synthesis front end and the directed runs.
# Output goes to build/unit-bank.
set -u
cd "$(dirname "$0")/../.."

out=${BANK_BENCH_OUT:-build/unit-bank}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
config=tests/unit/icm_bank_lint.vlt
tests=(basic r3 r4 r5 r12 interlock parity throughput burst mixed random bist)
passed=0
failed=0
mkdir -p "$out"

rtl=(
  rtl/icm_pkg.sv
  rtl/icm_clock_gate.sv
  rtl/icm_sram_256x64.sv
  rtl/icm_sram_256x32.sv
  rtl/icm_mbist_ctrl.sv
  rtl/icm_wheel.sv
  rtl/icm_link_wq.sv
  rtl/icm_arbiter.sv
  rtl/icm_bank.sv
)
models=(
  -DFUNCTIONAL
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

for file in "${rtl[@]}" "${models[@]:1}" tests/unit/icm_bank_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "FAIL  missing $file"
    exit 1
  fi
done

record() {
  if [ "$2" = 0 ]; then
    passed=$((passed + 1))
    echo "pass  $1"
  else
    failed=$((failed + 1))
    echo "FAIL  $1 (see $3)"
  fi
}

# lint: a warning fails
verilator --lint-only -Wall --timescale 1ns/1ps "$config" "${models[@]}" "${rtl[@]}" \
  --top-module icm_bank > "$out/lint.log" 2>&1
status=$?
if grep -q "^%Warning" "$out/lint.log"; then
  status=1
fi
record "lint" $status "$out/lint.log"

# synthesis front end
cat > "$out/read.ys" <<EOF
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_slang -D FUNCTIONAL ${models[*]:1:3} ${rtl[*]} --top icm_bank
hierarchy -check -top icm_bank
EOF
TMPDIR=/tmp yosys -q -l "$out/read.log" -s "$out/read.ys" > /dev/null 2>&1
record "read_slang" $? "$out/read.log"

# bench
rm -rf "${out:?}/sim"
verilator --binary --timing --assert -Wno-fatal -j 4 --timescale 1ns/1ps "$config" \
  --top-module icm_bank_tb -Mdir "$out/sim" -o bench "${models[@]}" "${rtl[@]}" \
  tests/unit/icm_bank_tb.sv > "$out/build.log" 2>&1
record "build" $? "$out/build.log"

for name in "${tests[@]}"; do
  log=$out/$name.log
  timeout 120 "$out/sim/bench" +test="$name" +seed=1 > "$log" 2>&1
  status=$?
  if [ $status = 0 ] && grep -qx "BENCH PASS" "$log" \
     && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    status=0
  else
    status=1
  fi
  record "run $name" $status "$log"
done
grep -h "^bank updates" "$out/throughput.log" "$out/mixed.log" 2>/dev/null

echo "unit-bank: $passed passed, $failed failed"
[ $failed = 0 ]
