#!/usr/bin/env python3
# ============================================================================
# power.py
# Power of the three testbench loads and their ratios
# ============================================================================

import argparse
import concurrent.futures
import hashlib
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


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr-dir", default="build/pnr")
    parser.add_argument("--work", default="build/checks/power")
    parser.add_argument("--sdc", default="constraints/chaves_mpr.sdc")
    parser.add_argument("--bench", default="tb/chaves_mpr_tb.sv")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("CHECK_THREADS", "2")))
    args = parser.parse_args()

    try:
        root = os.getcwd()
        work = os.path.abspath(args.work)
        os.makedirs(work, exist_ok=True)
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        cell_lib = os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
        sram_models = [os.path.join(kit, "sg13g2_sram", "verilog", f"{SRAM}.v"),
                       os.path.join(kit, "sg13g2_sram", "verilog",
                                    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")]
        for path in [cell_lib, args.sdc, args.bench] + sram_models:
            if not os.path.isfile(path):
                raise CheckError(f"missing {path}")

        # Layout: the routed database once it exists, else the placed one
        final_db = os.path.join(args.pnr_dir, "final.odb")
        placed_db = os.path.join(args.pnr_dir, "placed.odb")
        if os.path.isfile(final_db):
            database, routed, stage = final_db, 1, "routed"
        elif os.path.isfile(placed_db):
            database, routed, stage = placed_db, 0, "placed"
        else:
            raise CheckError(f"neither {final_db} nor {placed_db} exists")
        print(f"power: {stage} netlist of {database}, typical corner (typ_1p20V_25C), "
              f"standard cells over each load's window")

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
                 f"+saif={saif}"], log, cwd=root)
            text = open(log).read()
            mark = re.search(rf"^POWER WINDOW {stop} ([0-9.]+) ns(?: errors (\d+))?", text, re.M)
            if not mark:
                raise CheckError(f"{log}: the run of {test} ended before the window's {stop}")
            if "BENCH FAIL" in text or (mark.group(2) and int(mark.group(2)) != 0):
                raise CheckError(f"{log}: the bench failed within the window of {test}")
            return float(mark.group(1))

        marks = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {(load[0], stop): pool.submit(simulate, load, stop)
                       for load in LOADS for stop in ("open", "close")}
            for key, future in futures.items():
                marks[key] = future.result()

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
            for suffix in ("power.rpt", "annotation.rpt"):
                path = os.path.join(work, f"{name}.{suffix}")
                if os.path.exists(path):
                    os.remove(path)
        run(tool("CHECK_PNR_RUN") + ["-log", os.path.join(work, "power.log"),
                                     os.path.join(root, "checks", "power.tcl")],
            os.path.join(work, "power.out"), env=env)

        results = {}
        for name, test, _, _ in LOADS:
            groups = read_power(os.path.join(work, f"{name}.power.rpt"))
            annotated = read_annotation(os.path.join(work, f"{name}.annotation.rpt"))
            cell_mw = 1000.0 * (groups["Total"] - groups["Macro"] - groups["Pad"])
            window_us = (marks[(name, "close")] - marks[(name, "open")]) / 1000.0
            results[name] = cell_mw
            print(f"power: {name:<9} run {test:<9} window {marks[(name, 'open')] / 1000:8.2f} to "
                  f"{marks[(name, 'close')] / 1000:8.2f} us ({window_us:7.2f} us), "
                  f"pins annotated {annotated:5.1f}%, cells {cell_mw:8.3f} mW, "
                  f"SRAMs left out {1000.0 * groups['Macro']:7.3f} mW")
            if annotated < MIN_ANNOTATED_PCT:
                raise CheckError(f"activity on only {annotated:.1f}% of pins for {name} "
                                 f"(at least {MIN_ANNOTATED_PCT:.0f}%)")

        full = results["full"]
        if full <= 0.0:
            raise CheckError(f"full load power is {full} mW")
        failed = False
        parts = [f"full {full:.3f} mW"]
        for name, _, _, limit in LOADS:
            if limit is None:
                continue
            ratio = 100.0 * results[name] / full
            parts.append(f"{name} {results[name]:.3f} mW ({ratio:.1f}%, limit {limit:.0f}%)")
            failed = failed or ratio > limit
        print(f"power: {', '.join(parts)}: {'FAIL' if failed else 'pass'}")
        return 1 if failed else 0
    except (CheckError, KeyError, OSError) as error:
        print(f"power: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
