#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import threading
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT_MODELS = "platforms/asap7/verilog/stdcell"
KIT_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
THRESHOLDS = ("R", "L", "SL")
PATTERN_BITS = 256
MARGIN_CYCLES = 16
PERIOD_NS = 10


def say(text):
    print(f"scan_shift: {text}", flush=True)


class CheckError(Exception):
    pass


def write_netlist(database, work, name):
    # Write the database's netlist with OpenROAD
    if shutil.which("openroad") is None:
        raise CheckError("openroad not found on PATH")
    netlist = work / f"{name}.v"
    script = work / f"{name}_write.tcl"
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    say(f"writing the netlist of {database}")
    result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True, timeout=900)
    (work / f"{name}_write.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError(f"openroad could not write {netlist}, see {work / (name + '_write.log')}")
    return netlist


def cell_models(work):
    # Derive models for every threshold flavour from the kit's RVT models
    # The kit has Verilog for RVT only, and LVT and SLVT cells differ from it in timing alone. A flop output
    # gets 10 ps of delay, because the zero-delay clock tree would otherwise let a deeper-clocked flop take
    # the value that its neighbour launched at the same edge.
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    folder = Path(flow_home) / KIT_MODELS
    sources = []
    for group in KIT_GROUPS:
        found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if not found:
            raise CheckError(f"no {group} cell model under {folder}")
        sources.append(found[-1])
    if not (folder / "empty.v").is_file():
        raise CheckError(f"no empty.v under {folder}")
    sources.append(folder / "empty.v")

    text = []
    for flavour in THRESHOLDS:
        for source in sources:
            model = source.read_text()
            if "_SEQ_" in source.name:
                model = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.01) (\2, ", model, flags=re.M)
            text.append(model.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    models = work / "asap7_cells.v"
    models.write_text("\n".join(text))
    return models


def read_ports(netlists, top):
    # Ports of the top module, from its declarations
    pattern = re.compile(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", re.S | re.M)
    for netlist in netlists:
        match = pattern.search(netlist.read_text())
        if match:
            break
    else:
        raise CheckError(f"no module {top} in {', '.join(str(n) for n in netlists)}")
    ports = {}
    # A keyword alone at a line's start: a net such as input_buffer_scan_in_8 that opens a line of an
    # instance's connections is no declaration
    declaration = re.compile(r"^[ \t]*(input|output|inout)\b\s*(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);", re.M)
    for direction, msb, lsb, names in declaration.findall(match.group(1)):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width, int(lsb) if lsb else 0)
    if not ports:
        raise CheckError(f"no port declarations in module {top}")
    return ports


def port_bit(name):
    # 'scan_in[3]' -> ('scan_in', 3), 'scan_in' -> ('scan_in', None)
    match = re.fullmatch(r"\\?([A-Za-z_][\w$]*)\s*(?:\[(\d+)\])?", name.strip())
    if not match:
        raise CheckError(f"cannot read port name {name!r}")
    return match.group(1), int(match.group(2)) if match.group(2) is not None else None


def read_tile_chains(records):
    # Chain records of a hardened block, by chain number: length and polarity of each
    tile_chains = {}
    for record in records:
        try:
            entries = json.loads(record.read_text())
        except (OSError, ValueError) as problem:
            raise CheckError(f"cannot read {record}: {problem}")
        if not isinstance(entries, list):
            raise CheckError(f"{record} is not a list of chains")
        for entry in entries:
            number = entry.get("chain")
            length = entry.get("length")
            if not isinstance(number, int) or not isinstance(length, int) or length < 1:
                raise CheckError(f"{record}: a chain without its number or length")
            inverted = entry.get("inverted")
            tile_chains[number] = (length, bool(inverted) if inverted is not None else length % 2 == 1)
    return tile_chains


def read_chains(records, ports, scan_in, scan_out, tile_chains=None):
    # Chains by scan input bit, with the expected length and polarity where a record gives them.
    # A chain that passes through a hardened block's chain (the record names the block's instance
    # and chain) is as long as its own flops and the block's chain together.
    chains = {}
    for bit in range(ports[scan_in][1]):
        chains[bit] = {"in": f"{scan_in}[{bit}]", "out": f"{scan_out}[{bit}]", "length": None, "inverted": None}
    for record in records:
        try:
            entries = json.loads(record.read_text())
        except (OSError, ValueError) as problem:
            raise CheckError(f"cannot read {record}: {problem}")
        if not isinstance(entries, list):
            raise CheckError(f"{record} is not a list of chains")
        for entry in entries:
            name, bit = port_bit(entry.get("scan_in", ""))
            out_name, out_bit = port_bit(entry.get("scan_out", ""))
            if name != scan_in or bit not in chains:
                raise CheckError(f"{record}: chain input {entry.get('scan_in')} is not a bit of {scan_in}")
            if out_name != scan_out or out_bit != bit:
                raise CheckError(f"{record}: chain {entry.get('scan_in')} ends at {entry.get('scan_out')}")
            length = entry.get("length", len(entry.get("flops", [])) or None)
            if not isinstance(length, int) or length < 1:
                raise CheckError(f"{record}: chain {entry.get('scan_in')} has no length")
            inverted = entry.get("inverted")
            inverted = bool(inverted) if inverted is not None else length % 2 == 1
            if entry.get("tile"):
                if not tile_chains:
                    raise CheckError(f"{record}: chain {entry.get('scan_in')} passes {entry['tile']}, "
                                     "whose chain records are not given (--tile-chains)")
                number = entry.get("tile_chain")
                if number not in tile_chains:
                    raise CheckError(f"{record}: chain {entry.get('scan_in')} passes chain {number} of "
                                     f"{entry['tile']}, which the tile's records do not hold")
                tile_length, tile_inverted = tile_chains[number]
                length += tile_length
                inverted = inverted != tile_inverted
            chains[bit]["length"] = length
            chains[bit]["inverted"] = inverted
    return chains


def write_bench(work, top, ports, scan_in, scan_out, clocks, tied, cycles):
    lines = [
        "// Scan shift bench, written by scan_shift.py",
        "",
        "`timescale 1ns / 10ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {ports[scan_in][1]};",
        f"  localparam int CYCLES = {cycles};",
        "",
        "  reg clk = 1'b0;",
        "  reg [CHAINS-1:0] stimulus [0:CYCLES-1];",
        "  integer responses;",
        "  integer cycle;",
        "",
        f"  always #{PERIOD_NS / 2} clk = ~clk;",
        "",
    ]
    connections = []
    for name, (direction, width, _) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name == scan_in:
            lines.append(f"  reg {vector}{name};")
        elif direction == "input" and name in clocks:
            lines.append(f"  wire {name} = clk;")
        elif direction == "input":
            value = tied.get(name, 0)
            lines.append(f"  wire {vector}{name} = {width}'d{value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    lines += [
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Drive at the falling edge, after sampling what the last rising edge shifted out",
        "  initial begin",
        "    $readmemb(\"stimulus.txt\", stimulus);",
        "    responses = $fopen(\"response.txt\", \"w\");",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        f"      $fdisplay(responses, \"%b\", {scan_out});",
        f"      {scan_in} = stimulus[cycle];",
        "      if (cycle % 500 == 0) begin",
        "        $display(\"scan_shift: cycle %0d of %0d\", cycle, CYCLES);",
        "        $fflush();",
        "      end",
        "      @(negedge clk);",
        "    end",
        "    $fclose(responses);",
        "    $display(\"scan_shift: bench done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    bench = work / "scan_shift_tb.sv"
    bench.write_text("\n".join(lines))
    return bench


def find_shift(sent, seen, start, longest):
    # Smallest delay and polarity under which every sample from start on is the input delayed
    window = seen[start:]
    if any(bit not in "01" for bit in window):
        return None
    flipped = window.translate(str.maketrans("01", "10"))
    for delay in range(1, longest + 1):
        delayed = sent[start - delay:len(seen) - delay]
        if delayed == window:
            return delay, False
        if delayed == flipped:
            return delay, True
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--netlist", action="append", default=[], help="gate-level Verilog, repeatable")
    parser.add_argument("--odb", action="append", default=[], help="OpenROAD database to write a netlist from")
    parser.add_argument("--model", action="append", default=[], help="extra model, such as a macro, repeatable")
    parser.add_argument("--chains", action="append", default=[], help="chain record of the flow, repeatable")
    parser.add_argument("--tile-chains", action="append", default=[],
                        help="chain record of the hardened tile that chains pass through, repeatable")
    parser.add_argument("--detect", action="store_true", help="accept chains without a record, and report them")
    parser.add_argument("--longest", type=int, default=6000, help="longest chain searched when detecting")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--clock", action="append", default=[], help="clock port, default every input *clk")
    parser.add_argument("--tie", action="append", default=[], help="PORT=VALUE for an input, default 0")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    parser.add_argument("--work", default="build/scan_shift")
    options = parser.parse_args()

    work = Path(options.work)
    if not work.is_absolute():
        work = ROOT / work
    work.mkdir(parents=True, exist_ok=True)
    try:
        passed = run(options, work)
    except CheckError as problem:
        print(f"SCAN SHIFT FAIL cannot run: {problem}", flush=True)
        return 1
    except subprocess.TimeoutExpired as problem:
        print(f"SCAN SHIFT FAIL cannot run: {problem.cmd[0]} ran longer than {problem.timeout} s", flush=True)
        return 1
    return 0 if passed else 1


def run(options, work):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found on PATH")

    # Netlists and models
    netlists = [Path(n).absolute() for n in options.netlist]
    databases = [Path(d).absolute() for d in options.odb]
    models = [Path(m).absolute() for m in options.model]
    if not netlists and not databases:
        raise CheckError("no netlist or database given")
    for path in netlists + databases + models + [Path(c) for c in options.chains + options.tile_chains]:
        if not path.is_file():
            raise CheckError(f"missing {path}")
    for database in databases:
        netlists.append(write_netlist(database, work, f"{database.parent.name}_{database.stem}"))
    models.append(cell_models(work))

    # Chains
    ports = read_ports(netlists, options.top)
    for name in (options.scan_in, options.scan_out):
        if name not in ports:
            raise CheckError(f"{options.top} has no port {name}")
    tile_chains = read_tile_chains([Path(c) for c in options.tile_chains])
    chains = read_chains([Path(c) for c in options.chains], ports, options.scan_in, options.scan_out, tile_chains)
    unknown = [c["in"] for c in chains.values() if c["length"] is None]
    if unknown and not options.detect:
        raise CheckError(f"no record for {', '.join(unknown)} (give --chains, or --detect)")
    longest = max([c["length"] for c in chains.values() if c["length"]] + ([options.longest] if unknown else []))
    say(f"{options.top}: {len(chains)} chains, longest {longest} flops"
        + (" (bound for detection)" if unknown else ""))

    # Random bits on every chain, compared once the longest chain has filled
    start = longest + MARGIN_CYCLES
    cycles = start + PATTERN_BITS
    generator = random.Random(7)
    sent = {bit: "".join(generator.choice("01") for _ in range(cycles)) for bit in chains}
    width = len(chains)
    rows = ["".join(sent[bit][cycle] for bit in reversed(range(width))) for cycle in range(cycles)]
    (work / "stimulus.txt").write_text("\n".join(rows) + "\n")

    clocks = set(options.clock) or {n for n, p in ports.items() if p[0] == "input" and n.endswith("clk")}
    tied = {"scan_en": 1, "test_mode": 1}
    tied.update({n: 1 for n in ports if n.endswith("rst_n")})
    for item in options.tie:
        name, _, value = item.partition("=")
        tied[name] = int(value, 0)
    say(f"shift mode at {PERIOD_NS} ns: clocks {', '.join(sorted(clocks))}; "
        + ", ".join(f"{n} {v}" for n, v in sorted(tied.items()) if n in ports) + "; other inputs 0")
    bench = write_bench(work, options.top, ports, options.scan_in, options.scan_out, clocks, tied, cycles)

    # Compile
    image = work / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image), str(bench)]
    command += [str(path) for path in netlists + models]
    say(f"compiling {len(netlists)} netlists and {len(models)} model files")
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        for line in errors[:20]:
            print(line, flush=True)
        raise CheckError(f"iverilog failed, see {work / 'compile.log'}")

    # Simulate
    say(f"shifting {cycles} cycles")
    (work / "response.txt").unlink(missing_ok=True)
    with open(work / "sim.log", "w") as log:
        process = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, cwd=work)
        watchdog = threading.Timer(options.timeout, process.kill)
        watchdog.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_shift:"):
                print(line, end="", flush=True)
        process.wait()
        timed_out = not watchdog.is_alive()
        watchdog.cancel()
    if timed_out:
        raise CheckError(f"vvp ran longer than {options.timeout} s")
    if process.returncode != 0:
        raise CheckError(f"vvp exited with {process.returncode}, see {work / 'sim.log'}")
    responses = (work / "response.txt").read_text().split()
    if len(responses) != cycles or any(len(row) != width for row in responses):
        raise CheckError(f"the bench wrote {len(responses)} of {cycles} responses")

    # Compare each chain's output with its input
    failures = 0
    for bit, chain in chains.items():
        seen = "".join(row[width - 1 - bit] for row in responses)
        found = find_shift(sent[bit], seen, start, longest)
        label = f"chain {bit} {chain['in']} to {chain['out']}"
        if found is None:
            unknown_bits = sum(1 for b in seen[start:] if b not in "01")
            detail = f"{unknown_bits} unknown samples" if unknown_bits else "no delayed copy of the pattern"
            say(f"{label}: FAIL, {detail}")
            failures += 1
            continue
        delay, inverted = found
        measured = f"out after {delay} cycles, {'inverted' if inverted else 'true'}"
        if chain["length"] is None:
            say(f"{label}: {measured}, no record (detected)")
        elif (delay, inverted) == (chain["length"], chain["inverted"]):
            say(f"{label}: {measured}, as recorded: ok")
        else:
            expected = f"{chain['length']} flops, {'inverted' if chain['inverted'] else 'true'}"
            say(f"{label}: FAIL, {measured}, record says {expected}")
            failures += 1

    if failures:
        print(f"SCAN SHIFT FAIL {failures} of {len(chains)} chains", flush=True)
        return False
    print(f"SCAN SHIFT PASS {len(chains)} chains", flush=True)
    return True


if __name__ == "__main__":
    sys.exit(main())
