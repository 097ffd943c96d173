#!/usr/bin/env python3
"""Scan chains of the order file and of a gate-level netlist, and bad copies of both."""

import argparse
import re
import sys

CHAINS = 8
CLOCKS = ("core_clk", "ref_clk", "cfg_clk")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


def plain(name):
    return name.strip().replace("\\", "")


# chain order

def read_order(path):
    """Chains of the order file that the stitching writes.

    A line that does not fit the format stops the run, so a file that cannot
    be read never passes.
    """
    chains = {}
    clocks = {}
    flop_clocks = {}
    chain = None
    state = "closed"

    def fail(number, message):
        sys.exit(f"{path}:{number}: {message}")

    number = 0
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 4 and fields[1].isdigit() and fields[3].isdigit():
            if state != "closed":
                fail(number, f"chain {chain} has no scan_out line")
            chain = int(fields[1])
            if chain in chains:
                fail(number, f"chain {chain} appears twice")
            chains[chain] = []
            clocks[chain] = fields[2]
            length = int(fields[3])
            state = "header"
        elif fields[0] == "scan_in" and len(fields) == 2:
            if state != "header" or fields[1] != f"scan_in[{chain}]":
                fail(number, f"{fields[1]} out of place")
            state = "flops"
        elif fields[0] == "flop" and len(fields) == 3:
            if state != "flops":
                fail(number, f"flop {fields[1]} outside a chain")
            name = plain(fields[1])
            if name in flop_clocks:
                fail(number, f"flop {name} appears twice")
            chains[chain].append(name)
            flop_clocks[name] = fields[2]
        elif fields[0] == "scan_out" and len(fields) == 2:
            if state != "flops" or fields[1] != f"scan_out[{chain}]":
                fail(number, f"{fields[1]} out of place")
            if len(chains[chain]) != length:
                fail(number, f"chain {chain} has {len(chains[chain])} flops, its header {length}")
            state = "closed"
        else:
            fail(number, f"not an order line: {line}")
    if state != "closed":
        fail(number, f"chain {chain} has no scan_out line")
    if not chains:
        fail(number, "no chains")
    return chains, clocks, flop_clocks


# netlist

class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}
        self.spans = {}
        self.drivers = {}
        self.inputs = set()
        self.nets = set()
        for match in re.finditer(r"[^;]*;", self.text):
            statement = match[0].strip().rstrip(";").strip()
            keyword = statement.split(None, 1)[0] if statement else ""
            if keyword in ("module", "endmodule", "assign") or not statement:
                continue
            if keyword in ("input", "output", "inout", "wire"):
                name, bits = self.declaration(statement)
                self.nets.add(name)
                if keyword == "input":
                    self.inputs.update(bits)
                continue
            self.add_cell(statement, match.span())

    def declaration(self, statement):
        match = re.fullmatch(r"\w+\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)", statement, re.S)
        if not match:
            sys.exit(f"cannot read the declaration {statement}")
        name = plain(match[3])
        if match[1] is None:
            return name, [name]
        high, low = int(match[1]), int(match[2])
        return name, [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]

    def add_cell(self, statement, span):
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            return
        master, name = match[1], plain(match[2])
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^)]*?)\s*\)", match[3]):
            if net.strip().startswith("{"):
                continue
            pins[pin] = plain(net)
            if pin in OUTPUT_PINS and net.strip():
                self.drivers[plain(net)] = (name, pin)
        self.cells[name] = (master, pins)
        self.spans[name] = span

    def source(self, net):
        """Walk back from a net through buffers and inverters.

        Returns the net reached, what drives it and the number of inversions
        on the way.
        """
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if re.fullmatch(r"\d*'[bh][01xz]+", net):
                return net, ("constant", net), inversions
            if net in self.inputs:
                return net, ("port", net), inversions
            if net not in self.drivers:
                return net, ("undriven", net), inversions
            cell, pin = self.drivers[net]
            master = self.cells[cell][0]
            if re.match(r"(BUF|HB|INV|CKINV)", master) and pin == "Y":
                if "INV" in master:
                    inversions += 1
                net = self.cells[cell][1].get("A", "")
                continue
            return net, ("cell", cell), inversions
        return net, ("loop", net), inversions

    def clock_of(self, net, memo):
        if net in memo:
            return memo[net]
        start = net
        _, (kind, where), _ = self.source(net)
        if kind == "cell" and self.cells[where][0].startswith("ICG"):
            clock = self.clock_of(self.cells[where][1].get("CLK", ""), memo)
        elif kind == "port":
            clock = where
        else:
            clock = f"{kind} {where}"
        memo[start] = clock
        return clock

    def flops(self):
        return [name for name, (master, _) in self.cells.items() if master.startswith("SDF")]

    def trace(self, chain):
        """Flops of one chain from scan_in to scan_out, and how it ends."""
        flops = []
        inversions = 0
        net = f"scan_out[{chain}]"
        while True:
            net, (kind, where), count = self.source(net)
            inversions += count
            if kind == "port":
                end = "scan_in" if where == f"scan_in[{chain}]" else f"port {where}"
                break
            if kind != "cell":
                end = f"{kind} {where}"
                break
            master, pins = self.cells[where]
            if not master.startswith("SDF") or where in flops:
                end = f"{master} {where}"
                break
            flops.append(where)
            net = pins.get("SI", "")
        flops.reverse()
        return flops, inversions, end


# check

def check(arguments):
    chains, clocks, flop_clocks = read_order(arguments.order)
    failures = []
    for chain in range(CHAINS):
        if chain not in chains:
            failures.append(f"chain {chain} is not in the order")
        elif clocks[chain] not in CLOCKS:
            failures.append(f"chain {chain} has unknown clock {clocks[chain]}")
    extra = sorted(set(chains) - set(range(CHAINS)))
    if extra:
        failures.append(f"order has chains {extra} beyond scan_in[{CHAINS - 1}]")
    for chain, names in chains.items():
        others = [name for name in names if flop_clocks[name] != clocks[chain]]
        if others:
            failures.append(f"chain {chain} on {clocks[chain]} lists {len(others)} flops on other clocks, "
                            f"first {others[0]}")

    with open(arguments.plusargs, "w") as out:
        for chain in sorted(set(chains) & set(range(CHAINS))):
            if clocks[chain] in CLOCKS:
                out.write(f"+length{chain}={len(chains[chain])}\n")
                out.write(f"+clock{chain}={CLOCKS.index(clocks[chain])}\n")

    netlist = Netlist(arguments.netlist)
    all_flops = netlist.flops()
    print(f"{len(netlist.cells)} cells, {len(all_flops)} scan flops")
    memo = {}
    on_chain = {}
    header = f"{'chain':<6}{'clock':<10}{'order':>7}{'traced':>8}{'inverters':>11}  result"
    print(header)
    for chain in range(CHAINS):
        flops, inversions, end = netlist.trace(chain)
        for flop in flops:
            on_chain.setdefault(flop, []).append(chain)
        want = chains.get(chain, [])
        notes = []
        if end != "scan_in":
            notes.append(f"broken, ends at {end}")
            failures.append(f"chain {chain} does not reach scan_in[{chain}] ({end})")
        if chain not in chains:
            notes.append("not in the order")
        elif flops == want:
            notes.append("as ordered")
        else:
            index = next((i for i, (a, b) in enumerate(zip(flops, want)) if a != b), min(len(flops), len(want)))
            notes.append(f"differs from position {index}")
            failures.append(f"chain {chain} differs from the order from position {index}")
        if inversions % 2:
            notes.append("inverting buffer path")
            failures.append(f"chain {chain} has an odd number of inverters outside the flops")
        wrong_clock = []
        for flop in flops:
            clock = netlist.clock_of(netlist.cells[flop][1].get("CLK", ""), memo)
            if flop in flop_clocks and clock != flop_clocks[flop]:
                wrong_clock.append((flop, clock))
        if wrong_clock:
            flop, clock = wrong_clock[0]
            notes.append(f"{len(wrong_clock)} flops on another clock")
            failures.append(f"chain {chain} has {len(wrong_clock)} flops on another clock than the order gives, "
                            f"first {flop} on {clock}")
        print(f"{chain:<6}{clocks.get(chain, '-'):<10}{len(want):>7}{len(flops):>8}{inversions:>11}  "
              f"{', '.join(notes)}")

    # structure outside the chains
    unchained = [flop for flop in all_flops if flop not in on_chain]
    shared = [flop for flop, found in on_chain.items() if len(found) > 1]
    if unchained:
        failures.append(f"{len(unchained)} scan flops on no chain, first {unchained[0]}")
    if shared:
        failures.append(f"{len(shared)} scan flops on more than one chain, first {shared[0]}")
    enables = 0
    wrong_enable = []
    for name, (master, pins) in netlist.cells.items():
        if master.startswith(("SDF", "ICG")):
            enables += 1
            _, source, inversions = netlist.source(pins.get("SE", ""))
            if source != ("port", "scan_en") or inversions % 2:
                wrong_enable.append(name)
    if wrong_enable:
        failures.append(f"{len(wrong_enable)} SE pins not driven by scan_en, first {wrong_enable[0]}")
    print(f"{enables} SE pins of flops and clock gates, {len(wrong_enable)} not driven by scan_en")

    for failure in failures:
        print(f"trace: FAIL {failure}")
    print("TRACE PASS" if not failures else "TRACE FAIL")
    return 0 if not failures else 1


# simulator copy

def simulator_copy(arguments):
    """Rename instances that share their name with a net, drop physical cells.

    Verilog keeps instances and nets in one name space, and Icarus rejects
    the netlist otherwise. Only the instance name changes. Tap and filler
    cells have no connections and no simulation model.
    """
    netlist = Netlist(arguments.netlist)
    clashes = [name for name in netlist.cells if name in netlist.nets]
    unconnected = [name for name, (_, pins) in netlist.cells.items() if not pins]
    pieces = []
    last = 0
    for name in sorted(clashes + unconnected, key=lambda name: netlist.spans[name][0]):
        start, end = netlist.spans[name]
        master = netlist.cells[name][0]
        statement = netlist.text[start:end]
        if name in unconnected:
            pieces.append(netlist.text[last:start])
            last = end
            continue
        new = name + "_cell"
        while new in netlist.nets or new in netlist.cells:
            new += "_cell"
        changed, count = re.subn(r"^(\s*%s\s+)%s(?=[\s(])" % (re.escape(master), re.escape(escaped(name).strip())),
                                 lambda m: m[1] + escaped(new).strip(), statement)
        if count != 1:
            sys.exit(f"instance {name} not renamed")
        pieces += [netlist.text[last:start], changed]
        last = end
    pieces.append(netlist.text[last:])
    open(arguments.out, "w").write("".join(pieces))
    if clashes:
        print(f"{len(clashes)} instances share their name with a net, first {clashes[0]}, "
              "renamed with _cell for the simulator")
    if unconnected:
        masters = sorted({netlist.cells[name][0] for name in unconnected})
        print(f"{len(unconnected)} instances without connections ({', '.join(masters)}) left out")


# bad inputs

def rewrite_pin(netlist, cell, pin, net):
    start, end = netlist.spans[cell]
    statement = netlist.text[start:end]
    changed, count = re.subn(r"(\.%s\s*\()[^)]*?(\s*\))" % pin, lambda m: m[1] + net + m[2], statement)
    if count != 1:
        sys.exit(f"pin {pin} of {cell} not found")
    return netlist.text[:start] + changed + netlist.text[end:]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def break_link(arguments):
    netlist = Netlist(arguments.netlist)
    flops, _, _ = netlist.trace(arguments.chain)
    position = arguments.position
    if not 2 <= position < len(flops):
        sys.exit(f"chain {arguments.chain} has {len(flops)} flops, no position {position}")
    flop = flops[position]
    if arguments.tie:
        net = "1'b0"
        what = "tied low"
    else:
        net = escaped(netlist.cells[flops[position - 2]][1]["QN"])
        what = f"driven by the QN of {flops[position - 2]}, position {position - 2}"
    open(arguments.out, "w").write(rewrite_pin(netlist, flop, "SI", net))
    print(f"chain {arguments.chain}: SI of {flop}, position {position}, {what}")


def chain_lines(lines, chain):
    """Indices of the header and of the flop lines of one chain."""
    header = None
    flops = []
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["chain"]:
            if header is not None:
                break
            if fields[1:2] == [str(chain)]:
                header = index
        elif header is not None and fields[:1] == ["flop"]:
            flops.append(index)
    if header is None:
        sys.exit(f"chain {chain} is not in the order")
    return header, flops


def drop_flop(arguments):
    lines = open(arguments.order).read().splitlines()
    header, flops = chain_lines(lines, arguments.chain)
    if not 0 <= arguments.position < len(flops):
        sys.exit(f"chain {arguments.chain} has no position {arguments.position}")
    dropped = lines.pop(flops[arguments.position]).split()[1]
    fields = lines[header].split()
    lines[header] = " ".join(fields[:3] + [str(int(fields[3]) - 1)])
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"order chain {arguments.chain}: {dropped} at position {arguments.position} left out")


def swap_flops(arguments):
    lines = open(arguments.order).read().splitlines()
    _, flops = chain_lines(lines, arguments.chain)
    first, second = arguments.position, arguments.position + 1
    if second >= len(flops):
        sys.exit(f"chain {arguments.chain} has no position {second}")
    lines[flops[first]], lines[flops[second]] = lines[flops[second]], lines[flops[first]]
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"order chain {arguments.chain}: positions {first} and {second} swapped")


def move_chain(arguments):
    """The whole chain, header and flops, on another clock."""
    lines = open(arguments.order).read().splitlines()
    header, flops = chain_lines(lines, arguments.chain)
    fields = lines[header].split()
    lines[header] = " ".join(fields[:2] + [arguments.clock] + fields[3:])
    for index in flops:
        lines[index] = " ".join(lines[index].split()[:2] + [arguments.clock])
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print(f"order chain {arguments.chain}: moved from {fields[2]} to {arguments.clock}")


def drop_chain(arguments):
    lines = open(arguments.order).read().splitlines()
    header, flops = chain_lines(lines, arguments.chain)
    end = flops[-1] + 2 if flops else header + 3
    out = lines[:header] + lines[end:]
    open(arguments.out, "w").write("\n".join(out) + "\n")
    print(f"order: chain {arguments.chain} left out, {len(lines) - len(out)} lines")


# simulation report

def report(arguments):
    runs = {}
    failed = 0
    for log in arguments.logs:
        closed = False
        for line in open(log):
            closed |= line.startswith("SCAN_SHIFT PASS")
            if line.startswith("scan_shift: chain="):
                fields = dict(field.split("=", 1) for field in line.split()[1:])
                runs.setdefault(int(fields["chain"]), []).append(fields)
        if not closed:
            print(f"{log} does not close with SCAN_SHIFT PASS")
            failed += 1

    print(f"{'chain':<6}{'clock':<10}{'length':>7}{'found':>7}{'inverted':>10}{'compared':>10}"
          f"{'mismatches':>12}{'unknown':>9}  patterns")
    for chain in range(CHAINS):
        results = runs.get(chain, [])
        patterns = sorted({run["pattern"] for run in results})
        complete = patterns == ["ones", "random", "zeros"] or not arguments.complete
        if len(results) != len(arguments.logs) or not complete:
            print(f"{chain:<6}FAIL, reported by {len(results)} of {len(arguments.logs)} runs, patterns {patterns}")
            failed += 1
            continue
        random = next((run for run in results if run["pattern"] == "random"), results[0])
        total = {key: sum(int(run[key]) for run in results) for key in ("compared", "mismatches", "unknown")}
        inverted = "none" if random["found"] == "-1" else "yes" if random["inverted"] == "1" else "no"
        errors = [f"{run['pattern']} {run['first']}" for run in results if run["first"] != "none"]
        notes = [f"{run['pattern']} {run['result']}" for run in results]
        if errors:
            notes.append(f"first error {'; '.join(errors)}")
        failed += any(run["result"] != "PASS" for run in results)
        print(f"{chain:<6}{random['clock']:<10}{random['length']:>7}{random['found']:>7}{inverted:>10}"
              f"{total['compared']:>10}{total['mismatches']:>12}{total['unknown']:>9}  {', '.join(notes)}")
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("check")
    command.add_argument("--order", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--plusargs", required=True)
    command.set_defaults(run=check)

    command = commands.add_parser("simulator-copy")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=simulator_copy)

    command = commands.add_parser("break")
    command.add_argument("--netlist", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, required=True)
    command.add_argument("--tie", action="store_true")
    command.add_argument("--out", required=True)
    command.set_defaults(run=break_link)

    command = commands.add_parser("drop-flop")
    command.add_argument("--order", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=drop_flop)

    command = commands.add_parser("swap-flops")
    command.add_argument("--order", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--position", type=int, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=swap_flops)

    command = commands.add_parser("move-chain")
    command.add_argument("--order", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--clock", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=move_chain)

    command = commands.add_parser("drop-chain")
    command.add_argument("--order", required=True)
    command.add_argument("--chain", type=int, required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=drop_chain)

    command = commands.add_parser("report")
    command.add_argument("--complete", action="store_true")
    command.add_argument("logs", nargs="+")
    command.set_defaults(run=report)

    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
