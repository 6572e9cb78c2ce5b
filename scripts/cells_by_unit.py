#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, deque

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
SCAN_PINS = {"SCD", "SCE"}

# Variance unit registers by function, first match wins
VARIANCE_FUNCTIONS = [
    (r"g_block\[\d+\]\.(sums|squares)", "column sums and their adders"),
    (r"g_block\[\d+\]\.u_gate", "column sums and their adders"),
    (r"block_(sums|squares)", "column read multiplexer"),
    (r"(pixels|g_column\[\d+\]\.)", "pixel squares"),
    (r"(lead_|first_|window_sum|window_square|enter_|leave_)", "window sums"),
    (r"(square_sum|square_carry|finish_|g_radicand)", "radicand"),
    (r"(g_root|g_two_passes)", "square roots"),
    (r".", "control and row update"),
]

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [net.strip() for net in text.split(",") if net.strip()]


def unit_of(name, within):
    name = re.sub(r"\$_\w+$", "", name.lstrip("\\"))
    if "." not in name:
        return None
    top, rest = name.split(".", 1)
    lane = re.match(r"g_lane\[(\d+)\]", top) or re.match(r"u_lane_(\d+)$", top)
    if lane:
        top = f"u_lane_{lane.group(1)}"
    if within is None:
        return top
    if top != within:
        return "outside"
    return next(label for pattern, label in VARIANCE_FUNCTIONS if re.match(pattern, rest))


def main():
    parser = argparse.ArgumentParser(
        description="Cells of a flat netlist by top-level unit, or by function within the variance unit.")
    parser.add_argument("netlist", help="flat Verilog netlist (synth.v or place.v)")
    parser.add_argument("--within", metavar="UNIT", help="split this unit by function (u_variance)")
    parser.add_argument("--synthesized", metavar="NETLIST",
                        help="netlist of synthesis; cells not in it are counted as added by the flow")
    args = parser.parse_args()

    text = open(args.netlist).read()
    cells = {}
    for master, name, pins in INSTANCE.findall(text):
        cells[name] = (master, PIN.findall(pins))
    if not cells:
        print(f"no cells read from {args.netlist}", file=sys.stderr)
        return 1
    synthesized = None
    if args.synthesized:
        synthesized = {name for _, name, _ in INSTANCE.findall(open(args.synthesized).read())}

    # Taps and the cells that the flow added keep a class of their own
    fixed = {}
    label = {}
    for name, (master, _) in cells.items():
        if "tapvpwrvgnd" in master:
            fixed[name] = "tap cells"
        elif synthesized is not None and name not in synthesized:
            is_buffer = re.search(r"__(clk)?(buf|inv|dly)", master)
            fixed[name] = "buffers and inverters added by the flow" if is_buffer else "other cells added by the flow"
        else:
            unit = unit_of(name, args.within)
            if unit is not None:
                label[name] = unit

    # Every other cell takes the label of the nearest labelled cell in its fanout, so that logic
    # counts with the registers, macros or clock gates that it feeds. The label passes through
    # the cells that the flow added.
    driver = {}
    fanin = {}
    for name, (_, pins) in cells.items():
        inputs = []
        for pin, connection in pins:
            for net in nets_of(connection):
                if pin in OUTPUT_PINS:
                    driver[net] = name
                elif pin not in SCAN_PINS:
                    inputs.append(net)
        fanin[name] = inputs
    queue = deque(name for name in cells if name in label)
    while queue:
        name = queue.popleft()
        for net in fanin[name]:
            source = driver.get(net)
            if source is not None and source not in label:
                label[source] = label[name]
                queue.append(source)

    label.update(fixed)
    counts = Counter(label.get(name, "port buffers and ties") for name in cells)
    flops = Counter(label.get(name, "port buffers and ties") for name, (master, _) in cells.items()
                    if re.search(r"__s?df", master))
    width = max(len(unit) for unit in counts)
    print(f"{'class':{width}s}  {'cells':>7s}  {'flops':>7s}")
    for unit, count in sorted(counts.items(), key=lambda item: -item[1]):
        print(f"{unit:{width}s}  {count:7d}  {flops[unit]:7d}")
    print(f"{'total':{width}s}  {sum(counts.values()):7d}  {sum(flops.values()):7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
