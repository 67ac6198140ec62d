#!/usr/bin/env python3
# ====================================================================
# scan_shift.py
# Scan shift simulation of every chain in a netlist
# ====================================================================

import argparse
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

DOMAINS = {"clk": "core", "apb_clk": "apb"}

# Both edges in every flop, then a lone 1 that fixes the alignment
PREAMBLE = "0011001100001000"

# Eleven snapshots of a maximal-length sequence of order 11 give every
# position of a chain up to 2,047 flops its own bit window, so a flop
# out of its listed place is named.
SNAPSHOTS      = 11
SEQUENCE_ORDER = 11
TAIL           = 16


class CannotRun(Exception):
    pass


# --------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------


def read_chains(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no chain list {path}")
    chains = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != ["chain", "domain", "position", "instance"]:
            raise CannotRun(f"{path} has no chain header")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit() or not fields[3]:
                raise CannotRun(f"unparsed line {number} of {path}: {line.strip()}")
            chain, domain, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
            if domain not in DOMAINS:
                raise CannotRun(f"line {number} of {path}: unknown domain {domain}")
            entry = chains.setdefault(chain, {"domain": domain, "instances": []})
            if entry["domain"] != domain:
                raise CannotRun(f"line {number} of {path}: chain {chain} mixes {entry['domain']} and {domain}")
            if position != len(entry["instances"]):
                raise CannotRun(f"line {number} of {path}: position {position} of chain {chain} out of order")
            entry["instances"].append(instance)
    if not chains:
        raise CannotRun(f"{path} lists no chain")
    return chains


def read_netlist(path, top):
    if not os.path.isfile(path):
        raise CannotRun(f"no netlist {path}")
    instances = {}
    cells = set()
    width = None
    in_top = False
    with open(path) as text:
        for line in text:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            match = re.match(r"\s*output\s+\[(\d+):0\]\s+scan_out\s*;", line)
            if match:
                width = int(match.group(1)) + 1
                continue
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells.add(match.group(1))
                instances[match.group(2).lstrip("\\")] = match.group(2)
    if width is None:
        raise CannotRun(f"{path} has no module {top} with a scan_out bus")
    return instances, cells, width


def model_files(cells):
    kit = os.environ.get("PDK_ROOT")
    if not kit:
        raise CannotRun("PDK_ROOT is not set")
    cell_models = os.path.join(kit, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
    sram_models = os.path.join(kit, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    files = [os.path.join(cell_models, "sg13g2_stdcell.v"), os.path.join(cell_models, "sg13g2_udp.v")]
    macros = sorted(cell for cell in cells if cell.startswith("RM_IHPSG13_"))
    files += [os.path.join(sram_models, macro + ".v") for macro in macros]
    if any(macro.startswith("RM_IHPSG13_2P_") for macro in macros):
        files.append(os.path.join(sram_models, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
    if any(macro.startswith("RM_IHPSG13_1P_") for macro in macros):
        files.append(os.path.join(sram_models, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        raise CannotRun("missing cell models: " + " ".join(missing))
    return files


# --------------------------------------------------------------------
# Patterns
# --------------------------------------------------------------------


def sequence_bits(count):
    state = 1
    bits = []
    for _ in range(count):
        bits.append(str(state & 1))
        feedback = ((state >> 10) ^ (state >> 8)) & 1
        state = ((state << 1) | feedback) & ((1 << SEQUENCE_ORDER) - 1)
    return "".join(bits)


def pattern_for(length):
    return PREAMBLE + sequence_bits(length + TAIL)


# Snapshot k is printed before rising edge STATE_FIRST + k. Position p
# then holds input bit STATE_FIRST + k - 1 - p, which lies past the
# preamble for every position.
def state_first(length):
    return length + len(PREAMBLE)


def expected_windows(pattern, length):
    first = state_first(length)
    return [pattern[first - 1 - position:first - 1 - position + SNAPSHOTS] for position in range(length)]


# --------------------------------------------------------------------
# Testbench include and stimulus
# --------------------------------------------------------------------


def write_inputs(work, chains, width, netlist_names):
    plan = {}
    for domain in DOMAINS.values():
        members = {number: entry for number, entry in chains.items() if DOMAINS[entry["domain"]] == domain}
        lengths = [len(entry["instances"]) for entry in members.values()] or [0]
        cycles = max(length + len(pattern_for(length)) for length in lengths) + 2
        stimulus = [["0"] * width for _ in range(cycles)]
        for number, entry in members.items():
            pattern = pattern_for(len(entry["instances"]))
            for cycle, bit in enumerate(pattern):
                stimulus[cycle][width - 1 - number] = bit
        path = os.path.join(work, f"{domain}_stimulus.mem")
        with open(path, "w") as out:
            out.write("\n".join("".join(row) for row in stimulus) + "\n")
        first = min(state_first(length) for length in lengths)
        last = max(state_first(length) for length in lengths) + SNAPSHOTS - 1
        plan[domain] = {"cycles": cycles, "first": first, "last": last, "stimulus": path}

    apb_mask = sum(1 << number for number, entry in chains.items() if DOMAINS[entry["domain"]] == "apb")
    lines = [
        f"localparam int SCAN_CHAINS = {width};",
        f"localparam logic [SCAN_CHAINS-1:0] APB_CHAINS = {width}'h{apb_mask:x};",
    ]
    for domain, upper in (("core", "CORE"), ("apb", "APB")):
        lines += [
            f"localparam int {upper}_CYCLES = {plan[domain]['cycles']};",
            f"localparam int {upper}_STATE_FIRST = {plan[domain]['first']};",
            f"localparam int {upper}_STATE_LAST = {plan[domain]['last']};",
            f"localparam string {upper}_STIMULUS = \"{plan[domain]['stimulus']}\";",
        ]
    for domain in ("core", "apb"):
        lines.append("")
        lines.append(f"task automatic show_{domain}_state(input int cycle);")
        for number, entry in sorted(chains.items()):
            if DOMAINS[entry["domain"]] != domain:
                continue
            probes = [f"dut.{netlist_names[name]} .Q" for name in entry["instances"] if name in netlist_names]
            if probes:
                lines.append(f"  $display(\"STATE %0d %0d %b\", {number}, cycle, {{")
                lines.append(",\n".join("    " + probe for probe in probes))
                lines.append("  });")
        lines.append("endtask")
    with open(os.path.join(work, "scan_shift_chains.svh"), "w") as out:
        out.write("\n".join(lines) + "\n")
    return plan


# --------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------


def simulate(work, netlist, models, hook, limit_s):
    files = os.path.join(work, "files.f")
    with open(files, "w") as out:
        out.write(f"+incdir+{work}\n")
        out.write("\n".join([os.path.join(ROOT, "tb/tb_scan_shift.sv"), os.path.abspath(netlist)] + models) + "\n")
    if not os.access(hook, os.X_OK):
        raise CannotRun(f"no simulator hook {hook}")
    log = os.path.join(work, "simulation.log")
    # The hook runs in a process group of its own, so that a time-out
    # also ends the simulator below it.
    begin = time.time()
    process = subprocess.Popen([hook, files, "tb_scan_shift", log], start_new_session=True)
    try:
        status = process.wait(timeout=limit_s)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        raise CannotRun(f"simulation passed its limit of {limit_s} s, see {log}")
    elapsed = time.time() - begin
    if status != 0:
        raise CannotRun(f"simulator exit status {status}, see {log}")
    return log, elapsed


def read_log(log, plan, chains):
    outputs = {"core": {}, "apb": {}}
    states = {}
    done = False
    with open(log) as text:
        for line in text:
            words = line.split()
            if words[:1] == ["OUT"]:
                if len(words) != 4 or words[1] not in outputs or not words[2].isdigit():
                    raise CannotRun(f"unparsed simulator line: {line.strip()}")
                outputs[words[1]][int(words[2])] = words[3]
            elif words[:1] == ["STATE"]:
                if len(words) != 4 or not words[1].isdigit() or not words[2].isdigit():
                    raise CannotRun(f"unparsed simulator line: {line.strip()}")
                states[(int(words[1]), int(words[2]))] = words[3]
            elif line.strip() == "SCAN SHIFT DONE":
                done = True
    if not done:
        raise CannotRun(f"the testbench did not finish, see {log}")
    for domain, lines in outputs.items():
        if sorted(lines) != list(range(plan[domain]["cycles"])):
            raise CannotRun(f"{domain} outputs incomplete in {log}")
    return outputs, states


# --------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------


def judge(number, entry, width, netlist_names, outputs, states):
    instances = entry["instances"]
    length = len(instances)
    domain = DOMAINS[entry["domain"]]
    pattern = pattern_for(length)
    stream = "".join(outputs[domain][cycle][width - 1 - number] for cycle in range(len(outputs[domain])))
    problems = []

    missing = [name for name in instances if name not in netlist_names]
    if missing:
        problems.append(f"{len(missing)} listed flops not in the netlist, first {missing[0]}")

    delay = stream.find(pattern)
    if delay < 0:
        wrong = next(index for index, bit in enumerate(pattern) if stream[length + index] != bit)
        problems.append(f"pattern not returned, bit {wrong} is {stream[length + wrong]} after {length} cycles")
    elif delay != length:
        problems.append(f"pattern returned after {delay} cycles")

    # Flops in their listed places
    placed = 0
    if not missing:
        first = state_first(length)
        observed = [""] * length
        for snapshot in range(SNAPSHOTS):
            bits = states.get((number, first + snapshot))
            if bits is None or len(bits) != length:
                raise CannotRun(f"no snapshot {snapshot} of chain {number}")
            for position in range(length):
                observed[position] += bits[position]
        expected = expected_windows(pattern, length)
        where = {window: position for position, window in enumerate(expected)}
        wrong = [position for position in range(length) if observed[position] != expected[position]]
        placed = length - len(wrong)
        for position in wrong[:3]:
            holder = where.get(observed[position])
            found = f"the bits of position {holder}" if holder is not None else observed[position]
            problems.append(f"position {position} ({instances[position]}) holds {found}")
        if len(wrong) > 3:
            problems.append(f"{len(wrong) - 3} more positions wrong")

    shown = delay if delay >= 0 else "none"
    verdict = "FAIL" if problems else "PASS"
    line = (f"chain {number:3d}  {entry['domain']:<8} {length:5d} flops  delay {shown!s:>5}  "
            f"in place {placed:5d}  {verdict}")
    if problems:
        line += "  " + "; ".join(problems)
    return verdict == "PASS", line


# --------------------------------------------------------------------
# Main
# --------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="bauru_cls")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/bauru_cls/scan_shift"))
    parser.add_argument("--hook", default=os.path.join(ROOT, "tools/scan_sim.sh"))
    parser.add_argument("--limit", type=int, default=900, help="simulation time limit in seconds")
    arguments = parser.parse_args()

    try:
        chains = read_chains(arguments.chains)
        netlist_names, cells, width = read_netlist(arguments.netlist, arguments.top)
        unknown = sorted(number for number in chains if number >= width)
        if unknown:
            raise CannotRun(f"chain {unknown[0]} has no scan port, the netlist has {width}")
        models = model_files(cells)
        for length in {len(entry["instances"]) for entry in chains.values()}:
            windows = expected_windows(pattern_for(length), length)
            if len(set(windows)) != length:
                raise CannotRun(f"a chain of {length} flops is too long for the snapshot sequence")

        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)
        plan = write_inputs(work, chains, width, netlist_names)
        log, elapsed = simulate(work, arguments.netlist, models, arguments.hook, arguments.limit)
        outputs, states = read_log(log, plan, chains)
    except (CannotRun, OSError) as error:
        print(f"SCAN SHIFT FAIL: cannot run, {error}")
        return 2

    failures = 0
    for number in range(width):
        if number not in chains:
            print(f"chain {number:3d}  not listed  FAIL")
            failures += 1
            continue
        passed, line = judge(number, chains[number], width, netlist_names, outputs, states)
        print(line)
        failures += not passed

    flops = sum(len(entry["instances"]) for entry in chains.values())
    if failures:
        print(f"SCAN SHIFT FAIL: {failures} of {width} chains, simulation {elapsed:.0f} s")
        return 1
    print(f"SCAN SHIFT PASS: {width} chains, {flops} flops, simulation {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
