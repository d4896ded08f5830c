#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# scan_shift.py
# Scan chains traced from a netlist, and their shift run
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

PARTITION = "acq_subcarrier"
TOP = "furling_acq"

SCAN_FLOP = re.compile(r"^SDFH")
SPARE_FLOP = re.compile(r"^\\?spare_g\d+_")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
THRESHOLD = re.compile(r"_ASAP7_75t_(L|SL)\b")
PORTLESS = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", re.M)

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class TraceError(Exception):
    pass


# ==============================================================================
# Netlist reading
# ==============================================================================

class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.loads = {}
        self.spans = {}
        self.text_of = {}

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net
        self.loads.setdefault(net, []).append((instance, pin))

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append((kind, match.group(), match.start(), match.end()))
    return tokens


def statements(tokens):
    start = 0
    for index, token in enumerate(tokens):
        if token[1] == "endmodule":
            yield tokens[start:index + 1]
            start = index + 1
        elif token[1] == ";":
            yield tokens[start:index + 1]
            start = index + 1


def constant_bits(text):
    text = text.replace(" ", "")
    width = int(text.split("'")[0]) if "'" in text else 32
    return ["'constant"] * width


def expression(module, tokens, at):
    """Bits of the expression at tokens[at], most significant first."""
    kind, text = tokens[at][0], tokens[at][1]
    if text == "{":
        bits = []
        at += 1
        while tokens[at][1] != "}":
            part, at = expression(module, tokens, at)
            bits.extend(part)
            if tokens[at][1] == ",":
                at += 1
        return bits, at + 1
    if kind == "number":
        return constant_bits(text), at + 1
    if kind not in ("name", "escaped"):
        raise TraceError(f"{module.name}: cannot read the connection at '{text}'")
    at += 1
    if at < len(tokens) and tokens[at][1] == "[":
        first = int(tokens[at + 1][1])
        if tokens[at + 2][1] == ":":
            last = int(tokens[at + 3][1])
            step = -1 if first >= last else 1
            return [f"{text}[{index}]" for index in range(first, last + step, step)], at + 5
        return [f"{text}[{first}]"], at + 3
    return module.bits(text), at


def read_netlist(path):
    text = Path(path).read_text()
    modules = {}
    module = None
    for statement in statements(tokenize(text)):
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            continue
        elif head in DECLARATIONS:
            at = 1
            span = None
            if statement[at][1] == "[":
                span = (int(statement[at + 1][1]), int(statement[at + 3][1]))
                at += 5
            for token in statement[at:-1]:
                if token[1] == ",":
                    continue
                if span:
                    module.ranges[token[1]] = span
                if head == "output":
                    module.outputs.update(module.bits(token[1]))
        elif head == "assign":
            raise TraceError(f"{path}: assign statements are not traced")
        else:
            read_instance(module, statement, text)
    return modules


def read_instance(module, statement, text):
    cell, instance = statement[0][1], statement[1][1]
    module.cells[instance] = cell
    module.pins[instance] = {}
    module.spans[instance] = (statement[0][2], statement[-1][3])
    at = 3
    while at < len(statement) - 2:
        if statement[at][1] != ".":
            at += 1
            continue
        pin = statement[at + 1][1]
        at += 3
        if statement[at][1] == ")":
            module.pins[instance].setdefault(pin, None)
            continue
        bits, end = expression(module, statement, at)
        if len(bits) == 1:
            module.connect(instance, pin, bits[0])
            if statement[at][0] in ("name", "escaped"):
                module.text_of[bits[0]] = text[statement[at][2]:statement[end - 1][3]]
        else:
            module.pins[instance][pin] = bits
        at = end


def expand_block_pins(module, blocks):
    """Splits the bus pins of hardened blocks into bits, by the block's own port ranges."""
    for instance, cell in module.cells.items():
        if cell not in blocks:
            continue
        block = blocks[cell]
        for pin, bits in list(module.pins[instance].items()):
            if not isinstance(bits, list):
                continue
            del module.pins[instance][pin]
            names = block.bits(pin)
            if len(names) != len(bits):
                raise TraceError(f"{instance}.{pin}: {len(bits)} bits connected to a port of {len(names)}")
            for name, net in zip(names, bits):
                module.connect(instance, name, net)


# ==============================================================================
# Chain trace
# ==============================================================================

def follow(module, net, chain_ends):
    """Scan inputs and chain ends reached from a net through buffers and inverters."""
    found = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        net, inversions = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in chain_ends:
            found.append(("port", net, inversions))
        for instance, pin in module.loads.get(net, ()):
            cell = module.cells[instance]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, inversions))
            elif pin == "A" and BUFFER.match(cell):
                todo.append((module.pins[instance]["Y"], inversions))
            elif pin == "A" and INVERTER.match(cell):
                todo.append((module.pins[instance]["Y"], inversions + 1))
            elif pin.startswith("scan_in["):
                found.append(("block", (instance, pin), inversions))
    return found


def trace_chain(module, chain, block_chains):
    chain_ends = {name for name in module.outputs if name.startswith("scan_out[")}
    net = f"scan_in[{chain}]"
    length = 0
    inversions = 0
    members = []
    flops = []
    while True:
        sinks = follow(module, net, chain_ends)
        if len(sinks) != 1:
            where = ", ".join(f"{kind} {name}" for kind, name, _ in sinks) or "nothing"
            raise TraceError(f"{module.name} chain {chain}: after {length} flops the net {net} reaches {where}")
        kind, sink, links = sinks[0]
        inversions += links
        if kind == "port":
            if sink != f"scan_out[{chain}]":
                raise TraceError(f"{module.name} chain {chain} ends at {sink}")
            break
        if kind == "flop":
            if sink in flops:
                raise TraceError(f"{module.name} chain {chain} loops at {sink}")
            flops.append(sink)
            members.append(sink)
            length += 1
            inversions += 1
            net = module.pins[sink]["QN"]
        else:
            instance, pin = sink
            index = int(pin[len("scan_in["):-1])
            inner_length, inner_inversions = block_chains[index]
            members.append(f"{instance}/chain{index}")
            length += inner_length
            inversions += inner_inversions
            net = module.pins[instance].get(f"scan_out[{index}]")
            if net is None:
                raise TraceError(f"{instance}.scan_out[{index}] is not connected")
    return {"chain": chain, "length": length, "inversions": inversions, "members": members, "flops": flops}


def trace_module(module, block_chains=None):
    chains = [trace_chain(module, chain, block_chains) for chain in range(len(module.bits("scan_in")))]

    # Every scan flop sits on exactly one chain, and every block chain is used once.
    # Spare flops are placed after stitching and stay off the chains.
    chained = [flop for chain in chains for flop in chain["flops"]]
    scan_flops = {name for name, cell in module.cells.items()
                  if SCAN_FLOP.match(cell) and not SPARE_FLOP.match(name)}
    spares_chained = [flop for flop in chained if SPARE_FLOP.match(flop)]
    if spares_chained:
        raise TraceError(f"{module.name}: spare flop {spares_chained[0]} is on a chain")
    loose = scan_flops - set(chained)
    if loose:
        raise TraceError(f"{module.name}: {len(loose)} scan flops on no chain, such as {sorted(loose)[0]}")
    if len(chained) != len(set(chained)):
        raise TraceError(f"{module.name}: a scan flop sits on two chains")
    blocks = [member for chain in chains for member in chain["members"] if "/chain" in member]
    if len(blocks) != len(set(blocks)):
        raise TraceError(f"{module.name}: a block chain is used twice")
    return chains


# ==============================================================================
# Simulation inputs
# ==============================================================================

def broken_copy(module, text, chain):
    """Moves the scan input of a flop in the middle of the chain two flops back."""
    flops = chain["flops"]
    if len(flops) < 3:
        raise TraceError(f"chain {chain['chain']} has too few flops in {module.name} to break")
    victim = flops[len(flops) // 2]
    source_net = module.pins[flops[len(flops) // 2 - 2]]["QN"]
    start, end = module.spans[victim]
    statement = text[start:end]
    connection = re.compile(r"\.SI\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    if not connection.search(statement):
        raise TraceError(f"no SI connection found on {victim}")
    replacement = f".SI({module.text_of[source_net].strip()} )"
    statement = connection.sub(lambda match: replacement, statement, count=1)
    print(f"broken copy: {victim} takes SI from two flops back on chain {chain['chain']}")
    return text[:start] + statement + text[end:]


def simulation_copy(text, destination):
    """The kit has cell models for RVT only, and the thresholds share their logic."""
    text = PORTLESS.sub("", text)
    text = THRESHOLD.sub("_ASAP7_75t_R", text)
    destination.write_text(text)


def write_header(path, chains, sources, top_level):
    lines = [
        f"// Generated by scripts/scan_shift.py from {', '.join(sources)}",
        "",
        f"localparam int CHAIN_COUNT = {len(chains)};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{"
        + ", ".join(str(chain["length"]) for chain in chains) + "};",
        "localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{"
        + ", ".join(str(chain["inversions"] % 2) for chain in chains) + "};",
        f"localparam bit TOP_LEVEL = {int(top_level)};",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_table(path, chains):
    lines = ["chain\tlength\tinversions"]
    lines += [f"{chain['chain']}\t{chain['length']}\t{chain['inversions']}" for chain in chains]
    path.write_text("\n".join(lines) + "\n")


def prepare(arguments):
    out = Path(arguments.out)
    (out / "netlist").mkdir(parents=True, exist_ok=True)

    partition_path = Path(arguments.partition_netlist)
    partition_text = partition_path.read_text()
    partition = read_netlist(partition_path).get(PARTITION)
    if partition is None:
        raise TraceError(f"{partition_path} holds no module {PARTITION}")
    partition_chains = trace_module(partition)
    for chain in partition_chains:
        print(f"{PARTITION} chain {chain['chain']}: {chain['length']} flops, {chain['inversions']} inversions")

    sources = [str(partition_path)]
    chains = partition_chains
    if arguments.level == "top":
        top_path = Path(arguments.top_netlist)
        top_text = top_path.read_text()
        top = read_netlist(top_path).get(TOP)
        if top is None:
            raise TraceError(f"{top_path} holds no module {TOP}")
        expand_block_pins(top, {PARTITION: partition})
        inner = {chain["chain"]: (chain["length"], chain["inversions"]) for chain in partition_chains}
        chains = trace_module(top, inner)
        for chain in chains:
            print(f"{TOP} chain {chain['chain']}: {chain['length']} flops, {chain['inversions']} inversions")
        sources.insert(0, str(top_path))
        if arguments.break_chain is not None:
            top_text = broken_copy(top, top_text, chains[arguments.break_chain])
        simulation_copy(top_text, out / "netlist" / f"{TOP}.v")
    elif arguments.break_chain is not None:
        partition_text = broken_copy(partition, partition_text, chains[arguments.break_chain])
    simulation_copy(partition_text, out / "netlist" / f"{PARTITION}.v")

    write_header(out / "scan_chains.svh", chains, sources, arguments.level == "top")
    write_table(out / "chains.tsv", chains)

    netlists = [out / "netlist" / f"{PARTITION}.v"]
    if arguments.level == "top":
        netlists.append(out / "netlist" / f"{TOP}.v")
    lines = [f"+incdir+{out}"]
    lines += [f"-v {model}" for model in arguments.cell_model]
    lines += [str(path) for path in arguments.model]
    lines += [str(path) for path in netlists]
    lines.append(arguments.bench)
    (out / "files.f").write_text("\n".join(lines) + "\n")
    print(f"{len(chains)} chains, longest {max(chain['length'] for chain in chains)} flops")


# ==============================================================================
# Result check
# ==============================================================================

RESULT = re.compile(r"^chain\s+(\d+)\s+length\s+(\d+)\s+inverted\s+(\d)\s+first known\s+(-?\d+)\s+"
                    r"mismatches\s+(\d+)\s+(PASS|FAIL)", re.M)


def check(arguments):
    out = Path(arguments.out)
    rows = (out / "chains.tsv").read_text().split("\n")[1:]
    expected = {int(row.split("\t")[0]): int(row.split("\t")[1]) for row in rows if row}
    log = Path(arguments.log).read_text()
    results = {int(match[0]): match for match in RESULT.findall(log)}

    failed = []
    for chain, length in sorted(expected.items()):
        if chain not in results:
            failed.append(chain)
            print(f"FAIL  chain {chain}: no result in {arguments.log}")
            continue
        _, reported, _, first_known, mismatches, verdict = results[chain]
        if verdict != "PASS" or int(reported) != length or int(first_known) != length:
            failed.append(chain)
            print(f"FAIL  chain {chain}: length {length}, data out after {first_known} shifts, "
                  f"{mismatches} mismatches")
    if not re.search(r"^scan shift: end of run", log, re.M):
        print(f"FAIL  the run did not reach its end, see {arguments.log}")
        return 1

    if arguments.expect_broken is not None:
        if failed == [arguments.expect_broken]:
            print(f"PASS  only the broken chain {arguments.expect_broken} fails")
            return 0
        print(f"FAIL  expected chain {arguments.expect_broken} alone to fail, failing: {failed}")
        return 1
    if failed:
        return 1
    print(f"PASS  {len(expected)} chains shift through with their traced lengths")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare")
    setup.add_argument("--level", choices=["partition", "top"], required=True)
    setup.add_argument("--partition-netlist", required=True)
    setup.add_argument("--top-netlist")
    setup.add_argument("--out", required=True)
    setup.add_argument("--bench", required=True)
    setup.add_argument("--model", nargs="*", default=[])
    setup.add_argument("--cell-model", nargs="*", default=[])
    setup.add_argument("--break-chain", type=int)

    result = commands.add_parser("check")
    result.add_argument("--out", required=True)
    result.add_argument("--log", required=True)
    result.add_argument("--expect-broken", type=int)

    arguments = parser.parse_args()
    if arguments.command == "prepare" and arguments.level == "top" and not arguments.top_netlist:
        parser.error("--level top needs --top-netlist")
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return check(arguments)
    except (TraceError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
