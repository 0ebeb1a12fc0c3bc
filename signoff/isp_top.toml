include = ["signoff/isp_top.limits.toml", "flow/isp_top/power_sources.toml"]
design = "design.json"
# The top's DRC and LVS read all twelve tiles flat
patience = 4

[files]
synth = "build/isp_top/synth/isp_top.v"
def = "build/isp_top/pnr/6_final.def"
gds = "build/isp_top/views/isp_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/isp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isp_top_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "isp_tile"
lef = "build/isp_tile/views/isp_tile.lef"
gds = "build/isp_tile/views/isp_tile.gds"
lib = { slow = "build/isp_tile/views/isp_tile_SS.lib", typical = "build/isp_tile/views/isp_tile_TT.lib", fast = "build/isp_tile/views/isp_tile_FF.lib" }

# PORTS
# Drivers and loads from the interface specification, beside the locked
# budgets. The stream budgets repeat the locked ones for shift mode.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "s_axis*"
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "m_axis*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "err_*"
output_ns = [0.0, 0.300]
load_ff = 4

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# RESET
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the block reset enters a two-flop synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0, "isp_tile/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flip-flops for scan flip-flops and stitches the chains through the tiles; the RTL leaves scan_in unread, drives scan_out low and ties each tile's scan_in low. The tile's own run proves its scan_in unread with scan_en low, so the tiles' scan_in pins are held low here as in the RTL"

# OUTLINE
# Frozen with the RTL, to half a database unit
[[goal]]
figure = "die_width_um"
min = 555.5515
max = 555.5525

[[goal]]
figure = "die_height_um"
min = 348.5695
max = 348.5705

# SPEED GRADE
# Releases 1.6 and 1.7 are the 1.6 GHz grade. The same layout serves the 1.5 GHz grade too
[[goal]]
figure = "period_ns"
max = 0.625

# POWER
# Release 1.5's goal, the block at least 20% under release 1.4's 221.805 mW on the
# workload (run R44), stays the budget at 625 ps. It is counted as release
# 1.4 counts it, with each tile at tile copy 0's power and each SRAM at its Liberty
# view plus the locked figure
[[goal]]
figure = "power_mw"
max = 177.4

# FAULTS
# ECO 2's geometry change taken back: must fail the main bench, which runs the
# odd-geometry test
[[fault]]
patch = "tests/faults/odd_geometry_taken_back.patch"
fails = "bench"

# Release 1.7's mends, each taken back: a tile write to register 128 or 129 and the
# refused binding's flag must fail the main bench, and the assertions after a scan
# shift must fire in the bench with the checks bound in
[[fault]]
patch = "tests/faults/tile_high_register_taken_back.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refusal_clear_taken_back.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/scan_qualifier_taken_back.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "a clock edge without an access"

# Release 1.5's SRAM clock gates and bus column stages, each broken. The assertions
# in checks/ must name each one in the simulator's run of the bench with the checks
# bound in, because the design check refuses a bench that binds into the design. The
# main bench alone misses the early SRAM gate, the word register that loads at every
# pixel and the column stage that loads with any write in every run, and the column
# stage without its apply term in its workload run.
[[fault]]
patch = "tests/faults/sram_gate_open_early.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "a clock edge without an access"

[[fault]]
patch = "tests/faults/sram_gate_misses_write.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "an access without exactly one clock edge"

[[fault]]
patch = "tests/faults/word_register_every_pixel.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "loads without a read of its SRAM in the cycle before"

[[fault]]
patch = "tests/faults/column_payload_without_apply.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "bus payload differs from release 1.4's last stage at a write or an apply"

[[fault]]
patch = "tests/faults/column_payload_any_write.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "bus payload changes without a write to its column or an apply"

[[fault]]
patch = "tests/faults/column_write_swapped.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "bus write or apply differs from release 1.4's last stage"

# Bit 0 of the window's shape register inverted. The mutant campaign's survivor
# inverts it in tile 11's stream 0 only, which the main bench misses, so the
# assertion on the shape of every valid centre must name it. This patch inverts it
# in every tile and stream, which the main bench also catches.
[[fault]]
patch = "tests/faults/window_shape_low_bit.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "a valid centre of the window carries a shape other than its stream's window mode"
