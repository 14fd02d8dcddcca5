#!/usr/bin/env python3
"""Netlist tracing for the gate-level checks."""
import argparse
import csv
import glob
import os
import re
import sys
from collections import deque

CHECKS = {"delays": "netlist_trace", "probes": "occ_pulses_top", "chains": "scan_flush"}
check_name = "netlist_trace"


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def progress(message):
    print(f"{check_name}: {message}", flush=True)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].rstrip()
    return text


def read_cell_outputs(model_dir, extra_models):
    """Output pins of every cell, from the kit's Verilog models."""
    outputs = {}
    files = sorted(glob.glob(os.path.join(model_dir, "*.v"))) + list(extra_models)
    if not files:
        fail(f"no cell models in {model_dir}")
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\b(.*?)(?=[;)]|\binput\b|\binout\b)", match.group(2), re.S):
                body = re.sub(r"\b(logic|wire|reg)\b|\[[^\]]*\]", " ", declaration.group(1))
                names.update(name.strip() for name in body.split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs


class Netlist:
    def __init__(self, path, top, cell_outputs):
        self.instances = {}
        self.ports = {}
        self.driver = {}
        self.sinks = {}
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(r"^\s*module\s+" + re.escape(top) + r"\b(.*?)^\s*endmodule", text, re.S | re.M)
        if not match:
            fail(f"no complete module {top} in {path}")
        statements = match.group(1).split(";")
        pin_pattern = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
        assigns = []
        unparsed = 0
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output", "inout"):
                body = statement[len(keyword):]
                width = re.match(r"\s*(?:wire\s+)?\[(\d+):(\d+)\]", body)
                names = re.sub(r"^\s*(?:wire\s+)?(\[[^\]]*\])?", "", body)
                for name in names.split(","):
                    name = net_name(name)
                    if width:
                        high, low = int(width.group(1)), int(width.group(2))
                        for bit in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{bit}]"] = keyword
                    else:
                        self.ports[name] = keyword
                continue
            if keyword in ("wire", "reg", "supply0", "supply1", "tri", "endmodule"):
                continue
            if keyword == "assign":
                sides = statement[len(keyword):].split("=", 1)
                if len(sides) != 2:
                    unparsed += 1
                    continue
                assigns.append((net_name(sides[0]), net_name(sides[1])))
                continue
            instance = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not instance:
                unparsed += 1
                if unparsed <= 5:
                    progress(f"unparsed statement: {statement[:120]}")
                continue
            cell = instance.group(1)
            name = net_name(instance.group(2))
            pins = {}
            for pin in pin_pattern.finditer(instance.group(3)):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    pins[pin.group(1)] = [net_name(part) for part in value.strip("{} ").split(",")]
                elif value:
                    pins[pin.group(1)] = net_name(value)
            self.instances[name] = (cell, pins)
        if unparsed:
            fail(f"{unparsed} statements of {path} could not be parsed")

        # Join nets that an assign makes equal
        for left, right in assigns:
            a, b = find(left), find(right)
            if a != b:
                # keep the port name as the representative
                if a in self.ports:
                    parent[b] = a
                else:
                    parent[a] = b
        self.find = find

        # Index drivers and sinks
        missing = set()
        for name, (cell, pins) in self.instances.items():
            outputs = cell_outputs.get(cell)
            if outputs is None:
                missing.add(cell)
                continue
            for pin, value in pins.items():
                if isinstance(value, list):
                    continue
                net = find(value)
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.sinks.setdefault(net, []).append((name, pin))
        if missing:
            fail(f"cells without a model: {' '.join(sorted(missing)[:10])}")

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        value = self.instances[name][1].get(pin)
        return None if value is None or isinstance(value, list) else self.find(value)


def is_sequential(cell):
    return re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell) is not None


def is_scan_flop(cell):
    return re.match(r"SDF[HL]x\d", cell) is not None


def is_buffer(cell):
    return re.match(r"(BUFx|HB\dx)", cell) is not None


def is_inverter(cell):
    return re.match(r"(INVx|CKINVDCx)", cell) is not None


def clock_source(netlist, net, memo):
    """Name the OCC (or port) that clocks a net, tracing back through gates."""
    if net in memo:
        return memo[net]
    seen = {net}
    queue = deque([net])
    sources = set()
    while queue:
        current = queue.popleft()
        if current in netlist.ports:
            sources.add(current)
            continue
        driver = netlist.driver.get(current)
        if driver is None:
            sources.add("undriven " + current)
            continue
        instance, _ = driver
        cell = netlist.cell(instance)
        if cell.startswith("ICG"):
            occ = re.match(r"(u_occ_\w+)/", instance)
            if occ:
                sources.add(occ.group(1))
                continue
            # A FIFO word's gate passes its clock on: trace its clock pin alone
            clock = netlist.pin(instance, "CLK")
            if clock is None:
                sources.add("gate " + instance)
            elif clock not in seen:
                seen.add(clock)
                queue.append(clock)
            continue
        if is_sequential(cell):
            sources.add("flop " + instance)
            continue
        for pin, value in netlist.instances[instance][1].items():
            if pin == driver[1] or isinstance(value, list):
                continue
            value = netlist.find(value)
            if value not in seen and not re.match(r"\d+'", value):
                seen.add(value)
                queue.append(value)
    result = " ".join(sorted(sources))
    memo[net] = result
    return result


DOMAIN_OF_OCC = {"u_occ_core": "core_clk", "u_occ_pkt": "pkt_clk"}


def command_delays(netlist, arguments):
    """Wrap every flop in a module that delays its output by 10 ps, so that a
    clock tree of zero-delay buffers cannot race the data in an event-driven
    simulator."""
    ports = read_cell_ports(arguments.models)
    flop_cells = sorted({cell for cell, _ in netlist.instances.values() if re.match(r"(DFF|SDF)", cell)})
    if not flop_cells:
        fail("no flops in the netlist")
    with open(arguments.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for cell in flop_cells:
            if cell not in ports:
                fail(f"no model of {cell}")
            names, outputs = ports[cell]
            inputs = [name for name in names if name not in outputs]
            handle.write(f"module {cell}_delayed ({', '.join(names)});\n")
            handle.write(f"  output {', '.join(sorted(outputs))};\n  input {', '.join(inputs)};\n")
            for output in sorted(outputs):
                handle.write(f"  wire {output}_cell;\n  assign #0.01 {output} = {output}_cell;\n")
            connections = ", ".join(f".{name}({name}_cell)" if name in outputs else f".{name}({name})"
                                    for name in names)
            handle.write(f"  {cell} u_cell ({connections});\nendmodule\n")
    pattern = re.compile(r"^(\s*)(" + "|".join(re.escape(cell) for cell in flop_cells) + r")(\s)", re.M)
    with open(arguments.netlist) as handle:
        text = handle.read()
    text, count = pattern.subn(r"\1\2_delayed\3", text)
    with open(arguments.rewrite, "w") as handle:
        handle.write(text)
    progress(f"{count} flops of {len(flop_cells)} cell types given a 10 ps clock-to-output delay")


def read_cell_ports(model_dir):
    """Port order and outputs of the kit's sequential cells."""
    ports = {}
    for path in sorted(glob.glob(os.path.join(model_dir, "*SEQ*.v"))):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            names = [name.strip() for name in match.group(2).split(",")]
            outputs = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(3)):
                outputs.update(name.strip() for name in declaration.group(1).split(","))
            ports[match.group(1)] = (names, outputs)
    return ports


def command_probes(netlist, arguments):
    """Pick one flop in each domain by name and prove its clock by tracing."""
    memo = {}
    lines = []
    wanted = [("CORE", "u_occ_core", ["u_regs/reg_ack", "u_regs/", "u_ctx_pipe/"]),
              ("PKT", "u_occ_pkt", ["u_rx_align/rx_tready", "u_rx_align/", "u_egress/"])]
    flops = sorted(name for name, (cell, _) in netlist.instances.items() if is_sequential(cell))
    for label, occ, prefixes in wanted:
        chosen = None
        for prefix in prefixes:
            for name in flops:
                if name.startswith(prefix) and netlist.pin(name, "CLK"):
                    if clock_source(netlist, netlist.pin(name, "CLK"), memo) == occ:
                        chosen = name
                        break
            if chosen:
                break
        if not chosen:
            fail(f"no flop under {' or '.join(prefixes)} clocked by {occ}")
        clock_net = netlist.pin(chosen, "CLK")
        progress(f"{DOMAIN_OF_OCC[occ]} flop {chosen} ({netlist.cell(chosen)}), clock net {clock_net}, "
                 f"traced to {occ}")
        lines.append(f"`define {label}_FLOP_CLK dut.\\{chosen} .CLK")
        lines.append(f'`define {label}_FLOP_NAME "{chosen}"')
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def command_chains(netlist, arguments):
    """Trace every chain from scan_in to scan_out through buffers and inverters."""
    memo = {}
    scan_flops = sorted(name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell))
    # Spare flops are tied off and belong to no chain
    spare_flops = [name for name in scan_flops if name.startswith("spare_")]
    scan_flops = [name for name in scan_flops if not name.startswith("spare_")]
    if not scan_flops:
        fail("no scan flops in the netlist")
    plain = [name for name, (cell, _) in netlist.instances.items()
             if is_sequential(cell) and not is_scan_flop(cell) and not name.startswith("u_occ_")
             and not re.match(r"u_descriptor_fifo/g_word\[\d+\]\.word_data", name)]
    if plain:
        fail(f"{len(plain)} flops outside the OCCs and the descriptor FIFO's storage are not scan flops, "
             f"e.g. {plain[0]}")
    progress(f"{len(scan_flops)} scan flops, {len(spare_flops)} spare flops off the chains")

    def next_stage(net):
        """Follow a net through buffers and inverters to SI pins and scan_out ports."""
        found = []
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            current, inversions = queue.popleft()
            port = re.fullmatch(r"scan_out\[(\d+)\]", current)
            if port and netlist.ports.get(current) == "output":
                found.append(("port", int(port.group(1)), inversions))
            for instance, pin in netlist.sinks.get(current, []):
                cell = netlist.cell(instance)
                if pin == "SI" and is_scan_flop(cell):
                    found.append(("flop", instance, inversions))
                elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                    output = netlist.pin(instance, "Y")
                    if output and output not in seen:
                        seen.add(output)
                        queue.append((output, inversions + (1 if is_inverter(cell) else 0)))
        return found

    chains = []
    on_chain = {}
    errors = []
    for index in range(arguments.count):
        port = f"scan_in[{index}]"
        if netlist.ports.get(port) != "input":
            fail(f"no input port {port}")
        net = netlist.find(port)
        flops = []
        inversions = 0
        end = None
        while True:
            found = next_stage(net)
            if len(found) != 1:
                where = flops[-1] if flops else port
                what = ", ".join(f"{kind} {target}" for kind, target, _ in found[:4]) or "nothing"
                errors.append(f"chain {index}: {where} leads to {what}")
                break
            kind, target, stage_inversions = found[0]
            inversions += stage_inversions
            if kind == "port":
                end = target
                break
            if target in on_chain:
                errors.append(f"chain {index}: {target} is already on chain {on_chain[target]}")
                break
            on_chain[target] = index
            flops.append(target)
            # SDFH and SDFL shift their inverted scan input to QN
            inversions += 1
            net = netlist.pin(target, "QN")
            if net is None:
                errors.append(f"chain {index}: {target} has no QN net")
                break
        if end is None:
            chains.append(None)
            continue
        if end != index:
            errors.append(f"chain {index}: scan_in[{index}] arrives at scan_out[{end}]")
        domains = {clock_source(netlist, netlist.pin(name, "CLK"), memo) for name in flops}
        domain_names = sorted(DOMAIN_OF_OCC.get(domain, domain) for domain in domains)
        if len(domains) != 1 or not set(domains) <= set(DOMAIN_OF_OCC):
            errors.append(f"chain {index}: clocked by {', '.join(domain_names)}")
        chains.append((len(flops), inversions % 2, ",".join(domain_names), flops))
        progress(f"chain {index:2d}: {len(flops):4d} flops, {'inverting' if inversions % 2 else 'non-inverting'}, "
                 f"{inversions} inverting stages, {','.join(domain_names)}, first {flops[0] if flops else '-'}")

    # Every scan flop belongs to exactly one chain
    off_chain = [name for name in scan_flops if name not in on_chain]
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops are on no chain, e.g. {off_chain[0]}")
    for name in spare_flops:
        if name in on_chain:
            errors.append(f"spare flop {name} is on chain {on_chain[name]}")
    lengths = [chain[0] for chain in chains if chain]
    if lengths and max(lengths) > arguments.max_length:
        errors.append(f"longest chain has {max(lengths)} flops, above {arguments.max_length}")
    for domain, expected in (("core_clk", arguments.core_chains), ("pkt_clk", arguments.pkt_chains)):
        count = sum(1 for chain in chains if chain and chain[2] == domain)
        if count != expected:
            errors.append(f"{count} chains in {domain}, expected {expected}")

    # Compare a chain table given beside the netlist
    if arguments.table:
        compare_table(arguments.table, chains, errors)

    if errors:
        for line in errors[:30]:
            print(f"ERROR {line}")
        fail(f"{len(errors)} chain errors, chains not traced")

    with open(arguments.output, "w") as handle:
        handle.write(f"localparam int CHAINS = {arguments.count};\n")
        handle.write("function automatic int chain_length(input int index);\n  case (index)\n")
        for index, chain in enumerate(chains):
            handle.write(f"    {index}: return {chain[0]};\n")
        handle.write("    default: return 0;\n  endcase\nendfunction\n")
        handle.write("function automatic bit chain_inverts(input int index);\n  case (index)\n")
        for index, chain in enumerate(chains):
            handle.write(f"    {index}: return 1'b{chain[1]};\n")
        handle.write("    default: return 1'b0;\n  endcase\nendfunction\n")
    progress(f"{len(chains)} chains traced, {sum(lengths)} flops, longest {max(lengths)}")


def compare_table(path, chains, errors):
    """Check the stitching script's chain table (chain, position and flop
    columns) against the traced chains, flop by flop."""
    if not os.path.exists(path):
        errors.append(f"missing chain table {path}")
        return
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows or not {"chain", "position", "flop"} <= set(rows[0]):
        errors.append(f"chain table {path} has no chain, position and flop columns")
        return
    listed = {}
    for row in rows:
        try:
            chain, position = int(row["chain"]), int(row["position"])
        except (TypeError, ValueError):
            errors.append(f"chain table line not understood: {row}")
            continue
        listed.setdefault(chain, {})[position] = row["flop"].replace("\\", "")
    for index, chain in enumerate(chains):
        if not chain:
            continue
        table = listed.get(index, {})
        ordered = [table[position] for position in sorted(table)]
        if ordered != chain[3]:
            differ = next((position for position, (a, b) in enumerate(zip(ordered, chain[3])) if a != b),
                          min(len(ordered), len(chain[3])))
            errors.append(f"chain {index}: table lists {len(ordered)} flops, trace finds {len(chain[3])}, "
                          f"first difference at position {differ}")
    extra = sorted(set(listed) - set(range(len(chains))))
    if extra:
        errors.append(f"chain table lists chains {extra} beyond the ports")
    progress(f"chain table {path} agrees with the trace" if not errors else f"chain table {path} compared")


def main():
    global check_name
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=sorted(CHECKS))
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--extra-model", action="append", default=[])
    parser.add_argument("--top", default="rsp_top")
    parser.add_argument("--count", type=int, default=16)
    parser.add_argument("--core-chains", type=int, default=4)
    parser.add_argument("--pkt-chains", type=int, default=12)
    parser.add_argument("--max-length", type=int, default=900)
    parser.add_argument("--table")
    parser.add_argument("--rewrite", help="netlist written with the delayed flops")
    parser.add_argument("--check", help="name printed on progress lines")
    arguments = parser.parse_args()
    check_name = arguments.check or CHECKS[arguments.command]
    outputs = read_cell_outputs(arguments.models, arguments.extra_model)
    progress(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, arguments.top, outputs)
    progress(f"{len(netlist.instances)} instances, {len(netlist.ports)} port bits")
    globals()["command_" + arguments.command](netlist, arguments)


if __name__ == "__main__":
    main()
