#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# run.sh  Build the sge testbench and run every bench run
# -----------------------------------------------------------------------------
# Usage: tb/run.sh [verilator|icarus] [plusargs ...]
# With plusargs only that run is made, else every line of tb/runs.txt.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
simulator=${1:-verilator}
shift || true
build=${BENCH_BUILD:-$root/build/bench}
period=${PERIOD_NS:-1.176}
cd "$root"

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
if [ -f design.json ]; then
  design=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
  design=$(ls rtl/*.sv)
fi
# The clock gate instantiates the kit's ICG cell, whose model stays in the kit.
macros="$(ls tb/macros/*.sv 2>/dev/null || true) ${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
bench="tb/sge_tb_arith.sv tb/sge_tb_stream_source.sv tb/sge_tb_scoreboard.sv tb/sge_tb_ring_master.sv tb/sge_tb.sv"
mkdir -p "$build/logs"

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
if [ "$simulator" = icarus ]; then
  binary="vvp $build/sge_tb.vvp"
  iverilog -g2012 -gno-assertions -gno-specify -o "$build/sge_tb.vvp" -s sge_tb $design $macros $bench > "$build/logs/build.log" 2>&1
else
  binary="$build/obj_dir/sge_tb"
  verilator --binary --timing -j 2 -Wno-fatal --top-module sge_tb -Mdir "$build/obj_dir" -o sge_tb \
    $design $macros $bench > "$build/logs/build.log" 2>&1
fi
if [ $? -ne 0 ]; then
  tail -n 30 "$build/logs/build.log"
  echo "BENCH BUILD FAILED ($simulator)"
  exit 1
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
if [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < <(grep -v '^\s*\(#\|$\)' tb/runs.txt)
fi

failed=0
for arguments in "${runs[@]}"; do
  name=$(echo "$arguments" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  $binary $arguments +period_ns=$period > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^\s*$' "$log" | tail -n 1)
  grep '^FIGURE' "$log"
  printf '%-32s %6.2f s  %s\n' "$name" "$seconds" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    failed=$((failed + 1))
  fi
done

if [ $failed -ne 0 ]; then
  echo "$failed bench run(s) failed, logs in $build/logs"
  exit 1
fi
