#!/usr/bin/env bash
# Tile buffer macro accesses in every workload tile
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

cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [[ ! -f "$cells" ]]; then
  echo "macro_access: ASAP7 sequential cell models not found at $cells (set FLOW_HOME)" >&2
  exit 2
fi

work=$(mktemp -d "${TMPDIR:-/tmp}/macro_access.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Take the RTL from the checkout, or from a patched copy
source_root=$root
if [[ -n "$fault" ]]; then
  echo "macro_access: applying $fault to a copy of rtl/"
  mkdir -p "$work/copy"
  cp -r rtl "$work/copy/"
  patch -s -p1 -d "$work/copy" < "$fault"
  source_root=$work/copy
fi
rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open("design.json"))["files"]))' "$source_root")
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Build the bench with the counter bound into the tile buffers
echo "macro_access: building with Verilator"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j "${THREADS:-4}" --top-module jxl_bsd_tb -Mdir "$work/obj" \
  $rtl $bench tests/fourstate/fakeram_256x128.sv tests/macro/macro_counter.sv \
  -v "$cells" > "$work/build.log" 2>&1 || {
    grep -E "%Error" "$work/build.log" >&2 || tail -20 "$work/build.log" >&2
    echo "macro_access: FAILED, the build failed" >&2
    exit 1
  }

# Run the workload
echo "macro_access: running +test=workload"
status=0
"$work/obj/Vjxl_bsd_tb" +verilator+seed+1 +test=workload +period_ns=1.0 > "$work/run.log" 2>&1 || status=$?
grep -E "^FIGURE|^BENCH" "$work/run.log" || true
failed=0
if [[ $status -ne 0 ]] || [[ "$(grep "^BENCH" "$work/run.log" | tail -1)" != "BENCH PASS" ]]; then
  echo "macro_access: the simulation failed (exit status $status)" >&2
  failed=1
fi

# Judge every macro of every tile against the minimum of the model's decisions
echo "macro_access: deriving the minimum from model/bsd_model.py"
python3 tests/macro/macro_minimum.py "$work/run.log" || failed=1
if [[ $failed -ne 0 ]]; then
  echo "macro_access: FAILED" >&2
  exit 1
fi
echo "macro_access: every macro of every tile at the minimum"
