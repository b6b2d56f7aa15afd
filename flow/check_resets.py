import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

COMB = {
    "LUT4": (("A", "B", "C", "D"), ("Z",)),
    "CCU2C": (("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1", "CIN"), ("S0", "S1", "COUT")),
    "MULT18X18D": (None, None),
    "DCCA": (("CLKI",), ("CLKO",)),
    "DELAYG": (("A",), ("Z",)),
    "DELAYF": (("A",), ("Z",)),
}
SAMPLE_PORTS = ("DI", "M", "CE")

# Captures that take a cleared flop on purpose. Each names the sampling
# flop and the reason its value is never used while the clear lands.
LISTED = [
    (r"lanes\.limit_sync\..*", r".*",
     "the sequencer sets lanes_down only on an edge that sets radio_down as well, so link_rx is cleared with it"),
    (r"g_port\[\*\]\.port\.transmit\.words\..*", r"g_port\[\*\]\.port\.transmit\..*",
     "the buffer side goes down only through the transmit reset, which clears the framing first"),
    (r"time_base\.(snapshot|length_ref|marker_next|\*) \(timebase\.sv:\d+\)",
     r"(g_link\[\*\]\.link_clock\.g_time_stage\[\*\]\.time_stage\.d|time_base\.snapshot) \(timebase\.sv:\d+\)",
     "the reload registers follow the snapshot and take the slot length in the cycle after a load, "
     "three or more cycles after a marker fall has loaded both, and a ref reset sets the marker"),
]


def fail_now(message):
    print(f"check_resets: FAIL {message}")
    sys.exit(1)


# NETLIST
class Netlist:
    def __init__(self, path, top):
        try:
            modules = json.loads(Path(path).read_text())["modules"]
        except (OSError, ValueError, KeyError) as error:
            fail_now(f"cannot read {path}: {error}")
        if top not in modules:
            fail_now(f"top module {top} not in {path}")
        module = modules[top]
        self.cells = module["cells"]
        self.driver = {}
        self.loads = defaultdict(list)
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    key = port if len(bits) == 1 else f"{port}{index}"
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, key)
                    else:
                        self.loads[bit].append((name, key))
        self.pins = set()
        for name, port in module["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if isinstance(bit, int) and bit not in self.driver:
                        self.driver[bit] = (None, name)
                        self.pins.add(bit)
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                best = self.names.get(bit)
                if best is None or (label.startswith("$"), label.count("$"), len(label)) < \
                        (best.startswith("$"), best.count("$"), len(best)):
                    self.names[bit] = label
        self.flops = {name for name, cell in self.cells.items() if cell["type"] == "TRELLIS_FF"}
        if not self.flops:
            fail_now(f"no flops in {path}")

    def bit(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port)
        return bits[0] if bits and isinstance(bits[0], int) else None

    def comb_inputs(self, cell_name):
        cell = self.cells[cell_name]
        inputs, _ = COMB.get(cell["type"], ((), ()))
        directions = cell.get("port_directions", {})
        result = []
        for port, bits in cell["connections"].items():
            if directions.get(port) != "input" or (inputs is not None and port not in inputs):
                continue
            result.extend(bit for bit in bits if isinstance(bit, int))
        return result

    def comb_outputs(self, cell_name):
        cell = self.cells[cell_name]
        if cell["type"] not in COMB:
            return []
        _, outputs = COMB[cell["type"]]
        directions = cell.get("port_directions", {})
        result = []
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output" and (outputs is None or port in outputs):
                result.extend(bit for bit in bits if isinstance(bit, int))
        return result

    def flop_name(self, cell_name):
        # the cell name up to its mapping suffix, and the RTL line
        stem = re.sub(r"_TRELLIS_FF.*$", "", cell_name)
        source = re.search(r"rtl/(?:\w+/)*(\w+\.sv:\d+)", self.cells[cell_name]["attributes"].get("src", ""))
        return f"{stem} ({source.group(1)})" if source else stem


# CLOCKS
def clock_root(netlist, bit):
    for _ in range(8):
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] is None:
            break
        cell = netlist.cells[driver[0]]
        if cell["type"] == "DCCA":
            bit = cell["connections"]["CLKI"][0]
        else:
            break
    return bit


def clock_name(netlist, root):
    return netlist.names.get(root, str(root)).replace("$TRELLIS_IO_IN", "")


# RESET EVENTS
class Events:
    # Every launch that can move a flop's clear: flops whose output reaches
    # the clear through logic, and through the clears of asynchronously
    # reset flops in turn, and input pins.
    def __init__(self, netlist):
        self.netlist = netlist
        self.clock = {}
        self.async_reset = {}
        for name in netlist.flops:
            cell = netlist.cells[name]
            clk = netlist.bit(name, "CLK")
            self.clock[name] = clock_root(netlist, clk) if clk is not None else None
            self.async_reset[name] = (cell["parameters"].get("SRMODE", "").strip() == "ASYNC"
                                      and netlist.bit(name, "LSR") is not None)
        self.bit_memo = {}
        self.release_memo = {}

    def release_only(self, name):
        # A flop that starts set and only ever loads 0 or the output of such
        # a flop on the same clock and clear, as in a reset synchronizer,
        # moves on its clock only to release. Its clocked edges clear nothing.
        if name in self.release_memo:
            return self.release_memo[name]
        self.release_memo[name] = True
        cell = self.netlist.cells[name]
        result = cell["parameters"].get("REGSET", "").strip() == "SET"
        if result:
            bits = cell["connections"].get("DI", [])
            for bit in bits:
                if bit in ("0", 0):
                    continue
                driver = self.netlist.driver.get(bit) if isinstance(bit, int) else None
                if (driver is None or driver[0] not in self.netlist.flops
                        or self.clock[driver[0]] != self.clock[name]
                        or not self.async_reset[name]
                        or self.netlist.bit(driver[0], "LSR") != self.netlist.bit(name, "LSR")
                        or not self.release_only(driver[0])):
                    result = False
        self.release_memo[name] = result
        return result

    def image_source(self, name):
        # a flop that loads another flop's output directly, as a
        # synchronizer stage does, carries that flop's events a little later
        bits = self.netlist.cells[name]["connections"].get("DI", [])
        if len(bits) != 1 or not isinstance(bits[0], int) or self.netlist.bit(name, "CE") is not None:
            return None
        driver = self.netlist.driver.get(bits[0])
        if driver is None:
            return None
        if driver[0] is None:
            return bits[0]
        return bits[0] if driver[0] in self.netlist.flops else None

    def of_bit(self, bit, view):
        # Seen from a flop of clock view, a flop of that clock is a launch of
        # its own, and an image on another clock stands for its source.
        key = (bit, view)
        if key in self.bit_memo:
            return self.bit_memo[key]
        self.bit_memo[key] = frozenset()
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            driver = self.netlist.driver.get(current)
            if driver is None:
                continue
            cell_name, port = driver
            if cell_name is None:
                found.add(("pin", port))
                continue
            if cell_name in self.netlist.flops:
                source = self.image_source(cell_name) if self.clock[cell_name] != view else None
                if source is not None:
                    stack.append(source)
                elif not self.release_only(cell_name):
                    found.add(("flop", cell_name))
                if self.async_reset[cell_name]:
                    stack.append(self.netlist.bit(cell_name, "LSR"))
            elif self.netlist.cells[cell_name]["type"] in COMB:
                stack.extend(self.netlist.comb_inputs(cell_name))
            else:
                found.add(("cell", cell_name))
        self.bit_memo[key] = frozenset(found)
        return self.bit_memo[key]

    def of_flop(self, name, view=None):
        if not self.async_reset[name]:
            return frozenset()
        return self.of_bit(self.netlist.bit(name, "LSR"), self.clock[name] if view is None else view)

    def event_clock(self, event):
        kind, name = event
        if kind == "flop":
            return self.clock[name]
        return None

    def foreign(self, name, view=None):
        # launches of another clock than view, or of none, that move this
        # flop's clear
        view = self.clock[name] if view is None else view
        return frozenset(event for event in self.of_flop(name, view) if self.event_clock(event) != view)


# SAMPLERS
def fanout_flops(netlist, bit, memo):
    if bit in memo:
        return memo[bit]
    memo[bit] = frozenset()
    found = set()
    stack = [bit]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for cell_name, port in netlist.loads.get(current, []):
            kind = netlist.cells[cell_name]["type"]
            if cell_name in netlist.flops:
                if port in SAMPLE_PORTS:
                    found.add(cell_name)
            elif kind in COMB:
                if current in netlist.comb_inputs(cell_name):
                    stack.extend(netlist.comb_outputs(cell_name))
    memo[bit] = frozenset(found)
    return memo[bit]


def settles(netlist, name):
    # drives nothing but one further flop, directly or through one LUT
    q = netlist.bit(name, "Q")
    loads = netlist.loads.get(q, [])
    if len(loads) != 1:
        return False
    cell_name, port = loads[0]
    if cell_name in netlist.flops:
        return port in ("DI", "M")
    if netlist.cells[cell_name]["type"] != "LUT4":
        return False
    after = netlist.loads.get(netlist.bit(cell_name, "Z"), [])
    return len(after) == 1 and after[0][0] in netlist.flops and after[0][1] in ("DI", "M")


def synchronizer(netlist, events, name, source_q):
    # first flop of a chain of two or more, taking the source directly
    clock = events.clock[name]
    if netlist.bit(name, "DI") != source_q or netlist.bit(name, "CE") is not None:
        return False
    loads = netlist.loads.get(netlist.bit(name, "Q"), [])
    return (len(loads) == 1 and loads[0][0] in netlist.flops and loads[0][1] == "DI"
            and events.clock[loads[0][0]] == clock)


def pattern(label):
    # one entry for every link, port, bit and synthesis name on a line
    label = re.sub(r"\[\d+\]", "[*]", label)
    match = re.fullmatch(r"(.*)\.([^. ]+) \((.*)\)", label)
    if match and re.search(r"_(LUT4|CCU2C)_", match.group(2)):
        return f"{match.group(1)}.* ({match.group(3)})"
    return label


def describe(netlist, events, event_set):
    clocks = set()
    for event in event_set:
        clock = events.event_clock(event)
        clocks.add(clock_name(netlist, clock) if clock is not None else f"{event[0]} {event[1]}")
    return ",".join(sorted(clocks))


def check(netlist):
    events = Events(netlist)
    memo = {}
    cleared = [name for name in sorted(netlist.flops) if events.async_reset[name] and events.foreign(name)]
    findings = defaultdict(list)
    unreset = 0
    settled = 0
    synchronized = 0
    for source in cleared:
        q = netlist.bit(source, "Q")
        for target in sorted(fanout_flops(netlist, q, memo)):
            if events.clock[target] != events.clock[source]:
                if synchronizer(netlist, events, target, q):
                    synchronized += 1
                    continue
                if not events.async_reset[target]:
                    unreset += 1
                    continue
                missing = events.foreign(source, events.clock[target]) - events.of_flop(target)
                if not missing:
                    continue
                reason = f"another clock, not a synchronizer, not cleared with it by {describe(netlist, events, missing)}"
            else:
                if not events.async_reset[target]:
                    unreset += 1
                    continue
                missing = events.foreign(source) - events.of_flop(target)
                if not missing:
                    continue
                if settles(netlist, target):
                    settled += 1
                    continue
                reason = f"not cleared with it by {describe(netlist, events, missing)}"
            key = (pattern(netlist.flop_name(source)), pattern(netlist.flop_name(target)), reason)
            findings[key].append((netlist.flop_name(source), netlist.flop_name(target)))
    return events, cleared, findings, unreset, settled, synchronized


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist, Yosys JSON")
    parser.add_argument("--top", default="firethorn_top")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    netlist = Netlist(arguments.netlist, arguments.top)
    events, cleared, findings, unreset, settled, synchronized = check(netlist)
    if not cleared:
        fail_now("no flop with a clear from another clock, the netlist cannot be right")

    failures = []
    listed = 0
    for (source, target, reason), pairs in sorted(findings.items()):
        entry = next((item for item in LISTED if re.fullmatch(item[0], source) and re.fullmatch(item[1], target)), None)
        if entry is not None:
            listed += len(pairs)
            print(f"check_resets: listed {source} -> {target}: {entry[2]}")
            continue
        failures.append(f"{source} sampled by {target} ({reason}), {len(pairs)} captures, "
                        f"first {pairs[0][0]} -> {pairs[0][1]}")

    print(f"check_resets: {len(cleared)} flops cleared from another clock, {synchronized} synchronizer captures, "
          f"{settled} settling captures, {listed} listed captures, {unreset} captures by flops without a reset")
    for failure in failures:
        print("check_resets: FAIL " + failure)
    if failures:
        print(f"check_resets: {len(failures)} failures")
        sys.exit(1)
    print("check_resets: every capture of an asynchronously cleared flop is cleared with it, "
          "synchronized, settling or listed")


if __name__ == "__main__":
    main()
