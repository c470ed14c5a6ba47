#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run.py : scan shift simulation of every chain on a netlist
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "empty.v",
]
SEQ_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
SRAM_MODEL = os.path.join(ROOT, "tb/fakeram7_64x28.v")
TESTBENCH = os.path.join(ROOT, "scripts/shift_sim/shift_tb.v")

CHAINS = 8
MARGIN = 128
PASS_CELLS = ("BUF", "HB", "INV", "CKINVDC")
SPARE_FLOP = re.compile(r"^spare_g\d+_ff\d+$")
INVERTING = ("INV", "CKINVDC")
ROLE = re.compile(r"^[a-z][a-z0-9_]*$")


def fail(text):
    print("SHIFT SIM FAIL: " + text)
    sys.exit(1)


# One spare a line, INSTANCE ROLE [PIN ...], with '#' comments. Returns the
# role of each listed cell.
def read_used(path):
    roles = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) < 2 or not ROLE.match(fields[1]):
                fail("used spare list %s: '%s' has no role word after the cell name" % (path, " ".join(fields)))
            if fields[0] in roles:
                fail("used spare list %s: %s is listed twice" % (path, fields[0]))
            roles[fields[0]] = fields[1]
    return roles


# ============================================================================
# Netlist
# ============================================================================

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\(((?:\\\S+\s|[^\\;])*)\);", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)")
ASSIGN = re.compile(r"^[ \t]*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, text):
        self.text = text
        self.instances = {}
        self.loads = {}
        self.alias = {}
        for match in INSTANCE.finditer(text):
            cell, name = match.group(1), net_name(match.group(2))
            if cell == "module":
                continue
            pins = {}
            for pin in PIN.finditer(match.group(3)):
                if pin.group(2) is not None:
                    pins[pin.group(1)] = net_name(pin.group(2))
            self.instances[name] = (cell, pins, match.start(3), match.end(3))
        for match in ASSIGN.finditer(text):
            self.join(net_name(match.group(1)), net_name(match.group(2)))
        for name, (cell, pins, _, _) in self.instances.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, cell, pin))

    def find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def scan_flops(self):
        return [name for name, entry in self.instances.items() if entry[0].startswith("SDF")]

    # Scan inputs and scan outputs reached from a net through buffers and
    # inverters, each with the number of inverters passed
    def chain_loads(self, net, inverted=0, seen=None):
        seen = set() if seen is None else seen
        net = self.find(net)
        if net in seen:
            return []
        seen.add(net)
        found = []
        for port in range(CHAINS):
            if self.find("scan_out[%d]" % port) == net:
                found.append(("port", port, inverted))
        for name, cell, pin in self.loads.get(net, []):
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", name, inverted))
            elif cell.startswith(PASS_CELLS) and pin == "A":
                output = self.instances[name][1].get("Y")
                if output is not None:
                    step = 1 if cell.startswith(INVERTING) else 0
                    found.extend(self.chain_loads(output, inverted + step, seen))
        return found


# Walks each chain from scan_in to scan_out. Returns, per chain, the flops
# passed, the inversions and any fault, and the scan flops left out. A used
# spare flop is a functional one.
def trace_chains(netlist, used):
    chains = []
    owner = {}
    for chain in range(CHAINS):
        net = "scan_in[%d]" % chain
        flops = []
        inversions = 0
        fault = None
        while True:
            loads = netlist.chain_loads(net)
            if len(loads) != 1:
                fault = "after %d flops net %s reaches %d scan inputs or ports" % (len(flops), net, len(loads))
                break
            kind, target, inverted = loads[0]
            inversions += inverted
            if kind == "port":
                if target != chain:
                    fault = "ends on scan_out[%d]" % target
                break
            if target in owner:
                fault = "%s is already in chain %d" % (target, owner[target])
                break
            if SPARE_FLOP.match(target) and target not in used and fault is None:
                fault = "spare flop %s is in the chain and not listed as used" % target
            owner[target] = chain
            flops.append(target)
            inversions += 1
            net = netlist.instances[target][1].get("QN")
            if net is None:
                fault = "%s drives nothing" % target
                break
        chains.append({"flops": flops, "inversions": inversions, "fault": fault})
    # Unused spare flops stay off the chains
    missing = [name for name in netlist.scan_flops()
               if name not in owner and (name in used or not SPARE_FLOP.match(name))]
    return chains, missing


# ============================================================================
# Broken copies
# ============================================================================

# Span of a pin's connection in an instance, or an empty span at the start
# of its pin list when the netlist leaves the pin out
def pin_span(netlist, text, instance, pin):
    _, _, start, end = netlist.instances[instance]
    match = re.compile(r"\.%s\s*\(\s*(\\\S+\s|[^\s()]+)?\s*\)" % pin).search(text, start, end)
    if match is None:
        return start, start, None
    return match.start(), match.end(), match.group(1)


# swap:     the middle flops of chains 0 and 4 exchange their SI nets.
# tie:      the middle flop of chain 3 takes its SI from a constant.
# offchain: the middle flop of chain 2 is bypassed and its SI tied.
# spare:    the first unused spare flop goes after the middle flop of chain 4.
# used_off: the first used spare flop leaves its chain for its tie net, and
#           the flop after it takes its SI net.
def break_netlist(netlist, chains, variant, used):
    middle = lambda chain: chains[chain]["flops"][len(chains[chain]["flops"]) // 2]
    after = lambda chain: chains[chain]["flops"][len(chains[chain]["flops"]) // 2 + 1]
    token = lambda instance, pin: pin_span(netlist, netlist.text, instance, pin)[2]
    if variant == "swap":
        first, second = middle(0), middle(4)
        edits = [(first, "SI", token(second, "SI")), (second, "SI", token(first, "SI"))]
    elif variant == "tie":
        edits = [(middle(3), "SI", "1'b0")]
    elif variant == "offchain":
        edits = [(after(2), "SI", token(middle(2), "SI")), (middle(2), "SI", "1'b0")]
    elif variant == "used_off":
        places = [(entry["flops"], index) for entry in chains
                  for index, name in enumerate(entry["flops"]) if name in used]
        if not places:
            fail("no used spare flop in a chain to take off")
        flops, index = places[0]
        if index + 1 == len(flops):
            fail("%s ends its chain" % flops[index])
        tie = token(re.sub(r"_ff\d+$", "_tie", flops[index]), "L") or "1'b0"
        edits = [(flops[index + 1], "SI", token(flops[index], "SI")), (flops[index], "SI", tie),
                 (flops[index], "QN", "")]
    else:
        spares = sorted(name for name in netlist.scan_flops() if SPARE_FLOP.match(name) and name not in used)
        if not spares:
            fail("no spare flop to stitch")
        edits = [(spares[0], "SI", token(middle(4), "QN")), (spares[0], "QN", "spare_chain_net"),
                 (after(4), "SI", "spare_chain_net")]

    # Edit from the end of the file so that earlier spans stay valid
    spans = []
    for instance, pin, net in edits:
        if net is None:
            fail("%s has no %s net to take" % (instance, pin))
        start, end, _ = pin_span(netlist, netlist.text, instance, pin)
        connection = ".%s(%s)" % (pin, net)
        spans.append((start, end, connection if end > start else connection + ", "))
        print("broken: %s %s <- %s" % (instance, pin, net.strip()))
    text = netlist.text
    for start, end, connection in sorted(spans, reverse=True):
        text = text[:start] + connection + text[end:]
    return text


# ============================================================================
# Simulation
# ============================================================================

# Every Vt takes the RVT model, which is the only one the kit provides. The
# flop models get a 20 ps clock-to-output delay, so that a flop behind more
# clock buffers than its neighbour never samples the neighbour's new value.
def prepare_models(out, text):
    netlist_file = os.path.join(out, "netlist_rvt.v")
    with open(netlist_file, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text))
    with open(os.path.join(CELLS, SEQ_FILE)) as handle:
        models = handle.read()
    models, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.02) (\2, \3);", models, flags=re.M)
    if count == 0:
        fail("no flop output found in " + SEQ_FILE)
    seq_file = os.path.join(out, "seq_delayed.v")
    with open(seq_file, "w") as handle:
        handle.write(models)
    return netlist_file, seq_file


def simulate(out, netlist_file, seq_file, cycles, seed):
    # Runs of 1 to 16 equal bits, because the event count, and so the run
    # time, follows the number of flops that toggle in each shift
    generator = random.Random(seed)
    columns = []
    for _ in range(CHAINS):
        bits = []
        value = generator.randint(0, 1)
        while len(bits) < cycles:
            bits.extend([value] * generator.randint(1, 16))
            value ^= 1
        columns.append(bits[:cycles])
    pattern = [[columns[chain][cycle] for chain in range(CHAINS)] for cycle in range(cycles)]
    pattern_file = os.path.join(out, "pattern.txt")
    with open(pattern_file, "w") as handle:
        for bits in pattern:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    image = os.path.join(out, "shift_tb.vvp")
    sources = [TESTBENCH, netlist_file, SRAM_MODEL, seq_file] + [os.path.join(CELLS, name) for name in CELL_FILES]
    started = time.time()
    with open(os.path.join(out, "iverilog.log"), "w") as log:
        result = subprocess.run(["iverilog", "-g2005", "-o", image, "-s", "shift_tb"] + sources,
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail("iverilog exited with %d, see %s/iverilog.log" % (result.returncode, out))
    compiled = time.time()

    trace_file = os.path.join(out, "trace.txt")
    with open(os.path.join(out, "vvp.log"), "w") as log:
        result = subprocess.run(["vvp", "-n", image, "+pattern=" + pattern_file, "+trace=" + trace_file,
                                 "+cycles=%d" % cycles], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail("vvp exited with %d, see %s/vvp.log" % (result.returncode, out))
    finished = time.time()
    print("simulation: %d shift cycles, compile %.0f s, run %.0f s" % (cycles, compiled - started, finished - compiled))

    with open(trace_file) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if len(lines) != cycles:
        fail("trace holds %d of %d cycles" % (len(lines), cycles))
    inputs = [[int(fields[0][CHAINS - 1 - chain]) for fields in lines] for chain in range(CHAINS)]
    outputs = [[fields[1][CHAINS - 1 - chain] for fields in lines] for chain in range(CHAINS)]
    return inputs, outputs


# The delay and polarity at which scan_out repeats scan_in, with at least
# MARGIN bits compared, or None
def measure(inputs, outputs):
    cycles = len(inputs)
    for delay in range(cycles - MARGIN + 1):
        first = outputs[delay]
        if first not in "01":
            continue
        polarity = int(first) ^ inputs[0]
        if all(outputs[t] in "01" and int(outputs[t]) ^ inputs[t - delay] == polarity for t in range(delay, cycles)):
            return delay, polarity
    return None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default=os.environ.get("NETLIST"))
    parser.add_argument("--out", default=os.environ.get("SHIFT_SIM_OUT", os.path.join(ROOT, "build/shift_sim")))
    parser.add_argument("--broken", choices=["swap", "tie", "offchain", "spare", "used_off"])
    parser.add_argument("--used", help="list of used spares, INSTANCE ROLE [PIN ...] a line")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    if not args.netlist:
        fail("no netlist given (argument or NETLIST)")
    out = os.path.join(args.out, args.broken) if args.broken else args.out
    os.makedirs(out, exist_ok=True)

    # Netlist from a database
    netlist_path = os.path.abspath(args.netlist)
    if netlist_path.endswith(".odb"):
        script = os.path.join(out, "write_netlist.tcl")
        written = os.path.join(out, "monal_dfe.v")
        with open(script, "w") as handle:
            handle.write("read_db %s\nwrite_verilog %s\n" % (netlist_path, written))
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.exists(written):
            fail("cannot write a netlist from " + netlist_path)
        netlist_path = written
    if not os.path.exists(netlist_path):
        fail("no netlist " + netlist_path)
    with open(netlist_path) as handle:
        netlist = Netlist(handle.read())
    print("netlist: %s, %d instances, %d scan flops" % (netlist_path, len(netlist.instances), len(netlist.scan_flops())))

    # Used spares, of which only the flops matter here
    used = {}
    if args.used:
        roles = read_used(args.used)
        for name in roles:
            if name not in netlist.instances:
                fail("used spare %s is not in the netlist" % name)
        used = {name: role for name, role in roles.items() if netlist.instances[name][0].startswith("SDF")}
        print("used spares: %d from %s, %d of them flops" % (len(roles), args.used, len(used)))

    if args.broken:
        chains, _ = trace_chains(netlist, used)
        if any(chain["fault"] for chain in chains):
            fail("the netlist to break has a faulty chain already")
        text = break_netlist(netlist, chains, args.broken, used)
        broken_path = os.path.join(out, "monal_dfe_broken_%s.v" % args.broken)
        with open(broken_path, "w") as handle:
            handle.write(text)
        netlist = Netlist(text)

    # Structural trace
    chains, missing = trace_chains(netlist, used)
    failures = []
    for chain, entry in enumerate(chains):
        if entry["fault"]:
            failures.append("chain %d: %s" % (chain, entry["fault"]))
        for index, name in enumerate(entry["flops"]):
            if name in used:
                print("used spare flop %s (%s): chain %d, place %d" % (name, used[name], chain, index + 1))
    for name in missing:
        if name in used:
            failures.append("used spare flop %s (%s) is in no chain" % (name, used[name]))
    if missing:
        failures.append("%d scan flops are in no chain, first %s" % (len(missing), missing[0]))
    spares = sum(1 for name in netlist.scan_flops() if SPARE_FLOP.match(name) and name not in used)
    print("spare flops skipped: %d" % spares)

    # Shift
    longest = max(len(entry["flops"]) for entry in chains)
    cycles = longest + MARGIN + 64
    netlist_file, seq_file = prepare_models(out, netlist.text)
    inputs, outputs = simulate(out, netlist_file, seq_file, cycles, args.seed)

    print("chain  structural  inverted  simulated  inverted  result")
    for chain, entry in enumerate(chains):
        structural = len(entry["flops"])
        expected = entry["inversions"] % 2
        measured = measure(inputs[chain], outputs[chain])
        if measured is None:
            unknown = sum(1 for bit in outputs[chain] if bit not in "01")
            result = "no flush"
            failures.append("chain %d: the pattern never leaves scan_out[%d] (%d of %d bits unknown)"
                            % (chain, chain, unknown, cycles))
            simulated = "-"
            polarity = "-"
        else:
            simulated, polarity = measured
            result = "ok"
            if entry["fault"]:
                result = "trace fault"
            elif simulated != structural or polarity != expected:
                result = "mismatch"
                failures.append("chain %d: simulated %d flops (inverted %d), structural %d (inverted %d)"
                                % (chain, simulated, polarity, structural, expected))
        print("%5d  %10d  %8d  %9s  %8s  %s" % (chain, structural, expected, simulated, polarity, result))

    for text in failures:
        print("FAIL  " + text)
    if failures:
        print("SHIFT SIM FAIL (%d failures)" % len(failures))
        return 1
    print("SHIFT SIM PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError, KeyError) as error:
        fail("%s: %s" % (type(error).__name__, error))
