#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

out=${LEAF_BENCH_OUT:-build/unit-leaf}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
sim_flags=(--binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j 4 tests/unit/icm_leaf_lint.vlt)
passed=0
failed=0
mkdir -p "$out"

sram_models() {
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for width in "$@"; do
    echo "$sram/RM_IHPSG13_1P_256x${width}_c2_bm_bist.v"
  done
}

record() {
  if [ "$2" = 0 ]; then
    passed=$((passed + 1))
    echo "pass  $1"
  else
    failed=$((failed + 1))
    echo "FAIL  $1 (see $3)"
  fi
}

lint() {
  local name=$1
  shift
  verilator --lint-only -Wall --timescale 1ns/1ps tests/unit/icm_leaf_lint.vlt "$@" > "$out/lint_$name.log" 2>&1
  record "lint $name" $? "$out/lint_$name.log"
}

build() {
  local name=$1 top=$2
  shift 2
  rm -rf "${out:?}/$name"
  verilator "${sim_flags[@]}" --top-module "$top" -Mdir "$out/$name" -o sim "$@" > "$out/$name.build.log" 2>&1
  record "build $name" $? "$out/$name.build.log"
}

# a run passes when it exits cleanly and ends with BENCH PASS
run() {
  local name=$1 args=${2:-} log status
  log=$out/$name${args:+_${args//[+= ]/}}.log
  timeout 10 "$out/$name/sim" $args > "$log" 2>&1
  status=$?
  if [ $status = 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    status=0
  else
    status=1
  fi
  record "run $name $args" $status "$log"
}

# a negative run passes only when the named assertion stops it
run_expect_assertion() {
  local name=$1 args=$2 assertion=$3 log status
  log=$out/$name${args:+_${args//[+= ]/}}.log
  timeout 10 "$out/$name/sim" $args > "$log" 2>&1
  status=$?
  if [ $status != 0 ] && [ $status != 124 ] && grep -q "Assertion failed in .*\.$assertion" "$log" && ! grep -qx "BENCH PASS" "$log"; then
    status=0
  else
    status=1
  fi
  record "run $name $args (expects $assertion to fire)" $status "$log"
}

# lint
# The kit's 256x32 and 256x16 models end without a newline, which defeats the
# file waivers in icm_leaf_lint.vlt, so lint reads their plain behavioural branch.
for width in 64 32 16; do
  lint sram$width --top-module icm_sram_256x$width -DFUNCTIONAL rtl/icm_sram_256x$width.sv $(sram_models $width)
done
lint clock_gate --top-module icm_clock_gate rtl/icm_clock_gate.sv "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
lint reset_sync --top-module icm_reset_sync rtl/icm_reset_sync.sv
for width in 64 32 16; do
  lint mbist$width --top-module icm_mbist_ctrl -GWIDTH=$width rtl/icm_mbist_ctrl.sv
done

# sram wrappers
for width in 64 32 16; do
  build sram$width icm_sram_256x${width}_tb rtl/icm_sram_256x$width.sv tests/unit/icm_sram_256x${width}_tb.sv $(sram_models $width)
  run sram$width
  for side in 1 2 3; do
    run_expect_assertion sram$width +bad_switch=$side bist_switch_idle
  done
done

# march c- controller on each memory width
for width in 64 32 16; do
  build mbist$width icm_mbist_ctrl_tb -GWIDTH=$width rtl/icm_mbist_ctrl.sv \
    rtl/icm_sram_256x64.sv rtl/icm_sram_256x32.sv rtl/icm_sram_256x16.sv \
    tests/unit/icm_mbist_ctrl_tb.sv $(sram_models 64 32 16)
  for test in pass inject stuck reset; do
    run mbist$width +test=$test
  done
done
grep -h "FIGURE mbist_ctrl_cycles" "$out"/mbist*_testpass.log

# clock gate and reset synchronizer
build clock_gate icm_clock_gate_tb rtl/icm_clock_gate.sv tests/unit/icm_clock_gate_tb.sv "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v"
run clock_gate
build reset_sync icm_reset_sync_tb rtl/icm_reset_sync.sv tests/unit/icm_reset_sync_tb.sv
run reset_sync

echo "unit-leaf: $passed passed, $failed failed"
[ $failed = 0 ]
