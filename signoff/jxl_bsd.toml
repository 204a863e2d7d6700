include = "signoff/jxl_bsd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/jxl_bsd/synth.v"
odb = "build/flow/jxl_bsd/final.odb"
gds = "build/flow/jxl_bsd/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/jxl_bsd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/jxl_bsd_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Area and power recovery of release 1.1, against 65,194 routed cells,
# 8,572 um2 of cells and 13.5 mW outside the macros in release 1.0
[[goal]]
figure = "placed_cells"
max = 52000

[[goal]]
figure = "cell_area_um2"
max = 6900

[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 11.5

# Scan flops, the scan enable tree and the chains come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop is swapped for its scan twin at placement, and the chains are stitched by location after it; scan_out is tied low in the RTL until then"

# Reserved and unused port bits
[[allow]]
what = "constant_output"
names = ["dec_tdata[10]", "dec_tdata[11]", "dec_tdata[12]", "dec_tdata[13]", "dec_tdata[14]", "dec_tdata[15]"]
reason = "bits 15:10 of the decision word are zero by the specification"

[[allow]]
what = "unread_input"
names = ["pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]", "pstrb[1]", "pstrb[2]", "pstrb[3]"]
reason = "no register has a writable bit above bit 7, so only the low byte of the write data and its strobe are read"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "outside resets, each into the two-flop reset synchronizer of its own domain"

# APB handshake between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_registers.acknowledge", "u_registers.domain_reset"]
reason = "the four-phase request and acknowledge flags and the clk reset state, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.request_address", "u_apb_bridge.request_write", "u_apb_bridge.request_data", "u_apb_bridge.request_strobe", "u_registers.response_data"]
reason = "held access and read data, stable from before the flag is raised until it is acknowledged, and read only under the synchronized flag"

# Plan review fixes, each undone
[[fault]]
patch = "tests/faults/early_coef_ready.patch"
fails = "bench:run/test=flat"

[[fault]]
patch = "tests/faults/early_field_refill.patch"
fails = "bench:run/test=backpressure,verilator+error+limit+100"

[[fault]]
patch = "tests/faults/mid_tile_commit.patch"
fails = "bench:run/test=tables"

# Left without reset, the layer keeps its power-up value, so every reset run fails
[[fault]]
name = "layer_survives_reset_clk"
patch = "tests/faults/layer_survives_reset.patch"
fails = "bench:run/test=reset_clk,verilator+rand+reset+2"

[[fault]]
name = "layer_survives_reset_apb"
patch = "tests/faults/layer_survives_reset.patch"
fails = "bench:run/test=reset_apb,verilator+rand+reset+2"

[[fault]]
name = "layer_survives_reset_min"
patch = "tests/faults/layer_survives_reset.patch"
fails = "bench:run/test=reset_min,verilator+rand+reset+2"

[[fault]]
patch = "tests/faults/registered_wc_ready.patch"
fails = "bench:run/test=backpressure,verilator+error+limit+100"

[[fault]]
patch = "tests/faults/reset_read_data.patch"
fails = "bench:run/test=reset_min,verilator+rand+reset+2"

# Second reading fixes, each undone
[[fault]]
patch = "tests/faults/tile_before_field.patch"
fails = "bench:run/test=backpressure,verilator+error+limit+100"

[[fault]]
patch = "tests/faults/greedy_partition.patch"
fails = "bench:run/test=partition"

# Distortion truncated per term
[[fault]]
name = "truncated_distortion_partition"
patch = "tests/faults/truncated_distortion.patch"
fails = "bench:run/test=partition"

[[fault]]
name = "truncated_distortion_fractions"
patch = "tests/faults/truncated_distortion.patch"
fails = "bench:run/test=fractions"

[[fault]]
patch = "tests/faults/buffer_order_drain.patch"
fails = "bench:run/test=partition"

[[fault]]
patch = "tests/faults/idle_commit_missed.patch"
fails = "bench:run/test=idle_commit"

# Merge loop bypass
[[fault]]
patch = "tests/faults/no_bypass.patch"
fails = "bench:run/test=fractions"

# Merge unit review fixes, each undone
[[fault]]
patch = "tests/faults/saturated_candidate_wins.patch"
fails = "bench:run/test=fractions"

[[fault]]
patch = "tests/faults/tree_carry_compare.patch"
fails = "bench:run/test=fractions"

# Commit at a tile start, sequencer before the mend
[[fault]]
patch = "tests/faults/commit_start_late.patch"
fails = "bench:run/test=idle_commit"
