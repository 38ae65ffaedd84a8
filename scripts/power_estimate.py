"""Workload power of a placed database with the activity of the bench on the synthesized netlist:
python3 scripts/power_estimate.py --netlist 1_synth.v --database DATABASE.odb --work FOLDER --report FILE"""

import argparse
import collections
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

import power_breakdown

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = ["tb/qam_analyzer_tb.sv", "scripts/power_estimate_top.sv", "scripts/sg13g2_slgcp_1.sv"]
TRACE_CONFIG = "scripts/power_estimate.vlt"
VERILATOR_FLAGS = ["--binary", "--timing", "--trace-saif", "--trace-underscore", "--output-groups", "8",
                   "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
                   "--top-module", "power_estimate_top", "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                   "-Wno-ZERODLY", "-Wno-PINMISSING", "-Wno-MULTIDRIVEN", "--timescale", "1ns/1ps", "-DFUNCTIONAL",
                   "-DUNIT_DELAY="]
SAIF_SCOPE = "power_estimate_top/bench/dut"
PROBE_SCOPE = "power_estimate_top/probes"
PROBE_PATH = "power_estimate_top.bench.dut."
CORE_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


class Failure(Exception):
    pass


def kit_settings(tech):
    settings = {}
    path = os.path.join(tech, "kit.tcl")
    if not os.path.exists(path):
        raise Failure(f"no {path}: run make tech")
    for line in open(path):
        found = re.match(r"^set (\S+) (.*)$", line.strip())
        if found:
            value = found.group(2)
            settings[found.group(1)] = value[1:-1].split() if value.startswith("{") else [value]
    return settings


def run(command, log, cwd=ROOT, environment=None, timeout=1800):
    start = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                timeout=timeout)
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        raise Failure(f"{command[0]} exited {result.returncode}, {log}:\n" + "\n".join(tail))
    return time.time() - start


def digest(paths, extra):
    hasher = hashlib.sha256()
    for path in paths:
        with open(path, "rb") as stream:
            hasher.update(stream.read())
    hasher.update(extra.encode())
    return hasher.hexdigest()[:16]


def prepare_netlist(netlist, path):
    """The netlist with its gated clock nets left out of the trace.

    Verilator 5.046 stops with an internal error in V3Localize when it traces a net that a clock gate drives, so
    those nets are declared between tracing_off and tracing_on, and their activity follows from the gate's enable,
    or below another gate from a probe flop.
    """
    text = open(netlist).read()
    gated = set(re.findall(r"\.GCLK\(\s*(\S+?)\s*\)", text))
    lines = []
    hidden = 0
    for line in text.split("\n"):
        found = re.match(r"^\s*wire\s+(\S+)\s*;\s*$", line)
        if found and found.group(1) in gated:
            lines.extend(["/*verilator tracing_off*/", line, "/*verilator tracing_on*/"])
            hidden += 1
        else:
            lines.append(line)
    if hidden != len(gated):
        raise Failure(f"{netlist}: {len(gated)} clock gate outputs, {hidden} of them declared as plain wires")
    with open(path, "w") as stream:
        stream.write("\n".join(lines))
    return hidden


def clock_gates(text):
    """Clock gates of the netlist's text: name -> {pin: expression as written}."""
    gates = {}
    for name, body in re.findall(rf"\b{power_breakdown.CLOCK_GATE}\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S):
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\)", body))
        if set(pins) != {"CLK", "GATE", "GCLK", "SCE"}:
            raise Failure(f"unparsed clock gate {name.strip()} ({' '.join(body.split())})")
        gates[name.strip().lstrip("\\")] = pins
    return gates


def net_name(expression):
    return re.sub(r"[\\\s]", "", expression)


def cascades(netlist):
    """Gates clocked by another gate's output: name -> (gates from the root down to it, root clock)."""
    gates = clock_gates(open(netlist).read())
    above = {net_name(pins["GCLK"]): name for name, pins in gates.items()}
    chains = {}
    for name in sorted(gates):
        chain = [name]
        while net_name(gates[chain[0]]["CLK"]) in above:
            chain.insert(0, above[net_name(gates[chain[0]]["CLK"])])
            if len(chain) > len(gates):
                raise Failure(f"{netlist}: clock gate {name} is in or below a loop of clock gates")
        if len(chain) > 1:
            chains[name] = (chain, gates[chain[0]]["CLK"])
    return gates, chains


def probe_module(netlist):
    """A module with one flop per cascaded gate that toggles on each pulse the gate passes.

    An inner gate's latch is open while its clock is held low, so at a root edge it holds its own enable of the
    cycle before whether or not the gates above passed the edge. A pulse reaches the cascade's output when every
    latch along it holds a one, which the flop samples at the same edge as the latches close.
    """
    gates, chains = cascades(netlist)
    lines = ["module power_estimate_probes;", ""]
    for index, name in enumerate(chains):
        chain, root = chains[name]
        enables = [f"({PROBE_PATH}{gates[gate]['GATE']} | {PROBE_PATH}{gates[gate]['SCE']})" for gate in chain]
        lines.append(f"  // {name}, {len(chain)} gates deep")
        lines.append(f"  logic pulses_{index};")
        lines.append(f"  always @(posedge {PROBE_PATH}{root})")
        lines.append(f"    if ({' & '.join(enables)})")
        lines.append(f"      pulses_{index} <= !pulses_{index};")
        lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def read_saif(path, scope):
    """Nets directly in the scope: name -> (T1 seconds, toggles), and the run's length in seconds."""
    units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
    text = open(path).read()
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    if not duration or not timescale or timescale.group(2) not in units:
        raise Failure(f"{path}: no DURATION or TIMESCALE")
    unit = int(timescale.group(1)) * units[timescale.group(2)]
    length = int(duration.group(1)) * unit
    path_now = []
    nets = {}
    target = scope.split("/")
    in_net = False
    for line in text.split("\n"):
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            path_now.append(stripped.split(None, 1)[1].strip())
            in_net = False
        elif stripped == "(NET":
            in_net = True
        elif stripped == ")":
            if in_net:
                in_net = False
            elif path_now:
                path_now.pop()
        elif in_net and path_now == target:
            found = re.match(r"^\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\).*\(TC (\d+)\)", stripped)
            if not found:
                raise Failure(f"{path}: unparsed net line '{stripped}'")
            nets[found.group(1).replace("\\", "")] = (int(found.group(3)) * unit, int(found.group(4)))
    if not nets:
        raise Failure(f"{path}: no nets in scope {scope}")
    return nets, length


def write_activity(saif, netlist, path):
    """One line per net, 'name toggles-per-second duty', gated clocks from their enables."""
    nets, length = read_saif(saif, SAIF_SCOPE)
    instances, _, _ = power_breakdown.read_netlist(netlist)
    gates, chains = cascades(netlist)
    probes = read_saif(saif, PROBE_SCOPE)[0] if chains else {}
    probe_names = {name: f"pulses_{index}" for index, name in enumerate(chains)}
    gated = 0
    cascaded = 0
    for name, (cell, pins) in instances.items():
        if cell != power_breakdown.CLOCK_GATE:
            continue
        enable, clock, output = pins["GATE"][0], pins["CLK"][0], pins["GCLK"][0]
        if name not in gates:
            raise Failure(f"{netlist}: clock gate {name} not found in the netlist's text")

        # cascaded gates from their probe flops
        if name in chains:
            chain, root = chains[name]
            probe = probe_names[name]
            root = net_name(root)
            if probe not in probes or root not in nets:
                raise Failure(f"{saif}: no activity for {name}'s pulse probe {probe} or root clock {root}")
            period = 2 * length / nets[root][1]
            pulses = probes[probe][1]

            # no more pulses than any enable along the cascade allows, give or take the run's first and last edge
            for gate in chain:
                enable = net_name(gates[gate]["GATE"])
                if enable not in nets:
                    raise Failure(f"{saif}: no activity for {gate}'s GATE net {enable}")
                if pulses > nets[enable][0] / period + 2:
                    raise Failure(f"{saif}: {name} passes {pulses} pulses, more than the {nets[enable][0] / period:.0f} "
                                  f"cycles that {gate}'s enable {enable} is high")
            nets[output] = (pulses * period / 2, 2 * pulses)
            gated += 1
            cascaded += 1
            continue

        if enable not in nets or clock not in nets:
            raise Failure(f"{saif}: no activity for {name}'s GATE net {enable} or CLK net {clock}")
        period = 2 * length / nets[clock][1]
        # the latch passes the enable of each low phase to the next rising edge, and the enable settles on edges
        pulses = nets[enable][0] / period
        nets[output] = (pulses * period / 2, round(2 * pulses))
        gated += 1
    if cascaded != len(chains):
        raise Failure(f"{netlist}: {len(chains)} cascaded clock gates in the text, {cascaded} in the netlist")
    with open(path, "w") as stream:
        for name in sorted(nets):
            high, toggles = nets[name]
            stream.write(f"{name} {toggles / length:.6g} {high / length:.6g}\n")
    return len(nets), gated, cascaded


def simulate(netlist, work, kit, threads):
    """SAIF of the workload test on the netlist, reused while its inputs are unchanged."""
    cell_liberty = kit["cell_lib(typ)"][0]
    macro_verilog = kit["macro_verilog"]
    models = [os.path.join(os.path.dirname(macro_verilog[0]), name) for name in CORE_MODELS]
    sources = models + macro_verilog + [netlist] + [os.path.join(ROOT, path) for path in BENCH + [TRACE_CONFIG]]
    for path in sources + [cell_liberty]:
        if not os.path.exists(path):
            raise Failure(f"missing simulation input {path}")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    probe_text = probe_module(netlist)
    key = digest(sources + [cell_liberty], version + " ".join(VERILATOR_FLAGS) + probe_text)
    folder = os.path.join(work, "simulation_" + key)
    saif = os.path.join(folder, "workload.saif")
    log = os.path.join(folder, "run.log")
    if os.path.exists(saif) and os.path.exists(log) and re.search(r"^BENCH PASS", open(log).read(), re.M):
        print(f"simulation: reusing {saif}")
        return saif
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    # pulse probes of the cascaded clock gates
    probes = os.path.join(folder, "probes.sv")
    with open(probes, "w") as stream:
        stream.write(probe_text)

    # cell models from the Liberty functions, the clock gate's latch from scripts/sg13g2_slgcp_1.sv
    cells = os.path.join(folder, "cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cell_liberty}; write_verilog -noattr {cells}"],
        os.path.join(folder, "cells.log"))

    # bench on the netlist, activity of the block's nets as SAIF
    prepared = os.path.join(folder, "netlist.v")
    prepare_netlist(netlist, prepared)
    seconds = run(["verilator", "-j", str(threads), "--verilate-jobs", str(threads), *VERILATOR_FLAGS,
                   "-Mdir", os.path.join(folder, "obj"), TRACE_CONFIG, *models, *macro_verilog, cells, prepared,
                   probes, *BENCH], os.path.join(folder, "build.log"))
    print(f"simulation: built in {seconds:.0f} s")
    seconds = run([os.path.join(folder, "obj", "Vpower_estimate_top"), "+verilator+seed+1", "+test=workload",
                   "+period_ns=7.407", f"+saif={saif}"], log)
    text = open(log).read()
    if not re.search(r"^BENCH PASS", text, re.M):
        raise Failure(f"the workload test did not pass on {netlist}, {log}")
    if not os.path.exists(saif) or os.path.getsize(saif) == 0:
        raise Failure(f"the simulation wrote no SAIF {saif}")
    print(f"simulation: workload passed in {seconds:.0f} s, {os.path.getsize(saif) >> 20} MiB of SAIF")
    return saif


def read_groups(path):
    """report_power's table: group -> (internal, switching, leakage, total) in W."""
    groups = {}
    for line in open(path):
        found = re.match(r"^\s*(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if found:
            groups[found.group(1)] = tuple(float(value) for value in found.groups()[1:])
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Total"} - set(groups)
    if missing:
        raise Failure(f"{path} has no row for {', '.join(sorted(missing))}")
    return groups


def estimate(arguments):
    for path in (arguments.netlist, arguments.database):
        if not os.path.exists(path):
            raise Failure(f"missing input {path}")
    tech = os.path.join(ROOT, os.environ.get("TECH_DIR", "build/tech"))
    kit = kit_settings(tech)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()

    saif = arguments.saif or simulate(os.path.abspath(arguments.netlist), work, kit, arguments.threads)
    if not os.path.exists(saif):
        raise Failure(f"missing activity file {saif}")
    activity = os.path.join(work, "activity.txt")
    listed, gated, cascaded = write_activity(saif, arguments.netlist, activity)
    print(f"activity: {listed} nets, {gated} gated clocks from their enables, {cascaded} of them cascaded")

    # the timer on the database
    tables = os.path.join(work, "tables_" + os.path.splitext(os.path.basename(arguments.database))[0])
    shutil.rmtree(tables, ignore_errors=True)
    environment = dict(os.environ, INPUT=os.path.abspath(arguments.database), WORK=tables, ACTIVITY=activity,
                       MIN_COVERAGE=str(arguments.min_coverage), TECH_DIR=tech,
                       CELL_LIB_DIR=arguments.cell_lib_dir, NUM_THREADS=str(arguments.threads),
                       SDC=os.environ.get("SDC", "constraints/qam_analyzer.sdc"))
    log = tables + ".log"
    seconds = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
                   os.path.join(ROOT, "flow/power_estimate.tcl")], log, environment=environment)
    print(f"timer: {seconds:.0f} s")
    notes = [re.search(pattern, open(log).read(), re.M) for pattern in
             (r"^clk_core root net loads .*$", r"^activity file nets .*$", r"^nets annotated across .*$",
              r"^database signal nets .*$", r"^annotated register outputs .*$")]

    # groups, kinds and units
    groups = read_groups(os.path.join(tables, "groups.txt"))
    power = power_breakdown.read_power(os.path.join(tables, "instances.tsv"))
    liberty_paths = [os.path.join(arguments.cell_lib_dir, os.path.basename(kit["cell_lib(typ)"][0]))] + kit["macro_lib(typ)"]
    liberty, _ = power_breakdown.read_liberty(liberty_paths)
    instances, aliases, ports = power_breakdown.read_netlist(os.path.join(tables, "estimate.v"))
    design = power_breakdown.Design(instances, aliases, ports, liberty)
    tree_cells, sinks, _, _ = power_breakdown.trace_clocks(design)
    unit = power_breakdown.assign_units(design, tree_cells, sinks)

    def kind(name):
        if design.kind_of_cell(instances[name][0]) == "physical":
            return "physical cells"
        if name in tree_cells:
            return "clock gates" if tree_cells[name][1] == "gate" else "clock buffers and balancing cells"
        role = design.kind_of_cell(instances[name][0])
        if role == "register":
            gated = any(gate for _, gate, _ in sinks.get(name, []))
            return "gated registers" if gated else "ungated registers"
        return "SRAMs" if role == "sram" else "logic"

    missing = [name for name in instances if name not in power]
    if missing:
        raise Failure(f"{len(missing)} netlist instances have no power row, first {missing[:3]}")
    total = groups["Total"][3]
    table_total = sum(row[4] for row in power.values())
    if abs(table_total - total) > 1e-3 * total:
        raise Failure(f"instance powers add up to {table_total * 1e3:.3f} mW, report_power says {total * 1e3:.3f} mW")

    lines = []
    milliwatts = power_breakdown.milliwatts
    lines.append(f"workload power estimate of {arguments.database}")
    lines.append(f"activity {saif} (bench test=workload on {arguments.netlist})")
    lines.append(f"typical corner, {liberty_paths[0]} and the flow's SRAM views, placement parasitics")
    lines.append(f"clock gates {gated}, {cascaded} of them below another gate and counted by probe flops")
    for note in notes:
        if not note:
            raise Failure(f"{log} lacks a line on the clock tree or the annotation")
        lines.append(note.group(0))
    lines.append("")
    lines.append(f"total {milliwatts(total)} mW")
    lines.append("")
    rows = []
    for name, label in (("Clock", "clock"), ("Sequential", "register"), ("Combinational", "combinational"),
                        ("Macro", "macro"), ("Total", "total")):
        internal, switching, leakage, whole = groups[name]
        rows.append([label, milliwatts(internal), milliwatts(switching), milliwatts(leakage), milliwatts(whole)])
    lines.append("by group")
    lines.append(power_breakdown.table(["group", "internal mW", "switching mW", "leakage mW", "total mW"], rows))
    lines.append("")
    by_kind = collections.defaultdict(lambda: [0, 0.0])
    for name in instances:
        entry = by_kind[kind(name)]
        entry[0] += 1
        entry[1] += power[name][4]
    rows = [[name, by_kind[name][0], milliwatts(by_kind[name][1])]
            for name in power_breakdown.KINDS + ["physical cells"]]
    lines.append("by kind")
    lines.append(power_breakdown.table(["kind", "cells", "total mW"], rows))
    lines.append("")
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    for name in instances:
        if kind(name) == "physical cells":
            continue
        by_unit[unit[name]][kind(name)] += power[name][4]
        counts[unit[name]] += 1
    rows = []
    for name in sorted(by_unit, key=lambda entry: -sum(by_unit[entry].values())):
        entries = by_unit[name]
        rows.append([name, counts[name],
                     milliwatts(entries["clock buffers and balancing cells"] + entries["clock gates"]),
                     milliwatts(entries["gated registers"] + entries["ungated registers"]),
                     milliwatts(entries["logic"]), milliwatts(entries["SRAMs"]), milliwatts(sum(entries.values()))])
    lines.append("by unit")
    lines.append(power_breakdown.table(["unit", "cells", "clock mW", "registers mW", "logic mW", "SRAM mW",
                                        "total mW"], rows))
    lines.append("")
    lines.append(f"elapsed {time.time() - started:.0f} s")
    text = "\n".join(lines) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as stream:
        stream.write(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist that the bench simulates")
    parser.add_argument("--database", required=True, help="placed database")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--saif", help="activity file to use in place of a simulation")
    parser.add_argument("--cell-lib-dir", default=os.environ.get("CELL_LIB_DIR", ""),
                        help="folder of the standard cells' Liberty files")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_THREADS", "4")))
    parser.add_argument("--min-coverage", type=float, default=0.98,
                        help="fraction of register and macro outputs that the activity must annotate")
    arguments = parser.parse_args()
    if not arguments.cell_lib_dir:
        parser.error("--cell-lib-dir or CELL_LIB_DIR is needed")
    try:
        estimate(arguments)
    except (Failure, power_breakdown.Failure, subprocess.TimeoutExpired) as failure:
        sys.exit(f"power-estimate failed: {failure}")


if __name__ == "__main__":
    main()
