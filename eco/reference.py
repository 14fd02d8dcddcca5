# Reference netlist of the ECO's equivalence check
#
# python3 eco/reference.py BASE_SYNTH NEW_SYNTH PREFIX... > REFERENCE
#
# The flow synthesizes the design flat, so a fresh synthesis of the patched
# RTL restructures unchanged logic too. Its ICRC XOR trees then differ from
# the layout's, and the sign-off's equivalence check leaves them undecided.
# The reference is therefore the base synthesis with the D logic of every
# register under the given instance prefixes (the modules that the patch
# changes) taken from the fresh synthesis. Registers are matched by name
# without Yosys's cell suffix, and so are the registers, macros and ports at
# the edge of each copied cone. Logic of the base that no longer drives
# anything is removed.
import re
import sys

base_path, new_path, *prefixes = sys.argv[1:]
if not prefixes:
    sys.exit("reference: no instance prefix given")

base_texts = {}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
MACRO_OUTPUTS = re.compile(r"^rd_out")


def read_netlist(path):
    text = open(path).read()
    body_start = text.index(";", text.index("module ")) + 1
    body_end = text.rindex("endmodule")
    header = text[:body_start]
    body = text[body_start:body_end]
    declarations = []
    instances = {}
    order = []
    texts = base_texts if path == base_path else {}
    for statement in re.finditer(r"\s*((?:\(\*.*?\*\)\s*)*)([^;]*;)", body, re.S):
        code = statement.group(2).strip()
        if not code:
            continue
        if re.match(r"^(input|output|inout|wire)\b", code):
            declarations.append(code)
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", code, re.S)
        if not match:
            sys.exit(f"reference: cannot read statement in {path}: {code[:80]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)", connections):
            value = pin.group(2).strip()
            if value.startswith("{"):
                # A bus pin: one entry a bit, most significant first, as written
                bits = re.findall(r"\\\S+\s|[^{},\s]+", value[1:-1])
                for index, bit in enumerate(bits):
                    pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit.strip()
            else:
                pins[pin.group(1)] = value
        instances[name] = (cell, pins)
        texts[name] = code
        order.append(name)
    return header, declarations, instances, order


def register_key(name):
    return re.sub(r"\$_.*$", "", name.lstrip("\\").strip())


def output_pin(cell, pin):
    if cell.startswith("fakeram"):
        return bool(MACRO_OUTPUTS.match(pin))
    return pin in OUTPUT_PINS or pin == "GCLK"


def drivers_of(instances):
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if output_pin(cell, pin):
                drivers[net] = (name, pin)
    return drivers


base_header, base_declarations, base, base_order = read_netlist(base_path)
_, _, new, new_order = read_netlist(new_path)
base_drivers = drivers_of(base)
new_drivers = drivers_of(new)
base_by_key = {register_key(name): name for name, (cell, _) in base.items() if SEQUENTIAL.match(cell)}


def is_constant(net):
    return re.match(r"^\d+'[bh][01]$", net) is not None


# Map a net at the edge of a copied cone to the base netlist's net
def edge_net(net):
    if is_constant(net) or net not in new_drivers:
        return net
    name, pin = new_drivers[net]
    cell = new[name][0]
    if not SEQUENTIAL.match(cell):
        return None
    key = register_key(name)
    if key not in base_by_key:
        sys.exit(f"reference: {name} of the new synthesis has no register in the base")
    return base[base_by_key[key]][1][pin]


# Copy the D logic of the changed registers from the new synthesis
copied = {}
renamed = {}
new_wires = set()


def copy_net(net):
    mapped = edge_net(net)
    if mapped is not None:
        return mapped
    if net in renamed:
        return renamed[net]
    name, _ = new_drivers[net]
    plain = net.lstrip("\\").strip()
    local = f"\\eco_ref/{plain} "
    renamed[net] = local
    new_wires.add(local)
    if name not in copied:
        cell, pins = new[name]
        copied[name] = None
        copied[name] = (cell, {pin: copy_net(pin_net) for pin, pin_net in pins.items()})
    return local


sys.setrecursionlimit(100000)
changed = []
for name in new_order:
    cell, pins = new[name]
    key = register_key(name)
    if SEQUENTIAL.match(cell) and any(key.startswith(prefix) for prefix in prefixes) and "D" in pins:
        if key not in base_by_key:
            sys.exit(f"reference: register {key} is not in the base synthesis")
        changed.append((base_by_key[key], copy_net(pins["D"])))
if not changed:
    sys.exit(f"reference: no register under {' '.join(prefixes)}")

# Connect the base registers to the copied logic
result = dict(base)
for name, net in changed:
    cell, pins = result[name]
    result[name] = (cell, dict(pins, D=net))

# Remove the base logic that drives nothing now
port_nets = set()
for declaration in base_declarations:
    match = re.match(r"^(input|output|inout)\s+(?:\[[^\]]+\]\s+)?(\\\S+|[^\s;]+)", declaration)
    if match:
        port_nets.add(match.group(2).strip())
removed = 0
while True:
    loads = {}
    for name, (cell, pins) in result.items():
        for pin, net in pins.items():
            if not output_pin(cell, pin):
                loads[net] = loads.get(net, 0) + 1
    dead = []
    for name, (cell, pins) in result.items():
        if name.startswith("\\eco_ref/") or SEQUENTIAL.match(cell) or name not in base:
            continue
        outputs = [net for pin, net in pins.items() if output_pin(cell, pin)]
        if outputs and all(loads.get(net, 0) == 0 and re.sub(r"\[\d+\]$", "", net) not in port_nets for net in outputs):
            dead.append(name)
    if not dead:
        break
    for name in dead:
        del result[name]
    removed += len(dead)

# Write the reference
# An escaped name ends at white space, so one is kept after it.
def written(net):
    return f"{net} " if net.startswith("\\") else net


out = [base_header]
for declaration in base_declarations:
    out.append(f"  {declaration}")
for wire in sorted(new_wires):
    out.append(f"  wire {wire.strip()} ;")
# The base's cells keep their text, with a changed register's D connection
# replaced
changed_d = dict(changed)
for name in base_order:
    if name not in result:
        continue
    text = base_texts[name]
    if name in changed_d:
        text, count = re.subn(r"\.D\(\s*(\\\S+\s|[^()\s]+)\s*\)", lambda _: f".D({written(changed_d[name])})", text)
        if count != 1:
            sys.exit(f"reference: no single D connection in {name}")
    out.append(f"  {text}")
for name, (cell, pins) in copied.items():
    connections = ",\n    ".join(f".{pin}({written(net)})" for pin, net in pins.items())
    plain = name.lstrip("\\").strip()
    out.append(f"  {cell} \\eco_ref/{plain}  (\n    {connections});")
out.append("endmodule")
print("\n".join(out))
print(f"reference: {len(changed)} registers take their D logic from {new_path} ({len(copied)} cells copied), "
      f"{removed} cells of the base removed", file=sys.stderr)
