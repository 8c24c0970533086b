#!/usr/bin/env python3
# ============================================================================
# power.py
# Power of the three testbench loads and their ratios
# ============================================================================

import argparse
import concurrent.futures
import fnmatch
import hashlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

LOADS = [
    # name, bench run, window kind, limit as a share of the full load
    ("full",      "workload",  "beats", None),
    ("idle",      "idle",      "quiet", 15.0),
    ("one-plane", "one_plane", "beats", 60.0),
]
MIN_ANNOTATED_PCT = 95.0
SCOPE = "power_top/tb/dut"
TOP = "chaves_mpr"
SRAM = "RM_IHPSG13_2P_512x16_c2_bm_bist"
SPARE = "spare_*"
SPARE_GATE = "spare_*_gate_*"


class CheckError(Exception):
    pass


def tool(variable):
    value = os.environ.get(variable, "").strip()
    if not value:
        raise CheckError(f"{variable} is not set (the Makefile passes it from tools/tools.mk)")
    return shlex.split(value)


def run(command, log, cwd=None, env=None):
    with open(log, "w") as output:
        status = subprocess.call(command, stdout=output, stderr=subprocess.STDOUT,
                                 cwd=cwd, env=env)
    if status != 0:
        tail = open(log).read().splitlines()[-15:]
        raise CheckError(f"{' '.join(command[:3])} ... exit {status}, see {log}\n" +
                         "\n".join(tail))


def digest(paths, text):
    hasher = hashlib.sha256(text.encode())
    for path in paths:
        with open(path, "rb") as handle:
            hasher.update(handle.read())
    return hasher.hexdigest()


# ----------------------------------------------------------------------------
# Windowed activity
# ----------------------------------------------------------------------------

NET_LINE = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) "
                      r"\(TB (\d+)\) \(TC (\d+)\)(.*)$")
DURATION = re.compile(r"^\s*\(DURATION (\d+)\)\s*$")


def window_saif(open_path, close_path, out_path):
    """The activity between two runs that part at the window's ends.

    Both runs take the same path up to the earlier end, so every count of the
    window is the later run's count less the earlier one's.
    """
    durations = []
    nets = 0
    with open(open_path) as early, open(close_path) as late, open(out_path, "w") as out:
        for number, (early_line, late_line) in enumerate(zip(early, late), 1):
            late_net = NET_LINE.match(late_line)
            if late_net:
                early_net = NET_LINE.match(early_line)
                if not early_net or early_net.group(2) != late_net.group(2):
                    raise CheckError(f"{close_path}:{number}: net differs from {open_path}")
                counts = [int(late_net.group(i)) - int(early_net.group(i)) for i in range(3, 9)]
                if min(counts) < 0:
                    raise CheckError(f"{close_path}:{number}: count falls within the window")
                t0, t1, tz, tx, tb, tc = counts
                out.write(f"{late_net.group(1)}({late_net.group(2)} (T0 {t0}) (T1 {t1}) "
                          f"(TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc}){late_net.group(9)}\n")
                nets += 1
                continue
            late_duration = DURATION.match(late_line)
            if late_duration:
                early_duration = DURATION.match(early_line)
                if not early_duration:
                    raise CheckError(f"{open_path}:{number}: no DURATION where expected")
                span = int(late_duration.group(1)) - int(early_duration.group(1))
                if span <= 0:
                    raise CheckError(f"{close_path}: window of {span} time units")
                durations.append(span)
                out.write(f"(DURATION {span})\n")
                continue
            if early_line != late_line:
                raise CheckError(f"{close_path}:{number}: differs from {open_path} outside its nets")
            out.write(late_line)
        if early.readline() or late.readline():
            raise CheckError(f"{open_path} and {close_path} differ in length")
    if len(durations) != 1 or nets == 0:
        raise CheckError(f"{close_path}: {len(durations)} DURATION lines and {nets} nets")
    return durations[0], nets


# ----------------------------------------------------------------------------
# SRAM energy from Liberty
# ----------------------------------------------------------------------------

LIB_TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIB_TOKEN.findall(text)
    position = 0

    def take_args():
        nonlocal position
        depth, parts = 0, []
        while True:
            token = tokens[position]
            position += 1
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            if depth > 0 and not (depth == 1 and token == "("):
                parts.append(token)
        joined = "".join(part if not part.startswith('"') else part.replace(",", "\0")
                         for part in parts)
        return [arg.strip().strip('"').replace("\0", ",") for arg in joined.split(",")]

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                # The kit's files leave out some semicolons at line ends
                group.attributes[name] = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                args = take_args()
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.attributes[name] = args
            else:
                raise CheckError(f"{path}: cannot read Liberty near '{name} {tokens[position]}'")
        position += 1

    try:
        if tokens[0] != "library" or tokens[1] != "(":
            raise CheckError(f"{path}: no library group")
        position = 1
        library = Group("library", take_args())
        position += 1
        body(library)
    except IndexError:
        raise CheckError(f"{path}: Liberty ends inside a group")
    return library


def pin_bits(name):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if bus:
        low, high = sorted((int(bus.group(2)), int(bus.group(3))))
        return [f"{bus.group(1)}[{bit}]" for bit in range(low, high + 1)]
    return [name]


def scalar_energy(group, kind):
    tables = [child for child in group.groups if child.kind == kind]
    if not tables:
        return 0.0
    values = tables[0].attributes.get("values")
    if tables[0].args != ["scalar"] or not values or len(values) != 1:
        raise CheckError(f"{kind} table of {group.args} is not a scalar")
    return float(values[0])


def read_sram_liberty(path, cell_name):
    """Internal energy of each pin by edge and condition (J), and leakage (W)."""
    library = parse_liberty(path)
    capacitance = library.attributes.get("capacitive_load_unit")
    voltage = re.fullmatch(r"([\d.]+)\s*(m?V)", library.attributes.get("voltage_unit", ""))
    if not capacitance or not voltage:
        raise CheckError(f"{path}: no capacitive_load_unit or voltage_unit")
    farads = float(capacitance[0]) * {"ff": 1e-15, "pf": 1e-12}[capacitance[1].lower()]
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    joules = farads * volts * volts

    cells = [group for group in library.groups
             if group.kind == "cell" and group.args == [cell_name]]
    if len(cells) != 1:
        raise CheckError(f"{path}: no cell {cell_name}")
    cell = cells[0]
    leakage_unit = re.fullmatch(r"([\d.]+)\s*([pnum]?)W",
                                library.attributes.get("leakage_power_unit", ""))
    if "cell_leakage_power" in cell.attributes:
        if not leakage_unit:
            raise CheckError(f"{path}: no leakage_power_unit")
        scale = {"p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}[leakage_unit.group(2)]
        leakage = (float(cell.attributes["cell_leakage_power"]) *
                   float(leakage_unit.group(1)) * scale)
    else:
        leakage = None

    pins = {}

    def visit(group):
        for child in group.groups:
            if child.kind == "bus":
                visit(child)
            elif child.kind == "pin":
                for bit in pin_bits(child.args[0]):
                    pins.setdefault(bit, [])
                    for power in child.groups:
                        if power.kind == "internal_power":
                            pins[bit].append((power.attributes.get("when"),
                                              joules * scalar_energy(power, "rise_power"),
                                              joules * scalar_energy(power, "fall_power")))

    visit(cell)
    if not pins:
        raise CheckError(f"{path}: cell {cell_name} has no pins")
    return pins, leakage


WHEN_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!&|*+()'])")


def when_holds(expression, values):
    """Liberty boolean function of the pins named in values."""
    tokens = WHEN_TOKEN.findall(expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise CheckError(f"cannot read the condition '{expression}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def factor():
        nonlocal position
        token = peek()
        position += 1
        if token == "!":
            result = not factor()
        elif token == "(":
            result = either()
            if peek() != ")":
                raise CheckError(f"unbalanced condition '{expression}'")
            position += 1
        elif token in ("0", "1"):
            result = token == "1"
        elif token and token in values:
            result = values[token]
        else:
            raise CheckError(f"condition '{expression}' names {token}, which is not counted")
        while peek() == "'":
            position += 1
            result = not result
        return result

    def both():
        nonlocal position
        result = factor()
        while peek() not in (None, "|", "+", ")"):
            if peek() in ("&", "*"):
                position += 1
            result = factor() and result
        return result

    def either():
        nonlocal position
        result = both()
        while peek() in ("|", "+"):
            position += 1
            result = both() or result
        return result

    result = either()
    if position != len(tokens):
        raise CheckError(f"cannot read the condition '{expression}'")
    return result


SRAM_LINE = re.compile(r"^POWER SRAM (\S+)\.u_power_count\.u_port_[ab] (\S+) (rise|fall) "
                       r"([01]{6}) (\d+)$")
STATE_PINS = ("MEN", "WEN", "REN", "BIST_MEN", "BIST_WEN", "BIST_REN")


def read_sram_counts(log):
    counts = {}
    for line in open(log):
        match = SRAM_LINE.match(line.strip())
        if match:
            instance, pin, edge, state, count = match.groups()
            counts[(instance, pin, edge, state)] = int(count)
    return counts


def sram_energy(counts, pins):
    """Energy of each SRAM instance over the counted edges, in joules."""
    energy = {}
    accesses = {"write": 0, "read": 0}
    for (instance, pin, edge, state), count in counts.items():
        if pin not in pins:
            raise CheckError(f"the SRAM Liberty has no pin {pin}")
        port = pin.split("_")[0]
        values = {f"{port}_{name}": bit == "1" for name, bit in zip(STATE_PINS, state)}
        matches = [group for group in pins[pin] if group[0] and when_holds(group[0], values)]
        matches = matches or [group for group in pins[pin] if not group[0]]
        energy.setdefault(instance, 0.0)
        if matches:
            _, rise, fall = matches[0]
            energy[instance] += count * (rise if edge == "rise" else fall)
        if pin == f"{port}_CLK" and edge == "rise" and values[f"{port}_MEN"]:
            if values[f"{port}_WEN"]:
                accesses["write"] += count
            if values[f"{port}_REN"]:
                accesses["read"] += count
    return energy, accesses


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

def read_power(path):
    groups = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock",
                                              "Macro", "Pad", "Total"):
            try:
                groups[fields[0]] = float(fields[4])
            except ValueError:
                raise CheckError(f"{path}: cannot read '{line.strip()}'")
    missing = {"Total", "Macro", "Pad"} - set(groups)
    if missing:
        raise CheckError(f"{path}: no {', '.join(sorted(missing))} line")
    return groups


def read_annotation(path):
    text = open(path).read()
    annotated = re.search(r"^\s*saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^\s*unannotated\s+(\d+)", text, re.M)
    if not annotated or not unannotated:
        raise CheckError(f"{path}: no annotation counts")
    done = int(annotated.group(1))
    total = done + int(unannotated.group(1))
    if total == 0:
        raise CheckError(f"{path}: no pins")
    return 100.0 * done / total


def read_macro_power(path):
    try:
        rows = json.load(open(path))
        return {row["name"]: (float(row["internal"]), float(row["switching"]),
                              float(row["leakage"])) for row in rows}
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: cannot read the SRAM report ({error})")


def netlist_spares(path):
    """Master of every spare instance of the netlist, by name."""
    instance = re.compile(r"^\s*(\w+)\s+\\?(spare_\S*)\s*\(", re.M)
    return {name: master for master, name in instance.findall(open(path).read())}


def spare_power(path, spares, gates):
    """Power of the spares and of the spare clock gates alone, in watts."""
    if not os.path.isfile(path):
        raise CheckError(f"no spare report {path}, although the netlist has {len(spares)} spares")
    try:
        listed = [(row["name"].replace("\\", ""), float(row["total"]))
                  for row in json.load(open(path))]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{path}: cannot read the spare report ({error})")
    rows = dict(listed)
    if len(listed) != len(rows) or set(rows) != set(spares):
        raise CheckError(f"{path}: {len(rows)} spares reported, {len(spares)} in the netlist, "
                         f"{len(set(spares) ^ set(rows))} names differ")
    return sum(rows.values()), sum(rows[name] for name in gates)


def window_counts(opened, closed, test):
    counts = {}
    for key, count in closed.items():
        counts[key] = count - opened.get(key, 0)
        if counts[key] < 0:
            raise CheckError(f"SRAM count {' '.join(key)} falls within the window of {test}")
    missing = set(opened) - set(closed)
    if missing:
        raise CheckError(f"SRAM count {' '.join(sorted(missing)[0])} is lost within the window "
                         f"of {test}")
    return counts


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr-dir", default="build/pnr")
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--sdc", default="constraints/chaves_mpr.sdc")
    parser.add_argument("--bench", default="tb/chaves_mpr_tb.sv")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="a further plusarg of every bench run, such as a case folder")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("CHECK_THREADS", "2")))
    args = parser.parse_args()

    try:
        root = os.getcwd()
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        cell_lib = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
        sram_lib = os.path.join(kit, "sg13g2_sram", "lib", f"{SRAM}_typ_1p20V_25C.lib")
        sram_models = [os.path.join(kit, "sg13g2_sram", "verilog", f"{SRAM}.v"),
                       os.path.join(kit, "sg13g2_sram", "verilog",
                                    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
        for path in [cell_lib, sram_lib, args.sdc, args.bench] + sram_models:
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")
        sram_pins, sram_leakage = read_sram_liberty(sram_lib, SRAM)
        if sram_leakage is None:
            raise CheckError(f"{sram_lib}: no cell_leakage_power")

        # Layout: the routed database once it exists, else the placed one
        final_db = os.path.join(args.pnr_dir, "final.odb")
        placed_db = os.path.join(args.pnr_dir, "placed.odb")
        if os.path.isfile(final_db):
            database, routed, stage = final_db, 1, "routed"
        elif os.path.isfile(placed_db):
            database, routed, stage = placed_db, 0, "placed"
        else:
            raise CheckError(f"neither {final_db} nor {placed_db} exists")
        parasitics = "extracted, nominal rules" if routed else "estimated from placement"
        print(f"power: {stage} netlist of {database}, typical corner (typ_1p20V_25C), "
              f"parasitics {parasitics}, zero-delay activity of each load's window")
        print(f"power: SRAMs from {os.path.basename(sram_lib)}: one energy per access state "
              f"and per pin toggle, leakage {1e9 * sram_leakage:.2f} nW a macro")

        # A copy keeps the netlist and the power session on one layout while
        # the flow rewrites its own
        snapshot = os.path.join(work, "layout.odb")
        shutil.copyfile(database, snapshot)
        database = snapshot

        # Netlist and cell models
        netlist = os.path.join(work, "netlist.v")
        cells = os.path.join(work, "cells.v")
        env = dict(os.environ, NETLIST_DB=os.path.abspath(database), NETLIST_OUT=netlist)
        run(tool("CHECK_PNR_RUN") + ["-log", os.path.join(work, "netlist.log"),
                                     os.path.join(root, "checks", "write_netlist.tcl")],
            os.path.join(work, "netlist.out"), env=env)
        run(tool("CELL_MODEL_RUN") + ["-p", f"read_liberty -ignore_miss_func -ignore_miss_dir "
                                            f"{cell_lib}; write_verilog -noattr {cells}"],
            os.path.join(work, "cells.log"))
        macros = len(re.findall(rf"^\s*{SRAM}\s", open(netlist).read(), re.M))
        if macros == 0:
            raise CheckError(f"{netlist}: no {SRAM} instance")
        spares = netlist_spares(netlist)
        gates = sorted(name for name in spares if fnmatch.fnmatchcase(name, SPARE_GATE))
        if spares:
            masters = sorted(set(spares[name] for name in gates))
            print(f"power: spares from the per-instance report: {len(spares)} instances "
                  f"{SPARE}, {len(gates)} of them spare clock gates {SPARE_GATE} "
                  f"({', '.join(masters) or 'none'})")
        else:
            print(f"power: spares: 0 instances {SPARE} in the netlist, so the figures without "
                  f"spares equal the whole layout's")

        # Simulator, rebuilt only when a source or the command changes
        sources = [os.path.join(root, "checks", "power_top.sv"), os.path.abspath(args.bench),
                   netlist, cells, os.path.join(root, "checks", "power_cells.v")] + sram_models
        build = tool("VERILATE_RUN") + [
            "--binary", "--timing", "--trace-saif", "--trace-underscore",
            "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL",
            "--top", "power_top", "-j", str(args.jobs), "--Mdir", "obj", "-o", "power_sim"
        ] + sources
        simulator = os.path.join(work, "obj", "power_sim")
        stamp = os.path.join(work, "build.sum")
        build_digest = digest(sources, " ".join(build))
        built = os.path.isfile(stamp) and open(stamp).read().strip() == build_digest
        if not (built and os.path.isfile(simulator)):
            if os.path.isfile(stamp):
                os.remove(stamp)
            run(build, os.path.join(work, "build.log"), cwd=work)
            with open(stamp, "w") as handle:
                handle.write(build_digest + "\n")

        # Two runs a load, parting at the window's open and close
        def simulate(load, stop):
            name, test, window, _ = load
            saif = os.path.join(work, f"{test}_{stop}.saif")
            log = os.path.join(work, f"{test}_{stop}.log")
            if os.path.exists(saif):
                os.remove(saif)
            run([simulator, f"+test={test}", f"+window={window}", f"+stop={stop}",
                 f"+saif={saif}"] + args.plusarg, log, cwd=root)
            text = open(log).read()
            mark = re.search(rf"^POWER WINDOW {stop} ([0-9.]+) ns(?: errors (\d+))?", text, re.M)
            if not mark:
                raise CheckError(f"{log}: the run of {test} ended before the window's {stop}")
            if "BENCH FAIL" in text or (mark.group(2) and int(mark.group(2)) != 0):
                raise CheckError(f"{log}: the bench failed within the window of {test}")
            return float(mark.group(1)), read_sram_counts(log)

        marks = {}
        sram_counts = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {(load[0], stop): pool.submit(simulate, load, stop)
                       for load in LOADS for stop in ("open", "close")}
            for key, future in futures.items():
                marks[key], sram_counts[key] = future.result()

        saifs = []
        for name, test, _, _ in LOADS:
            window = os.path.join(work, f"{test}.saif")
            window_saif(os.path.join(work, f"{test}_open.saif"),
                        os.path.join(work, f"{test}_close.saif"), window)
            saifs += [name, window]

        # Power at the typical corner
        env = dict(os.environ, POWER_DB=os.path.abspath(database), POWER_ROUTED=str(routed),
                   POWER_SDC=os.path.abspath(args.sdc), POWER_OUT=work,
                   POWER_SAIFS=" ".join(saifs), POWER_SCOPE=SCOPE)
        for name, _, _, _ in LOADS:
            for suffix in ("power.rpt", "annotation.rpt", "sram.json", "spares.json"):
                path = os.path.join(work, f"{name}.{suffix}")
                if os.path.exists(path):
                    os.remove(path)
        run(tool("CHECK_PNR_RUN") + ["-log", os.path.join(work, "power.log"),
                                     os.path.join(root, "checks", "power.tcl")],
            os.path.join(work, "power.out"), env=env)

        results = {}
        spare_results = {}
        for name, test, _, _ in LOADS:
            groups = read_power(os.path.join(work, f"{name}.power.rpt"))
            annotated = read_annotation(os.path.join(work, f"{name}.annotation.rpt"))
            tool_macros = read_macro_power(os.path.join(work, f"{name}.sram.json"))
            window_s = (marks[(name, "close")] - marks[(name, "open")]) * 1e-9
            counts = window_counts(sram_counts[(name, "open")], sram_counts[(name, "close")], test)
            energy, accesses = sram_energy(counts, sram_pins)
            if len(energy) != macros or len(tool_macros) != macros:
                raise CheckError(f"{name}: {macros} SRAMs in the netlist, {len(energy)} counted "
                                 f"in the simulation, {len(tool_macros)} in the power report")
            first = sorted(energy)[0]
            cycles = sum(count for (instance, pin, edge, _), count in counts.items()
                         if instance == first and pin == "A_CLK" and edge == "rise")
            if cycles == 0:
                raise CheckError(f"{name}: no SRAM clock edge within the window")

            # SRAM part: the Liberty's energy over the counted edges, its
            # leakage, and the tool's switching power of the read data nets.
            # The tool's own internal power of the macros is only printed. It
            # weighs each Liberty condition by the duties of its pins as if
            # they were independent, and MEN is tied to WEN or REN here.
            access_mw = 1e3 * sum(energy.values()) / window_s
            leakage_mw = 1e3 * macros * sram_leakage
            output_mw = 1e3 * sum(switching for _, switching, _ in tool_macros.values())
            tool_internal_mw = 1e3 * sum(internal for internal, _, _ in tool_macros.values())
            cell_mw = 1000.0 * (groups["Total"] - groups["Macro"] - groups["Pad"])
            sram_mw = access_mw + leakage_mw + output_mw
            results[name] = (cell_mw, sram_mw)
            print(f"power: {name:<9} run {test:<9} window {marks[(name, 'open')] / 1000:8.2f} to "
                  f"{marks[(name, 'close')] / 1000:8.2f} us ({1e6 * window_s:7.2f} us), "
                  f"pins annotated {annotated:5.1f}%, SRAM writes "
                  f"{accesses['write'] / cycles:5.3f} and reads {accesses['read'] / cycles:5.3f} "
                  f"a cycle")
            print(f"power: {name:<9} cells {cell_mw:8.3f} mW, SRAMs {sram_mw:7.3f} mW "
                  f"(accesses {access_mw:.3f}, output nets {output_mw:.3f}, leakage "
                  f"{leakage_mw:.4f}), total {cell_mw + sram_mw:8.3f} mW; the tool's own SRAM "
                  f"internal power {tool_internal_mw:.3f} mW is not used")

            # Spares: each instance's internal, output net and leakage power
            if spares:
                spare_w, gate_w = spare_power(os.path.join(work, f"{name}.spares.json"),
                                              spares, gates)
                spare_mw, gate_mw = 1000.0 * spare_w, 1000.0 * gate_w
            else:
                spare_mw, gate_mw = 0.0, 0.0
            if not 0.0 <= gate_mw <= spare_mw <= cell_mw:
                raise CheckError(f"{name}: spares {spare_mw} mW, of them clock gates {gate_mw} mW, "
                                 f"against {cell_mw} mW of standard cells")
            spare_results[name] = (spare_mw, gate_mw)
            print(f"power: {name:<9} spares {spare_mw:8.3f} mW ({len(spares)} instances), spare "
                  f"clock gates {gate_mw:.3f} mW ({len(gates)}), cells without spares "
                  f"{cell_mw - spare_mw:8.3f} mW")
            if annotated < MIN_ANNOTATED_PCT:
                raise CheckError(f"activity on only {annotated:.1f}% of pins for {name} "
                                 f"(at least {MIN_ANNOTATED_PCT:.0f}%)")

        full_cells, full_srams = results["full"]
        if full_cells <= 0.0 or full_srams <= 0.0:
            raise CheckError(f"full load power is {full_cells} mW in cells and "
                             f"{full_srams} mW in SRAMs")
        failed = False
        for name, _, _, limit in LOADS:
            if limit is None:
                continue
            cells_mw, srams_mw = results[name]
            without = 100.0 * cells_mw / full_cells
            within = 100.0 * (cells_mw + srams_mw) / (full_cells + full_srams)
            over = without > limit or within > limit
            failed = failed or over
            print(f"power: {name}/full {without:.1f}% without SRAMs "
                  f"({cells_mw:.3f} of {full_cells:.3f} mW), {within:.1f}% with SRAMs "
                  f"({cells_mw + srams_mw:.3f} of {full_cells + full_srams:.3f} mW), "
                  f"limit {limit:.0f}%: {'FAIL' if over else 'pass'}")

        # Shares without the spares, for information only
        base_mw = full_cells - spare_results["full"][0]
        if base_mw <= 0.0:
            raise CheckError(f"full load power without spares is {base_mw} mW")
        for name, _, _, limit in LOADS:
            if limit is None:
                continue
            cells_mw, srams_mw = results[name]
            cells_mw -= spare_results[name][0]
            print(f"power: {name}/full without spares {100.0 * cells_mw / base_mw:.1f}% without "
                  f"SRAMs ({cells_mw:.3f} of {base_mw:.3f} mW), "
                  f"{100.0 * (cells_mw + srams_mw) / (base_mw + full_srams):.1f}% with SRAMs "
                  f"({cells_mw + srams_mw:.3f} of {base_mw + full_srams:.3f} mW), no limit")
        idle_gates_mw = spare_results["idle"][1]
        if gates:
            print(f"power: idle power of one spare clock gate {1e3 * idle_gates_mw / len(gates):.3f} uW "
                  f"({idle_gates_mw:.4f} mW over {len(gates)} gates)")
        else:
            print("power: idle power of one spare clock gate not given, the layout has none")
        print(f"power: {'FAIL' if failed else 'pass'}")
        return 1 if failed else 0
    except (CheckError, KeyError, OSError) as error:
        print(f"power: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
