#!/usr/bin/env bash
# Scan-shift simulation of the jxl_bsd netlist
# Usage: scripts/scan_shift.sh [--inject] [NETLIST] [CHAINS]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

inject=0
if [[ "${1:-}" == "--inject" ]]; then
  inject=1
  shift
fi
if [[ $# -gt 2 || "${1:-}" == -* ]]; then
  echo "usage: $0 [--inject] [NETLIST] [CHAINS]" >&2
  exit 2
fi
netlist=${1:-build/flow/jxl_bsd/final.v}
chains=${2:-build/flow/jxl_bsd/reports/scan_chains.txt}
for file in "$netlist" "$chains"; do
  if [[ ! -f "$file" ]]; then
    echo "scan_shift: $file not found" >&2
    exit 2
  fi
done

# Find the kit's cell models
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
if [[ ! -d "$cells" ]]; then
  echo "scan_shift: ASAP7 cell models not found in $cells (set FLOW_HOME)" >&2
  exit 2
fi

work=${SCAN_SHIFT_WORK:-build/scan_shift}/shift
[[ $inject == 1 ]] && work=${work%/shift}/inject
rm -rf "$work"
mkdir -p "$work"
start=$SECONDS
echo "scan_shift: netlist $netlist, chains $chains, output in $work"

# Generate the includes and the models, and the broken copy for --inject.
# The kit ships RVT models only; the L and SL flavours are the same cells
# renamed. Each flop's output gets a 10 ps delay in the copies, so that the
# zero-delay clock tree (buffers, clock gates) has delivered every edge
# before any flop output moves: without it, which side of a link updates
# first would depend on event order.
python3 - "$netlist" "$chains" "$work" "$inject" "$cells" <<'EOF'
import glob, gzip, os, re, sys

netlist, chains_file, work, inject, cells = sys.argv[1:6]
inject = inject == "1"
ident = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

def fail(text):
    print(f"scan_shift: {text}", file=sys.stderr)
    sys.exit(1)

# Chain list: "chain INDEX CLOCK LENGTH" and LENGTH names, scan_in first
chains = []
with open(chains_file) as handle:
    for line in handle:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain" and len(words) == 4:
            chains.append({"index": int(words[1]), "clock": words[2],
                           "length": int(words[3]), "flops": []})
        elif chains:
            chains[-1]["flops"].append(line.replace("\\", ""))
        else:
            fail(f"{chains_file}: flop before the first chain line")
for order, chain in enumerate(chains):
    if chain["index"] != order:
        fail(f"{chains_file}: chain {chain['index']} listed in place {order}")
    if chain["clock"] not in ("clk", "pclk"):
        fail(f"{chains_file}: chain {order} on clock {chain['clock']}, not clk or pclk")
    if len(chain["flops"]) != chain["length"]:
        fail(f"{chains_file}: chain {order} says {chain['length']} flops and lists "
             f"{len(chain['flops'])}")
if len(chains) != 9:
    fail(f"{chains_file}: {len(chains)} chains, the block has 9 scan ports")

# Netlist instances: "CELL NAME (.PIN(net), ...);"
with open(netlist) as handle:
    text = handle.read()
inst_re = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*"
                     r"\((.*?)\);", re.M | re.S)
insts = {}
for match in inst_re.finditer(text):
    if match.group(1) == "module":
        continue
    insts[match.group(2).lstrip("\\")] = match
print(f"scan_shift: {len(insts)} cells in the netlist, {len(chains)} chains of "
      f"{sum(c['length'] for c in chains)} flops in the list")

# --inject: the flop after the middle of chain 3 takes its SI from the net
# on the middle flop's SI, so the chain skips one flop.
si_re = re.compile(r"\.SI\((\\\S+ |[^()\s]+)\s*\)")
if inject:
    chain = chains[min(3, len(chains) - 1)]
    middle = chain["length"] // 2
    skipped, after = chain["flops"][middle], chain["flops"][middle + 1]
    if skipped not in insts or after not in insts:
        fail("inject: the chosen flops are not in the netlist")
    net = si_re.search(insts[skipped].group(3)).group(1)
    target = insts[after]
    block = si_re.sub(lambda m: f".SI({net})", target.group(3), count=1)
    text = text[:target.start(3)] + block + text[target.end(3):]
    netlist = os.path.join(work, "inject.v")
    with open(netlist, "w") as handle:
        handle.write(text)
    print(f"scan_shift: inject: chain {chain['index']} skips flop #{middle} {skipped}: "
          f"SI of #{middle + 1} moved to net {net.strip()}, written to {netlist}")
with open(os.path.join(work, "netlist.txt"), "w") as handle:
    handle.write(netlist + "\n")

# Models: the kit's files for every Vt flavour the netlist uses
used = {m.group(1) for m in insts.values()}
flavours = {"R"} | {m.group(1) for c in used for m in [re.search(r"_ASAP7_75t_(\w+)$", c)] if m}
models = os.path.join(work, "models")
os.makedirs(models)
defined = set()
delayed = 0
for source in sorted(glob.glob(os.path.join(cells, "asap7sc7p5t_*.v"))):
    with open(source) as handle:
        kit = handle.read()
    kit, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", kit)
    delayed += count
    for vt in sorted(flavours):
        copy = kit if vt == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", kit)
        defined |= set(re.findall(r"^module\s+(\w+)", copy, re.M))
        with open(os.path.join(models, f"{vt}_{os.path.basename(source)}"), "w") as handle:
            handle.write(copy)
if delayed == 0:
    fail("found no flop output in the kit's models to delay")

# Cells with no model: those without an output (antenna diodes) get an empty
# module from their liberty description, and so do cells connected to
# nothing; anything else is an error.
missing = sorted(used - defined - {"fakeram_256x128"})
if missing:
    libs = glob.glob(os.path.join(cells, "..", "..", "lib", "NLDM", "*.lib*"))
    stubs = []
    for cell in missing:
        pins = None
        if all(not m.group(3).strip() for m in insts.values() if m.group(1) == cell):
            pins = []  # no connection at all: a physical cell
        for lib in libs if pins is None else []:
            opener = gzip.open if lib.endswith(".gz") else open
            with opener(lib, "rt") as handle:
                body = handle.read()
            found = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), body)
            if found:
                end = body.find("\n  cell", found.end())
                block = body[found.end():end if end > 0 else len(body)]
                pins = re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)',
                                  block)
                break
        if pins is None or any(d != "input" for _, d in pins):
            fail(f"no simulation model for cell {cell}")
        names = [p for p, _ in pins]
        stubs.append(f"module {cell} ({', '.join(names)});\n"
                     + "".join(f"  input {p};\n" for p in names) + "endmodule\n")
        print(f"scan_shift: {cell} has no model and no output, stubbed")
    with open(os.path.join(models, "stubs.v"), "w") as handle:
        handle.write("".join(stubs))

# Includes for the testbench
longest = max(c["length"] for c in chains)
with open(os.path.join(work, "scan_chains.svh"), "w") as handle:
    handle.write(f"// Generated by scripts/scan_shift.sh from {chains_file}\n"
                 f"localparam int NCHAINS = {len(chains)};\n"
                 f"localparam int MAXLEN = {longest};\n"
                 f"localparam int CYCLES = {longest + 64};\n")
lines = [f"// Generated by scripts/scan_shift.sh from {chains_file}",
         "task automatic load_chains;"]
absent = 0
for chain in chains:
    c = chain["index"]
    gone = sum(1 for f in chain["flops"] if f not in insts)
    absent += gone
    lines.append(f"  list_len[{c}] = {chain['length']}; list_dom[{c}] = "
                 f"{int(chain['clock'] == 'pclk')}; list_clock[{c}] = \"{chain['clock']}\"; "
                 f"list_missing[{c}] = {gone};")
lines += ["endtask", "", "task automatic probe_flops(input int dom, input int m);"]
for chain in chains:
    c = chain["index"]
    lines.append(f"  if (dom == {int(chain['clock'] == 'pclk')}) begin")
    for i, flop in enumerate(chain["flops"]):
        if flop in insts:
            ref = flop if ident.match(flop) else f"\\{flop} "
            lines.append(f"    check_flop({c}, {i}, m, dut.{ref}.QN, \"{flop}\");")
    lines.append("  end")
lines.append("endtask")
with open(os.path.join(work, "scan_probes.svh"), "w") as handle:
    handle.write("\n".join(lines) + "\n")
if absent:
    print(f"scan_shift: {absent} listed flops are not in the netlist")
print(f"scan_shift: {len(used)} cell types, models for {', '.join(sorted(flavours))} "
      f"in {models}, output delayed 10 ps in {delayed} flop models")
EOF
netlist=$(cat "$work/netlist.txt")

libs=()
for file in "$work"/models/*.v; do
  libs+=(-l "$file")
done

echo "scan_shift: compiling ($((SECONDS - start)) s)"
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb -I "$work" \
  tests/scan/scan_shift_tb.sv tests/scan/fakeram_256x128.sv "$netlist" \
  "${libs[@]}" > "$work/compile.log" 2>&1 || {
    grep -E "error|Error" "$work/compile.log" | head -20 >&2 || tail -20 "$work/compile.log" >&2
    echo "scan_shift: compile failed (see $work/compile.log)" >&2
    exit 1
  }

echo "scan_shift: simulating ($((SECONDS - start)) s)"
vvp -n "$work/scan_shift.vvp" > "$work/run.log" 2>&1 &
sim=$!
tail -n +1 -f "$work/run.log" --pid=$sim | grep --line-buffered -v -E "^scan_shift: (chain|[0-9]+ of)|finish called at" || true
status=0
wait $sim || status=$?

# Close with the testbench's verdict: one line a chain and the count
echo "scan_shift: finished in $((SECONDS - start)) s"
grep -E "^scan_shift: chain " "$work/run.log" || true
summary=$(grep -E "^scan_shift: [0-9]+ of [0-9]+ chains pass$" "$work/run.log" || true)
if [[ $status -ne 0 || -z "$summary" ]]; then
  tail -5 "$work/run.log" >&2
  echo "scan_shift: simulation did not finish (exit $status, see $work/run.log)" >&2
  echo "scan_shift: 0 of 9 chains pass"
  exit 1
fi
echo "$summary"
passed=$(grep -c -E "^scan_shift: chain [0-9]+ .* PASS" "$work/run.log" || true)
if [[ "$summary" == "scan_shift: 9 of 9 chains pass" && $passed -eq 9 ]]; then
  exit 0
fi
exit 1
