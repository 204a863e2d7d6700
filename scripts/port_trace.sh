#!/usr/bin/env bash
# Output ports of every bench run against a reference commit
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# Take the reference commit, release 1.0 by default
reference=${1:-2be525f}
if [[ $# -gt 1 ]]; then
  echo "usage: $0 [COMMIT]" >&2
  exit 2
fi
if ! git rev-parse --verify -q "$reference^{commit}" > /dev/null; then
  echo "port_trace: $reference is not a commit" >&2
  exit 2
fi
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [[ ! -f "$cells" ]]; then
  echo "port_trace: ASAP7 sequential cell models not found at $cells (set FLOW_HOME)" >&2
  exit 2
fi

work=$(mktemp -d "${TMPDIR:-/tmp}/port_trace.XXXXXX")
trap 'rm -rf "$work"' EXIT

# Export the reference's RTL beside the checkout's
mkdir -p "$work/reference"
git archive "$reference" rtl design.json | tar -x -C "$work/reference"
bench=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# Build the bench of each with the trace bound into the top
for side in checkout reference; do
  source_root=$root
  [[ $side == reference ]] && source_root=$work/reference
  rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$source_root")
  echo "port_trace: building the $side"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j "${THREADS:-4}" --top-module jxl_bsd_tb -Mdir "$work/$side" \
    $rtl $bench tests/fourstate/fakeram_256x128.sv tests/macro/port_trace.sv \
    -v "$cells" > "$work/$side.log" 2>&1 || {
      grep -E "%Error" "$work/$side.log" >&2 || tail -20 "$work/$side.log" >&2
      echo "port_trace: FAILED, the $side build failed" >&2
      exit 1
    }
done

# Run every bench run on both and compare the traces
failed=0
runs=0
while IFS= read -r plusargs; do
  runs=$((runs + 1))
  for side in checkout reference; do
    status=0
    "$work/$side/Vjxl_bsd_tb" +verilator+seed+1 $plusargs +period_ns=1.0 > "$work/$side.run" 2>&1 || status=$?
    if [[ $status -ne 0 ]] || [[ "$(grep "^BENCH" "$work/$side.run" | tail -1)" != "BENCH PASS" ]]; then
      echo "port_trace: $plusargs fails on the $side" >&2
      failed=1
    fi
    grep "^PORTS" "$work/$side.run" > "$work/$side.ports" || true
  done
  if [[ ! -s "$work/checkout.ports" ]]; then
    echo "port_trace: $plusargs printed no trace" >&2
    failed=1
  elif cmp -s "$work/checkout.ports" "$work/reference.ports"; then
    echo "port_trace: $plusargs same, $(cut -d' ' -f3 "$work/checkout.ports") clk cycles"
  else
    echo "port_trace: $plusargs DIFFERS" >&2
    echo "  checkout:  $(cat "$work/checkout.ports")" >&2
    echo "  reference: $(cat "$work/reference.ports")" >&2
    failed=1
  fi
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

if [[ $failed -ne 0 ]]; then
  echo "port_trace: FAILED against $reference" >&2
  exit 1
fi
echo "port_trace: every output port of all $runs runs is cycle for cycle the same as at $reference"
