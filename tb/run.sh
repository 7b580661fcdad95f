#!/usr/bin/env bash
# Builds the testbench with Verilator and runs the listed cases, or the named ones.
set -u
cd "$(dirname "$0")/.."

build=${TB_BUILD:-build/tb}
period=0.888
jobs=4
mkdir -p "$build/logs"

rtl="rtl/pse_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/pse_pkg.sv$' | sort)"
sources="$rtl $(ls tb/macros/*.sv) tb/cells/ICGx1_ASAP7_75t_L.sv tb/brownbul_pse_tb.sv"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module brownbul_pse_tb --threads 1 -j "$jobs" --x-assign unique --x-initial unique \
  -Mdir "$build/obj" -o Vbrownbul_pse_tb $sources \
  > "$build/logs/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -30 "$build/logs/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < tb/runs.txt
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for args in "${runs[@]}"; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,+_.-]/_/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vbrownbul_pse_tb" +verilator+seed+1 $args +period_ns=$period > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the verdict is the last line before Verilator's own report, FIGURE lines aside
  last=$(sed '/^- .*Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log" | grep -v '^FIGURE ' | grep -v '^[[:space:]]*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ')
  printf '%-4s %6.1f s  %s  %s\n' "$result" "$seconds" "$args" "$figures"
done
printf 'all runs: %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
