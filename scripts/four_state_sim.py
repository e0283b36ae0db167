#!/usr/bin/env python3
"""Four-state start-up simulation: no control output of the netlists is unknown after reset."""

import argparse
import re
from pathlib import Path

import gate_sim
from gate_sim import CheckError

# Control outputs that must be known from the end of reset. Data buses are qualified by their
# valid or by an AHB transfer, and scan_out carries a chain's last flop, which is known only once
# a shift has loaded it, so those are reported and not checked.
CONTROL = {
    "cru_top": ["ld_ready", "ch_ready", "rs_valid", "rs_first", "res_valid", "res_first",
                "res_last", "ahb_hreadyout", "ahb_hresp", "ahb_irq", "mbist_done", "mbist_fail"],
    "cru_part": ["cmd_done", "wr_ready", "sum_valid", "mbist_fail"],
}

# Minimum reset lengths in cycles of each reset's own clock. The partition's rst_n takes its share
# of the core reset, without the two synchronizer stages and the top register that drives it.
CORE_RESET = 16
FABRIC_RESET = 4
PART_RESET = CORE_RESET - 3
# job_seq keeps clk_en on for this many cycles after the partitions' reset ends
CLOCK_HOLD = 4


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("part", "top"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--part-netlist", help="partition netlist, for the top")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--cycles", type=int, default=100,
                        help="core cycles checked after the last reset release")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--iverilog", default="iverilog")
    parser.add_argument("--vvp", default="vvp")
    return parser.parse_args()


def bench(top, watched, cycles):
    """The bench holds every reset for its minimum and prints the outputs once a core cycle."""
    if top.name == "cru_top":
        registers = {"core_clk": "1'b0", "fab_clk": "1'b0", "core_rst_n": "1'b0",
                     "fab_rst_n": "1'b0"}
        resets = ["    fork",
                  f"      begin repeat ({CORE_RESET}) @(posedge core_clk); "
                  "@(negedge core_clk); core_rst_n = 1'b1; end",
                  f"      begin repeat ({FABRIC_RESET}) @(posedge fab_clk); "
                  "@(negedge fab_clk); fab_rst_n = 1'b1; end",
                  "    join"]
    else:
        registers = {"core_clk": "1'b0", "rst_n": "1'b0", "clk_en": "1'b1"}
        resets = [f"    repeat ({PART_RESET}) @(posedge core_clk);",
                  "    @(negedge core_clk) rst_n = 1'b1;",
                  f"    fork begin repeat ({CLOCK_HOLD}) @(posedge core_clk); "
                  "@(negedge core_clk) clk_en = 1'b0; end join_none"]
    driven = {name: name for name in registers}
    # An idle AHB-Lite bus keeps HREADY high. The slave's transfer tracking is not reset and
    # follows the bus only while HREADY is high, so a bus held not ready from power-up would
    # leave it unknown.
    if "ahb_hready" in top.ports:
        driven["ahb_hready"] = "1'b1"
    lines = ["`timescale 1ns/1ps", "module reset_bench;"]
    lines += [f"  reg {name} = {value};" for name, value in registers.items()]
    lines += [gate_sim.output_wires(top) + gate_sim.connect_ports(top, driven),
              "  always #0.5 core_clk = ~core_clk;"]
    if "fab_clk" in registers:
        lines.append("  always #1.25 fab_clk = ~fab_clk;")
    # Samples fall between the edges of both clocks, so no edge races them.
    fields = " ".join(["%b"] * len(watched))
    lines += ["  initial begin",
              "    #0.2;",
              "    forever begin",
              f'      $display("SAMPLE %0.3f {fields}", $realtime, {", ".join(watched)});',
              "      #1;",
              "    end",
              "  end",
              "  initial begin"]
    lines += resets
    lines += ['    $display("RELEASED %0.3f", $realtime);',
              f"    #{cycles};",
              '    $display("CHECK DONE");',
              "    $finish;",
              "  end",
              "endmodule", ""]
    return "\n".join(lines)


def main():
    args = arguments()
    # Absolute, since the simulation runs inside it
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    iverilog = gate_sim.need_tool(args.iverilog)
    vvp = gate_sim.need_tool(args.vvp)
    name = "cru_top" if args.level == "top" else "cru_part"
    if args.level == "top" and not args.part_netlist:
        raise CheckError("the top needs --part-netlist")

    # Netlists and cell models
    top = gate_sim.module_of(args.netlist, name)
    modules = [top]
    sources = [Path(args.netlist).resolve()]
    if args.level == "top":
        modules.append(gate_sim.module_of(args.part_netlist, "cru_part"))
        sources.append(Path(args.part_netlist).resolve())
    macros = {Path(path).stem: Path(path).resolve() for path in args.macro_model}
    for path in macros.values():
        gate_sim.need_file(path, "macro model")
    cells = gate_sim.standard_cells(modules) - set(macros)
    models = gate_sim.vendor_models(cells, out / "models")

    # Bench, build and run
    control = CONTROL[name]
    missing = [port for port in control if top.ports.get(port, ("",))[0] != "output"]
    if missing:
        raise CheckError(f"{name} has no output {', '.join(missing)}")
    data = sorted(port for port, (direction, _) in top.ports.items()
                  if direction == "output" and port not in control)
    watched = control + data
    (out / "reset_bench.v").write_text(bench(top, watched, args.cycles))

    command = [iverilog, "-g2012", "-s", "reset_bench", "-o", str(out / "reset_bench.vvp"),
               str(out / "reset_bench.v"), *map(str, sources), *map(str, macros.values()),
               *map(str, models)]
    seconds = gate_sim.run(command, out / "build.log", args.timeout)
    print(f"four_state_sim: built in {seconds:.0f} s")
    seconds = gate_sim.run([vvp, "-n", str(out / "reset_bench.vvp")], out / "sim.log",
                           args.timeout, cwd=out)
    print(f"four_state_sim: simulated in {seconds:.0f} s")

    # Samples after the release
    log = (out / "sim.log").read_text(errors="replace")
    released = re.search(r"^RELEASED (\S+)$", log, re.M)
    if not released or not re.search(r"^CHECK DONE$", log, re.M):
        raise CheckError(f"simulation did not finish, see {out / 'sim.log'}")
    release = float(released.group(1))
    samples = []
    for line in re.findall(r"^SAMPLE .*$", log, re.M):
        fields = line.split()
        if len(fields) != 2 + len(watched):
            raise CheckError(f"unparsed sample line: {line}")
        samples.append((float(fields[1]), dict(zip(watched, fields[2:]))))
    checked = [(time, values) for time, values in samples if time > release]
    if len(checked) < args.cycles - 1:
        raise CheckError(f"only {len(checked)} samples after the release at {release} ns")
    print(f"four_state_sim: resets released by {release} ns, {len(checked)} samples after it")

    unknown = []
    for port in watched:
        known = [time for time, values in samples if re.fullmatch("[01]+", values[port])]
        since = f"known from {known[0]} ns" if known else "never known"
        bad = [(time, values[port]) for time, values in checked
               if not re.fullmatch("[01]+", values[port])]
        if port in control:
            if bad:
                unknown.append(port)
                print(f"four_state_sim: {port} is {bad[0][1]} at {bad[0][0]} ns, "
                      f"{len(bad)} of {len(checked)} samples after reset")
            else:
                print(f"four_state_sim: {port} {since}, {checked[-1][1][port]} at the end")
        else:
            last = checked[-1][1][port]
            print(f"four_state_sim: data {port}, not checked, {since}, "
                  f"{sum(bit not in '01' for bit in last)} of {len(last)} bits unknown at the end")
    if unknown:
        raise CheckError(f"control outputs unknown after reset: {', '.join(unknown)}")
    print(f"four_state_sim: PASS, {len(control)} control outputs of {name} known after reset")


if __name__ == "__main__":
    gate_sim.main_wrapper("four_state_sim", main)
