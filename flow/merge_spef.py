#!/usr/bin/env python3
"""Replace the nets that an ECO touched in an extracted SPEF by their estimates.

The extracted SPEF holds every net as routed before the ECO. Nets that the ECO created,
or whose pins it changed, are taken instead from a SPEF of estimated parasitics of the
same database, converted to the extracted file's units, so that timing after the ECO
sees a wire on every net. OpenSTA reads one SPEF a corner and drops the parasitics of
an earlier read, so the two cannot be read one after the other.
"""
import argparse
import sys

SCALE = {"FF": 1e-15, "PF": 1e-12, "NS": 1e-9, "PS": 1e-12, "OHM": 1.0, "KOHM": 1e3}


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def units(lines):
    found = {}
    for line in lines:
        words = line.split()
        if len(words) == 3 and words[0] in ("*C_UNIT", "*R_UNIT"):
            found[words[0]] = float(words[1]) * SCALE[words[2].upper()]
    if set(found) != {"*C_UNIT", "*R_UNIT"}:
        raise Failure("no *C_UNIT or *R_UNIT in the header")
    return found


def read_nets(path):
    """Header lines, name map, and each *D_NET block as a list of lines."""
    header = []
    names = {}
    nets = []
    block = None
    in_map = False
    with open(path) as stream:
        for raw in stream:
            line = raw.rstrip("\n")
            words = line.split()
            if block is not None:
                block.append(line)
                if words and words[0] == "*END":
                    nets.append(block)
                    block = None
                continue
            if words and words[0] == "*D_NET":
                block = [line]
                in_map = False
                continue
            if words and words[0] == "*NAME_MAP":
                in_map = True
            elif in_map and words and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            elif in_map and words and words[0].startswith("*"):
                in_map = False
            header.append(line)
    if block is not None:
        raise Failure(f"{path}: last *D_NET has no *END")
    return header, names, nets


def net_name(block, names):
    key = block[0].split()[1]
    return plain(names.get(key, key))


def rescale(block, factor_c, factor_r):
    out = []
    section = None
    for line in block:
        words = line.split()
        if not words:
            out.append(line)
            continue
        if words[0] == "*D_NET":
            out.append(f"*D_NET {words[1]} {float(words[2]) * factor_c:.6g}")
            continue
        if words[0] in ("*CONN", "*CAP", "*RES", "*END"):
            section = words[0]
            out.append(line)
            continue
        if section == "*CAP" and len(words) in (3, 4):
            words[-1] = f"{float(words[-1]) * factor_c:.6g}"
            out.append(" ".join(words))
        elif section == "*RES" and len(words) == 4:
            words[-1] = f"{float(words[-1]) * factor_r:.6g}"
            out.append(" ".join(words))
        else:
            out.append(line)
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("extracted")
    parser.add_argument("touched", help="file with one net name a line")
    parser.add_argument("output")
    parser.add_argument("estimated", nargs="+", help="estimates, the first that holds a net serves")
    args = parser.parse_args()
    try:
        with open(args.touched) as stream:
            touched = {plain(line.strip()) for line in stream if line.strip()}
        header, names, nets = read_nets(args.extracted)
        target = units(header)
        replacements = {}
        for path in args.estimated:
            estimate_header, estimate_names, estimates = read_nets(path)
            source = units(estimate_header)
            factor_c = source["*C_UNIT"] / target["*C_UNIT"]
            factor_r = source["*R_UNIT"] / target["*R_UNIT"]
            for block in estimates:
                name = net_name(block, estimate_names)
                if name in touched and name not in replacements:
                    replacements[name] = rescale(block, factor_c, factor_r)
        missing = touched - set(replacements)
        kept = 0
        with open(args.output, "w") as stream:
            stream.write("\n".join(header) + "\n")
            for block in nets:
                if net_name(block, names) in replacements:
                    continue
                stream.write("\n".join(block) + "\n")
                kept += 1
            for name in sorted(replacements):
                stream.write("\n".join(replacements[name]) + "\n")
        print(f"merged SPEF: {kept} nets extracted, {len(replacements)} estimated, "
              f"{len(missing)} touched nets without an estimate")
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"merge_spef: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
