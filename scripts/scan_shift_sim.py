#!/usr/bin/env python3
"""Scan shift simulation of a stitched brx netlist, checked against its chain list."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TESTBENCH = os.path.join(ROOT, "tb", "scan_shift_tb.sv")
CHAIN_COUNT = 8
MINIMUM_WINDOW = 32

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(df|edf)\w*_\d+$")

# Outputs reach only functional D pins, which scan_en deselects, so the
# shift does not need the kit's SRAM model. Its read/write collision
# warnings would otherwise flood the log in shift.
SRAM_STUB = """\
// Written by scripts/scan_shift_sim.py for the scan shift simulation
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input clk0, input csb0, input web0, input [3:0] wmask0, input [8:0] addr0, input [31:0] din0,
  output [31:0] dout0,
  input clk1, input csb1, input [8:0] addr1, output [31:0] dout1
);
  assign dout0 = 32'd0;
  assign dout1 = 32'd0;
endmodule
"""


class CheckError(Exception):
    pass


def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"no chain list {path}")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if fields[0] == "chain" and len(fields) == 6 and fields[2] == "flops" and fields[4] == "lockups":
                index = int(fields[1])
                if index in chains:
                    raise CheckError(f"{path}:{number}: chain {index} listed twice")
                current = {"flops": [], "latches": [], "declared_flops": int(fields[3]),
                           "declared_lockups": int(fields[5])}
                chains[index] = current
            elif fields[0] == "flop" and len(fields) == 3 and current is not None:
                current["flops"].append((fields[1], fields[2]))
            elif fields[0] == "latch" and len(fields) == 2 and current is not None:
                current["latches"].append((fields[1], len(current["flops"])))
            else:
                raise CheckError(f"{path}:{number}: cannot parse '{text}'")
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAIN_COUNT - 1}")
    return chains


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    if not re.search(r"^\s*module\s+brx\b", text, re.M):
        raise CheckError(f"{path} has no module brx")
    return text


def pin_map(body):
    return {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}


def scan_flops(text):
    flops = {}
    for match in INSTANCE.finditer(text):
        if SCAN_FLOP.match(match.group(1)):
            flops[match.group(2).lstrip("\\")] = (match.group(1), pin_map(match.group(3)), match.span(3))
    return flops


def structure(flops, chains):
    """Lines on the scan pins of the netlist and its agreement with the list."""
    lines = []
    failed = False
    listed = [name for chain in chains.values() for name, _ in chain["flops"]]
    no_enable = [name for name, (_, pins, _) in flops.items() if not pins.get("SCE")]
    no_data = [name for name, (_, pins, _) in flops.items() if not pins.get("SCD")]
    missing = sorted(set(listed) - set(flops))
    unlisted = sorted(set(flops) - set(listed))
    repeated = len(listed) - len(set(listed))
    lines.append(f"netlist: {len(flops)} scan flops, {len(listed)} in the chain list")
    for label, names in (("with no SCE connection", no_enable), ("with no SCD connection", no_data),
                         ("listed but not in the netlist", missing), ("in the netlist but not listed", unlisted)):
        if names:
            failed = True
            lines.append(f"FAIL {len(names)} scan flops {label}, first {', '.join(names[:3])}")
    if repeated:
        failed = True
        lines.append(f"FAIL {repeated} flops listed more than once")
    for index, chain in sorted(chains.items()):
        if len(chain["flops"]) != chain["declared_flops"] or len(chain["latches"]) != chain["declared_lockups"]:
            failed = True
            lines.append(f"FAIL chain {index} declares {chain['declared_flops']} flops and "
                         f"{chain['declared_lockups']} lockups but lists {len(chain['flops'])} and "
                         f"{len(chain['latches'])}")
    return lines, failed


def run(command, log_path, timeout):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log_path}")
    return time.time() - start


def simulate(netlist, work, cycles, seed, timeout):
    cells = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    for name in ("primitives.v", "sky130_fd_sc_hd.v"):
        if not os.path.isfile(os.path.join(cells, name)):
            raise CheckError(f"no cell model {os.path.join(cells, name)}")
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        raise CheckError("Icarus Verilog (iverilog, vvp) is not installed")

    stub = os.path.join(work, "sram_stub.v")
    with open(stub, "w") as handle:
        handle.write(SRAM_STUB)
    program = os.path.join(work, "shift.vvp")
    trace = os.path.join(work, "trace.txt")
    for stale in (program, trace):
        if os.path.exists(stale):
            os.remove(stale)

    # Flops take 1 ns from clock to output while the clock network has no
    # delay, so every clock edge settles before a flop output moves. At zero
    # delay a hop's outcome would follow the number of cells on its two clock
    # paths rather than their delay.
    build_seconds = run(["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
                         "-o", program, os.path.join(cells, "primitives.v"), os.path.join(cells, "sky130_fd_sc_hd.v"),
                         stub, netlist, TESTBENCH], os.path.join(work, "build.log"), timeout)
    run_log = os.path.join(work, "run.log")
    run_seconds = run(["vvp", "-n", program, f"+cycles={cycles}", f"+seed={seed}", f"+trace={trace}"],
                      run_log, timeout)
    with open(run_log) as handle:
        log = handle.read()
    if f"SCAN-DONE {cycles} cycles" not in log or "SCAN-ERROR" in log:
        raise CheckError(f"the simulation did not finish, see {run_log}")

    inputs = []
    outputs = []
    with open(trace) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or int(fields[0]) != len(inputs) \
                    or len(fields[1]) != CHAIN_COUNT or len(fields[2]) != CHAIN_COUNT:
                raise CheckError(f"{trace}: cannot parse '{line.strip()}'")
            inputs.append(fields[1][::-1].lower())
            outputs.append(fields[2][::-1].lower())
    if len(inputs) != cycles:
        raise CheckError(f"{trace} has {len(inputs)} cycles, expected {cycles}")
    return inputs, outputs, build_seconds, run_seconds


def measure(stream_in, stream_out):
    """Smallest delay at which the output repeats the input over the rest of the run."""
    cycles = len(stream_out)
    for delay in range(0, cycles - MINIMUM_WINDOW + 1):
        if all(stream_out[t] == stream_in[t - delay] for t in range(delay, cycles)):
            return delay
    return None


def check(netlist, chain_list, work, extra, seed, timeout):
    """Runs the check and returns (passed, {chain: measured delay})."""
    os.makedirs(work, exist_ok=True)
    chains = read_chains(chain_list)
    text = read_netlist(netlist)
    lines, structure_failed = structure(scan_flops(text), chains)
    for line in lines:
        print(line)

    longest = max(chain["declared_flops"] for chain in chains.values())
    cycles = longest + extra
    inputs, outputs, build_seconds, run_seconds = simulate(netlist, work, cycles, seed, timeout)
    print(f"simulation: {cycles} shift cycles at 40 ns, Icarus build {build_seconds:.0f} s, run {run_seconds:.0f} s")

    print(f"{'chain':>5} {'flops':>6} {'lockups':>7} {'expected':>8} {'measured':>9}  result")
    passed = not structure_failed
    measured = {}
    for index in range(CHAIN_COUNT):
        chain = chains[index]
        expected = chain["declared_flops"]
        stream_in = [row[index] for row in inputs]
        stream_out = [row[index] for row in outputs]
        delay = measure(stream_in, stream_out)
        measured[index] = delay
        note = ""
        if delay is None:
            tail = stream_out[expected:]
            unknown = sum(1 for bit in tail if bit not in "01")
            note = f"  ({unknown} of the last {len(tail)} scan_out bits unknown)" if unknown else ""
            for other in range(CHAIN_COUNT):
                if other != index:
                    other_delay = measure([row[other] for row in inputs], stream_out)
                    if other_delay is not None:
                        note = f"  (repeats scan_in[{other}] after {other_delay} cycles)"
                        break
        ok = delay == expected
        passed = passed and ok
        shown = "none" if delay is None else str(delay)
        print(f"{index:>5} {len(chain['flops']):>6} {len(chain['latches']):>7} {expected:>8} {shown:>9}  "
              f"{'PASS' if ok else 'FAIL'}{note}")
    return passed, measured


def break_chain_list(chain_list, path, target):
    """Copies the list with one flop of the target chain left out, header adjusted."""
    chains = read_chains(chain_list)
    dropped = chains[target]["flops"][len(chains[target]["flops"]) // 2][0]
    with open(chain_list) as source, open(path, "w") as out:
        chain = None
        for line in source:
            fields = line.split()
            if fields[:1] == ["chain"]:
                chain = int(fields[1])
                if chain == target:
                    line = line.replace(f"flops {fields[3]}", f"flops {int(fields[3]) - 1}")
            elif chain == target and fields[:2] == ["flop", dropped]:
                continue
            out.write(line)
    return dropped, chains[target]["declared_flops"] - 1


def break_netlist(netlist, chain_list, path, target):
    """Copies the netlist with one SCD moved to the flop two places up the chain."""
    chains = read_chains(chain_list)
    text = read_netlist(netlist)
    flops = scan_flops(text)
    chain = chains[target]
    latch_positions = {position for _, position in chain["latches"]}
    for position in range(len(chain["flops"]) // 2, len(chain["flops"])):
        if not latch_positions & {position - 1, position}:
            break
    else:
        raise CheckError(f"chain {target} has no three flops in a row without a lockup")
    source_name = chain["flops"][position - 2][0]
    target_name = chain["flops"][position][0]
    source_q = flops[source_name][1].get("Q")
    start, end = flops[target_name][2]
    body, count = re.subn(r"\.SCD\s*\([^()]*\)", lambda _: f".SCD({source_q} )", text[start:end])
    if not source_q or count != 1:
        raise CheckError(f"cannot reconnect the SCD of {target_name}")
    with open(path, "w") as out:
        out.write(text[:start] + body + text[end:])
    return target_name, source_name, chain["declared_flops"] - 1


def selftest(arguments):
    """Both broken inputs must fail on the broken chain, by the predicted delay."""
    work = os.path.join(arguments.work, "selftest")
    os.makedirs(work, exist_ok=True)
    list_copy = os.path.join(work, "chains_short.txt")
    netlist_copy = os.path.join(work, "netlist_skip.v")
    dropped, list_delay = break_chain_list(arguments.chains, list_copy, 2)
    moved, skipped_from, netlist_delay = break_netlist(arguments.netlist, arguments.chains, netlist_copy, 5)
    print(f"self-test: chain list copy without {dropped} in chain 2 (the netlist keeps it)")
    print(f"self-test: netlist copy with the SCD of {moved} in chain 5 taken from {skipped_from}")

    cases = [
        ("short chain list", arguments.netlist, list_copy, os.path.join(work, "list"), 2, list_delay + 1),
        ("chain skipping a flop", netlist_copy, arguments.chains, os.path.join(work, "netlist"), 5, netlist_delay),
    ]
    script = os.path.abspath(__file__)

    def launch(case):
        label, netlist, chain_list, case_work, _, _ = case
        command = [sys.executable, script, netlist, chain_list, "--work", case_work, "--extra", str(arguments.extra),
                   "--timeout", str(arguments.timeout)]
        return subprocess.run(command, capture_output=True, text=True, cwd=ROOT)

    with ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(launch, cases))

    ok = True
    for (label, _, _, _, chain, delay), result in zip(cases, results):
        print(f"--- {label}: exit {result.returncode}")
        print(result.stdout.rstrip())
        row = re.search(rf"^\s*{chain}\s+\d+\s+\d+\s+\d+\s+(\S+)\s+(PASS|FAIL)", result.stdout, re.M)
        if result.returncode == 0:
            print(f"self-test FAIL: the check passed the {label}")
            ok = False
        elif row is None or row.group(2) != "FAIL" or row.group(1) != str(delay):
            print(f"self-test FAIL: chain {chain} did not fail with a measured delay of {delay}")
            ok = False
        else:
            print(f"self-test: the check failed the {label} on chain {chain} (measured {delay}), as it must")
    print("SCAN-SHIFT-SELFTEST PASS" if ok else "SCAN-SHIFT-SELFTEST FAIL")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scansim", "shift"))
    parser.add_argument("--extra", type=int, default=48, help="shift cycles beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool")
    parser.add_argument("--selftest", action="store_true", help="show that broken inputs fail")
    arguments = parser.parse_args()
    arguments.netlist = os.path.abspath(arguments.netlist)
    arguments.chains = os.path.abspath(arguments.chains)
    arguments.work = os.path.abspath(arguments.work)
    if arguments.extra < MINIMUM_WINDOW:
        parser.error(f"--extra must be at least {MINIMUM_WINDOW}")

    start = time.time()
    try:
        if arguments.selftest:
            status = selftest(arguments)
            print(f"self-test time {time.time() - start:.0f} s")
            return status
        passed, _ = check(arguments.netlist, arguments.chains, arguments.work, arguments.extra, arguments.seed,
                          arguments.timeout)
    except CheckError as error:
        print(f"FAIL {error}")
        print("SCAN-SHIFT FAIL")
        return 1
    print(f"total time {time.time() - start:.0f} s")
    print("SCAN-SHIFT PASS" if passed else "SCAN-SHIFT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
