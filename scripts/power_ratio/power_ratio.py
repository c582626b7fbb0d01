#!/usr/bin/env python3
# Idle to load power of the standard cells

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
LIB_DIR = "platforms/asap7/lib/NLDM"
LIB_PARTS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
             ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib"))
FLAVOURS = ("LVT", "RVT", "SLVT")
MACROS = ("fakeregfile_64x64", "fakeregfile_128x64")
BENCH = ("tb/vcp_tb.sv", "tb/vcp_tb_ring_monitor.sv", "tb/vcp_tb_stream_monitor.sv")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(R|L|SL)$")
WINDOWS = {"load": ("load_start_ns", "load_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
LIMIT_PCT = 15.0
TABLE_SLEW_PS = 320.0
LEAD_NS = 10.0
TILES = [f"u_tile_{i}" for i in range(8)]
LOCK = threading.Lock()


def say(text):
    # Whole lines only, since sessions run in threads
    with LOCK:
        print(f"power_ratio: {text}", flush=True)


class CheckError(Exception):
    pass


def kit_libs(corner):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's Liberty cannot be found")
    folder = Path(flow_home) / LIB_DIR
    libs = [folder / f"asap7sc7p5t_{part}_{flavour}_{corner}_nldm_{ending}"
            for flavour in FLAVOURS for part, ending in LIB_PARTS]
    libs += [folder / f"{name}.lib" for name in MACROS]
    for lib in libs:
        if not lib.is_file():
            raise CheckError(f"no Liberty file {lib}")
    return libs


def run(command, log, timeout, what, **options):
    # Run a tool into its log, and fail on a crash or time-out
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, **options)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{what} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        tail = log.read_text().splitlines()[-5:]
        raise CheckError(f"{what} exited with {result.returncode}, see {log}: " + " | ".join(tail))
    return log.read_text()


def masters(netlist):
    found = set()
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", netlist.read_text(), re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            found.add(match.group(1))
    return found


def cell_models(work, libs, used, timeout):
    # Write cell models from Liberty
    # Liberty's statetable of the ICG cells has no model in Yosys, so each gate used gets a latch model of its
    # own, and the cells without function (taps, fill, decap) get empty modules.
    plain = []
    for lib in libs:
        if lib.stem.startswith("fakeregfile"):
            continue
        if lib.suffix == ".gz":
            copy = work / "liberty" / lib.stem
            if not copy.is_file():
                copy.parent.mkdir(parents=True, exist_ok=True)
                copy.write_bytes(gzip.decompress(lib.read_bytes()))
            lib = copy
        plain.append(lib)
    models = work / "cells_liberty.v"
    script = "".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in plain) + f"write_verilog -noattr {models}\n"
    (work / "cells.ys").write_text(script)
    say(f"writing cell models from {len(plain)} Liberty files")
    run(["yosys", "-q", "-s", str(work / "cells.ys")], work / "cells.log", timeout, "yosys",
        env=dict(os.environ, TMPDIR="/tmp"))
    modelled = set(re.findall(r"^module (\w+)\(", models.read_text(), re.M))

    extra = []
    for master in sorted(used - modelled - set(MACROS) - {"vcp_tile"}):
        if CLOCK_GATE.match(master):
            extra.append(f"module {master} (GCLK, ENA, SE, CLK);\n"
                         "  output GCLK;\n  input ENA, SE, CLK;\n  reg open;\n"
                         "  always_latch if (!CLK) open = ENA | SE;\n"
                         "  assign GCLK = CLK & open;\nendmodule\n")
        elif PHYSICAL.match(master):
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            raise CheckError(f"no model for cell {master}")
    own = work / "cells_own.v"
    own.write_text("\n".join(extra))

    # Trace no cell
    # The dumps hold the netlists' nets alone, and each cell pin takes its net's activity afterwards. Tracing
    # every pin of 300,000 cells made the bench too large to compile.
    for path in (models, own):
        path.write_text("/*verilator tracing_off*/\n" + path.read_text() + "\n/*verilator tracing_on*/\n")
    say(f"{len(used & modelled)} cell masters from Liberty, {len(extra)} of own models")
    return [models, own]


def build(args, work, models):
    # Build the bench on the final netlists
    # The model is compiled without optimisation, because its trace code for about 300,000 nets took too long
    # to compile at -O1.
    sources = [*models, *(ROOT / f"sim/{name}.v" for name in MACROS), args.tile_netlist, args.top_netlist,
               *(ROOT / name for name in BENCH), HERE / "power_window.sv"]
    for source in sources:
        if not Path(source).is_file():
            raise CheckError(f"no file {source}")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTITOP", "--trace-saif", "--trace-underscore", "--top-module", "power_window",
               "--Mdir", str(work / "obj"), "-o", "bench", "-j", str(args.threads), "--output-split", "20000",
               "--output-groups", str(2 * args.threads), "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O0 OPT_GLOBAL=-O1",
               *map(str, sources)]
    say(f"building the gate-level bench with {args.threads} threads")
    started = time.time()
    run(command, work / "build.log", args.timeout, "verilator", cwd=ROOT)
    say(f"bench built in {time.time() - started:.0f} s")
    return work / "obj/bench"


def simulate(args, binary, work, name, plusargs):
    log = work / f"run_{name}.log"
    started = time.time()
    say(f"{name}: simulating {' '.join(plusargs)}")
    text = run([str(binary), "+test=workload", *plusargs], log, args.timeout, f"the {name} run", cwd=ROOT)
    if "BENCH FAIL" in text or re.search(r"%Error|Assertion failed", text):
        raise CheckError(f"the {name} run failed, see {log}")
    say(f"{name}: simulated in {time.time() - started:.0f} s")
    return text


def subtract(before, after, result):
    # Activity between the ends of two dumps that opened at the same time
    # Verilator counts the time before a dump opens as T0 and the first value 1 as a toggle. Both dumps of a
    # window open at the same time, so their difference holds exactly the window.
    net = re.compile(r"^(\s*\(\S+ )\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
    duration = re.compile(r"^\(DURATION (\d+)\)$")
    nets = 0
    with open(before) as first, open(after) as second, open(result, "w") as out:
        for number, (old, new) in enumerate(zip(first, second), 1):
            old_net = net.match(old.rstrip("\n"))
            new_net = net.match(new.rstrip("\n"))
            old_time = duration.match(old.strip())
            new_time = duration.match(new.strip())
            if old_net and new_net and old_net.group(1) == new_net.group(1):
                counts = [int(b) - int(a) for a, b in zip(old_net.groups()[1:], new_net.groups()[1:])]
                if min(counts) < 0:
                    raise CheckError(f"{after}:{number}: activity falls between the two dumps")
                out.write(new_net.group(1) + "(T0 {}) (T1 {}) (TZ {}) (TX {}) (TB {}) (TC {}))\n".format(*counts))
                nets += 1
            elif old_time and new_time:
                out.write(f"(DURATION {int(new_time.group(1)) - int(old_time.group(1))})\n")
            elif old == new and not old_net and not new_net:
                out.write(new)
            else:
                raise CheckError(f"{before} and {after} differ in form at line {number}")
        if first.readline() or second.readline():
            raise CheckError(f"{before} and {after} differ in length")
    if nets == 0:
        raise CheckError(f"no net activity in {after}")
    return nets


def read_netlist(path, module):
    # Port bits and instances of one module, each instance with its pins' nets
    try:
        text = path.read_text()
    except OSError as problem:
        raise CheckError(f"cannot read {path}: {problem}")
    match = re.search(rf"^\s*module\s+{module}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"{path}: no module {module}")
    escaped = []

    def hold(found):
        escaped.append(found.group(0)[1:])
        return f"@{len(escaped) - 1}@"

    body = re.sub(r"\\\S+", hold, match.group(1))
    body = re.sub(r"//[^\n]*", " ", body)
    ports = []
    instances = []
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        head = statement.split(" ", 1)[0]
        if not statement or head in ("wire", "assign") or statement.startswith("("):
            continue
        if head in ("input", "output", "inout"):
            found = re.fullmatch(r"\w+ (?:\[(\d+):(\d+)\] )?(.+)", statement)
            for name in found.group(3).split(","):
                name = re.sub(r"@(\d+)@", lambda m: escaped[int(m.group(1))], name.strip())
                if found.group(1) is None:
                    ports.append(name)
                else:
                    low, high = sorted((int(found.group(1)), int(found.group(2))))
                    ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            continue
        found = re.fullmatch(r"([A-Za-z_]\w*) (\S+) ?\((.*)\)", statement)
        if not found:
            raise CheckError(f"{path}: unparsed statement in {module}: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", found.group(3)):
            net = re.sub(r"@(\d+)@", lambda m: escaped[int(m.group(1))], net.strip())
            if net:
                pins[pin] = net
        name = re.sub(r"@(\d+)@", lambda m: escaped[int(m.group(1))], found.group(2))
        instances.append((name, found.group(1), pins))
    return ports, instances


def read_saif(path):
    # Net activity by scope, names unescaped
    scopes = {}
    header = []
    stack = []
    record = re.compile(r"^\s*\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC \d+\))\)$")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                stack.append(stripped.split(" ", 1)[1])
                scopes.setdefault(tuple(stack), {})
            elif stripped == "(NET":
                stack.append(None)
            elif stripped == ")":
                if stack:
                    stack.pop()
            elif record.match(line):
                found = record.match(line)
                scopes[tuple(name for name in stack if name)][re.sub(r"\\(.)", r"\1", found.group(1))] = found.group(2)
            elif not stack and not stripped.startswith("(SAIFILE") and not stripped.startswith("//"):
                header.append(stripped)
            elif stripped and not stripped.startswith("//") and not stripped.startswith("(SAIFILE"):
                raise CheckError(f"{path}: unparsed line {stripped[:80]!r}")
    return header, scopes


def pin_saif(args, net_saif, result):
    # Rewrite a dump of nets as one of cell pins, each pin with its net's activity
    header, scopes = read_saif(net_saif)
    scope = tuple(args.scope.split("/"))
    if scope not in scopes:
        raise CheckError(f"{net_saif}: no scope {args.scope}")
    levels = {"vcp_top": read_netlist(args.top_netlist, "vcp_top"),
              "vcp_tile": read_netlist(args.tile_netlist, "vcp_tile")}
    constants = {"1'b0": "(T0 {0}) (T1 0) (TZ 0) (TX 0) (TB 0) (TC 0)",
                 "1'b1": "(T0 0) (T1 {0}) (TZ 0) (TX 0) (TB 0) (TC 0)"}
    duration = next(int(line.split()[1].rstrip(")")) for line in header if line.startswith("(DURATION"))
    counts = {"pins": 0, "missing": 0}

    # An empty NET group is a syntax error to sta, so cells without pins (taps) are left out.
    def write_nets(out, records, indent):
        if records:
            out.write(f"{indent}(NET\n" + "".join(f"{indent} ({name} {activity})\n" for name, activity in records)
                      + f"{indent})\n")

    def write_level(out, level, path, indent):
        ports, instances = levels[level]
        nets = scopes.get(path, {})
        write_nets(out, [(escape(port), nets[port]) for port in ports if port in nets], indent)
        for name, master, pins in instances:
            if master in levels:
                out.write(f"{indent}(INSTANCE {name}\n")
                write_level(out, master, path + (name,), indent + " ")
                out.write(f"{indent})\n")
                continue
            records = []
            for pin, net in pins.items():
                activity = constants[net].format(duration) if net in constants else nets.get(net)
                counts["pins"] += 1
                if activity is None:
                    counts["missing"] += 1
                else:
                    records.append((pin, activity))
            if records:
                out.write(f"{indent}(INSTANCE {name}\n")
                write_nets(out, records, indent + " ")
                out.write(f"{indent})\n")

    with open(result, "w") as out:
        out.write("(SAIFILE\n" + "\n".join(header) + "\n")
        for depth, name in enumerate(scope):
            out.write(" " * (depth + 1) + f"(INSTANCE {name}\n")
        write_level(out, "vcp_top", scope, " " * (len(scope) + 1))
        for depth in reversed(range(len(scope))):
            out.write(" " * (depth + 1) + ")\n")
        out.write(")\n")
    return counts


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def window_power(args, work, window, saif):
    # Power of one window in sta, standard cells apart from macros
    reports = work / window
    reports.mkdir(parents=True, exist_ok=True)
    driver = reports / "run.tcl"
    driver.write_text(f"if {{[catch {{source {HERE / 'window_power.tcl'}}} message]}} {{\n"
                      f"  puts \"power_ratio error: $message\"\n  exit 1\n}}\n")
    env = dict(os.environ, POWER_WINDOW=window, POWER_REPORTS=str(reports),
               POWER_LIBS=" ".join(map(str, kit_libs(args.corner))), POWER_TOP="vcp_top",
               POWER_TOP_NETLIST=str(args.top_netlist), POWER_TILE_NETLIST=str(args.tile_netlist),
               POWER_TOP_SPEF=str(args.top_spef), POWER_TILE_SPEF=str(args.tile_spef), POWER_TILES=" ".join(args.tiles),
               POWER_SDC=str(ROOT / args.sdc), POWER_SAIF=str(saif or ""), POWER_SCOPE=args.scope,
               POWER_IDEAL_CLOCK_SLEW="" if args.ideal_clock_slew is None else f"{args.ideal_clock_slew:g}")
    text = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(driver)], reports / "sta.log",
               args.timeout, f"sta for the {window} window", cwd=ROOT, env=env)
    for line in text.splitlines():
        if line.startswith("power_ratio "):
            with LOCK:
                print(line, flush=True)
    if f"power_ratio {window}: done" not in text:
        raise CheckError(f"sta stopped early for the {window} window, see {reports / 'sta.log'}")
    if saif is None:
        return read_clocks(reports / "clocks.rpt")
    return (read_groups(reports / "power.rpt"), read_annotation(reports / "annotation.rpt"),
            read_tiles(reports / "tiles.rpt", args.tiles))


def read_clocks(path):
    # Worst clock pin slew in ps, or None for ideal clocks
    try:
        fields = path.read_text().split()
    except OSError as problem:
        raise CheckError(f"cannot read {path}: {problem}")
    try:
        if fields[0] == "ideal" and len(fields) == 2:
            return None, None
        if fields[0] == "propagated" and len(fields) == 3:
            return float(fields[1]), fields[2]
    except ValueError:
        pass
    raise CheckError(f"{path}: unparsed line {' '.join(fields)!r}")


def read_tiles(path, tiles):
    # Total power of each tile instance (W)
    powers = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        try:
            powers[fields[0]] = float(fields[1])
        except (IndexError, ValueError):
            raise CheckError(f"{path}: unparsed line {line!r}")
    missing = [tile for tile in tiles if tile not in powers]
    if missing:
        raise CheckError(f"{path}: no power for {', '.join(missing)}")
    return powers


def read_groups(path):
    # Group rows of report_power: internal, switching, leakage, total (W) and share
    groups = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS:
            try:
                groups[fields[0]] = float(fields[4])
            except (IndexError, ValueError):
                raise CheckError(f"{path}: unparsed line {line!r}")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise CheckError(f"{path}: no row for {', '.join(missing)}")
    return groups


def read_annotation(path):
    # Share of the pins whose activity came from the dump
    counts = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
        elif fields and not line.startswith("Annotated"):
            raise CheckError(f"{path}: unparsed line {line!r}")
    if "saif" not in counts or sum(counts.values()) == 0:
        raise CheckError(f"{path}: no pin has activity from the dump")
    return 100.0 * counts["saif"] / sum(counts.values())


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the idle window over the load window")
    parser.add_argument("--top-out", type=Path, default=ROOT / "build/signoff/vcp_top",
                        help="the top's sign-off output folder (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("--tile-out", type=Path, default=ROOT / "build/signoff/vcp_tile",
                        help="the tile's sign-off output folder")
    parser.add_argument("--work", type=Path, default=ROOT / "build/own_checks/power_ratio")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--sdc", default="constraints/vcp_top.func.sdc")
    parser.add_argument("--scope", default="power_window/bench/dut", help="the design's scope in the SAIF files")
    parser.add_argument("--tiles", nargs="+", default=TILES, help="tile instances of the top")
    parser.add_argument("--ideal-clock-slew", type=float, metavar="PS",
                        help="ideal clocks with this transition, for views without a clock tree (an estimate)")
    parser.add_argument("--most-clock-slew", type=float, default=TABLE_SLEW_PS,
                        help="highest propagated slew at a clock pin in ps, the end of the kit's power tables")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="highest idle to load ratio in percent")
    parser.add_argument("--least-annotated", type=float, default=95.0, help="least share of pins with activity")
    parser.add_argument("--threads", type=int, default=4, help="threads of the build")
    parser.add_argument("--runs", type=int, default=2, help="dump runs at a time")
    parser.add_argument("--reuse-build", action="store_true",
                        help="take the bench already built in the work folder if it is newer than every source")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each tool run")
    args = parser.parse_args()

    args.work = args.work.resolve()
    args.top_netlist = (args.top_out / "layout/final.v").resolve()
    args.tile_netlist = (args.tile_out / "layout/final.v").resolve()
    args.top_spef = (args.top_out / f"parasitics/{args.corner}.spef").resolve()
    args.tile_spef = (args.tile_out / f"parasitics/{args.corner}.spef").resolve()

    started = time.time()
    try:
        for tool in ("yosys", "verilator", "sta"):
            if shutil.which(tool) is None:
                raise CheckError(f"{tool} not found on PATH")
        for path in (args.top_netlist, args.tile_netlist, args.top_spef, args.tile_spef):
            if not path.is_file():
                raise CheckError(f"no file {path}")

        # Cell models, or the bench built before on the same netlists
        binary = args.work / "obj/bench"
        sources = [args.top_netlist, args.tile_netlist, *(ROOT / name for name in BENCH), HERE / "power_window.sv"]
        reuse = args.reuse_build and binary.is_file() and \
            all(binary.stat().st_mtime > source.stat().st_mtime for source in sources)
        if reuse:
            say(f"reusing {binary}")
        else:
            if args.work.exists():
                shutil.rmtree(args.work)
            args.work.mkdir(parents=True)
            used = masters(args.top_netlist) | masters(args.tile_netlist)
            models = cell_models(args.work, kit_libs(args.corner), used, args.timeout)

        # Check the clock slews before the long build
        # Clock pin power beyond the last slew of the tables is extrapolated. On views without a clock tree
        # that gave tens of times the tabled energy, most of it on the ungated clock pins.
        say("checking the clock slews")
        slew, pin = window_power(args, args.work, "clocks", None)
        if slew is None:
            say(f"ideal clocks with a transition of {args.ideal_clock_slew:g} ps, so every figure is an estimate")
        elif slew > args.most_clock_slew:
            raise CheckError(f"a clock pin sees a slew of {slew:.0f} ps ({pin}), above the {args.most_clock_slew:g} ps "
                             "that the power tables reach, so the views have no clock tree; give "
                             "--ideal-clock-slew for an estimate")
        else:
            say(f"worst clock pin slew {slew:.0f} ps ({pin})")

        # Build the bench
        if not reuse:
            binary = build(args, args.work, models)

        # Run the workload whole for its windows
        text = simulate(args, binary, args.work, "workload", [])
        if "BENCH PASS" not in text.splitlines():
            raise CheckError(f"the workload run on the netlist did not pass, see {args.work / 'run_workload.log'}")
        figures = dict(re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, re.M))
        for name in (name for pair in WINDOWS.values() for name in pair):
            if name not in figures:
                raise CheckError(f"the workload run printed no FIGURE {name}")
        for window, (start, end) in WINDOWS.items():
            say(f"{window} window {figures[start]} to {figures[end]} ns")

        # Dump to each window's start and to its end, both opened shortly before the start
        dumps = []
        for window, (start, end) in WINDOWS.items():
            opened = float(figures[start]) - LEAD_NS
            for edge, close in (("start", figures[start]), ("end", figures[end])):
                dumps.append((f"{window}_{edge}", [f"+window_from_ns={opened}", f"+window_to_ns={close}",
                                                   f"+dump={args.work / f'{window}_{edge}.saif'}"]))
        with ThreadPoolExecutor(max_workers=args.runs) as pool:
            for job in [pool.submit(simulate, args, binary, args.work, name, plusargs) for name, plusargs in dumps]:
                job.result()
        for window in WINDOWS:
            nets = subtract(args.work / f"{window}_start.saif", args.work / f"{window}_end.saif",
                            args.work / f"{window}_nets.saif")
            counts = pin_saif(args, args.work / f"{window}_nets.saif", args.work / f"{window}.saif")
            say(f"{window}: activity of {nets} nets, given to {counts['pins'] - counts['missing']} "
                f"of {counts['pins']} cell pins in {window}.saif")
        with ThreadPoolExecutor(max_workers=2) as pool:
            jobs = {window: pool.submit(window_power, args, args.work, window, args.work / f"{window}.saif")
                    for window in WINDOWS}
            powers = {window: job.result() for window, job in jobs.items()}
    except CheckError as problem:
        say(f"FAIL: {problem}")
        return 2

    # Standard cells alone
    cells = {}
    for window, (groups, annotated, tiles) in powers.items():
        cells[window] = groups["Total"] - groups["Macro"] - groups["Pad"]
        say(f"{window}: standard cells {cells[window] * 1e3:.4f} mW, macros {groups['Macro'] * 1e3:.4f} mW, "
            f"{annotated:.1f}% of pins annotated")
        say(f"{window}: sequential {groups['Sequential'] * 1e3:.4f} mW, clock {groups['Clock'] * 1e3:.4f} mW, "
            f"combinational {groups['Combinational'] * 1e3:.4f} mW")
        say(f"{window}: tiles {sum(tiles.values()) * 1e3:.4f} mW (" +
            ", ".join(f"{tile} {power * 1e3:.3f}" for tile, power in tiles.items()) +
            f"), top {(cells[window] - sum(tiles.values())) * 1e3:.4f} mW")
        print(f"FIGURE stdcell_power_mw_{window} {cells[window] * 1e3:.4f}")
        if annotated < args.least_annotated:
            say(f"FAIL: the {window} window annotates {annotated:.1f}% of the pins, "
                f"fewer than {args.least_annotated:g}%")
            return 2
    if cells["load"] <= 0:
        say("FAIL: no standard-cell power in the load window")
        return 2
    ratio = 100.0 * cells["idle"] / cells["load"]
    print(f"FIGURE idle_to_load_pct {ratio:.2f}")
    print(f"FIGURE power_ratio_seconds {time.time() - started:.0f}", flush=True)
    kind = "estimated with ideal clocks" if args.ideal_clock_slew is not None else "measured"
    if ratio > args.limit:
        say(f"FAIL: idle power is {ratio:.2f}% of full load, {kind}, above {args.limit:g}%")
        return 1
    say(f"PASS: idle power is {ratio:.2f}% of full load, {kind}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
