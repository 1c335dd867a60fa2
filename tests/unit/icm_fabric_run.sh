#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${FABRIC_BENCH_OUT:-$root/build/unit-fabric}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
liberty="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in 256x16 256x32 256x64; do
  liberty="$liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib"
done
status=0
passed=0
failed=0

mkdir -p "$out"
cd "$root"

fabric="rtl/icm_pkg.sv rtl/icm_clock_gate.sv rtl/icm_req_queue.sv rtl/icm_rsp_merge.sv rtl/icm_egress.sv rtl/icm_station.sv"
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

pass() { echo "pass  $1"; passed=$((passed + 1)); }
fail() { echo "FAIL  $1"; failed=$((failed + 1)); status=1; }

build() {
  local name=$1 top=$2
  shift 2
  rm -rf "$out/$name"
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --Mdir "$out/$name" --top-module "$top" -o sim "$@" > "$out/$name.build.log" 2>&1
}

run() {
  local name=$1 label=$2
  shift 2
  if timeout 120 "$out/$name/sim" "$@" > "$out/$label.log" 2>&1 && grep -q "^PASS" "$out/$label.log"; then
    pass "$label"
  else
    fail "$label (see $out/$label.log)"
  fi
}

# expected to stop on the named assertion
run_fail() {
  local name=$1 label=$2 assertion=$3
  shift 3
  if timeout 120 "$out/$name/sim" "$@" > "$out/$label.log" 2>&1; then
    fail "$label ran to the end"
  elif grep -q "$assertion" "$out/$label.log"; then
    pass "$label stopped on $assertion"
  else
    fail "$label stopped without $assertion (see $out/$label.log)"
  fi
}

unit() {
  local name=$1 top=$2
  shift 2
  if build "$name" "$top" "$@"; then
    return 0
  fi
  fail "$name build (see $out/$name.build.log)"
  return 1
}

queue() {
  if unit queue2 icm_fabric_queue_tb -GD=2 $fabric $models tests/unit/icm_fabric_queue_tb.sv; then
    run queue2 queue_d2
    run queue2 queue_d2_seed7 +seed=7
    run_fail queue2 queue_d2_overflow write_not_full +overflow
  fi
  if unit queue4 icm_fabric_queue_tb -GD=4 $fabric $models tests/unit/icm_fabric_queue_tb.sv; then
    run queue4 queue_d4
    run_fail queue4 queue_d4_overflow write_not_full +overflow
  fi
}

merge() {
  if unit merge icm_fabric_merge_tb $fabric $models tests/unit/icm_fabric_merge_tb.sv; then
    run merge merge
    run merge merge_seed7 +seed=7
    run_fail merge merge_overflow fifo_no_overflow +ignore_allow
    run_fail merge merge_collide banks_alternate +collide
  fi
}

egress() {
  if unit egress icm_fabric_egress_tb $fabric $models tests/unit/icm_fabric_egress_tb.sv; then
    run egress egress
    run egress egress_seed7 +seed=7
  fi
}

# the whole top needs every unit
units="icm_pkg icm_clock_gate icm_reset_sync icm_sram_256x16 icm_sram_256x32 icm_sram_256x64 icm_mbist_ctrl
  icm_arbiter icm_wheel icm_link_wq icm_bank icm_config icm_tick icm_alloc_slice icm_alloc icm_mbist_seq icm_req_queue icm_rsp_merge icm_part icm_station icm_egress icm_top"

present() {
  local missing=""
  for unit in $units; do
    [ -f "rtl/$unit.sv" ] || missing="$missing $unit"
  done
  if [ -n "$missing" ]; then
    fail "$1: missing$missing"
    return 1
  fi
}

design_files() {
  local files="rtl/icm_pkg.sv"
  for unit in $units; do
    [ "$unit" = icm_pkg ] || files="$files rtl/$unit.sv"
  done
  for macro in 256x16 256x32 256x64; do
    files="$files $srams/RM_IHPSG13_1P_${macro}_c2_bm_bist.v"
  done
  echo "$files $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
}

top() {
  present top || return
  if unit top icm_fabric_top_tb -DFUNCTIONAL $(design_files) $models tests/unit/icm_fabric_top_tb.sv; then
    run top top
  fi
}

# The partition and the top are linted whole with every unit's waivers,
# and only warnings in the fabric's own files fail the step.
lint() {
  local own="icm_req_queue|icm_rsp_merge|icm_egress|icm_station|icm_part|icm_top"
  for module in icm_req_queue icm_rsp_merge icm_egress icm_station icm_part icm_top; do
    local files="$fabric" waivers=tests/unit/icm_fabric_lint.vlt log=$out/lint_$module.log
    if [ "$module" = icm_part ] || [ "$module" = icm_top ]; then
      present "lint $module" || continue
      files=$(design_files)
      waivers=$(ls tests/unit/*_lint.vlt)
    fi
    verilator --lint-only -Wall -Wno-SPECIFYIGN -DFUNCTIONAL --top-module "$module" $waivers $files $models > "$log" 2>&1
    local own_warnings other_warnings
    own_warnings=$(grep -cE "^%(Warning|Error)-[A-Z]+: rtl/($own)\.sv" "$log")
    other_warnings=$(grep -E "^%(Warning|Error)-[A-Z]+: " "$log" | grep -cvE "rtl/($own)\.sv")
    if grep -q "^%Error: " "$log" && ! grep -q "^%Error: Exiting due to" "$log"; then
      fail "lint $module did not run (see $log)"
    elif [ "$own_warnings" = 0 ]; then
      pass "lint $module ($other_warnings warnings in other units' files)"
    else
      fail "lint $module: $own_warnings warnings (see $log)"
    fi
  done
}

# The fabric units are read with their assertions. The partition and the
# top are read without them, as the mutation run reads the RTL.
elaborate() {
  for module in icm_req_queue icm_rsp_merge icm_egress icm_station icm_part icm_top; do
    local files="$fabric" options=""
    if [ "$module" = icm_part ] || [ "$module" = icm_top ]; then
      present "read_slang $module" || continue
      files="$(design_files | sed 's| [^ ]*RM_IHPSG13[^ ]*||g')"
      options="--ignore-assertions"
    fi
    if yosys -q -l "$out/slang_$module.log" -p "read_liberty -lib $liberty; read_slang $options --top $module $files; hierarchy -check" \
      > /dev/null 2>&1; then
      pass "read_slang $module"
    else
      fail "read_slang $module (see $out/slang_$module.log)"
    fi
  done
}

# Each bench must reject a broken copy of its unit: the line is replaced in
# a copy under build/ and the bench must report an error.
mutant() {
  local name=$1 file=$2 from=$3 to=$4 bench=$5 set=$6
  shift 6
  local copy=$out/$name.rtl files
  rm -rf "$copy"
  mkdir -p "$copy"
  cp rtl/*.sv "$copy/"
  if ! FROM=$from TO=$to python3 -c '
import os, sys
path = sys.argv[1]
text = open(path).read()
if os.environ["FROM"] not in text:
    sys.exit(1)
open(path, "w").write(text.replace(os.environ["FROM"], os.environ["TO"]))
' "$copy/$file"; then
    fail "$name: line not found in $file"
    return
  fi
  if [ "$set" = design ]; then
    present "$name" || return
    files=$(design_files)
  else
    files=$fabric
  fi
  files=${files//rtl\//$copy/}
  if ! build "$name" "$bench" "$@" $files $models tests/unit/$bench.sv; then
    fail "$name build (see $out/$name.build.log)"
    return
  fi
  if timeout 120 "$out/$name/sim" > "$out/$name.log" 2>&1; then
    fail "$name: bench passed a broken unit"
  elif grep -q "ERROR\\|timed out" "$out/$name.log"; then
    pass "$name rejected"
  else
    fail "$name stopped without a bench error (see $out/$name.log)"
  fi
}

mutants() {
  mutant mutant_queue_credit icm_req_queue.sv "credit[bank] <= pop[bank] || credit_init;" "credit[bank] <= pop[bank];" \
    icm_fabric_queue_tb fabric -GD=2
  mutant mutant_queue_pointer icm_req_queue.sv "read_pointer <= read_pointer + 1'b1;" "read_pointer <= read_pointer;" \
    icm_fabric_queue_tb fabric -GD=4
  mutant mutant_merge_pop icm_rsp_merge.sv "assign fifo_pop = output_free && !fifo_empty;" "assign fifo_pop = !fifo_empty;" \
    icm_fabric_merge_tb fabric
  mutant mutant_egress_take icm_egress.sv "assign take = part_valid[channel] && skid_empty;" "assign take = part_valid[channel];" \
    icm_fabric_egress_tb fabric
  mutant mutant_top_credit icm_top.sv "= part_credit[part][2*requester +: 2];" "= part_credit[3 - part][2*requester +: 2];" \
    icm_fabric_top_tb design -DFUNCTIONAL
}

case "${1:-all}" in
  lint) lint ;;
  read_slang) elaborate ;;
  queue) queue ;;
  merge) merge ;;
  egress) egress ;;
  mutants) mutants ;;
  top) top ;;
  all) lint; elaborate; queue; merge; egress; mutants; top ;;
  *) echo "usage: $0 [lint|read_slang|queue|merge|egress|mutants|top|all]"; exit 2 ;;
esac

echo "$passed passed, $failed failed"
exit $status
