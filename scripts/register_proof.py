#!/usr/bin/env python3
"""Netlist register proof

Proves, bit by bit, that registers of a synthesized netlist take the next
value that tests/formal/register_references.v gives them. The logic in
front of each group of registers is cut at the registers and ports that
it reads, mapped to gates with the functions of the kit's cells, and
compared with the reference for every input value.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

COMBINATIONAL_GROUPS = ["INVBUF", "SIMPLE", "AO", "OA"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
MACROS = ["fakeram7_2048x39", "fakeram7_256x256"]
REFERENCES = Path(__file__).resolve().parent.parent / "tests/formal/register_references.v"

LANES_PER_BANK = 4
BUS_LANES = 8

# Core reset: the synchronizer's last stage and the ports that bypass it
RESET_INPUTS = [("reset_stage", ["u_reset_sync_core.stage2"]), ("rst_n", ["port:rst_n"]), ("test_mode", ["port:test_mode"])]


@dataclass
class Group:
    name: str
    reference: str
    outputs: list
    inputs: list


def bits(pattern, count, offset=0):
    return [pattern.format(offset + bit) for bit in range(count)]


# Groups of registers, by set
def lane_groups(lanes):
    for lane in range(lanes):
        bank, position = divmod(lane, LANES_PER_BANK)
        channel = lane // BUS_LANES
        prefix = f"bank[{bank}].lane[{position}]"
        yield Group(prefix, "product_reference",
                    [("product", bits(prefix + ".u_mac_lane.product[{}]", 16))],
                    [("weight", bits(f"bank[{bank}].u_secded_decoder.data[{{}}]", 8, 8 * position)),
                     ("activation", bits("u_operand_buffer.channel_activation[{}]", 8, 8 * channel))] + RESET_INPUTS)


def mask_groups(lanes):
    for value in range(BUS_LANES):
        yield Group(f"u_mask_decode value {value}", "mask_reference",
                    [("bytes", bits("u_mask_decode.mask_bytes[{}]", 8, 8 * value))],
                    [("gate", bits("u_mask_decode.mask_gate[{}]", 15, 15 * value)),
                     ("encoder", bits("u_mask_decode.mask_encoder[{}]", 8, 8 * value)),
                     ("load", ["u_mask_decode.mask_stage_valid"]),
                     ("held", bits("u_mask_decode.mask_bytes[{}]", 8, 8 * value))] + RESET_INPUTS)


def decoder_groups(lanes):
    for bank in range(lanes // LANES_PER_BANK):
        prefix = f"bank[{bank}].u_secded_decoder"
        yield Group(prefix, "decoder_reference",
                    [("data", bits(prefix + ".data[{}]", 32)),
                     ("single_error", [prefix + ".single_error"]),
                     ("double_error", [prefix + ".double_error"])],
                    [("word", bits(f"bank[{bank}].u_weight_bank.read_word[{{}}]", 39)),
                     ("valid", [f"bank[{bank}].u_weight_bank.read_valid"])] + RESET_INPUTS)


def encoder_groups(lanes):
    yield Group("u_csr.weight_word", "encoder_reference",
                [("word", bits("u_csr.weight_word[{}]", 39))],
                [("data", bits("u_apb_bridge.write_data[{}]", 32)),
                 ("inject_data", bits("u_csr.inject_data[{}]", 32)),
                 ("inject_check", bits("u_csr.inject_check[{}]", 7))] + RESET_INPUTS)


# Each set names the registers that its groups must account for, so that
# a register of the set that no group covers fails the proof
SETS = {
    "lanes": (lane_groups, re.compile(r"^bank\[\d+\]\.lane\[\d+\]\.u_mac_lane\.product\[\d+\]$")),
    "masks": (mask_groups, re.compile(r"^u_mask_decode\.mask_bytes\[\d+\]$")),
    "decoders": (decoder_groups, re.compile(r"^bank\[\d+\]\.u_secded_decoder\.(data\[\d+\]|single_error|double_error)$")),
    "encoder": (encoder_groups, re.compile(r"^u_csr\.weight_word\[\d+\]$")),
}


def library_files(library_dir):
    combinational = []
    sequential = []
    for threshold in THRESHOLDS:
        for group in COMBINATIONAL_GROUPS:
            matches = sorted(library_dir.glob(f"asap7sc7p5t_{group}_{threshold}_SS_nldm_*.lib.gz"))
            if not matches:
                raise SystemExit(f"register proof: FAIL, no {group} {threshold} library in {library_dir}")
            combinational.append(matches[-1])
        matches = sorted(library_dir.glob(f"asap7sc7p5t_SEQ_{threshold}_SS_nldm_*.lib"))
        if not matches:
            raise SystemExit(f"register proof: FAIL, no SEQ {threshold} library in {library_dir}")
        sequential.append(matches[-1])
    macros = [library_dir / f"{name}.lib" for name in MACROS]
    for path in macros:
        if not path.exists():
            raise SystemExit(f"register proof: FAIL, no {path}")
    return combinational, sequential, macros


def read_flip_flops(paths):
    """Return the names of the sequential cells and, for each flip-flop, its
    data pin and whether each output pin gives the held value inverted."""
    flops = {}
    sequential = set()
    for path in paths:
        for block in re.split(r"\n\s*cell\s*\(", path.read_text())[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            sequential.add(name)
            groups = re.findall(r"\bff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", block)
            if len(groups) != 1 or re.search(r"\b(latch|statetable)\s*\(", block):
                continue
            state, state_inverted, body = groups[0]
            next_state = re.search(r'next_state\s*:\s*"\s*(!?)\s*(\w+)\s*"', body)
            if not next_state:
                continue
            outputs = {}
            for pin, pin_body in re.findall(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n\s{4}\}", block, re.S):
                function = re.search(r'\bfunction\s*:\s*"\s*(!?)\s*(\w+)\s*"', pin_body)
                if not function or not re.search(r"direction\s*:\s*output", pin_body):
                    continue
                if function.group(2) not in (state, state_inverted):
                    continue
                inverted = (function.group(1) == "!") ^ (function.group(2) == state_inverted)
                outputs[pin] = inverted ^ (next_state.group(1) == "!")
            flops[name] = (next_state.group(2), outputs)
    return flops, sequential


def run_yosys(script, log_path, timeout, threads):
    """Run a script, returning an error message or None."""
    try:
        process = subprocess.run(["yosys", "-q", "-l", str(log_path), "-s", str(script)],
                                 capture_output=True, text=True, timeout=timeout,
                                 env=dict(os.environ, TMPDIR="/tmp", YOSYS_MAX_THREADS=str(threads)))
    except subprocess.TimeoutExpired:
        return f"no result within {timeout} s"
    if process.returncode != 0:
        errors = [line for line in process.stderr.splitlines() if "ERROR" in line]
        return (errors[-1] if errors else f"exit {process.returncode}") + f" (see {log_path})"
    return None


def register_name(cell):
    return cell.split("$", 1)[0]


def net_text(net):
    return f"n{net}" if isinstance(net, int) else f"1'b{net}"


def cut_cone(group, index, cells, driver, flops, sequential):
    """Return the Verilog module of the group's logic and its cell count, or
    the problems found."""
    sources = {}
    for port, names in group.inputs:
        for bit, name in enumerate(names):
            sources.setdefault(name, []).append(f"{port}[{bit}]")
    problems = []
    outputs = []
    for port, names in group.outputs:
        for bit, name in enumerate(names):
            cell = index.get(name)
            if cell is None:
                problems.append(f"no register {name}")
                continue
            cell_type = cells[cell]["type"]
            if cell_type not in flops:
                problems.append(f"{name} is a {cell_type}, not a flip-flop")
                continue
            outputs.append((f"{port}[{bit}]", cells[cell]["connections"][flops[cell_type][0]][0]))
    if problems:
        return None, 0, problems

    # Walk back from the data pins to registers and ports
    body = []
    assigns = {}
    visited = set()
    emitted = set()
    stack = [net for _, net in outputs]
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net in ("0", "1"):
            continue
        if isinstance(net, str) or net not in driver:
            problems.append(f"undriven or unknown net {net}")
            continue
        name, pin = driver[net]
        if name.startswith("port:"):
            source = name
        elif cells[name]["type"] in sequential or cells[name]["type"] in MACROS:
            source = register_name(name)
        else:
            if name not in emitted:
                emitted.add(name)
                cell = cells[name]
                connections = ", ".join(f".{port}({net_text(nets[0])})" for port, nets in sorted(cell["connections"].items()))
                body.append(f"  {cell['type']} \\{name} ({connections});")
                for port, direction in cell["port_directions"].items():
                    if direction == "input":
                        stack.extend(cell["connections"][port])
            continue
        if source not in sources:
            problems.append(f"reads {source}")
            continue
        inverted = False
        if not source.startswith("port:"):
            cell_type = cells[name]["type"]
            if cell_type not in flops or pin not in flops[cell_type][1]:
                problems.append(f"reads {source} through {cell_type} pin {pin}")
                continue
            inverted = flops[cell_type][1][pin]
        assigns[net] = ("~" if inverted else "") + sources[source][0]
    if problems:
        return None, 0, sorted(set(problems))

    module = f"cone_{re.sub(r'[^A-Za-z0-9]+', '_', group.name).strip('_')}"
    nets = {int(token) for token in re.findall(r"\(n(\d+)\)", "\n".join(body))} | {net for _, net in outputs} | set(assigns)
    ports = [port for port, _ in group.inputs] + [port for port, _ in group.outputs]
    lines = [f"module {module} ({', '.join(ports)});"]
    lines += [f"  input [{len(names) - 1}:0] {port};" for port, names in group.inputs]
    lines += [f"  output [{len(names) - 1}:0] {port};" for port, names in group.outputs]
    lines += [f"  wire n{net};" for net in sorted(nets)]
    lines += [f"  assign n{net} = {source};" for net, source in sorted(assigns.items())]
    lines += body
    lines += [f"  assign {target} = n{net};" for target, net in outputs]
    lines.append("endmodule")

    # Compare every output bit with the reference
    connections = lambda prefix: ", ".join(
        [f".{port}({port})" for port, _ in group.inputs] + [f".{port}({prefix}_{port})" for port, _ in group.outputs])
    lines += ["", f"module check_{module} ({', '.join([port for port, _ in group.inputs] + ['mismatch_' + port for port, _ in group.outputs])});"]
    lines += [f"  input [{len(names) - 1}:0] {port};" for port, names in group.inputs]
    for port, names in group.outputs:
        lines += [f"  output [{len(names) - 1}:0] mismatch_{port};",
                  f"  wire [{len(names) - 1}:0] netlist_{port};",
                  f"  wire [{len(names) - 1}:0] reference_{port};"]
    lines.append(f"  {module} netlist ({connections('netlist')});")
    lines.append(f"  {group.reference} reference ({connections('reference')});")
    lines += [f"  assign mismatch_{port} = netlist_{port} ^ reference_{port};" for port, _ in group.outputs]
    lines.append("endmodule")
    return (module, "\n".join(lines)), len(body), []


def prove_bits(group, stem, timeout):
    """Return the solver's answer for each output bit, or a problem.

    Each mismatch output is proved constant zero on its own: its cone is
    collapsed to a BDD, and the solver then decides what is
    left, which is nothing when the BDD is a constant. The solver alone
    takes minutes a bit on the multipliers."""
    inputs = set()
    outputs = {}
    for line in Path(f"{stem}.map").read_text().splitlines():
        kind, index, bit, name = line.split()
        if kind == "input":
            inputs.add((name, int(bit)))
        elif kind == "output" and name.startswith("mismatch_"):
            outputs[(name[len("mismatch_"):], int(bit))] = int(index)
        else:
            return None, f"unexpected {kind} {name} in the miter"
    expected_inputs = {(port, bit) for port, names in group.inputs for bit in range(len(names))}
    if not inputs <= expected_inputs:
        return None, f"miter inputs {sorted(inputs - expected_inputs)} are not the group's"
    targets = [(port, bit) for port, names in group.outputs for bit in range(len(names))]
    if sorted(outputs) != sorted(targets):
        return None, f"miter outputs differ from the {len(targets)} registers"
    commands = "".join(f"read_aiger {stem}.aig; strash; cone -O {outputs[target]}; collapse; strash; iprove; " for target in targets)
    try:
        process = subprocess.run(["yosys-abc", "-c", commands], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"no answer within {timeout} s"
    Path(f"{stem}.log").write_text(process.stdout + process.stderr)
    answers = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b", process.stdout, re.M)
    if process.returncode != 0 or len(answers) != len(targets):
        return None, f"the solver gave {len(answers)} answers for {len(targets)} bits (exit {process.returncode})"
    return dict(zip(targets, answers)), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--sets", default="lanes", help="comma-separated sets of registers: " + ", ".join(SETS))
    parser.add_argument("--work", required=True)
    parser.add_argument("--label", default="register proof")
    parser.add_argument("--timeout", type=int, default=120, help="seconds for one group's proof")
    parser.add_argument("--jobs", type=int, default=3, help="groups proved at once, and threads of the synthesis tool")
    parser.add_argument("--library-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    arguments = parser.parse_args()
    label = arguments.label
    started = time.monotonic()

    chosen = arguments.sets.split(",")
    for name in chosen:
        if name not in SETS:
            print(f"{label}: FAIL, no set {name}")
            return 1
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    for pattern in ("*.ys", "*.log", "*.json", "*.v", "*.aig", "*.map"):
        for stale in work.glob(pattern):
            stale.unlink()
    combinational, sequential, macros = library_files(Path(arguments.library_dir))
    flops, sequential_cells = read_flip_flops(sequential)

    # Flatten the netlist with every cell a black box
    print(f"{label}: flattening {arguments.netlist}")
    script = work / "flatten.ys"
    script.write_text(
        "".join(f"read_liberty -lib {path}\n" for path in combinational + sequential + macros)
        + f"read_verilog {Path(arguments.netlist).resolve()}\n"
        + f"hierarchy -check -top {arguments.top}\n"
        + "flatten\n"
        + f"write_json {(work / 'flat.json').resolve()}\n")
    error = run_yosys(script, work / "flatten.log", 600, arguments.jobs)
    if error:
        print(f"{label}: FAIL, the netlist could not be flattened: {error}")
        return 1
    design = json.loads((work / "flat.json").read_text())["modules"][arguments.top]
    (work / "flat.json").unlink()
    cells = design["cells"]

    # Map every net to its driver and every register to its cell
    driver = {}
    for name, cell in cells.items():
        for pin, direction in cell["port_directions"].items():
            if direction != "input":
                for net in cell["connections"][pin]:
                    driver[net] = (name, pin)
    for name, port in design["ports"].items():
        if port["direction"] == "input":
            for bit, net in enumerate(port["bits"]):
                driver[net] = (f"port:{name}" if len(port["bits"]) == 1 else f"port:{name}[{bit}]", None)
    index = {}
    for name, cell in cells.items():
        if cell["type"] in flops:
            index.setdefault(register_name(name), []).append(name)
    duplicates = sorted(name for name, names in index.items() if len(names) > 1)
    index = {name: names[0] for name, names in index.items()}

    # Check that the groups cover every register of each set
    failures = [f"register {name} has {len(names)} cells" for name in duplicates]
    groups = []
    for name in chosen:
        build, pattern = SETS[name]
        members = list(build(arguments.lanes))
        covered = {register for group in members for _, names in group.outputs for register in names}
        found = {register for register in index if pattern.match(register)}
        print(f"{label}: {name}, {len(members)} groups, {len(covered)} registers expected, {len(found)} found")
        if found != covered:
            failures += [f"no register {register}" for register in sorted(covered - found)]
            failures += [f"{register} is in no group" for register in sorted(found - covered)]
        groups += [(name, group) for group in members]

    # Cut the logic of each group at registers and ports
    modules = []
    for set_name, group in groups:
        module, cell_count, problems = cut_cone(group, index, cells, driver, flops, sequential_cells)
        failures += [f"{group.name}: {problem}" for problem in problems]
        if module:
            modules.append((set_name, group, module[0], module[1], cell_count))
    if failures:
        for failure in failures:
            print(f"{label}: FAIL, {failure}")
        print(f"{label}: FAIL, nothing proved")
        return 1
    (work / "cones.v").write_text("\n\n".join(text for _, _, _, text, _ in modules) + "\n")

    # Map each miter to an and-inverter graph with the cells' functions
    print(f"{label}: mapping {len(modules)} groups with the cell functions of {arguments.library_dir}")
    script = work / "miters.ys"
    # Flatten every miter in one pass, drop all but the miters, and write
    # each as the top module
    commands = "".join(f"read_liberty {path}\n" for path in combinational)
    commands += f"read_verilog {REFERENCES} {(work / 'cones.v').resolve()}\n"
    commands += "hierarchy -check\nproc\nflatten\ndelete check_* %n\ncheck -assert\ntechmap\nopt_clean\naigmap\nopt_clean\n"
    for _, _, module, _, _ in modules:
        stem = (work / module).resolve()
        commands += f"setattr -mod -unset top *\nsetattr -mod -set top 1 check_{module}\nwrite_aiger -map {stem}.map {stem}.aig\n"
    script.write_text(commands)
    error = run_yosys(script, work / "miters.log", 600, arguments.jobs)
    if error:
        print(f"{label}: FAIL, the miters could not be built: {error}")
        return 1

    # Prove every register bit on its own
    def prove_group(item):
        group_started = time.monotonic()
        answers, problem = prove_bits(item[1], work / item[2], arguments.timeout)
        return answers, problem, time.monotonic() - group_started

    totals = {name: [0, 0] for name in chosen}
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = zip(modules, pool.map(prove_group, modules))
        for (set_name, group, module, _, cell_count), (answers, problem, seconds) in results:
            count = sum(len(names) for _, names in group.outputs)
            totals[set_name][1] += count
            if problem:
                failures.append(f"{group.name}: {problem}")
                print(f"{label}: {group.name} FAIL, {problem}")
                continue
            failed = [(port, bit) for (port, bit), answer in answers.items() if answer != "UNSATISFIABLE"]
            totals[set_name][0] += count - len(failed)
            if failed:
                words = {"SATISFIABLE": "differs", "UNDECIDED": "undecided"}
                details = ", ".join(f"{port}[{bit}] {words[answers[(port, bit)]]}" for port, bit in failed)
                failures.append(f"{group.name}: {details}")
                print(f"{label}: {group.name} FAIL, {count - len(failed)} of {count} bits proved, {details}")
            else:
                print(f"{label}: {group.name} {count} of {count} bits proved ({cell_count} cells, {seconds:.1f} s)")

    # Sum up
    for name in chosen:
        print(f"{label}: {name} {totals[name][0]} of {totals[name][1]} bits proved")
    proved = sum(total[0] for total in totals.values())
    expected = sum(total[1] for total in totals.values())
    print(f"{label}: {proved} of {expected} register bits proved in {time.monotonic() - started:.0f} s")
    if failures or proved != expected or expected == 0:
        print(f"{label}: FAIL")
        return 1
    print(f"{label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
