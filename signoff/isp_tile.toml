include = ["signoff/isp_tile.limits.toml", "flow/isp_tile/power_sources.toml"]
design = "designs/isp_tile.json"

[files]
synth = "build/isp_tile/synth/isp_tile.v"
def = "build/isp_tile/pnr/6_final.def"
gds = "build/isp_tile/views/isp_tile.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/isp_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isp_tile_shift.sdc"]

# MACROS
# The line-buffer SRAMs of the top, which the bench around the tile simulates
[[macro]]
name = "fakeram_256x128"

# PORTS
# Budgets from the top's hop budget, driven and loaded by the top's repeaters
[[timing.port]]
name = "*"
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps the flip-flops for scan flip-flops and stitches the chains; the RTL leaves scan_in unread and drives scan_out low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["link_in_tag"]
reason = "only the RTL's slot assertion reads the tag, and synthesis drops assertions; the pin keeps the link whole at the top"

# BENCHES
# Link output tag in every cycle after reset, valid or not
[[extra_bench]]
top = "isp_tile_tag_tb"
files = ["tb/isp_tile_tag_tb.sv"]
plusargs = ["+test=tag"]
timescale = "1ns/1ps"

# An apply in the cycle of a write takes the pending word from before it, for every pending word of both streams
[[extra_bench]]
top = "isp_tile_apply_tb"
files = ["tb/isp_tile_apply_tb.sv"]
plusargs = ["+test=apply"]
timescale = "1ns/1ps"

# OUTLINE
# Frozen with the RTL, to half a database unit; the top's floorplan is built from it
[[goal]]
figure = "die_width_um"
min = 81.2155
max = 81.2165

[[goal]]
figure = "die_height_um"
min = 96.6595
max = 96.6605

# SPEED GRADE
# Releases 1.6 and 1.7 are the 1.6 GHz grade. The same layout serves the 1.5 GHz grade too
[[goal]]
figure = "period_ns"
max = 0.625

# POWER
# Release 1.5's goal, at least 5% under release 1.4's 7.564 mW on the workload (run R44),
# stays the budget at 625 ps
[[goal]]
figure = "power_mw"
max = 7.19

# FAULTS
# ECO 2's changes, each taken back, and ALU operation 7's low side broken: each must
# fail the main bench, which runs the reserved-MODE and step tests
[[fault]]
patch = "tests/faults/mode_refusal_taken_back.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/step_low_side.patch"
fails = "bench"

# Release 1.5's gated input and bus registers and the pre-adder's held select, each
# broken. The assertions in checks/ must name each one in the simulator's run of the
# bench with the checks bound in, because the design check refuses a bench that binds
# into the design. The main bench alone misses the three gates left open too long in
# every run, and the bus gate without its apply term in 3 of its 12.
[[fault]]
patch = "tests/faults/input_gate_misses_write.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "tile input register differs from its free-running shadow at a valid pixel"

[[fault]]
patch = "tests/faults/input_gate_open_after_valid.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "tile input register loads without a valid pixel"

[[fault]]
patch = "tests/faults/held_sample_read.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "the pre-adder reads a held input sample that differs from its free-running shadow"

[[fault]]
patch = "tests/faults/bus_gate_without_apply.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "tile bus register differs from its free-running shadow at a write or an apply"

[[fault]]
patch = "tests/faults/bus_gate_open.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "tile bus register loads without a write or an apply"

[[fault]]
patch = "tests/faults/preadd_select_held_index.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "stage 2 of the pre-adder loads from a select other than release 1.4's"

[[fault]]
patch = "tests/faults/preadd_stage3_current_select.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "stage 3 of the pre-adder loads coefficients other than release 1.4's"

[[fault]]
patch = "tests/faults/preadd_select_either_stream.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "the pre-adder select moves in a cycle without a stage-2 load"

# The held streams of the MAC's rounding, the ALU and the lookup, each broken. The
# main bench alone misses both stream registers that load in every cycle, in every
# run, and the lookup's stream taken a stage early in 8 of its 12.
[[fault]]
patch = "tests/faults/mac_held_stream_late.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "stage 8 of the MAC rounds by a stream other than release 1.4's"

[[fault]]
patch = "tests/faults/mac_sample_stream_free.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "a held stream of the MAC changes without a load of its stage"

[[fault]]
patch = "tests/faults/alu_sample_stream_free.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "the held stream of the ALU changes without a load of stage 9"

[[fault]]
patch = "tests/faults/lookup_stream_from_mac.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "stage 10 of the lookup selects by a stream other than release 1.4's"

# The ALU's and the lookup's selects taken back to the free stream bit. The results
# are the same, so the main bench alone passes all 12 runs with either.
[[fault]]
patch = "tests/faults/alu_select_free_stream.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "the ALU selects its operands by a stream other than that of its held samples"

[[fault]]
patch = "tests/faults/lookup_select_free_stream.patch"
command = "make bench BENCH_LIST=checks/isp_checks.f"
says = "the lookup selects its knots by a stream other than that of its held samples"
