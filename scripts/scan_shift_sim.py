#!/usr/bin/env python3
"""Scan shift simulation through every chain of the final netlists."""

import argparse
import hashlib
import random
import re
from pathlib import Path

import gate_sim
from gate_sim import CheckError

CLOCKS = ("core_clk", "fab_clk")
# Each clock misses one pulse in every few cycles, at a different phase for each clock, so a chain
# shifted by the other clock, or by both, loses step with its expected pattern.
SKIPS = {"core_clk": (13, 7), "fab_clk": (11, 4)}
MARGIN = 64


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("part", "top"), required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--part-netlist", help="partition netlist, for the top")
    parser.add_argument("--part-chains", help="partition scan_chains.txt, for the top")
    parser.add_argument("--chain-clock", action="append", default=[], metavar="CHAIN=CLOCK",
                        help="chain shifted by a clock other than core_clk")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--verilator", default="verilator")
    parser.add_argument("--no-trace", action="store_true",
                        help="leave out the netlist trace, to show that the simulation alone fails")
    return parser.parse_args()


def chain_table(args, top):
    """Scan port -> (length, clock, label) over the whole level."""
    clocks = {}
    for item in args.chain_clock:
        chain, _, clock = item.partition("=")
        if clock not in CLOCKS or not chain.isdigit():
            raise CheckError(f"bad --chain-clock {item}")
        clocks[int(chain)] = clock
    table = {}
    chains = gate_sim.read_chains(args.chains)
    gate_sim.check_chain_flops(top, chains, args.chains)
    if not args.no_trace:
        gate_sim.trace_chains(args.netlist, top.name, chains)
    for chain, flops in chains.items():
        table[chain] = (len(flops), clocks.get(chain, "core_clk"), f"{top.name} chain {chain}")
    if args.level == "top":
        part = gate_sim.module_of(args.part_netlist, "cru_part")
        part_chains = gate_sim.read_chains(args.part_chains)
        gate_sim.check_chain_flops(part, part_chains, args.part_chains)
        if not args.no_trace:
            gate_sim.trace_chains(args.part_netlist, "cru_part", part_chains)
        copies = sorted(name for cell, name in top.instances if cell == "cru_part")
        if copies != [f"u_part{q}" for q in range(4)]:
            raise CheckError(f"expected u_part0 to u_part3 in {args.netlist}, found {copies}")
        width = len(part_chains)
        for q in range(4):
            for chain, flops in part_chains.items():
                port = width * q + chain
                if port in table:
                    raise CheckError(f"scan port {port} is claimed twice")
                table[port] = (len(flops), clocks.get(port, "core_clk"),
                               f"u_part{q} chain {chain}")
    ports = top.ports.get("scan_in", (None, 0))[1]
    if sorted(table) != list(range(ports)) or top.ports.get("scan_out", (None, 0))[1] != ports:
        raise CheckError(f"chains {sorted(table)} do not cover scan_in[{ports - 1}:0] of "
                         f"{top.name}")
    for length, clock, label in table.values():
        if clock not in top.ports:
            raise CheckError(f"{label} is on {clock}, which {top.name} does not have")
    return table


def stimulus(table, clocks):
    """Cycles of (clock pulses, scan_in bits), long enough to flush every chain twice."""
    generator = random.Random(20)
    needed = {clock: max([2 * length + MARGIN for length, chain_clock, _ in table.values()
                          if chain_clock == clock], default=0) for clock in clocks}
    counts = dict.fromkeys(clocks, 0)
    cycles = []
    while any(counts[clock] < needed[clock] for clock in clocks):
        cycle = len(cycles)
        pulses = {clock: cycle % SKIPS[clock][0] != SKIPS[clock][1] for clock in clocks}
        for clock in clocks:
            counts[clock] += pulses[clock]
        cycles.append((pulses, [generator.getrandbits(1) for _ in table]))
    return cycles


def bench(top, clocks, width, cycles):
    driven = {clock: clock for clock in clocks}
    driven.update(scan_in="scan_in", scan_en="1'b1", test_mode="1'b1", mbist_en="1'b0",
                  core_rst_n="1'b1", fab_rst_n="1'b1", rst_n="1'b1", clk_en="1'b0")
    lines = ["`timescale 1ns/1ps", "module scan_bench;"]
    lines += [f"  reg {clock} = 1'b0;" for clock in clocks]
    lines += [f"  reg [{width - 1}:0] scan_in = '0;",
              f"  reg [{width + len(clocks) - 1}:0] stimulus [0:{len(cycles) - 1}];",
              gate_sim.output_wires(top) + gate_sim.connect_ports(top, driven),
              "  initial begin",
              '    $readmemb("stimulus.mem", stimulus);',
              f"    for (int cycle = 0; cycle < {len(cycles)}; cycle++) begin",
              f"      scan_in = stimulus[cycle][{width - 1}:0];",
              "      #5;"]
    lines += [f"      {clock} = stimulus[cycle][{width + n}];" for n, clock in enumerate(clocks)]
    lines += ["      #4;", '      $display("OUT %b", scan_out);', "      #1;"]
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines += ["    end", f'    $display("SCAN DONE %0d", {len(cycles)});', "    $finish;",
              "  end", "endmodule", ""]
    return "\n".join(lines)


def expected(inputs, pulses, delay, polarity):
    """scan_out after each cycle for a chain of the given delay, None while it is not flushed."""
    history = []
    values = []
    for bit, pulse in zip(inputs, pulses):
        if pulse:
            history.append(bit)
        shifted = len(history)
        values.append(history[shifted - delay] ^ polarity if shifted >= delay else None)
    return values


def mismatches(values, outputs):
    compared = [(value, out) for value, out in zip(values, outputs) if value is not None]
    return sum(value != out for value, out in compared), len(compared)


def check_chain(label, length, inputs, outputs, pulses):
    wrong, compared = mismatches(expected(inputs, pulses, length, length % 2), outputs)
    if compared < length + MARGIN:
        raise CheckError(f"{label}: only {compared} bits compared")
    if wrong == 0:
        return compared
    found = []
    for delay in range(max(1, length - MARGIN), length + MARGIN + 1):
        for polarity in (0, 1):
            if mismatches(expected(inputs, pulses, delay, polarity), outputs)[0] == 0:
                found.append(f"{delay} shifts{' inverted' if polarity else ''}")
    seen = f"the pattern appears after {' or '.join(found)}" if found else (
        f"no delay within {MARGIN} of it matches ({sum(outputs)} ones in {len(outputs)} cycles)")
    raise CheckError(f"{label}: {wrong} of {compared} bits wrong; expected the pattern after "
                     f"{length} shifts{' inverted' if length % 2 else ''}, {seen}")


def main():
    args = arguments()
    # Absolute, since the simulation runs inside it
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    verilator = gate_sim.need_tool(args.verilator)
    name = "cru_top" if args.level == "top" else "cru_part"
    if args.level == "top" and not (args.part_netlist and args.part_chains):
        raise CheckError("the top needs --part-netlist and --part-chains")

    # Chains and cell models
    top = gate_sim.module_of(args.netlist, name)
    table = chain_table(args, top)
    modules = [top]
    sources = [Path(args.netlist).resolve()]
    if args.level == "top":
        modules.append(gate_sim.module_of(args.part_netlist, "cru_part"))
        sources.append(Path(args.part_netlist).resolve())
    macros = {Path(path).stem: Path(path).resolve() for path in args.macro_model}
    for path in macros.values():
        gate_sim.need_file(path, "macro model")
    cells = gate_sim.standard_cells(modules) - set(macros)
    models = gate_sim.liberty_models(cells, out / "models")
    clocks = [clock for clock in CLOCKS if clock in top.ports]
    width = len(table)
    for length, clock, label in table.values():
        print(f"scan_shift_sim: {label}: {length} flops on {clock}")

    # Stimulus and bench
    cycles = stimulus(table, clocks)
    with open(out / "stimulus.mem", "w") as handle:
        for pulses, bits in cycles:
            handle.write("".join(str(int(pulses[clock])) for clock in reversed(clocks))
                         + "".join(str(bit) for bit in reversed(bits)) + "\n")
    (out / "scan_bench.sv").write_text(bench(top, clocks, width, cycles))

    # Build and run
    # The partition is verilated once as its own block for its four copies, and the C++ is built
    # without optimization because the simulation takes seconds.
    control = out / "scan_bench.vlt"
    control.write_text("`verilator_config\n" + "".join(
        f'hier_block -module "{module.name}"\n' for module in modules[1:]))
    build = out / "obj"
    command = [verilator, "--binary", *(["--hierarchical"] if modules[1:] else []),
               "--top-module", "scan_bench", "--timing", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-COMBDLY", "-Wno-LATCH",
               "--build-jobs", "2", "--verilate-jobs", "1", "--hierarchical-threads", "1",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(build), "-o", "scan_bench", str(control),
               str(out / "scan_bench.sv"), *map(str, sources), *map(str, macros.values()),
               str(models)]
    # A rerun on the same inputs reuses the simulator, which is most of the run time.
    digest = hashlib.sha256("\0".join(command).encode())
    for path in [control, out / "scan_bench.sv", *sources, *macros.values(), models]:
        digest.update(Path(path).read_bytes())
    stamp = build / "inputs.sha256"
    if (build / "scan_bench").is_file() and stamp.is_file() \
            and stamp.read_text() == digest.hexdigest():
        print("scan_shift_sim: simulator reused, inputs unchanged")
    else:
        stamp.unlink(missing_ok=True)
        seconds = gate_sim.run(command, out / "build.log", args.timeout)
        stamp.write_text(digest.hexdigest())
        print(f"scan_shift_sim: built in {seconds:.0f} s")
    seconds = gate_sim.run([str(build / "scan_bench")], out / "sim.log", args.timeout, cwd=out)
    print(f"scan_shift_sim: {len(cycles)} cycles simulated in {seconds:.0f} s")

    # Each chain against its own clock
    log = (out / "sim.log").read_text(errors="replace")
    rows = re.findall(r"^OUT (\S+)$", log, re.M)
    if f"SCAN DONE {len(cycles)}" not in log or len(rows) != len(cycles):
        raise CheckError(f"simulation ended after {len(rows)} of {len(cycles)} cycles, "
                         f"see {out / 'sim.log'}")
    for row in rows:
        if not re.fullmatch(f"[01]{{{width}}}", row):
            raise CheckError(f"scan_out read {row}, which is not {width} known bits")
    outputs = [[int(row[width - 1 - port]) for row in rows] for port in range(width)]

    failures = []
    for port, (length, clock, label) in sorted(table.items()):
        inputs = [bits[port] for _, bits in cycles]
        pulses = [p[clock] for p, _ in cycles]
        try:
            compared = check_chain(f"scan_out[{port}] ({label})", length, inputs,
                                   outputs[port], pulses)
            print(f"scan_shift_sim: scan_out[{port}] ({label}) passes, {compared} bits after "
                  f"{length} shifts{' inverted' if length % 2 else ''}")
        except CheckError as error:
            print(f"scan_shift_sim: {error}")
            failures.append(port)
    if failures:
        raise CheckError(f"{len(failures)} of {width} chains fail: scan_out{failures}")
    print(f"scan_shift_sim: PASS, {width} chains of {name}")


if __name__ == "__main__":
    gate_sim.main_wrapper("scan_shift_sim", main)
