#!/usr/bin/env bash
# output goes to build/unit-control
set -u
cd "$(dirname "$0")/../.."

out=${CONTROL_BENCH_OUT:-build/unit-control}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
config=tests/unit/icm_control_lint.vlt
passed=0
failed=0
mkdir -p "$out"

alloc_files=(
  -DFUNCTIONAL
  rtl/icm_alloc.sv
  rtl/icm_alloc_slice.sv
  rtl/icm_sram_256x16.sv
  rtl/icm_mbist_ctrl.sv
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
)

for file in "${alloc_files[@]:1}"; do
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

lint() {
  local name=$1
  shift
  verilator --lint-only -Wall --timescale 1ns/1ps "$config" "$@" > "$out/lint_$name.log" 2>&1
  record "lint $name" $? "$out/lint_$name.log"
}

build() {
  local name=$1 top=$2
  shift 2
  rm -rf "${out:?}/$name"
  verilator --binary --timing --assert -Wno-fatal -j 4 --timescale 1ns/1ps "$config" \
    --top-module "$top" -Mdir "$out/$name" -o sim "$@" > "$out/$name.build.log" 2>&1
  record "build $name" $? "$out/$name.build.log"
}

# a run passes when it exits cleanly, prints BENCH PASS and no assertion failed
run() {
  local name=$1 seed=$2 log status
  log=$out/$name.seed$seed.log
  timeout 120 "$out/$name/sim" +verilator+seed+"$seed" > "$log" 2>&1
  status=$?
  if [ $status = 0 ] && grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    status=0
  else
    status=1
  fi
  record "run $name (seed $seed)" $status "$log"
}

# lint
lint config rtl/icm_pkg.sv rtl/icm_config.sv --top-module icm_config
lint tick rtl/icm_pkg.sv rtl/icm_tick.sv --top-module icm_tick
lint mbist_seq rtl/icm_mbist_seq.sv --top-module icm_mbist_seq
lint alloc "${alloc_files[@]}" --top-module icm_alloc

# synthesis front end
cat > "$out/read.ys" <<EOF
read_slang -D FUNCTIONAL rtl/icm_pkg.sv rtl/icm_config.sv rtl/icm_tick.sv rtl/icm_mbist_seq.sv ${alloc_files[*]:1} --top icm_config --top icm_tick --top icm_mbist_seq --top icm_alloc
hierarchy -check
proc
EOF
TMPDIR=/tmp yosys -q -l "$out/read.log" -s "$out/read.ys" > /dev/null 2>&1
record "read_slang" $? "$out/read.log"

# benches
build config icm_control_config_tb rtl/icm_pkg.sv rtl/icm_config.sv tests/unit/icm_control_config_tb.sv
run config 1
build tick icm_control_tick_tb rtl/icm_pkg.sv rtl/icm_tick.sv tests/unit/icm_control_tick_tb.sv
run tick 1
build alloc icm_control_alloc_tb "${alloc_files[@]}" tests/unit/icm_control_alloc_tb.sv
for seed in 1 2 3 4; do
  run alloc $seed
done
build seq icm_control_seq_tb "${alloc_files[@]}" rtl/icm_mbist_seq.sv tests/unit/icm_control_seq_tb.sv
run seq 1
grep -h "^FIGURE" "$out/alloc.seed1.log" "$out/seq.seed1.log" | cut -d" " -f1-3 | sort | uniq -c

echo "unit-control: $passed passed, $failed failed"
[ $failed = 0 ]
