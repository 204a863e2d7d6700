# Genipa-BSD model self-checks

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bsd_model as model
import gen_cases

RESULTS = {"passed": 0, "failed": 0}


def check(name, function):
    try:
        function()
    except Exception as error:
        RESULTS["failed"] += 1
        print("FAIL %s: %s" % (name, error), flush=True)
        return
    RESULTS["passed"] += 1
    print("pass %s" % name, flush=True)


def expect(actual, wanted, what):
    if actual != wanted:
        raise AssertionError("%s is %r, expected %r" % (what, actual, wanted))


# Geometry

def check_geometry():
    for vtype in range(model.TYPE_COUNT):
        span = model.level_span(vtype)
        covered = []
        for region, anchor in enumerate(model.layer_anchors(vtype)):
            # Compare with the anchor formula of the RTL package
            if vtype == 0:
                formula = region
            elif vtype in model.WIDE_TYPES:
                formula = region * span * 2
            elif vtype in model.TALL_TYPES:
                formula = (region >> 1) * span * 4 + (region & 1) * span
            else:
                formula = region * span * 4
            expect(anchor, formula, "anchor of type %d region %d" % (vtype, region))
            positions = model.region_positions(vtype, anchor)
            expect(positions, sorted(positions), "position order of type %d at %d" % (vtype, anchor))
            expect(positions[0], anchor, "first position of type %d at %d" % (vtype, anchor))
            covered.extend(positions)
        expect(sorted(covered), list(range(64)), "coverage of layer %d" % vtype)
    expect(model.region_positions(5, 4), [4, 5, 6, 7, 12, 13, 14, 15], "16x32 at 4")
    expect(model.region_positions(2, 1), [1, 3], "8x16 at 1")


def check_default_tables():
    tables = model.default_tables()
    expect(tables["rate"], [0, 16, 32, 48, 64, 80, 96, 112, 128, 144, 160, 176], "default rate")
    expect(tables["weight"], [16] * 10, "default weight")
    expect(tables["bias"], [0, 4, 8, 12, 16, 20, 24, 28, 32, 36], "default bias")


# Quantization

def check_rounding():
    # Exact halves round away from zero for both signs
    expect(model.quantize(1, 0x0800), (1, 1, 128), "1 at step 0.5")
    expect(model.quantize(-1, 0x0800), (-1, 1, 128), "-1 at step 0.5")
    expect(model.quantize(3, 0x0800), (2, 2, 128), "3 at step 0.5")
    expect(model.quantize(-3, 0x0800), (-2, 2, 128), "-3 at step 0.5")
    expect(model.quantize(5, 0x1800), (8, 4, 128), "5 at step 1.5")
    expect(model.quantize(-5, 0x1800), (-8, 4, 128), "-5 at step 1.5")

    # Just below one half rounds toward zero
    expect(model.quantize(1, 0x07FF), (0, 0, 127), "1 at step 2047/4096")
    expect(model.quantize(-1, 0x07FF), (0, 0, 127), "-1 at step 2047/4096")
    expect(model.quantize(0, 0xFFFF), (0, 0, 0), "zero")


def check_q_saturation():
    expect(model.quantize(32767, 0xFFFF), (2047, 11, 0), "32767 at step ffff")
    expect(model.quantize(-32768, 0xFFFF), (-2047, 11, 0), "-32768 at step ffff")
    expect(model.quantize(-32767, 0xFFFF), (-2047, 11, 0), "-32767 at step ffff")

    # 32767 * 0x8123 = 264463 * 4096 + 3805, so the residual is 291/4096
    expect(model.quantize(32767, 0x8123), (2047, 11, 18), "32767 at step 8123")
    expect(model.quantize(-32767, 0x8123), (-2047, 11, 18), "-32767 at step 8123")
    expect(model.quantize(2047, 0x1000), (2047, 11, 0), "2047 at step 1.0")
    expect(model.quantize(-2048, 0x1000), (-2047, 11, 0), "-2048 at step 1.0")


def check_cost():
    tables = model.default_tables()
    expect(model.region_cost([0] * 64, 0, 0x1000, tables), 0, "empty 8x8")
    expect(model.region_cost([0] * 512, 5, 0x1000, tables), 20, "empty 16x32")

    # One exact half at weight 16 adds 16384 * 16 / 65536 = 4
    expect(model.region_cost([1] + [0] * 63, 0, 0x0800, tables), 20, "one half")

    # Three residuals of d = 45 sum to 97200 before one truncation
    coef = 1
    step = 45 * 16
    expect(model.quantize(coef, step), (0, 0, 45), "residual 45")
    expect(model.region_cost([coef] * 2 + [0] * 62, 0, step, tables), 0, "two residuals")
    expect(model.region_cost([coef] * 3 + [0] * 61, 0, step, tables), 1, "three residuals")


def check_cost_saturation():
    # Rates alone give 4096 * 255 + 255, and d = 18 adds 5163
    tables = gen_cases.TABLES_S
    expect(model.region_cost([32767] * 4096, 9, 0x8123, tables), 1048575, "saturated 64x64")
    expect(model.region_cost([32767] * 4095 + [0], 9, 0x8123, tables), 1048575, "saturated 64x64 less one")
    expect(model.region_cost([32767] * 4096, 9, 0xFFFF, tables), 4096 * 255 + 255, "64x64 without residual")

    # 4096 * 245 + 255 stays below the limit
    rate = list(tables["rate"])
    rate[11] = 245
    lower = {"rate": rate, "weight": [0] * 10, "bias": tables["bias"]}
    expect(model.region_cost([32767] * 4096, 9, 0xFFFF, lower), 4096 * 245 + 255, "unsaturated 64x64")


# Decisions

def square_costs(blocks, wide, tall, square):
    costs = {}
    for vtype in range(model.TYPE_COUNT):
        for anchor in model.layer_anchors(vtype):
            costs[(vtype, anchor)] = 100 if vtype == 0 else model.COST_MAX
    for index, cost in enumerate(blocks):
        costs[(0, index)] = cost
    costs[(1, 0)], costs[(1, 2)] = wide
    costs[(2, 0)], costs[(2, 1)] = tall
    costs[(3, 0)] = square
    return costs


def first_square(blocks, wide, tall, square):
    type_map, best_costs, log = model.decide(square_costs(blocks, wide, tall, square))
    return type_map[:4], best_costs[(4, 0)], log[0]["partition"]


def check_partition_example():
    # Greedy would take the top 16x8 at 49 and then the 16x16 at 95 < 99
    types, cost, partition = first_square((25, 25, 25, 25), (49, 60), (30, 30), 95)
    expect(types, [2, 2, 2, 2], "types of the example square")
    expect(cost, 60, "cost of the example square")
    expect(partition, "tall", "partition of the example square")


def check_ties():
    # A rectangle equal to its parts does not win
    types, cost, partition = first_square((20, 21, 22, 23), (41, 46), (50, 50), 87)
    expect(types, [0, 0, 0, 0], "rectangle tie")
    expect(cost, 86, "rectangle tie cost")

    # Equal partitions keep the wide one
    types, cost, partition = first_square((20, 20, 20, 20), (30, 45), (30, 45), 80)
    expect((types, cost, partition), ([1, 1, 0, 0], 70, "wide"), "partition tie")

    # A square equal to its best tiling does not win
    types, cost, partition = first_square((20, 21, 22, 23), (41, 46), (50, 50), 86)
    expect(types, [0, 0, 0, 0], "square tie")

    # One cost below wins
    types, cost, partition = first_square((20, 21, 22, 23), (40, 46), (50, 50), 86)
    expect((types, cost), ([1, 1, 0, 0], 85), "wide below its parts")
    types, cost, partition = first_square((20, 21, 22, 23), (41, 46), (50, 50), 85)
    expect((types, cost), ([3, 3, 3, 3], 85), "square below its tiling")


def check_decision_saturation():
    best_costs = {(16, 0): 600000, (16, 16): 600000, (16, 32): 200000, (16, 48): 200000}
    costs = {(7, 0): 1048575, (7, 32): 300000, (8, 0): 900000, (8, 16): 900000, (9, 0): 1048574}
    type_map = [0] * 64
    log = []
    model.merge_rectangles(16, costs, best_costs, type_map, log)
    entry = log[0]

    # The top 64x32 ties with the saturated sum of its parts, so it loses
    expect(entry["winners"], [(7, 32)], "winners at the saturated sums")
    expect(entry["wide_cost"], 1048575, "saturated wide partition")
    expect(entry["tall_cost"], 1048575, "saturated tall partition")
    expect(entry["partition"], "wide", "partition at the limit")
    model.merge_squares(16, costs, best_costs, type_map, log)
    expect(type_map[0], 9, "64x64 one below the limit")
    expect(best_costs[(64, 0)], 1048574, "tile cost")

    costs[(9, 0)] = 1048575
    type_map = [0] * 64
    best_costs = {(16, 0): 600000, (16, 16): 600000, (16, 32): 200000, (16, 48): 200000}
    model.merge_rectangles(16, costs, best_costs, type_map, [])
    model.merge_squares(16, costs, best_costs, type_map, [])
    expect(type_map[0], 0, "saturated 64x64 against a saturated tiling")


def check_tie_design():
    # Every decision of the tie tile must turn on one unit of any cost
    costs, _ = gen_cases.partition_costs_ties(random.Random(1))
    base = model.decide(costs)[0]
    expect(base, [0] * 64, "type map of the tie tile")
    for key in costs:
        changed = dict(costs)
        changed[key] += 1 if key[0] == 0 else -1
        if model.decide(changed)[0] == base:
            raise AssertionError("type %d at %d one unit off keeps the tiling" % key)


# Walker and drain

def check_walk_order():
    type_map = [0] * 64
    for position in model.region_positions(8, 0):
        type_map[position] = 8
    for anchor in (16, 20):
        for position in model.region_positions(5, anchor):
            type_map[position] = 5
    varblocks = model.walk(type_map)
    expect(varblocks[:3], [(8, 0), (5, 16), (5, 20)], "first varblocks")
    expect(varblocks[3:], [(0, position) for position in range(48, 64)], "8x8 varblocks")

    steps = [0x1000 + position for position in range(64)]
    words = model.decision_words(varblocks, steps)
    expect(words[1], ((0x1010 << 16) | (16 << 4) | 5, 0), "decision at 16")
    expect(words[-1], ((0x103F << 16) | (63 << 4), 1), "last decision")

    # Tag every buffer word with its position and slot
    buffer = [0] * 4096
    for address in range(512):
        buffer[address * 8] = address
    order = [word & 0xFFFF for word, _ in model.drain_words(varblocks, buffer)]
    positions = list(range(16)) + list(range(32, 48)) + [16, 17, 18, 19, 24, 25, 26, 27] + \
        [20, 21, 22, 23, 28, 29, 30, 31] + list(range(48, 64))
    expect(order, [position * 8 + slot for position in positions for slot in range(8)], "drain order")


def sample_tiles():
    rng = random.Random(7)
    tiles = []
    for _ in range(2):
        steps = gen_cases.distinct_steps(rng, 0x0800, 0x1800)
        tiles.append((gen_cases.target_tile(rng, gen_cases.random_tiling(rng), steps), gen_cases.TABLES_A))
    steps = gen_cases.saturation_steps(rng, True)
    tiles.append(({"layers": gen_cases.saturation_layers(rng, steps, gen_cases.left_positions()),
                   "steps": steps}, gen_cases.TABLES_S))
    return tiles


def check_buffers(tiles):
    def run():
        for tile, tables in tiles:
            result = model.run_layers(tile["layers"], tile["steps"], tables)
            expected = []
            for vtype, anchor in result["varblocks"]:
                # Take the winning layer's region straight from the stream
                start = model.layer_anchors(vtype).index(anchor) * model.region_size(vtype)
                coefs = tile["layers"][vtype][start:start + model.region_size(vtype)]
                values = [model.quantize(coef, tile["steps"][anchor])[0] & 0xFFFF for coef in coefs]
                for word in range(len(values) // 8):
                    expected.append(sum(values[word * 8 + element] << (16 * element) for element in range(8)))
            expect([word for word, _ in result["wc"]], expected, "winning coefficients")
            expect(len(result["wc"]), 512, "words a tile")
            expect(sum(last for _, last in result["wc"]), 1, "wc_tlast count")
    return run


def check_lanes(tiles, lanes):
    def run():
        for index, (tile, tables) in enumerate(tiles):
            reference = model.run_layers(tile["layers"], tile["steps"], tables, 4)
            beats = model.coef_beats(tile["layers"], lanes)
            count = -(-4096 // lanes)
            expect(len(beats), 10 * count, "beats a tile")
            for layer in range(10):
                layer_beats = beats[layer * count:(layer + 1) * count]
                expect([user for _, user, _ in layer_beats], [layer] * count, "tuser of layer %d" % layer)
                lasts = [last for _, _, last in layer_beats]
                expect(lasts, [0] * (count - 1) + [1], "tlast of layer %d" % layer)
                used = 4096 - (count - 1) * lanes
                expect(layer_beats[-1][0] >> (16 * used), 0, "padding of layer %d" % layer)
            expect(model.layers_from_beats(beats, lanes), tile["layers"], "layers from beats")
            result = model.run_tile(beats, tile["steps"], tables, lanes)
            for key in ("costs", "varblocks", "dec", "wc"):
                expect(result[key], reference[key], "%s of tile %d" % (key, index))
    return run


def check_status():
    layers = [[0] * 4096 for _ in range(10)]
    beats = model.coef_beats(layers, 4)
    expect(model.stream_status(beats, 4), 0, "clean stream")
    changed = list(beats)
    changed[5] = (0, 3, 0)
    expect(model.stream_status(changed, 4), model.STATUS_TUSER_ERR, "wrong tuser")
    changed = list(beats)
    changed[1023] = (0, 0, 0)
    expect(model.stream_status(changed, 4), model.STATUS_TLAST_ERR, "missing tlast")
    field = model.field_entries([0x1000] * 64)
    expect(model.field_status(field), 0, "clean field")
    field[10] = (0x1000, 1)
    expect(model.field_status(field), model.STATUS_QF_TLAST_ERR, "early qf_tlast")


# Case files

def check_case_files():
    fresh = gen_cases.build_cases(log=lambda line: None)
    for name, files in fresh.items():
        for file_name, text in files.items():
            path = os.path.join(gen_cases.CASES_DIR, name, file_name)
            if not os.path.exists(path):
                raise AssertionError("%s is missing" % path)
            with open(path) as handle:
                if handle.read() != text:
                    raise AssertionError("%s differs from a fresh generation" % path)

        # Check widths and counts against meta.hex
        lines = {file_name: text.splitlines() for file_name, text in files.items()}
        meta = [int(line, 16) for line in lines["meta.hex"][1:]]
        sizes = {"meta.hex": (8, 10), "tables.hex": (2, 64), "stim_coef.hex": (18, meta[2]),
                 "stim_qf.hex": (5, meta[3]), "exp_wc.hex": (33, meta[4]), "exp_dec.hex": (9, meta[5])}
        if "alt_wc.hex" in lines:
            sizes["alt_wc.hex"] = (33, meta[4])
            sizes["alt_dec.hex"] = (9, len(lines["alt_dec.hex"]) - 1)
            ends = sum(1 for line in lines["alt_dec.hex"][1:] if int(line, 16) >> 32)
            expect(ends, meta[1], "tiles of %s/alt_dec.hex" % name)
        for file_name, (width, count) in sizes.items():
            expect(lines[file_name][0], gen_cases.HEADER, "first line of %s/%s" % (name, file_name))
            body = lines[file_name][1:]
            expect(len(body), count, "lines of %s/%s" % (name, file_name))
            if any(len(line) != width for line in body):
                raise AssertionError("%s/%s has a line not %d digits wide" % (name, file_name, width))
        expect(meta[0], gen_cases.CASE_LANES, "LANES of %s" % name)
        expect(meta[2], meta[1] * 10 * model.beats_per_layer(meta[0]), "beats of %s" % name)
        expect(meta[4], meta[1] * 512, "words of %s" % name)


def main():
    parser = argparse.ArgumentParser(
        description="Run the self-checks of the reference model and compare tests/cases "
                    "with a fresh generation.",
        epilog="--inject-fault makes the model take a larger transform also when it costs exactly as much "
               "as its parts (a non-strict comparison), so several checks must fail. Use it to see that "
               "the checks can fail.")
    parser.add_argument("--inject-fault", action="store_true",
                        help="corrupt the comparison rule of the model before the checks run")
    args = parser.parse_args()
    if args.inject_fault:
        print("injecting a fault: the comparison rule is not strict", flush=True)
        model.wins = lambda candidate, alternative: candidate <= alternative

    check("geometry", check_geometry)
    check("default tables", check_default_tables)
    check("rounding at one half", check_rounding)
    check("q saturation", check_q_saturation)
    check("cost", check_cost)
    check("cost saturation", check_cost_saturation)
    check("partition example", check_partition_example)
    check("ties", check_ties)
    check("decision saturation", check_decision_saturation)
    check("tie tile", check_tie_design)
    check("walker and drain order", check_walk_order)
    check("stream status", check_status)

    print("building sample tiles", flush=True)
    tiles = sample_tiles()
    check("buffer contents", check_buffers(tiles))
    for lanes in (3, 4, 5, 6):
        check("lanes %d" % lanes, check_lanes(tiles, lanes))

    print("generating the cases again", flush=True)
    check("case files", check_case_files)

    print("%d passed, %d failed" % (RESULTS["passed"], RESULTS["failed"]))
    return 1 if RESULTS["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())
