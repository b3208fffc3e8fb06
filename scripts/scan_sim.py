#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

OUT = "build/checks/scan"
LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
VTS = ["LVT", "RVT", "SLVT"]
LAYOUT_STAGES = ["final", "route", "grt", "cts", "stitch"]
PARTITION_BITS = {"u_tile0": 0, "u_tile1": 4, "u_tile2": 8, "u_tile3": 12, "u_sched": 16}
TIMEOUT_SECONDS = 3600
NETLISTS = {}
CHAINS = {}


def set_output(directory):
    global OUT
    OUT = directory


class Failure(Exception):
    pass


def run(command, log, timeout=TIMEOUT_SECONDS):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} did not finish in {timeout} s, see {log}")
    return result.returncode


def cell_models():
    models = os.path.join(OUT, "cells.v")
    if os.path.exists(models):
        return models

    libs = []
    for vt in VTS:
        for group in ["AO", "INVBUF", "OA", "SIMPLE"]:
            found = glob.glob(f"{LIB_DIR}/asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib.gz")
            if len(found) != 1:
                raise Failure(f"expected one {group} {vt} TT Liberty in {LIB_DIR}, found {len(found)}")
            libs.append(found[0])
        sequential = f"{LIB_DIR}/asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib"
        if not os.path.exists(sequential):
            raise Failure(f"missing {sequential}")
        libs.append(sequential)

    raw = os.path.join(OUT, "cells_raw.v")
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in libs)
    if run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {raw}"], os.path.join(OUT, "cells.log")) != 0:
        raise Failure(f"yosys could not read the Liberty files, see {OUT}/cells.log")

    # Flop outputs get 1 ps, so that a clock tree of zero-delay buffers cannot race the data.
    text = open(raw).read()
    text, flops = re.subn(r"^(\s+\S+) <= ", r"\1 <= #1 ", text, flags=re.M)
    if flops == 0:
        raise Failure("no flop found in the cell models")

    # read_liberty leaves out the clock gates
    gates = set()
    for lib in libs:
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as stream:
            gates.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", stream.read()))
    if not gates:
        raise Failure("no ICG cell found in the Liberty files")
    for gate in sorted(gates):
        text += (f"\nmodule {gate}(CLK, ENA, SE, GCLK);\n"
                 "  input CLK, ENA, SE;\n  output GCLK;\n  reg enable_latch;\n"
                 "  always @(CLK or ENA or SE)\n    if (!CLK) enable_latch = ENA | SE;\n"
                 "  assign GCLK = CLK & enable_latch;\nendmodule\n")

    with open(models, "w") as stream:
        stream.write("`timescale 1ps/1ps\n")
        stream.write(text)
    return models


def stitched_netlist(level):
    if level in NETLISTS:
        print(f"{level}: netlist {NETLISTS[level]}")
        return NETLISTS[level]

    final = f"build/{level}/final.v"
    if os.path.exists(final):
        print(f"{level}: netlist {final}")
        return final

    databases = [f"build/{level}/{stage}.odb" for stage in LAYOUT_STAGES]
    databases = [path for path in databases if os.path.exists(path)]
    if not databases:
        raise Failure(f"{level}: no final.v and no stitched database ({', '.join(LAYOUT_STAGES)}.odb) in build/{level}")
    database = max(databases, key=os.path.getmtime)

    directory = os.path.join(OUT, level)
    os.makedirs(directory, exist_ok=True)
    netlist = os.path.join(directory, "netlist.v")
    script = os.path.join(directory, "write_netlist.tcl")
    with open(script, "w") as stream:
        stream.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    if os.path.exists(netlist):
        os.remove(netlist)
    code = run(["openroad", "-exit", "-no_init", "-threads", "4", script], os.path.join(directory, "write_netlist.log"))
    if code != 0 or not os.path.exists(netlist):
        raise Failure(f"{level}: openroad could not write a netlist from {database}")
    print(f"{level}: netlist written from {database}")
    return netlist


def chain_file(level):
    return CHAINS.get(level, f"build/{level}/chains.txt")


def chain_lines(level):
    path = chain_file(level)
    if not os.path.exists(path):
        raise Failure(f"{level}: missing {path}")
    lines = []
    for line in open(path):
        match = re.match(r"chain (\d+) clock (\S+) in (\S+) out (\S+) length (\d+)$", line.strip())
        if match:
            lines.append(match)
    if not lines:
        raise Failure(f"{level}: no chain in {path}")
    return lines


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+\\?([\w$]+)", open(path).read(), flags=re.M))
    return names


# Tap, filler and decap cells have no logic, so each one used without connections gets an empty module.
def physical_stubs(netlists, known, path):
    stubs = set()
    for netlist in netlists:
        for master in re.findall(r"^\s*(\w+)\s+\S+\s*\(\s*\);", open(netlist).read(), flags=re.M):
            if master not in known:
                stubs.add(master)
    with open(path, "w") as stream:
        for master in sorted(stubs):
            stream.write(f"module {master}();\nendmodule\n")
    return path


def simulate(name, top, width, netlists, chains, control_clock):
    directory = os.path.join(OUT, name)
    os.makedirs(directory, exist_ok=True)
    models = cell_models()
    macros = sorted(glob.glob("models/fake*.sv"))
    stubs = physical_stubs(netlists, defined_modules([models] + macros + netlists), os.path.join(directory, "stubs.v"))

    binary = os.path.join(directory, "scan.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["iverilog", "-g2012", "-s", "ume_scan_tb", "-o", binary,
               f"-DSCAN_TOP={top}", f"-DSCAN_WIDTH={width}"]
    if control_clock:
        command.append("-DSCAN_CONTROL_CLOCK")
    command += [models, stubs] + macros + netlists + ["tests/scan/ume_scan_tb.sv"]
    if run(command, os.path.join(directory, "build.log")) != 0:
        raise Failure(f"{name}: Icarus could not build, see {directory}/build.log")

    log = os.path.join(directory, "run.log")
    code = run(["vvp", "-n", binary, f"+chains={chains}"], log)
    verdicts = [line.rstrip() for line in open(log) if line.startswith("SCAN")]
    for line in verdicts:
        print(f"{name}: {line}")
    if code != 0 or not verdicts or not verdicts[-1].startswith("SCAN PASS"):
        raise Failure(f"{name}: shift simulation failed, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", choices=["ume_tile", "ume_sched", "ume_top"])
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--chains", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--out", default=OUT)
    arguments = parser.parse_args()
    for option, table in [(arguments.netlist, NETLISTS), (arguments.chains, CHAINS)]:
        for item in option:
            level, _, path = item.partition("=")
            if not path or not os.path.exists(path):
                print(f"SCAN FAIL {item}: no such file")
                return 1
            table[level] = path
    set_output(arguments.out)
    os.makedirs(OUT, exist_ok=True)

    failed = False
    for level in arguments.levels:
        try:
            if level != "ume_top":
                netlist = stitched_netlist(level)
                chain_lines(level)
                simulate(level, level, 4, [netlist], chain_file(level), False)
                continue

            # the top shifts through its own chains and every partition copy, from its own ports
            netlists = [stitched_netlist(name) for name in ["ume_top", "ume_tile", "ume_sched"]]
            combined = os.path.join(OUT, "ume_top", "chains_all.txt")
            os.makedirs(os.path.dirname(combined), exist_ok=True)
            with open(combined, "w") as stream:
                for instance, offset in PARTITION_BITS.items():
                    partition = "ume_sched" if instance == "u_sched" else "ume_tile"
                    for match in chain_lines(partition):
                        bit = offset + int(match.group(1))
                        stream.write(f"chain {bit} clock {match.group(2)} in scan_in[{bit}] out scan_out[{bit}] "
                                     f"length {match.group(5)}\n")
                for match in chain_lines("ume_top"):
                    if int(match.group(1)) < 20:
                        raise Failure(f"ume_top: chain {match.group(1)} overlaps the partitions' scan bits")
                    stream.write(match.group(0) + "\n")
            simulate("ume_top", "ume_top", 24, netlists, combined, True)
        except Failure as failure:
            print(f"SCAN FAIL {failure}")
            failed = True

    print("SCAN FAIL" if failed else "SCAN PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
