# Fewest tile buffer macro accesses of the workload case

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))
import bsd_model as model

NONE = 0xFFFFFFFF
MACROS = ("i_0", "i_1", "x_0", "x_1", "y_0", "y_1")
LINE = re.compile(r"^MACRO tile (\d+) (\S+) (\S+) writes (\d+) reads (\d+) copy (\d+) drain (\d+) idle (\d+)$")


def read_hex(case, name):
    with open(os.path.join(case, name)) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def load_tiles(case):
    meta = read_hex(case, "meta.hex")
    lanes, tiles = meta[0], meta[1]
    if meta[6] != NONE or meta[7] != NONE or meta[9] != 0:
        raise ValueError("%s changes its tables between tiles, which this count does not follow" % case)
    table_bytes = read_hex(case, "tables.hex")
    tables = {"rate": table_bytes[0:12], "weight": table_bytes[12:22], "bias": table_bytes[22:32]}
    stim = read_hex(case, "stim_coef.hex")
    beats = [(value & ((1 << 64) - 1), (value >> 64) & 0xF, value >> 68) for value in stim]
    steps = [value & 0xFFFF for value in read_hex(case, "stim_qf.hex")]
    words = read_hex(case, "exp_wc.hex")
    per_tile = 10 * model.beats_per_layer(lanes)
    results = []
    for tile in range(tiles):
        result = model.run_tile(beats[tile * per_tile:(tile + 1) * per_tile], steps[tile * 64:(tile + 1) * 64],
                                tables, lanes)
        expected = [word & ((1 << 128) - 1) for word in words[tile * 512:(tile + 1) * 512]]
        if [word for word, _ in result["wc"]] != expected:
            raise ValueError("the model does not reproduce exp_wc.hex for tile %d" % tile)
        results.append(result)
    return results


def winning_positions(result):
    incoming = wide = 0
    for entry in result["merges"]:
        for vtype, _ in entry["winners"]:
            count = model.region_size(vtype) // 64
            if vtype in model.WIDE_TYPES:
                wide += count
            else:
                incoming += count
        if entry.get("square_won"):
            incoming += 4 * entry["span"]
    return incoming, wide


# Each access moves one word of a pair, so each macro of a buffer sees the same count, except
# the drain, which reads one word a cycle and therefore half the tile from each macro.
def minimum(result):
    incoming, wide = winning_positions(result)
    pairs = model.LAYER_COEFS // 16
    return {
        "incoming": {"writes": (10 - len(model.WIDE_TYPES)) * pairs, "reads": pairs + 4 * incoming},
        "best": {"writes": pairs + 4 * (incoming + wide), "reads": pairs},
        "draining": {"writes": len(model.WIDE_TYPES) * pairs, "reads": 4 * wide},
    }, incoming, wide


def judge(log, results):
    counts = {}
    closing = None
    failures = []
    with open(log) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = LINE.match(line)
            if match:
                tile, macro, role = int(match.group(1)), match.group(2), match.group(3)
                values = [int(value) for value in match.groups()[3:]]
                counts[(tile, macro)] = (role, dict(zip(("writes", "reads", "copy", "drain", "idle"), values)))
            elif line.startswith("MACRO") and re.match(r"^MACRO \d+ tiles$", line):
                closing = int(line.split()[1])
            elif line.startswith("MACRO"):
                failures.append(line)
    if closing is None:
        failures.append("the counter's closing line is missing")
    elif closing != len(results):
        failures.append("%d tiles counted, the case has %d" % (closing, len(results)))

    total_count = total_minimum = 0
    for tile, result in enumerate(results):
        floor, incoming, wide = minimum(result)
        print("macro_access: tile %d, winning positions %d from I and %d wide, %d words drained"
              % (tile, incoming, wide, len(result["wc"])))
        for macro in MACROS:
            if (tile, macro) not in counts:
                failures.append("tile %d %s not counted" % (tile, macro))
                continue
            role, count = counts[(tile, macro)]
            wanted = floor[role]
            total_count += count["writes"] + count["reads"]
            total_minimum += wanted["writes"] + wanted["reads"]
            verdict = "ok"
            if count["writes"] > wanted["writes"] or count["reads"] > wanted["reads"] or count["idle"]:
                verdict = "OVER"
            elif count["writes"] < wanted["writes"] or count["reads"] < wanted["reads"]:
                verdict = "UNDER"
            print("macro_access:   %s %-8s writes %4d of %4d, reads %4d of %4d (copy %d, drain %d, idle %d) %s"
                  % (macro, role, count["writes"], wanted["writes"], count["reads"], wanted["reads"],
                     count["copy"], count["drain"], count["idle"], verdict))
            if verdict != "ok":
                failures.append("tile %d %s: %s the minimum" % (tile, macro, "over" if verdict == "OVER" else "under"))
    print("macro_access: %d accesses in %d tiles, minimum %d" % (total_count, len(results), total_minimum))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default=os.path.join(ROOT, "tests", "cases", "workload"))
    parser.add_argument("log")
    args = parser.parse_args()
    failures = judge(args.log, load_tiles(args.case))
    for failure in failures:
        print("macro_access: %s" % failure, file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
