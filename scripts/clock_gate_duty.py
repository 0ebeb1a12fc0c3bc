#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import power_breakdown as layout  # noqa: E402

# A probe bound into every clock gate counts the clock's rising edges and those that
# pass the gate, and prints both when the bench finishes.
PROBE = """\
module gate_duty_probe (
  input logic clk,
  input logic clk_gated
);
  longint unsigned edges = 0;
  longint unsigned open_edges = 0;
  always @(posedge clk) edges++;
  always @(posedge clk_gated) open_edges++;
  final $display("GATE_DUTY %m %0d %0d", open_edges, edges);
endmodule

bind isp_clock_gate gate_duty_probe duty_probe (.clk(clk), .clk_gated(clk_gated));
"""

# Why a register has no gate, by its name at each level (read from the RTL)
REASONS = {
    "reset": "reset copy, synchronizer or stretch counter: follows the reset in every cycle",
    "phase": "slot phase or stream bit: changes in every cycle",
    "qualifier": "one-cycle qualifier (valid, strobe, enable, select): loads in every cycle so that it falls again",
    "input": "input register without an enable in the RTL: loads in every cycle",
    "state": "counter, pointer or flag with a synchronous reset: the RTL holds it with a mux on the free clock",
    "spare": "spare flip-flop: D tied, clocked by the free-running tree",
}
RULES = {
    "isp_tile": [
        (r"reset_n", "reset"),
        (r"input_stream|stage1_stream|link_out_tag|.*\.stream(_out)?", "phase"),
        (r"input_valid|bus_valid|bus_apply|link_out_valid|.*\.valid(_out)?|.*\.centre_valid", "qualifier"),
        (r"input_data|input_tag|bus_stream|bus_address|bus_data", "input"),
        (r".*\.(column|row|self_shifts)", "state"),
        (r"spare_\*_\w+", "spare"),
    ],
    "isp_top": [
        (r"u_reset_ctrl\..*|.*\.reset", "reset"),
        (r".*\.phase|u_crossbar\.destination_tag", "phase"),
        (r".*\.(in_valid|link_valid|link_out_valid|port_valid|info_valid|config_valid|chip_enable|write_enable"
         r"|destination_valid|slot_enable|slot_source|stage_strobe|stage_apply|apply|write"
         r"|apply_request|cfg_apply|m_axis_tvalid|m_axis_tlast|m_axis_tuser|s_axis_tready|ready_delayed)", "qualifier"),
        (r".*\.(port_data|port_last|port_user)", "input"),
        (r".*\.(column|row|count|drain_count|read_pointer|write_pointer|last_column|last_row|flush_end|flushing"
         r"|row_two|row_three|row_output|bind_pending|owned|owner|refused|expect_header|range_error|err_format"
         r"|err_overflow|format_set|overflow_set|apply_pending|apply_wait|drop_line|format_error|frame_ended"
         r"|frame_open|pad_frame|pad_line|seen_frame|dropping|first_pixel|full|not_empty|overflow_error)", "state"),
        (r"spare_\*_\w+", "spare"),
    ],
}


def fail(message):
    sys.exit(f"clock_gate_duty: {message}")


def register_name(flop):
    if flop.startswith("spare_"):
        return re.sub(r"^spare_\d+_(\w+?)_\d+$", r"spare_*_\1", flop)
    return collapse(re.sub(r"(\[\d+\])?\$.*$", "", flop))


def simulate(args, work):
    root = Path(args.root).resolve()
    try:
        design = json.loads((root / args.design).read_text())
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {args.design}: {error}")
    bench = design.get("bench") or fail(f"{args.design} names no bench")
    work.mkdir(parents=True, exist_ok=True)
    probe = work / "gate_duty_probe.sv"
    probe.write_text(PROBE)
    file_list = work / "bench.f"
    file_list.write_text("".join(f"{root / name}\n" for name in bench["files"]))
    options = [f"-I {root / folder}" for folder in bench.get("inc", [])]
    options += [str(root / model) for model in args.models]
    options += [str(root / name) for name in design["files"]]
    options.append(str(probe))
    plusargs = f"+test={args.test} +period_ns={args.period_ns}"
    recipe = (f"gate_duty:\n\t$(call simulate,{file_list},{bench['top']},{plusargs},{args.seed},"
              f"{' '.join(options)})\n")
    project = Path(__file__).resolve().parent.parent
    command = ["make", "-s", "--no-print-directory", "-C", str(project), "-f", "tools/tools.mk",
               f"--eval={recipe}", "gate_duty"]
    run = subprocess.run(command, capture_output=True, text=True, stdin=subprocess.DEVNULL)
    (work / "bench.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        fail(f"the workload run failed (exit {run.returncode}); see {work / 'bench.log'}")
    lines = run.stdout.splitlines()
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"the workload run did not pass; see {work / 'bench.log'}")
    cycles = [int(line.split()[2]) for line in lines if line.startswith("FIGURE cycles ")]
    if len(cycles) != 1:
        fail(f"the workload run printed {len(cycles)} cycle figures")
    duty = {}
    for line in lines:
        if line.startswith("GATE_DUTY"):
            words = line.split()
            if len(words) != 4 or not words[1].endswith(".duty_probe"):
                fail(f"unread probe line: {line}")
            path = words[1][:-len(".duty_probe")]
            prefix = f"{bench['top']}.dut."
            if not path.startswith(prefix):
                fail(f"probe outside the design: {line}")
            duty[path[len(prefix):]] = (int(words[2]), int(words[3]))
    if not duty:
        fail("the workload run printed no probe line")
    return cycles[0], duty


def level_view(name, def_file, signoff, directions, clock_port):
    masters, ports, nets = layout.read_def(def_file)
    netlist = layout.Netlist(masters, ports, nets, directions)
    _, gates, flop_gate, macros, _ = layout.trace_clock(netlist, clock_port)
    activity = layout.read_activity(Path(signoff) / "activity" / "activity.tcl")
    root = activity.get(clock_port)
    if not root or root[0] <= 0:
        fail(f"no clock activity on {clock_port} in {signoff}")
    behind = defaultdict(int)
    for flop, gate in flop_gate.items():
        behind[gate] += 1
    signoff_duty = {}
    for gate in gates:
        clock = activity.get(f"{gate}.CLK")
        gated = activity.get(f"{gate}.GCLK")
        if clock is None or gated is None or clock[0] <= 0:
            fail(f"no activity on {gate} in {signoff}")
        signoff_duty[gate] = gated[0] / clock[0]
    changes = {}
    for flop in flop_gate:
        output = activity.get(f"{flop}.QN") or activity.get(f"{flop}.Q")
        if output is None:
            fail(f"no activity on the output of {flop} in {signoff}")
        changes[flop] = output[0] / root[0]
    return {"name": name, "masters": masters, "gates": gates, "flop_gate": flop_gate, "behind": behind,
            "signoff_duty": signoff_duty, "changes": changes, "macros": macros}


def collapse(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description="Clock gates' open share over the workload, and the flip-flops left ungated.")
    parser.add_argument("--root", required=True, help="the release's project root")
    parser.add_argument("--design", required=True, help="the top's design file, relative to --root")
    parser.add_argument("--models", nargs="+", required=True, help="the bench's cell models, relative to --root")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("MODULE", "DEF", "SIGNOFF"),
                        help="a level's module, final DEF and sign-off folder")
    parser.add_argument("--tile-path", default="g_tile[{n}].u_tile", help="a tile copy's path at the top")
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--test", default="workload")
    parser.add_argument("--seed", default="1")
    parser.add_argument("--period-ns", default="0.667")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--work", required=True, help="scratch folder for the probe, file list and log")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cycles, rtl = simulate(args, Path(args.work))
    directions = layout.read_directions(args.lef)
    period_ps = round(float(args.period_ns) * 1000)

    lines = ["generated by scripts/clock_gate_duty.py", ""]
    lines.append(f"Workload: +test={args.test}, seed {args.seed}, {cycles} cycles of {period_ps} ps "
                 f"({cycles * float(args.period_ns) / 1000:.2f} us), from the first clock edge to the bench's end, "
                 f"reset and configuration included.")
    lines.append("duty_rtl: share of the clock's rising edges that pass the gate, counted by a probe bound into "
                 "every isp_clock_gate of the RTL in that run (the bench's own gate model).")
    lines.append("duty_signoff: GCLK transition density over CLK transition density of the gate cell in the "
                 "sign-off's activity (the final netlist in the same workload; the tile's run simulates copy 0).")
    lines.append("flops: flip-flops whose clock pin the final DEF connects to the gate's output, through the "
                 "clock tree.")
    lines.append("")

    appendix = []
    for module, def_file, signoff in args.level:
        view = level_view(module, def_file, signoff, directions, args.clock_port)
        tile = module != "isp_top" and args.tiles > 0
        rows = []
        inferred = []
        for gate in sorted(view["gates"]):
            path = gate[:-len(".gate")] if gate.endswith(".gate") else None
            if tile:
                copies = [rtl.get(f"{args.tile_path.format(n=n)}.{path}") for n in range(args.tiles)]
                if path is None or any(copy is None for copy in copies):
                    inferred.append(gate)
                    continue
                shares = [open_edges / edges for open_edges, edges in copies]
                rows.append((path, view["behind"][gate], shares[0], min(shares), max(shares), view["signoff_duty"][gate]))
            else:
                found = rtl.get(path) if path else None
                if found is None:
                    inferred.append(gate)
                    continue
                share = found[0] / found[1]
                rows.append((path, view["behind"][gate], share, share, share, view["signoff_duty"][gate]))
        rtl_gates = {key for key in rtl if key.startswith(args.tile_path.format(n=0) + ".")} if tile else \
            {key for key in rtl if not re.match(re.escape(args.tile_path).replace(r"\{n\}", r"\d+"), key)}
        flops = len(view["flop_gate"])
        gated = sum(count for gate, count in view["behind"].items() if gate)
        lines.append(f"{module.upper()}")
        lines.append(f"{len(view['gates'])} clock gate cells in the final DEF, {len(rows)} of them isp_clock_gate "
                     f"instances of the RTL ({len(rtl_gates)} in the RTL run), {len(inferred)} not from the RTL; "
                     f"{gated} of {flops} flip-flops behind a gate")
        if view["macros"]:
            kinds = defaultdict(lambda: [0, 0])
            for instance, gate in view["macros"].items():
                kinds[view["masters"][instance]][1 if gate else 0] += 1
            lines.append("macro clock pins: " + ", ".join(f"{master} {free_count} free-running, {gated_count} gated"
                                                          for master, (free_count, gated_count) in sorted(kinds.items())))
        for gate in inferred:
            lines.append(f"gate not in the RTL run: {gate}, duty_signoff {view['signoff_duty'][gate]:.4f}, "
                         f"{view['behind'][gate]} flops")
        weighted = sum(row[1] * row[5] for row in rows)
        free = view["behind"][None]
        lines.append(f"clock edges reaching flip-flops: {100 * (weighted + free) / flops:.1f}% of those of a "
                     f"free-running clock on every flip-flop (sign-off duties, flop-weighted; ungated flops at 100%)")
        lines.append("")

        # Tile copies of the RTL run
        if tile:
            lines.append("tile copies in the RTL run (edges: flop-weighted share of free-running clock edges, with "
                         "the DEF's flops per gate and each copy's duties; output: output_gate duty)")
            lines.append(f"{'copy':<18}{'edges':>9}{'output':>9}")
            for n in range(args.tiles):
                prefix = args.tile_path.format(n=n)
                edges = free
                for gate, count in view["behind"].items():
                    if gate:
                        open_edges, all_edges = rtl[f"{prefix}.{gate[:-len('.gate')]}"]
                        edges += count * open_edges / all_edges
                output = rtl.get(f"{prefix}.output_gate")
                output_share = f"{output[0] / output[1]:9.4f}" if output else f"{'-':>9}"
                lines.append(f"{prefix:<18}{edges / flops:9.4f}{output_share}")
            lines.append("")

        # Families of gates, indices collapsed
        families = defaultdict(list)
        for row in rows:
            families[collapse(row[0])].append(row)
        width = max([len(row[0]) for row in rows] + [len(name) for name in families]) + 2
        header = f"{'gate':<{width}}{'gates':>6}{'flops':>7}{'rtl_copy0' if tile else 'rtl':>11}{'rtl_min':>9}" \
                 f"{'rtl_max':>9}{'signoff':>9}"
        lines.append("by family (duty as a share of cycles; the flop-weighted mean over the family, min and max over "
                     "its gates" + (" and copies" if tile else "") + ")")
        lines.append(header)
        for family, members in sorted(families.items(), key=lambda item: -sum(row[1] for row in item[1])):
            count = sum(row[1] for row in members)
            weight = count or len(members)

            def mean(index):
                return sum((row[1] or (0 if count else 1)) * row[index] for row in members) / weight

            lines.append(f"{family:<{width}}{len(members):>6}{count:>7}{mean(2):>11.4f}{min(row[3] for row in members):>9.4f}"
                         f"{max(row[4] for row in members):>9.4f}{mean(5):>9.4f}")
        lines.append("")
        lines.append("each gate")
        lines.append(header)
        for path, count, copy0, low, high, signoff_share in rows:
            lines.append(f"{path:<{width}}{'':>6}{count:>7}{copy0:>11.4f}{low:>9.4f}{high:>9.4f}{signoff_share:>9.4f}")
        lines.append("")

        # Ungated flip-flops
        groups = defaultdict(list)
        for flop, gate in view["flop_gate"].items():
            if gate is None:
                groups[register_name(flop)].append(flop)
        unexplained = 0
        lines.append(f"ungated flip-flops: {free}, by register (changes: output transitions a cycle, mean over its bits, "
                     f"from the sign-off's activity)")
        width = max(len(register) for register in groups) + 2 if groups else 10
        lines.append(f"{'register':<{width}}{'flops':>6}{'changes':>9}  reason")
        for register in sorted(groups):
            members = groups[register]
            reason = next((REASONS[kind] for pattern, kind in RULES.get(module, [])
                           if re.fullmatch(pattern, register)), None)
            if reason is None:
                reason = "no reason recorded"
                unexplained += len(members)
            share = sum(view["changes"][flop] for flop in members) / len(members)
            lines.append(f"{register:<{width}}{len(members):>6}{share:>9.3f}  {reason}")
        if unexplained:
            lines.append(f"{unexplained} ungated flip-flops have no reason recorded")
        lines.append("")
        appendix.append(f"{module}: each ungated flip-flop ({free})")
        appendix += sorted(flop for members in groups.values() for flop in members)
        appendix.append("")

    print("\n".join(lines))
    lines.append("EACH UNGATED FLIP-FLOP")
    lines += appendix
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
