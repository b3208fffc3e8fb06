#!/usr/bin/env python3
import argparse
import re
import sys

SECTIONS = {"*CONN", "*CAP", "*RES", "*INDUC"}


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def parse(path):
    header = []
    units = {}
    names = {}
    nets = []
    net = None
    section = None
    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            words = line.split()
            key = words[0]
            if net is None and section != "*NAME_MAP" and key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
                units[key] = " ".join(words[1:])
            if key == "*NAME_MAP":
                section = key
                continue
            if key == "*PORTS":
                section = key
                continue
            if key == "*D_NET":
                net = {"name": words[1], "cap": float(words[2]), "conn": [], "cap_lines": [], "res_lines": []}
                section = None
                continue
            if key == "*END":
                if net is None:
                    raise Failure(f"{path}: *END outside a net")
                nets.append(net)
                net = None
                section = None
                continue
            if key in SECTIONS:
                section = key
                continue
            if net is None:
                if section == "*NAME_MAP" and key.startswith("*") and key[1:].isdigit():
                    names[key] = words[1]
                elif section is None:
                    header.append(line)
                continue
            if section == "*CONN":
                net["conn"].append(words)
            elif section == "*CAP":
                net["cap_lines"].append(words[1:])
            elif section == "*RES":
                net["res_lines"].append(words[1:])
            elif section == "*INDUC":
                raise Failure(f"{path}: inductance is not handled")
    if net is not None:
        raise Failure(f"{path}: net {net['name']} has no *END")
    if not nets:
        raise Failure(f"{path}: no net")

    # resolve the name map
    def resolve(token):
        match = re.match(r"^(\*\d+)(.*)$", token)
        if match and match.group(1) in names:
            return names[match.group(1)] + match.group(2)
        return token

    for item in nets:
        item["name"] = resolve(item["name"])
        item["conn"] = [[word[0], resolve(word[1])] + word[2:] for word in item["conn"]]
        item["cap_lines"] = [[resolve(word) for word in entry[:-1]] + entry[-1:] for entry in item["cap_lines"]]
        item["res_lines"] = [[resolve(word) for word in entry[:-1]] + entry[-1:] for entry in item["res_lines"]]
    return header, units, nets


# a node is an internal node (net:number), an instance pin (instance:pin) or a port (name)
def split_node(node, net_names):
    if ":" in node:
        owner, _, tail = node.rpartition(":")
        if owner in net_names and tail.isdigit():
            return "internal", owner, tail
        return "pin", owner, tail
    return "port", node, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=SPEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    header, units, top_nets = parse(arguments.top)
    blocks = {}
    for item in arguments.block:
        instance, _, path = item.partition("=")
        block_header, block_units, block_nets = parse(path)
        if block_units != units:
            raise Failure(f"{path}: units {block_units} differ from the top's {units}")
        blocks[instance] = block_nets

    # every net of every file, keyed by (scope, name); the top's scope is ""
    nets = {}
    for net in top_nets:
        nets[("", net["name"])] = net
    for instance, block_nets in blocks.items():
        for net in block_nets:
            nets[(instance, net["name"])] = net
    names_in = {}
    for scope, name in nets:
        names_in.setdefault(scope, set()).add(name)

    # join each top net with the block nets behind the block pins it reaches
    port_net = {}
    for (scope, name), net in nets.items():
        if scope:
            for word in net["conn"]:
                if word[0] == "*P":
                    port_net[(scope, unescape(word[1]))] = name
    parent = {key: key for key in nets}

    def find(key):
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    joined = 0
    for name in names_in.get("", set()):
        for word in nets[("", name)]["conn"]:
            if word[0] != "*I":
                continue
            instance, _, pin = word[1].rpartition(":")
            if instance in blocks:
                inner = port_net.get((instance, unescape(pin)))
                if inner is None:
                    continue
                parent[find((instance, inner))] = find(("", name))
                joined += 1

    groups = {}
    for key in nets:
        groups.setdefault(find(key), []).append(key)

    # a merged net takes the top net's name, and its block parts are renamed under their instance
    def flat_name(scope, name):
        return name if not scope else f"{scope}/{name}"

    written = 0
    with open(arguments.out, "w") as stream:
        for line in header:
            if line.startswith("*DESIGN_FLOW"):
                line = re.sub(r'"NAME_SCOPE \w+"', '"NAME_SCOPE FLAT"', line)
            stream.write(line + "\n")
        stream.write("\n")
        for root, members in groups.items():
            merged = flat_name(*root)
            numbers = {}
            conn = []
            caps = []
            resistors = []
            total = 0.0

            def number(key):
                if key not in numbers:
                    numbers[key] = len(numbers) + 1
                return f"{merged}:{numbers[key]}"

            # block pins and block ports meet in one internal node
            def rename(scope, node):
                kind, owner, tail = split_node(node, names_in[scope])
                if kind == "internal":
                    return number((scope, owner, tail))
                if kind == "pin":
                    if not scope and owner in blocks:
                        return number(("boundary", owner, unescape(tail)))
                    return f"{flat_name(scope, owner)}:{tail}"
                if scope:
                    return number(("boundary", scope, unescape(owner)))
                return owner

            # coupling goes to ground at this net's own node, as read_spef does by default
            def own_node(scope, net_name, entry):
                if len(entry) == 2:
                    return entry
                for node in entry[:-1]:
                    kind, owner, _ = split_node(node, names_in[scope])
                    if kind == "internal" and owner == net_name:
                        return [node, entry[-1]]
                return [entry[0], entry[-1]]

            for scope, net_name in members:
                net = nets[(scope, net_name)]
                total += net["cap"]
                for word in net["conn"]:
                    if word[0] == "*P" and scope:
                        continue
                    if word[0] == "*I" and not scope and word[1].rpartition(":")[0] in blocks:
                        continue
                    node = word[1] if word[0] == "*P" else rename(scope, word[1])
                    conn.append(" ".join([word[0], node] + word[2:]))
                for entry in net["cap_lines"]:
                    node, value = own_node(scope, net_name, entry)
                    caps.append(f"{rename(scope, node)} {value}")
                for entry in net["res_lines"]:
                    resistors.append(" ".join([rename(scope, node) for node in entry[:-1]] + entry[-1:]))

            stream.write(f"*D_NET {merged} {total:g}\n*CONN\n")
            stream.write("".join(line + "\n" for line in conn))
            if caps:
                stream.write("*CAP\n")
                stream.write("".join(f"{index} {line}\n" for index, line in enumerate(caps, 1)))
            if resistors:
                stream.write("*RES\n")
                stream.write("".join(f"{index} {line}\n" for index, line in enumerate(resistors, 1)))
            stream.write("*END\n\n")
            written += 1

    print(f"flat SPEF {arguments.out}: {written} nets, {joined} block pins joined")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FLAT FAIL spef: {failure}")
        sys.exit(1)
