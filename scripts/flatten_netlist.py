#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# flatten_netlist.py
# Inlines the partition netlist into the top netlist
# ------------------------------------------------------------------------------

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire"}


class NetlistError(Exception):
    pass


# ==============================================================================
# Reading
# ==============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.instances = []


def bare(name):
    return name[1:] if name.startswith("\\") else name


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        elif token in ("endmodule",) and not statement:
            yield [token]
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_range(tokens, at):
    """[msb:lsb] at tokens[at], as (msb, lsb, next index), or None."""
    if at < len(tokens) and tokens[at] == "[":
        msb, colon, lsb, close = tokens[at + 1:at + 5]
        if colon != ":" or close != "]":
            raise NetlistError(f"unreadable range near {' '.join(tokens[at:at + 5])}")
        return int(msb), int(lsb), at + 5
    return None, None, at


def parse_expression(tokens):
    """One connection, as a list of terms (name, bit or None) or constants."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise NetlistError(f"unclosed concatenation {' '.join(tokens[:6])}")
        terms = []
        item = []
        for token in tokens[1:-1] + [","]:
            if token == ",":
                terms.extend(parse_expression(item))
                item = []
            else:
                item.append(token)
        return terms
    if "'" in tokens[0]:
        return [("constant", tokens[0])]
    name = tokens[0]
    if len(tokens) == 1:
        return [(name, None)]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return [(name, int(tokens[2]))]
    raise NetlistError(f"unreadable connection {' '.join(tokens)}")


def parse_instance(statement):
    master, name = statement[0], statement[1]
    if statement[2] != "(" or statement[-1] != ")":
        raise NetlistError(f"unreadable instance {master} {name}")
    connections = []
    body = statement[3:-1]
    at = 0
    while at < len(body):
        if body[at] == ",":
            at += 1
            continue
        if body[at] != "." or body[at + 2] != "(":
            raise NetlistError(f"unreadable pin list of {name}")
        pin = body[at + 1]
        depth = 0
        end = at + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        connections.append((pin, parse_expression(body[at + 3:end])))
        at = end + 1
    return master, name, connections


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    module = None
    for statement in statements(tokens):
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            module = Module(bare(statement[1]))
            module.port_order = [token for token in statement[3:-1] if token != ","]
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            raise NetlistError(f"{path}: statement outside a module: {' '.join(statement[:4])}")
        elif head in DECLARATIONS:
            msb, lsb, at = parse_range(statement, 1)
            for name in statement[at:]:
                if name == ",":
                    continue
                if head == "wire":
                    module.wires[name] = (msb, lsb)
                else:
                    module.ports[name] = (head, msb, lsb)
        elif head in ("assign", "reg", "supply0", "supply1", "parameter", "defparam"):
            raise NetlistError(f"{path}: '{head}' is not expected in a routed netlist")
        else:
            module.instances.append(parse_instance(statement))
    return modules


# ==============================================================================
# Writing
# ==============================================================================

def bits(msb, lsb):
    if msb is None:
        return [None]
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def term_text(term):
    name, bit = term
    if name == "constant":
        return bit
    return name if bit is None else f"{name}[{bit}]" if not name.startswith("\\") else f"{name} [{bit}]"


def inner_name(prefix, name):
    return f"\\{prefix}/{bare(name)} "


def expression_text(terms):
    if len(terms) == 1:
        return term_text(terms[0])
    return "{" + ", ".join(term_text(term) for term in terms) + "}"


def instance_text(master, name, connections):
    pins = [f".{pin}({expression_text(terms) if terms else ''})" for pin, terms in connections]
    return f" {master} {name} (" + ",\n    ".join(pins) + ");\n"


def port_map(partition, connections, widths, instance):
    """Partition port bit to the top's term that drives or loads it."""
    mapping = {}
    for pin, terms in connections:
        if pin not in partition.ports:
            raise NetlistError(f"{instance}: {pin} is no port of {partition.name}")
        _, msb, lsb = partition.ports[pin]
        expanded = []
        for name, bit in terms:
            if name != "constant" and bit is None and widths.get(name, (None, None))[0] is not None:
                expanded.extend((name, index) for index in bits(*widths[name]))
            else:
                expanded.append((name, bit))
        port_bits = bits(msb, lsb)
        if expanded and len(expanded) != len(port_bits):
            raise NetlistError(f"{instance}: {pin} has {len(port_bits)} bits and {len(expanded)} connections")
        for port_bit, term in zip(port_bits, expanded):
            mapping[(pin, port_bit)] = term
    return mapping


def write_partition(out, partition, prefix, mapping):
    def net(term):
        name, bit = term
        if name == "constant":
            return term
        if name in partition.ports:
            key = (name, bit)
            if key in mapping:
                return mapping[key]
            return (inner_name(prefix, name if bit is None else f"{bare(name)}[{bit}]"), None)
        return (inner_name(prefix, name), bit)

    internal = 0
    for name, (msb, lsb) in partition.wires.items():
        if name in partition.ports:
            continue
        width = "" if msb is None else f" [{msb}:{lsb}]"
        out.write(f" wire{width} {inner_name(prefix, name)};\n")
        internal += 1
    for pin, (_, msb, lsb) in partition.ports.items():
        for bit in bits(msb, lsb):
            if (pin, bit) not in mapping:
                out.write(f" wire {net((pin, bit))[0]};\n")
    for master, name, connections in partition.instances:
        out.write(instance_text(master, inner_name(prefix, name),
                                [(pin, [net(term) for term in terms]) for pin, terms in connections]))
    return internal


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--leave-out", nargs="*", default=[],
                        help="instances of the partition to drop, for a run that must fail")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        top = read_netlist(args.top_netlist)[args.top]
        partition = read_netlist(args.partition_netlist)[args.partition]
    except (OSError, KeyError, NetlistError) as error:
        print(f"FAIL  {error}")
        return 1

    widths = dict(top.wires)
    widths.update({name: (msb, lsb) for name, (_, msb, lsb) in top.ports.items()})
    copies = [(name, connections) for master, name, connections in top.instances if master == args.partition]
    if not copies:
        print(f"FAIL  {args.top} holds no instance of {args.partition}")
        return 1

    try:
        with open(args.output, "w") as out:
            out.write(f"// {args.top} with every {args.partition} inlined, written by flatten_netlist.py\n")
            out.write(f"module {args.top} (" + ",\n    ".join(top.port_order) + ");\n")
            for name, (direction, msb, lsb) in top.ports.items():
                width = "" if msb is None else f" [{msb}:{lsb}]"
                out.write(f" {direction}{width} {name};\n")
            for name, (msb, lsb) in top.wires.items():
                width = "" if msb is None else f" [{msb}:{lsb}]"
                out.write(f" wire{width} {name};\n")
            for master, name, connections in top.instances:
                if master != args.partition:
                    out.write(instance_text(master, name, connections))
            for name, connections in copies:
                if bare(name) in args.leave_out:
                    print(f"left out {bare(name)}")
                    continue
                mapping = port_map(partition, connections, widths, name)
                write_partition(out, partition, bare(name), mapping)
                print(f"inlined {bare(name)}: {len(partition.instances)} instances")
            out.write("endmodule\n")
    except NetlistError as error:
        print(f"FAIL  {error}")
        return 1

    cells = sum(master != args.partition for master, _, _ in top.instances)
    print(f"{args.top}: {cells} top-level instances and {len(copies)} copies of {args.partition}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
