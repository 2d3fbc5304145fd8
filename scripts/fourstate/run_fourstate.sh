#!/usr/bin/env bash
# ============================================================================
#  run_fourstate.sh : four-state reset simulation on RTL or netlist
# ============================================================================

set -euo pipefail

usage() {
  echo "usage: $0 [--out DIR] [--self-test] rtl [FILE...]" >&2
  echo "       $0 [--out DIR] netlist FILE" >&2
  echo "  --self-test  run on a copy of regen_regs whose bvalid flop has no reset," >&2
  echo "               and pass only if the simulation reports the failure" >&2
  echo "0 passed, 1 failed"
  exit 2
}

# A check that cannot run is reported as a failure.
give_up() {
  echo "fourstate: $1" >&2
  echo "0 passed, 1 failed"
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
bench=$(cd "$(dirname "$0")" && pwd)/fourstate_tb.sv
out=$root/build/fourstate
self_test=0
sim_timeout=3600

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

while [ $# -gt 0 ]; do
  case $1 in
    --out)       [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    --self-test) self_test=1; shift ;;
    rtl|netlist) break ;;
    *)           usage ;;
  esac
done
[ $# -ge 1 ] || usage
mode=$1
shift
sources=("$@")

if [ "$mode" = netlist ]; then
  [ ${#sources[@]} -eq 1 ] || usage
  [ $self_test -eq 0 ] || give_up "--self-test runs on RTL only"
fi

for tool in yosys iverilog vvp python3 timeout; do
  command -v $tool >/dev/null || give_up "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
)
sram_names=(
  RM_IHPSG13_2P_512x16_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x16_c2_bm_bist
)
sram_models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
for name in "${sram_names[@]}"; do
  sram_models+=("$kit/sg13g2_sram/verilog/$name.v")
done
for file in "${cell_models[@]}" "${sram_models[@]}"; do
  [ -f "$file" ] || give_up "missing kit model $file"
done

case $(realpath -m "$out") in
  /|"$root") give_up "refusing to empty $out" ;;
esac
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

if [ "$mode" = rtl ] && [ ${#sources[@]} -eq 0 ]; then
  mapfile -t sources < <(cd "$root" && python3 -c \
    'import json; print("\n".join(json.load(open("design.json"))["files"]))')
fi
for index in "${!sources[@]}"; do
  file=${sources[$index]}
  case $file in /*) ;; *) file=$root/$file ;; esac
  [ -f "$file" ] || give_up "missing source $file"
  sources[$index]=$file
done

if [ $self_test -eq 1 ]; then
  mkdir -p "$out/mutant"
  found=0
  for index in "${!sources[@]}"; do
    if [ "$(basename "${sources[$index]}")" = regen_regs.sv ]; then
      sed -e "/^ *bvalid_q <= 1'b0;/d" "${sources[$index]}" > "$out/mutant/regen_regs.sv"
      removed=$(( $(wc -l < "${sources[$index]}") - $(wc -l < "$out/mutant/regen_regs.sv") ))
      [ $removed -eq 1 ] || give_up "the bvalid reset change no longer applies to regen_regs.sv"
      sources[$index]=$out/mutant/regen_regs.sv
      found=1
    fi
  done
  [ $found -eq 1 ] || give_up "regen_regs.sv is not in the source list"
fi

# Icarus does not parse all of the SystemVerilog, so the RTL is elaborated by
# Yosys into flat Verilog. Kit cells and macros stay black boxes there and take
# the kit simulation models below.
if [ "$mode" = rtl ]; then
  liberty="read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  for name in "${sram_names[@]}"; do
    liberty="$liberty; read_liberty -lib $kit/sg13g2_sram/lib/${name}_typ_1p20V_25C.lib"
  done
  timeout 1800 yosys -q -l "$out/elaborate.log" -p "$liberty; \
    read_slang ${sources[*]} --top regen; hierarchy -top regen; proc; opt_clean; \
    write_verilog -noattr $out/regen_rtl.v" >/dev/null 2>&1 \
    || give_up "elaboration failed, see $out/elaborate.log"
  design=$out/regen_rtl.v
else
  design=${sources[0]}

  # The netlist's flops are the kit's primitives, which change Q in the same
  # step as their clock, and the clock tree reaches them through different
  # numbers of zero-delay buffers. Q is therefore given 1 ns, so that no flop
  # or clock-gate latch sees a neighbour's new value at the edge.
  sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #1 (\2, /' "${cell_models[0]}" > "$out/cells.v"
  [ "$(grep -c 'buf #1 (Q' "$out/cells.v")" -gt 0 ] || give_up "no flop output found in ${cell_models[0]}"
  cell_models[0]=$out/cells.v
fi

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

iverilog -g2012 -DFUNCTIONAL -s fourstate_tb -o "$out/fourstate.vvp" \
  "$bench" "$design" "${cell_models[@]}" "${sram_models[@]}" > "$out/compile.log" 2>&1 \
  || give_up "compile failed, see $out/compile.log"

status=0
timeout $sim_timeout vvp -n "$out/fourstate.vvp" > "$out/sim.log" 2>&1 || status=$?
grep '^FAIL' "$out/sim.log" | head -20 || true
[ $status -eq 0 ] || give_up "simulation ended with status $status, see $out/sim.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -1 || true)
[ -n "$summary" ] || give_up "no summary line in $out/sim.log"
failures=${summary#*, }
failures=${failures% failed}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

if [ $self_test -eq 1 ]; then
  echo "fourstate: unreset bvalid gave: $summary"
  if [ "$failures" -gt 0 ]; then
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "fourstate: the unreset flop was not detected" >&2
  echo "0 passed, 1 failed"
  exit 1
fi

echo "$summary"
[ "$failures" -eq 0 ]
