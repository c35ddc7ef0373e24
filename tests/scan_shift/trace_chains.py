#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("--models", type=pathlib.Path, nargs="+", required=True)
parser.add_argument("--top", default="hamlet_fbdec")
parser.add_argument("--chains", type=int, default=4)
parser.add_argument("--scan-in", default="host_data")
parser.add_argument("--scan-out", default="disp_data")
parser.add_argument("--scan-enable", default="scan_en")
parser.add_argument("--layout-log", type=pathlib.Path)
parser.add_argument("--out", type=pathlib.Path, required=True)
args = parser.parse_args()

problems = []


def fail(message):
    print(f"scan_trace: FAIL {message}")
    sys.exit(1)


# VERILOG TOKENS

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


def modules(path):
    """Yields (module name, list of tokens) for each module of a file."""
    stream = list(tokens(path.read_text(errors="replace")))
    index = 0
    while index < len(stream):
        if stream[index] == ("name", "module") or stream[index] == ("name", "primitive"):
            keyword = stream[index][1]
            start = index
            while stream[index] != ("name", "end" + keyword):
                index += 1
            if keyword == "module":
                yield stream[start + 1][1], stream[start:index]
        index += 1


# CELL PIN DIRECTIONS

outputs = {}
for path in args.models:
    for name, body in modules(path):
        pins = set()
        for position, (kind, value) in enumerate(body):
            if kind == "name" and value == "output":
                cursor = position + 1
                while body[cursor][1] not in (";", ")"):
                    if body[cursor][0] == "name" and body[cursor][1] not in ("wire", "reg", "logic"):
                        pins.add(body[cursor][1])
                    cursor += 1
        outputs[name] = pins

# NETLIST

top_body = None
for name, body in modules(args.netlist):
    if name == args.top:
        top_body = body
if top_body is None:
    fail(f"no module {args.top} in {args.netlist}")


def statements(body):
    statement = []
    for token in body:
        statement.append(token)
        if token == ("symbol", ";"):
            yield statement
            statement = []


def signal(items):
    """Net name of a single-bit expression, a constant, or None."""
    if len(items) == 1:
        kind, value = items[0]
        return "const:" + value if kind == "number" else value
    if len(items) == 4 and items[1][1] == "[" and items[3][1] == "]":
        return f"{items[0][1]}[{items[2][1]}]"
    return None


alias = {}


def root(net):
    while net in alias:
        net = alias[net]
    return net


instances = {}
declarations = ("input", "output", "inout", "wire", "supply0", "supply1", "tri")
for statement in list(statements(top_body))[1:]:
    head = statement[0][1]
    if head in declarations or head == "module":
        continue
    if head == "assign":
        equals = statement.index(("symbol", "="))
        left = signal(statement[1:equals])
        right = signal(statement[equals + 1:-1])
        if left is None or right is None:
            continue
        if root(left) != root(right):
            alias[root(left)] = root(right)
        continue
    master, name = statement[0][1], statement[1][1]
    pins = {}
    cursor = 2
    while cursor < len(statement):
        if statement[cursor] == ("symbol", "."):
            pin = statement[cursor + 1][1]
            depth = 0
            expression = []
            cursor += 2
            while True:
                if cursor >= len(statement):
                    fail(f"cannot read the connections of {name}")
                token = statement[cursor]
                if token[1] == "(":
                    depth += 1
                    if depth == 1:
                        cursor += 1
                        continue
                if token[1] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(token)
                cursor += 1
            pins[pin] = signal(expression)
        cursor += 1
    instances[name] = (master, pins)

sinks = collections.defaultdict(list)
drivers = collections.defaultdict(list)
for name, (master, pins) in instances.items():
    if master not in outputs:
        fail(f"no model for cell {master} ({name})")
    for pin, net in pins.items():
        if net is None:
            continue
        net = root(net)
        pins[pin] = net
        if pin in outputs[master]:
            drivers[net].append((name, pin))
        else:
            sinks[net].append((name, pin))


scan_masters = {master for master, pins in instances.values() if {"SCD", "SCE", "CLK"} <= set(pins)}
latch_masters = {master for master, pins in instances.values()
                 if "D" in pins and ("GATE" in pins or "GATE_N" in pins) and "CLK" not in pins}
pass_through = re.compile(r"sg13g2_(buf|inv|dlygate)\w*")


def passes(master):
    return bool(pass_through.fullmatch(master))


def inverts(master):
    return master.startswith("sg13g2_inv")


def port_pad(port, pin):
    """The pad instance whose pad pin is on the port net, and the net on its core pin."""
    port_net = root(port)
    for name, (master, pins) in instances.items():
        if master.startswith("sg13g2_IOPad") and pins.get("pad") == port_net:
            return name, pins.get(pin)
    return None, None


def fanout(net, inversion, seen):
    """Loads on a net, seen through buffers and inverters: (instance, pin, inversion)."""
    for name, pin in sinks.get(net, []):
        master, pins = instances[name]
        if passes(master) and pin == "A":
            output = pins.get("X", pins.get("Y"))
            if output is not None and output not in seen:
                seen.add(output)
                yield from fanout(output, inversion ^ inverts(master), seen)
        else:
            yield name, pin, inversion


def source(net):
    """The net behind the buffers and inverters driving a net, and whether they invert."""
    inversion = False
    seen = set()
    while net not in seen:
        seen.add(net)
        if len(drivers.get(net, [])) != 1:
            break
        name, pin = drivers[net][0]
        master, pins = instances[name]
        if not passes(master):
            break
        inversion ^= inverts(master)
        net = pins.get("A")
    return net, inversion


def clock_root(net):
    """The clock net behind buffers, inverters and clock gates, and whether they invert."""
    inversion = False
    seen = set()
    while net not in seen:
        seen.add(net)
        if len(drivers.get(net, [])) != 1:
            break
        name, pin = drivers[net][0]
        master, pins = instances[name]
        if passes(master):
            inversion ^= inverts(master)
            net = pins.get("A")
        elif pin == "GCLK":
            net = pins.get("CLK")
        else:
            break
    return net, inversion


# SCAN ENABLE

_, scan_enable_net = port_pad(args.scan_enable, "p2c")
if scan_enable_net is None:
    fail(f"no input pad on {args.scan_enable}")

# CHAINS


def chain_loads(net, inversion):
    return [(name, pin, inv) for name, pin, inv in fanout(net, inversion, {net})
            if (pin == "SCD" and instances[name][0] in scan_masters)
            or (pin == "D" and instances[name][0] in latch_masters)]


def reaches(net, pad):
    """Whether a net reaches the core pin of a pad through logic alone, within a few cells."""
    frontier = [net]
    seen = {net}
    for depth in range(8):
        following = []
        for current in frontier:
            for name, pin in sinks.get(current, []):
                master, pins = instances[name]
                if name == pad and pin == "c2p":
                    return True
                if master in scan_masters or master in latch_masters or master.startswith("sg13g2_IOPad"):
                    continue
                for output in outputs.get(master, ()):
                    onward = pins.get(output)
                    if onward is not None and onward not in seen:
                        seen.add(onward)
                        following.append(onward)
        frontier = following
    return False


chains = []
placed = {}
for chain in range(args.chains):
    _, net = port_pad(f"{args.scan_in}[{chain}]", "p2c")
    if net is None:
        fail(f"no input pad on {args.scan_in}[{chain}]")
    inversion = False
    members = []
    lockups = 0
    ends = [(net, inversion)]
    previous_root = None
    lockup_root = None
    while True:
        loads = chain_loads(net, inversion)
        if len(loads) > 1:
            problems.append(f"chain {chain} forks at net {net}: " + ", ".join(f"{n}.{p}" for n, p, _ in loads))
            ends = []
            break
        if not loads:
            ends = [(net, inversion)]
            break
        name, pin, inversion = loads[0]
        master, pins = instances[name]
        if name in placed:
            problems.append(f"chain {chain} reaches {name} again, or a cell of chain {placed[name]}")
            ends = []
            break
        placed[name] = chain
        if pin == "D":
            lockups += 1
            lockup_root = clock_root(pins.get("GATE_N", pins.get("GATE")))
            if previous_root is not None and lockup_root != previous_root:
                problems.append(f"chain {chain}: lockup latch {name} is not clocked from the flop before it")
            if previous_root is not None and previous_root[1]:
                problems.append(f"chain {chain}: lockup latch {name} follows a falling-edge flop and holds its bit a cycle more")
            net = pins.get("Q")
            continue
        members.append(name)
        root_here = clock_root(pins.get("CLK"))
        # A falling-edge flop hands its bit on half a period ahead of a rising
        # edge, so a change from it to a rising-edge flop needs no latch.
        falling_to_rising = previous_root is not None and previous_root[1] and not root_here[1]
        if previous_root is not None and root_here != previous_root and lockup_root is None and not falling_to_rising:
            problems.append(f"chain {chain} changes clock tree at {name} without a lockup latch")
        previous_root = root_here
        lockup_root = None
        if source(pins.get("SCE")) != (scan_enable_net, False):
            problems.append(f"chain {chain}: {name}.SCE is not on {args.scan_enable}")
        candidates = [(pins.get("Q"), inversion), (pins.get("Q_N"), not inversion)]
        candidates = [(n, i) for n, i in candidates if n is not None]
        onward = [(n, i) for n, i in candidates if chain_loads(n, i)]
        if len(onward) > 1:
            problems.append(f"chain {chain} forks at both outputs of {name}")
            ends = []
            break
        if not onward:
            ends = candidates
            break
        net, inversion = onward[0]

    # The last flop must reach the scan output pad through the test mux.
    out_pad, _ = port_pad(f"{args.scan_out}[{chain}]", "c2p")
    ending = [(n, i) for n, i in ends if reaches(n, out_pad)]
    if ends and not ending:
        problems.append(f"chain {chain} ends at net {ends[0][0]}, which does not reach {args.scan_out}[{chain}]")
    if ending:
        inversion = ending[0][1]
    chains.append((len(members), lockups, int(inversion), members[0] if members else "", members[-1] if members else ""))

# EVERY SCAN FLOP IN A CHAIN

outside = sorted(name for name, (master, _) in instances.items() if master in scan_masters and name not in placed)
if outside:
    problems.append(f"{len(outside)} scan flops are in no chain, first {outside[0]}")
# Only the first stages of the synchronizers stay plain flops.
plain = sorted(name for name, (master, pins) in instances.items()
               if {"CLK", "D"} <= set(pins) and master not in scan_masters and "sync_stage1" not in name)
if plain:
    problems.append(f"{len(plain)} flops other than synchronizer first stages have no scan, first {plain[0]}")
counted = sum(1 for length, *_ in chains if length > 0)
if counted != args.chains:
    problems.append(f"{counted} chains found, {args.chains} expected")

# LAYOUT REPORT

if args.layout_log is not None:
    reported = {}
    for line in args.layout_log.read_text(errors="replace").splitlines():
        match = re.search(r"Scan chain (\d+): (\d+) flops", line)
        if match:
            reported[int(match.group(1))] = int(match.group(2))
    if not reported:
        problems.append(f"no chain lengths in {args.layout_log}")
    for chain, length in reported.items():
        if chain >= len(chains) or chains[chain][0] != length:
            traced = chains[chain][0] if chain < len(chains) else "none"
            problems.append(f"chain {chain}: layout reports {length} flops, trace finds {traced}")

# RESULT

with args.out.open("w") as handle:
    handle.write("chain\tflops\tlockups\tinverted\tfirst\tlast\n")
    for chain, (length, lockups, inversion, first, last) in enumerate(chains):
        handle.write(f"{chain}\t{length}\t{lockups}\t{inversion}\t{first}\t{last}\n")
for chain, (length, lockups, inversion, first, last) in enumerate(chains):
    print(f"scan_trace: chain {chain}: {length} flops, {lockups} lockup latches, inverted {inversion}")
for problem in problems[:20]:
    print(f"scan_trace: FAIL {problem}")
if len(problems) > 20:
    print(f"scan_trace: FAIL {len(problems) - 20} more problems")
if problems:
    sys.exit(1)
print(f"scan_trace: PASS {len(chains)} chains, {len(placed) - sum(c[1] for c in chains)} scan flops")
