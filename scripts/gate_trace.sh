#!/bin/sh
# Unit gate transparency: the FFT and capture benches run with their unit gate as
# designed and forced open, and the two traces of the unit outputs must be equal. The
# gate as designed must close in some cycle.
# Usage: scripts/gate_trace.sh RTL_FOLDER OUT_FOLDER
set -eu

rtl=${1:?rtl folder}
out=${2:?output folder}
threads=${CHECK_THREADS:-4}
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -j "$threads" --top-module fft_tb \
  -Mdir "$out/fft_tb" "$rtl/ske_pkg.sv" "$rtl/ske_fft.sv" "$rtl/ske_bank_array.sv" \
  "$rtl/ske_sram_sp256x32.sv" "$rtl/ske_clock_gate.sv" tb/models/fakeram7_256x32.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv tb/ske_bank_array_checker.sv tests/unit/fft_tb.sv > "$out/fft_tb.build.log" 2>&1
verilator --binary --timing --timescale 1ns/1ps -j "$threads" --top-module capture_tb \
  -Mdir "$out/capture_tb" "$rtl/ske_pkg.sv" "$rtl/ske_capture.sv" "$rtl/ske_clock_gate.sv" \
  tb/models/ICGx1_ASAP7_75t_R.sv tests/unit/capture_tb.sv > "$out/capture_tb.build.log" 2>&1
python3 tests/unit/fft_vectors.py "$out/vectors" > /dev/null

status=0

# $1 name, $2 binary, remaining: plusargs
compare() {
  name=$1
  binary=$2
  shift 2
  for mode in gated open; do
    extra=""
    if [ "$mode" = open ]; then
      extra="+open_gate"
    fi
    if ! "$binary" "$@" $extra "+trace=$out/$name.$mode.trace" > "$out/$name.$mode.log" 2>&1; then
      echo "FAIL $name ($mode gate): see $out/$name.$mode.log"
      status=1
      return
    fi
    if ! grep -q "^PASS" "$out/$name.$mode.log"; then
      echo "FAIL $name ($mode gate): no verdict in $out/$name.$mode.log"
      status=1
      return
    fi
  done
  # An enable stuck at 1 leaves the traces equal, so the gate as designed must also close
  opened=$(sed -n 's/.*unit gate open for \([0-9]*\) of \([0-9]*\) edges.*/\1 \2/p' "$out/$name.gated.log")
  if [ -z "$opened" ]; then
    echo "FAIL $name: no gate count in $out/$name.gated.log"
    status=1
    return
  fi
  set -- $opened
  if [ "$1" -ge "$2" ]; then
    echo "FAIL $name: the unit gate never closes as designed (open for $1 of $2 edges)"
    status=1
    return
  fi
  if ! cmp -s "$out/$name.gated.trace" "$out/$name.open.trace"; then
    echo "FAIL $name: outputs differ with the unit gate forced open, first difference:"
    diff "$out/$name.gated.trace" "$out/$name.open.trace" | head -4
    status=1
    return
  fi
  echo "PASS $name: $(wc -l < "$out/$name.gated.trace") cycles equal, $(grep 'unit gate open' "$out/$name.gated.log")"
}

compare fft_workload "$out/fft_tb/Vfft_tb" +case=tests/cases/workload
compare fft_tone_old_slot_0 "$out/fft_tb/Vfft_tb" +case=tests/cases/tone +old_slot_0
vectors=$(ls -d "$out"/vectors/* | head -n 1)
compare "fft_$(basename "$vectors")" "$out/fft_tb/Vfft_tb" "+case=$vectors"
compare capture_seed1 "$out/capture_tb/Vcapture_tb" +seed=1
compare capture_seed7 "$out/capture_tb/Vcapture_tb" +seed=7

exit $status
