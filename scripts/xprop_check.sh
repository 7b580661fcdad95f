#!/usr/bin/env bash
# Usage: scripts/xprop_check.sh [--netlist FILE]... [--filelist LIST] [--fault] [--build DIR]
set -u
cd "$(dirname "$0")/.."

build=build/xprop
netlists=()
fault=0
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlists+=("$2"); shift 2 ;;
    --filelist) mapfile -t -O ${#netlists[@]} netlists < <(grep -v '^[[:space:]]*$' "$2"); shift 2 ;;
    --fault) fault=1; shift ;;
    --build) build=$2; shift 2 ;;
    *) echo "usage: $0 [--netlist FILE]... [--filelist LIST] [--fault] [--build DIR]"; exit 2 ;;
  esac
done
rm -rf "$build"
mkdir -p "$build"

fail() {
  echo "XPROP FAIL: $1"
  exit 1
}

# DESIGN
if [ ${#netlists[@]} -gt 0 ]; then
  [ $fault -eq 0 ] || fail "--fault applies to the RTL only"
  for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "no netlist $netlist"
  done
  kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  models=$(ls "$kit"/asap7sc7p5t_*_RVT_*.v 2>/dev/null)
  [ -n "$models" ] || fail "no cell models in $kit"
  models="$models $kit/empty.v"

  # The kit models only its RVT cells. The LVT and SLVT cells have the same
  # logic function, so their models are the RVT ones under the other names.
  # empty.v holds the physical-only cells of a final netlist.
  mkdir -p "$build/cells"
  for model in $models; do
    for vt in L SL; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$build/cells/$(basename "$model" .v)_$vt.v"
    done
  done
  design=("${netlists[@]}" $models "$build"/cells/*.v)
else
  rtl=rtl
  if [ $fault -eq 1 ]; then
    cp -r rtl "$build/"
    patch -s -p1 -d "$build" < tests/faults/xprop_punt_valid_reset.patch || fail "patch does not apply"
    rtl=$build/rtl
  fi
  design=("$rtl/pse_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/pse_pkg.sv$' | sort) tb/cells/ICGx1_ASAP7_75t_L.sv)
fi

# SIMULATION
iverilog -g2012 -s xprop_tb -o "$build/xprop.vvp" "${design[@]}" tb/macros/*.sv tb/xprop_tb.sv \
  > "$build/compile.log" 2>&1 || { tail -20 "$build/compile.log"; fail "compile error, see $build/compile.log"; }
timeout 600 vvp -n "$build/xprop.vvp" > "$build/run.log" 2>&1
status=$?

grep '^unknown control output' "$build/run.log" | head -10
result=$(grep -E '^XPROP (PASS|FAIL)' "$build/run.log" | tail -1)
[ -n "$result" ] || fail "no result line (vvp exit $status), see $build/run.log"
echo "$result"
[ $status -eq 0 ] && [[ $result == "XPROP PASS"* ]]
