#!/usr/bin/env bash
# Gate transparency of the sequencer and the AHB-Lite slave on a unit bench
#
#   tests/unit/gate_trace_control.sh control|top [--rtl DIR] [--out DIR] [--must-differ] [+PLUSARG ...]
#
# The bench runs once with the register clock gates as designed and once with +open_gate,
# each writing its trace, and the two traces must be identical. Both runs must also pass, and
# every gate must close in some cycle of the run as designed.
# With --must-differ the traces of a bad copy of the RTL must differ instead.
set -u -o pipefail

bench=${1:-}
shift || true
rtl=rtl
out=
must_differ=0
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --must-differ) must_differ=1; shift ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "FAIL gate_trace: unknown argument $1"; exit 2 ;;
  esac
done

case $bench in
  control)
    top=control_tb
    sources=("$rtl/ske_pkg.sv" "$rtl/ske_sync.sv" "$rtl/ske_regs.sv" "$rtl/ske_sequencer.sv"
             "$rtl/ske_clock_gate.sv" tb/models/ICGx1_ASAP7_75t_R.sv tests/unit/control_tb.sv)
    ;;
  top)
    top=top_smoke_tb
    sources=("$rtl/ske_pkg.sv")
    for file in "$rtl"/*.sv; do
      [ "$(basename "$file")" = ske_pkg.sv ] || sources+=("$file")
    done
    sources+=(tb/models/*.sv tb/ske_bank_array_checker.sv tb/ske_passthrough_checker.sv
              tb/gibbon_ske_binds.sv tests/unit/top_smoke_tb.sv)
    ;;
  *)
    echo "FAIL gate_trace: the bench is control or top, not '$bench'"
    exit 2
    ;;
esac
out=${out:-build/unit_control/gate_trace_$bench}

for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "FAIL gate_trace: no file $file"
    exit 2
  fi
done

# Build
mkdir -p "$out"
if ! verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-4}" --top-module "$top" \
     -Mdir "$out/obj" "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL gate_trace: $top does not build"
  exit 2
fi

# Both runs
status=0
for run in gated open; do
  extra=()
  label="as designed"
  if [ "$run" = open ]; then
    extra=(+open_gate)
    label="held open"
  fi
  rm -f "$out/trace_$run.txt"
  timeout "${TIMEOUT:-1800}" "$out/obj/V$top" "${plusargs[@]}" "${extra[@]}" \
    "+trace=$out/trace_$run.txt" > "$out/run_$run.log" 2>&1
  code=$?
  if [ $code -ne 0 ] || ! grep -q "^PASS $top" "$out/run_$run.log"; then
    grep -E "ERROR|FAIL" "$out/run_$run.log" | head -5
    echo "$top (gates $label): failed (exit $code)"
    status=1
  else
    echo "$top (gates $label): PASS"
  fi
  if [ ! -s "$out/trace_$run.txt" ]; then
    echo "FAIL gate_trace: no trace from the run with the gates $label"
    exit 2
  fi
done

# Every gate as designed must close at least once, else an enable stuck at 1 would pass
closing=$(grep -c "^register gate .* open for [0-9]* of [0-9]* edges" "$out/run_gated.log")
if [ "$closing" -ne 7 ]; then
  echo "FAIL gate_trace: $closing of 7 register gates reported in $out/run_gated.log"
  status=1
fi
while read -r gate open total; do
  if [ "$open" -ge "$total" ]; then
    echo "FAIL gate_trace: $gate never closes as designed (open for $open of $total edges)"
    status=1
  else
    echo "$gate open for $open of $total edges"
  fi
done < <(sed -n 's/^register gate \([^ ]*\) open for \([0-9]*\) of \([0-9]*\) edges.*/\1 \2 \3/p' "$out/run_gated.log")

# Comparison
lines=$(wc -l < "$out/trace_gated.txt")
if cmp -s "$out/trace_gated.txt" "$out/trace_open.txt"; then
  differ=0
  echo "traces identical, $lines lines"
else
  differ=1
  first=$(cmp "$out/trace_gated.txt" "$out/trace_open.txt" | sed -n 's/.* line \([0-9]*\).*/\1/p')
  echo "traces differ from line ${first:-?}:"
  diff "$out/trace_gated.txt" "$out/trace_open.txt" | head -6
fi

if [ $must_differ -eq 1 ]; then
  if [ $differ -eq 1 ]; then
    echo "gate_trace fails on the bad RTL, as it must"
    exit 0
  fi
  echo "FAIL gate_trace: the bad RTL gives identical traces"
  exit 1
fi
if [ $differ -eq 1 ] || [ $status -ne 0 ]; then
  echo "FAIL gate_trace $bench"
  exit 1
fi
echo "PASS gate_trace $bench"
