#!/usr/bin/env bash
# Clock gate transparency of the product lanes and the accumulator
#
#   tests/unit/gate_trace.sh [--rtl DIR] [--out DIR] [--lanes "1 2 4"] [--only lane|accumulate]
#   tests/unit/gate_trace.sh --fails [--out DIR]
#
# Each bench runs twice, with the unit clock gates as built and with their enables forced
# high (+open_gate), and the two output traces must be identical. Every gate as built must
# also close in some cycle. With --fails the lane's enable loses its result_valid term and
# the accumulator's its phase_fetch term, and both comparisons must then fail, as must a
# lane whose enable is held at 1.

set -u
cd "$(dirname "$0")/../.."

rtl=rtl
out=build/unit_gate_trace
lane_counts="1 2 4"
only=""
fails=0
threads=${TOOL_THREADS:-4}

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --lanes) lane_counts=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    --fails) fails=1; shift ;;
    *) echo "gate_trace: unknown argument $1"; exit 2 ;;
  esac
done

# Bad copies of the RTL, each with one enable term dropped
if [ $fails -eq 1 ]; then
  python3 tests/checks/make_bad.py line rtl "$out/bad_lane/rtl" ske_lane.sv \
    '\|\| result_valid \|\| !rst_n;' '|| !rst_n;' || exit 2
  python3 tests/checks/make_bad.py line rtl "$out/bad_accumulate/rtl" ske_accumulate.sv \
    '\|\| phase_fetch \|\| solver_active' '|| solver_active' || exit 2
  python3 tests/checks/make_bad.py line rtl "$out/bad_lane_open/rtl" ske_lane.sv \
    'assign lane_enable = start' "assign lane_enable = 1'b1 || start" || exit 2
  status=0
  for bad in lane:lane:differ accumulate:accumulate:differ lane_open:lane:"never closes"; do
    name=${bad%%:*}
    unit=${bad#*:}
    unit=${unit%%:*}
    reason=${bad##*:}
    log="$out/bad_$name/check.log"
    "$0" --rtl "$out/bad_$name/rtl" --out "$out/bad_$name" --lanes 2 --only "$unit" > "$log" 2>&1
    result=$?
    cat "$log"
    if [ $result -eq 1 ] && grep -q "^FAIL gate trace .*$reason" "$log"; then
      echo "gate_trace fails on bad copy $name, as it must"
    else
      echo "gate_trace did not fail on bad copy $name for the expected reason (exit $result)"
      status=1
    fi
  done
  exit $status
fi

mkdir -p "$out"
python3 tests/unit/lanes_vectors.py "$out/vectors" > "$out/vectors.log" 2>&1 || {
  cat "$out/vectors.log"; echo "FAIL gate trace: no vectors"; exit 1; }

build() {
  local top=$1 lanes=$2
  shift 2
  verilator --binary --timing --timescale 1ns/1ps -j "$threads" -GLANES="$lanes" --top-module "$top" \
    -Mdir "$out/${top}_$lanes" "$@" > "$out/${top}_$lanes.build.log" 2>&1 || {
    tail -20 "$out/${top}_$lanes.build.log"; echo "FAIL gate trace $top LANES=$lanes: build"; return 1; }
}

# $1 name, $2 binary, then plusargs; both runs always go to the end so the traces can be compared
compare() {
  local name=$1 binary=$2
  shift 2
  local gated="$out/$name.gated.trace" open="$out/$name.open.trace"
  "$binary" +dir="$out/vectors" "$@" +trace="$gated" > "$out/$name.gated.log" 2>&1
  local gated_status=$?
  "$binary" +dir="$out/vectors" "$@" +open_gate +trace="$open" > "$out/$name.open.log" 2>&1
  local open_status=$?
  if [ ! -s "$gated" ] || [ ! -s "$open" ]; then
    echo "FAIL gate trace $name: trace missing"
    return 1
  fi
  if ! cmp -s "$gated" "$open"; then
    local line
    line=$(cmp "$gated" "$open" 2>&1 | sed -n 's/.* line \([0-9]*\).*/\1/p')
    echo "FAIL gate trace $name: traces differ from cycle ${line:-?}"
    grep -h -m 1 'FAIL' "$out/$name.gated.log"
    return 1
  fi
  # Each gate as designed must close in some cycle, else an enable stuck at 1 would pass
  local counts
  counts=$(sed -n 's/.*gated clock ran \([0-9]*\) of \([0-9]*\) cycles.*/\1 \2/p' "$out/$name.gated.log")
  if [ -z "$counts" ]; then
    echo "FAIL gate trace $name: no gate count in $out/$name.gated.log"
    return 1
  fi
  local ran total
  while read -r ran total; do
    if [ "$ran" -ge "$total" ]; then
      echo "FAIL gate trace $name: a unit gate never closes as designed (ran $ran of $total cycles)"
      return 1
    fi
  done <<< "$counts"
  if [ $gated_status -ne 0 ] || [ $open_status -ne 0 ]; then
    echo "FAIL gate trace $name: bench failed (exit $gated_status gated, $open_status open)"
    return 1
  fi
  echo "PASS gate trace $name, $(wc -l < "$gated") cycles, gated clock ran $(echo "$counts" | sed 's/ / of /' | paste -s -d ';' - | sed 's/;/, /g') cycles"
}

status=0
for lanes in $lane_counts; do
  if [ -z "$only" ] || [ "$only" = lane ]; then
    if build lane_tb "$lanes" "$rtl/ske_lane.sv" "$rtl/ske_clock_gate.sv" tb/models/ICGx1_ASAP7_75t_R.sv \
         tests/unit/lane_bank_model.sv tests/unit/lane_tb.sv; then
      compare "lane_tb_$lanes" "$out/lane_tb_$lanes/Vlane_tb" || status=1
    else
      status=1
    fi
  fi
  if [ -z "$only" ] || [ "$only" = accumulate ]; then
    if build accumulate_tb "$lanes" "$rtl/ske_lane.sv" "$rtl/ske_accumulate.sv" "$rtl/ske_sram_1r1w128x64.sv" \
         "$rtl/ske_sram_sp256x64.sv" "$rtl/ske_clock_gate.sv" tb/models/*.sv tests/unit/lane_bank_model.sv \
         tests/unit/accumulate_tb.sv; then
      compare "accumulate_tb_$lanes" "$out/accumulate_tb_$lanes/Vaccumulate_tb" || status=1
      compare "accumulate_tb_${lanes}_lanes" "$out/accumulate_tb_$lanes/Vaccumulate_tb" +lanes || status=1
    else
      status=1
    fi
  fi
done
exit $status
