#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHAINS = 20
CHECKED = 512
CELL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["R", "L", "SL"]


def fail(message):
    print(f"FAIL scan_sim: {message}")
    sys.exit(1)


def read_chains(path):
    if not path.is_file():
        fail(f"chain list {path} is missing")
    chains = {}
    index = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        header = re.fullmatch(r"chain (\d+) (\S+) (\d+) ([01])", line)
        flop = re.fullmatch(r"(\d+) (\S+)", line)
        if header:
            index = int(header.group(1))
            chains[index] = {"clock": header.group(2), "length": int(header.group(3)),
                             "inverting": int(header.group(4)), "flops": 0}
        elif flop and index is not None:
            chains[index]["flops"] += 1
        else:
            fail(f"{path}:{number}: unread line '{line}'")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if chain["flops"] != chain["length"] or chain["length"] == 0:
            fail(f"chain {index} is listed with length {chain['length']} and {chain['flops']} flops")
    return chains


# The kit's models have zero delay, so a flop behind a clock gate could take its neighbour's new
# output on the same edge. A 20 ps delay on every flop output keeps the shift free of that race.
def write_cells(stdcell, target):
    parts = []
    for group in CELL_FILES:
        found = sorted(stdcell.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            fail(f"expected one {group} model in {stdcell}, found {len(found)}")
        text = found[0].read_text()
        if group == "SEQ":
            text, count = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.02 (\1, \2);", text)
            if count == 0:
                fail(f"no flop output found in {found[0]}")
        parts.append(text)
    empty = stdcell / "empty.v"
    if not empty.is_file():
        fail(f"{empty} is missing")
    parts.append(empty.read_text())
    library = "\n".join(parts)
    target.write_text("\n".join(library.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}") for vt in THRESHOLDS))


def run(command, log, timeout):
    print("+", " ".join(str(part) for part in command))
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s")
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    log.write_text(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--chains", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    if not arguments.netlist.is_file():
        fail(f"netlist {arguments.netlist} is missing")
    chains = read_chains(arguments.chains)
    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments.work.mkdir(parents=True, exist_ok=True)

    # SIMULATION INPUTS
    cells = arguments.work / "cells.v"
    write_cells(flow_home / "platforms/asap7/verilog/stdcell", cells)
    setup = arguments.work / "chains.hex"
    setup.write_text("".join(f"{chain['inverting'] << 16 | chain['length']:08x}\n"
                             for _, chain in sorted(chains.items())))

    # COMPILE AND RUN
    image = arguments.work / "scan.vvp"
    run(["iverilog", "-g2012", "-s", "knot_scan_tb", "-o", image,
         ROOT / "tb/knot_scan_tb.sv", ROOT / "tb/fakeram_256x128_stub.v", cells, arguments.netlist],
        arguments.work / "compile.log", arguments.timeout)
    output = run(["vvp", "-n", image, f"+chains={setup}"], arguments.work / "sim.log", arguments.timeout)

    # VERDICT
    seen = {}
    for line in output.splitlines():
        match = re.fullmatch(r"CHAIN (\d+) length (\d+) inverting ([01]) compared (\d+) mismatches (\d+) first_mismatch (-?\d+)", line)
        if match:
            index, length, inverting, compared, mismatches, first = (int(value) for value in match.groups())
            if index in seen:
                fail(f"chain {index} reported twice")
            seen[index] = (length, inverting, compared, mismatches, first)
    if sorted(seen) != list(range(CHAINS)):
        fail(f"simulation reported chains {sorted(seen)}, expected 0 to {CHAINS - 1}")
    if not re.search(r"^SHIFT DONE \d+ cycles$", output, re.MULTILINE):
        fail("simulation did not finish its shift")

    failed = 0
    for index in range(CHAINS):
        length, inverting, compared, mismatches, first = seen[index]
        chain = chains[index]
        ok = (length == chain["length"] and inverting == chain["inverting"]
              and compared == CHECKED and mismatches == 0)
        failed += not ok
        detail = f"{length} flops on {chain['clock']}, {'inverting' if inverting else 'not inverting'}, " \
                 f"{compared} bits compared, {mismatches} wrong"
        if mismatches:
            detail += f", first after shift edge {first}"
        print(f"{'PASS' if ok else 'FAIL'} chain {index}: {detail}")
    print(f"{CHAINS - failed} of {CHAINS} chains shift correctly")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
