#!/usr/bin/env bash
# Bypassed merges in every workload tile
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Take --fault PATCH to count on a copy of the RTL with that patch applied
fault=""
if [[ "${1:-}" == "--fault" && $# -eq 2 ]]; then
  fault=$2
elif [[ $# -gt 0 ]]; then
  echo "usage: $0 [--fault PATCH]" >&2
  exit 2
fi

expected=42
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [[ ! -f "$cells" ]]; then
  echo "bypass_count: ASAP7 sequential cell models not found at $cells (set FLOW_HOME)" >&2
  exit 2
fi

work=$(mktemp -d "${TMPDIR:-/tmp}/bypass_count.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Take the RTL from the checkout, or from a patched copy
source_root=$root
if [[ -n "$fault" ]]; then
  echo "bypass_count: applying $fault to a copy of rtl/"
  mkdir -p "$work/copy"
  cp -r rtl "$work/copy/"
  patch -s -p1 -d "$work/copy" < "$fault"
  source_root=$work/copy
fi
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$source_root")
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Build the bench with the counter bound into the merge unit
echo "bypass_count: building with Verilator"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -j "${THREADS:-4}" --top-module jxl_bsd_tb -Mdir "$work/obj" \
  $rtl $bench tests/fourstate/fakeram_256x128.sv tests/bypass/bypass_counter.sv \
  -v "$cells" > "$work/build.log" 2>&1 || {
    grep -E "%Error" "$work/build.log" >&2 || tail -20 "$work/build.log" >&2
    echo "bypass_count: FAILED, the build failed" >&2
    exit 1
  }

# Run the workload
echo "bypass_count: running +test=workload"
status=0
"$work/obj/Vjxl_bsd_tb" +test=workload +period_ns=1.0 > "$work/run.log" 2>&1 || status=$?
grep -E "^BYPASS|^BENCH" "$work/run.log" || true

# Judge the run, then every tile
failed=0
if [[ $status -ne 0 ]] || grep -q "BENCH FAIL" "$work/run.log" || [[ "$(grep "^BENCH" "$work/run.log" | tail -1)" != "BENCH PASS" ]]; then
  echo "bypass_count: the simulation failed (exit status $status)" >&2
  failed=1
fi
tiles=$((16#$(grep -v "^//" tests/cases/workload/meta.hex | sed -n 2p)))
seen=$(grep -c "^BYPASS tile " "$work/run.log" || true)
if ! grep -q "^BYPASS $seen tiles$" "$work/run.log"; then
  echo "bypass_count: the counter's closing line is missing or disagrees with its $seen tile lines" >&2
  failed=1
fi
if [[ $seen -ne $tiles ]]; then
  echo "bypass_count: $seen tiles counted, the workload has $tiles" >&2
  failed=1
fi
wrong=$(grep "^BYPASS tile " "$work/run.log" | awk -v expected=$expected '$4 != expected' | wc -l)
if [[ $wrong -ne 0 ]]; then
  echo "bypass_count: $wrong tiles without exactly $expected bypassed merges" >&2
  failed=1
fi
if grep -q "^BYPASS reset drops" "$work/run.log"; then
  echo "bypass_count: a reset cut a tile short" >&2
  failed=1
fi
if [[ $failed -ne 0 ]]; then
  echo "bypass_count: FAILED" >&2
  exit 1
fi
echo "bypass_count: $seen tiles, each with exactly $expected bypassed merges"
