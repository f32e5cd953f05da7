#!/usr/bin/env python3
"""Equivalence of the design and a patched copy"""

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys

KIT_MODELS = "tb/models"
GATE_CELL = "ICGx1_ASAP7_75t_L"
MACROS = ("fakeram7_2048x39", "fakeram7_256x256")
KEPT_UNITS = ("clock_gate", "wasp_sse_pkg")
DEFAULT_UNITS = ("sequencer", "operand_buffer", "gate_unit", "mask_decode")


def progress(message):
    print(f"mutant proof: {message}", flush=True)


def run(command, log, cwd):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def yosys(build, name, text, what):
    """Run one script in the build folder and report a failure"""
    (build / f"{name}.ys").write_text(text)
    if run(["yosys", "-q", "-l", f"{name}.log", "-s", f"{name}.ys"], build / f"{name}.out", build):
        progress(f"{what} failed, see {build / (name + '.log')}")
        return False
    return True


def elaborate(side, source_root, design, env_units, build):
    """Flatten one side with the environment's units and the kit cells as black boxes"""
    files = " ".join(str(source_root / name) for name in design["files"])
    models = " ".join(str(path.resolve()) for path in sorted(pathlib.Path(KIT_MODELS).glob("*.sv")))
    defines = " ".join(f"-D {name}" for name in design.get("defines", []))
    top = design["top"]
    patterns = " ".join(f"{unit}$*" for unit in env_units)
    cells = " ".join(f"{cell}$*" for cell in (GATE_CELL,) + MACROS)
    return yosys(build, f"{side}_read",
                 f"read_slang --keep-hierarchy --ignore-assertions {defines} {models} {files} --top {top}\n"
                 f"hierarchy -top {top}\n"
                 "proc\n"
                 "memory_map\n"
                 f"blackbox {cells} {patterns}\n"
                 "flatten\n"
                 "opt_clean\n"
                 f"write_json {side}_flat.json\n",
                 f"reading the {side} side")


def gated_to_enables(path_in, path_out, top):
    """Move every register behind a clock gate onto the free clock with the gate's enable"""
    with open(path_in) as handle:
        netlist = json.load(handle)
    module = netlist["modules"][top]
    cells = module["cells"]
    used = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    for cell in cells.values():
        used += [bit for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
    next_bit = max(used) + 1

    # Give each gate one enable net, ENA or SE
    enables = {}
    for name, cell in list(cells.items()):
        if not cell["type"].startswith(GATE_CELL + "$"):
            continue
        connections = cell["connections"]
        cells[f"$gate_enable${name}"] = {
            "hide_name": 1, "type": "$or", "attributes": {},
            "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": connections["ENA"], "B": connections["SE"], "Y": [next_bit]},
        }
        enables[connections["GCLK"][0]] = (connections["CLK"], next_bit)
        next_bit += 1
        del cells[name]

    # Clock the gated registers from the gate's clock, loading with its enable
    moved = 0
    for cell in cells.values():
        if cell["type"] != "$dff" or cell["connections"]["CLK"][0] not in enables:
            continue
        clock, enable = enables[cell["connections"]["CLK"][0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"] = [enable]
        cell["connections"]["CLK"] = clock
        moved += 1

    # Every register must now run on one clock
    clocks = {tuple(cell["connections"]["CLK"]) for cell in cells.values()
              if cell["type"].startswith("$") and "CLK" in cell["connections"]}
    with open(path_out, "w") as handle:
        json.dump(netlist, handle)
    return len(enables), moved, len(clocks)


def cut(side, top, env_units, build):
    """Turn the environment's ports into ports of the side"""
    selections = " ".join(f"{top}/t:{unit}$*" for unit in env_units)
    selections += " " + " ".join(f"{top}/t:{macro}$*" for macro in MACROS)
    return yosys(build, f"{side}_cut",
                 f"read_json {side}_enables.json\n"
                 f"hierarchy -top {top}\n"
                 f"expose -evert {selections}\n"
                 "delete A:blackbox\n"
                 f"rename {top} {side}\n"
                 "opt_clean\n"
                 "select -assert-none t:* t:$* %d\n"
                 f"write_rtlil {side}.il\n",
                 f"cutting the {side} side")


def build_miter(build):
    return yosys(build, "miter",
                 "read_rtlil gold.il\n"
                 "read_rtlil gate.il\n"
                 "delete t:$scopeinfo\n"
                 "opt_expr -mux_undef\n"
                 "setundef -zero\n"
                 "miter -equiv -flatten -make_assert gold gate miter\n"
                 "hierarchy -top miter\n"
                 "delete gold gate\n"
                 "opt -fast\n"
                 "techmap\n"
                 "opt -fast\n"
                 "setundef -zero -init\n"
                 "dffunmap\n"
                 "aigmap\n"
                 "opt_clean\n"
                 "stat\n"
                 "write_aiger -zinit -map miter.map miter.aig\n",
                 "building the miter")


def solve(build, seconds):
    """Reduce the miter by signal correspondence, then search its reachable states"""
    log = build / "reduce.log"
    status = run(["yosys-abc", "-c", "read_aiger miter.aig; print_stats; dprove -v"], log, build)
    text = log.read_text()
    print_stats = re.search(r"i/o =\s*(\d+)/\s*(\d+)\s+lat =\s*(\d+)\s+and =\s*(\d+)", text)
    if print_stats:
        progress(f"miter of {print_stats.group(3)} registers and {print_stats.group(4)} gates")
    reduced = re.findall(r"^(Latch-corr|K-step).*Latches =\s*(\d+)", text, re.M)
    if reduced:
        progress(f"signal correspondence leaves {reduced[-1][1]} registers")
    if status:
        return "error", "the reduction ended with an error"
    if "Networks are equivalent" in text:
        return "equal", "proved by the reduction"
    failed = re.search(r"Output (\d+) of miter .* was asserted in frame (\d+)", text)
    if failed or "NOT EQUIVALENT" in text:
        frame = failed.group(2) if failed else "?"
        return "different", f"counterexample of {frame} cycles found by the reduction"
    if not (build / "sm01.aig").exists():
        return "undecided", "the reduction neither decided nor wrote its reduced miter"

    # Search every reachable state of the reduced miter
    log = build / "reach.log"
    status = run(["yosys-abc", "-c", f"read_aiger sm01.aig; print_stats; reach -T {seconds} -F 10000000 -B 20000000"],
                 log, build)
    text = log.read_text()
    if status:
        return "error", "the reachability search ended with an error"
    failed = re.search(r"was asserted in frame (\d+)", text)
    if failed:
        return "different", f"counterexample of {failed.group(1)} cycles found in the reachable states"
    fixed = re.search(r"The miter is proved unreachable after (\d+) iterations\.\s+Time =\s*([\d.]+) sec", text)
    if not fixed:
        return "undecided", "the reachability search stopped before a fixed point"
    return "equal", (f"the reachable states reach a fixed point after {fixed.group(1)} cycles, with no difference "
                     f"({float(fixed.group(2)):.0f} s)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--units", nargs="+", default=list(DEFAULT_UNITS))
    parser.add_argument("--seconds", type=int, default=7200)
    args = parser.parse_args()

    root = pathlib.Path.cwd()
    design = json.loads(pathlib.Path(args.design).read_text())
    build = pathlib.Path(args.build).resolve()
    units = [pathlib.Path(name).stem for name in design["files"]]
    env_units = [unit for unit in units if unit not in args.units and unit not in KEPT_UNITS
                 and not design["top"].startswith(unit)]

    # Plant the patch in a copy of the sources
    if build.exists():
        shutil.rmtree(build)
    (build / "gate").mkdir(parents=True)
    shutil.copytree(root / "rtl", build / "gate" / "rtl")
    with open(args.patch) as handle:
        if subprocess.run(["patch", "-s", "-p1", "-d", str(build / "gate")], stdin=handle).returncode:
            progress(f"{args.patch} does not apply")
            return 2
    progress(f"{design['top']}: {args.patch} against the design, units {' '.join(args.units)} kept whole")
    progress(f"the other units stand as one environment that both sides share: {' '.join(env_units)}")

    # Elaborate both sides, with clock gates as enables and the environment cut off
    for side, source in (("gold", root), ("gate", build / "gate")):
        if not elaborate(side, source, design, env_units, build):
            return 2
        gates, moved, clocks = gated_to_enables(build / f"{side}_flat.json", build / f"{side}_enables.json",
                                                design["top"])
        progress(f"{side}: {gates} clock gates, {moved} gated registers given their enable")
        if clocks != 1:
            progress(f"{side}: registers on {clocks} clocks after the clock gates were taken out")
            return 2
        if not cut(side, design["top"], env_units, build):
            return 2

    # Compare every output and every signal into the environment, from a start of zeros
    if not build_miter(build):
        return 2
    verdict, detail = solve(build, args.seconds)
    progress(f"{verdict}: {detail}")
    if verdict == "equal":
        progress("PASS: no input sequence tells the two apart")
        return 0
    if verdict == "different":
        progress("FAIL: the patched copy differs from the design")
        return 1
    progress("FAIL: no answer")
    return 2


if __name__ == "__main__":
    sys.exit(main())
