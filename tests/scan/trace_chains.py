#!/usr/bin/env python3
"""Scan chain lengths of a flat netlist, as plusargs for the shift testbench."""

import re
import sys

CHAINS = 8
SPARE_FLOP = re.compile(r"spare_\d\d_flop\d+")
SPARE_TIED_PINS = ("SCD", "SCE", "D", "CLK")

# Cells that timing repair may put between two flops of a chain: output pin and inversion
PASS_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*"), "X", 0),
    (re.compile(r"sg13g2_inv_\d+"), "Y", 1),
]

# Cells of a clock path from its port to a flop: input pin, output pin and inversion
CLOCK_CELLS = [
    (re.compile(r"sg13g2_buf_\d+"), "A", "X", 0),
    (re.compile(r"sg13g2_inv_\d+"), "A", "Y", 1),
    (re.compile(r"sg13g2_slgcp_\d+"), "CLK", "GCLK", 0),
]
CLOCK_PORTS = ("pix_clk", "ring_clk")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|[^;\s]+)\s*;", re.M)


def passes(cell):
    for pattern, output, inversion in PASS_CELLS:
        if pattern.fullmatch(cell):
            return output, inversion
    return None


def clock_edge(flop, cells, clock_drivers):
    """The port and edge ("rise" or "fall") that clock a flop, or None when its clock path cannot be traced."""
    net = cells[flop][1].get("CLK")
    inversions = 0
    seen = set()
    while net not in CLOCK_PORTS:
        if net is None or net in seen or net not in clock_drivers:
            return None
        seen.add(net)
        net, inversion = clock_drivers[net]
        inversions += inversion
    return net, "fall" if inversions % 2 else "rise"


def forward(net, parity, loads, cells):
    """Every net that a net reaches through pass cells, with its parity."""
    reached = []
    frontier = [(net, parity)]
    seen = set()
    while frontier:
        current, current_parity = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        reached.append((current, current_parity))
        for name, pin in loads.get(current, []):
            cell, pins = cells[name]
            through = passes(cell)
            if pin == "A" and through and through[0] in pins:
                frontier.append((pins[through[0]], current_parity ^ through[1]))
    return reached


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: trace_chains.py NETLIST PLUSARGS_FILE")
    netlist, plusargs_file = sys.argv[1:]
    with open(netlist) as source:
        text = source.read()

    # Loads of each net
    loads = {}
    scan_flops = set()
    spare_flops = set()
    tied_low = set()
    cells = {}
    clock_drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = dict(PIN.findall(body))
        cells[name] = (cell, pins)
        if "SCD" in pins and SPARE_FLOP.fullmatch(name):
            spare_flops.add(name)
        elif "SCD" in pins:
            scan_flops.add(name)
        if cell == "sg13g2_tielo" and "L_LO" in pins:
            tied_low.add(pins["L_LO"])
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))
        for pattern, input_pin, output_pin, inversion in CLOCK_CELLS:
            if pattern.fullmatch(cell) and output_pin in pins and input_pin in pins:
                clock_drivers[pins[output_pin]] = (pins[input_pin], inversion)
    ports = {}
    for port, net in ASSIGN.findall(text):
        ports.setdefault(net, []).append(port)

    # A falling-edge flop takes each bit half a cycle after the rising-edge flop before it and hands it to the
    # rising-edge flop behind it, so it adds no shift cycle. The layout puts each one place before a chain's end,
    # so one at a chain's head or behind another falling-edge flop is reported.
    lengths = []
    cycles = []
    inversions = []
    falling_ends = []
    on_chains = set()
    failed = False
    for chain in range(CHAINS):
        net, parity = f"scan_in[{chain}]", 0
        length = 0
        rising = 0
        falling = []
        last = None
        last_edge = None
        wanted = "ring_clk" if chain == CHAINS - 1 else "pix_clk"
        while True:
            following = None
            for current, current_parity in forward(net, parity, loads, cells):
                for name, pin in loads.get(current, []):
                    if pin == "SCD":
                        following = (name, current_parity)
            if following is None:
                break
            flop, parity = following
            if flop in on_chains:
                print(f"chain {chain} meets {flop} twice")
                failed = True
                break
            on_chains.add(flop)
            length += 1
            last = flop
            net = cells[flop][1]["Q"]
            clock = clock_edge(flop, cells, clock_drivers)
            if clock is None:
                print(f"chain {chain}: the clock of {flop} cannot be traced to a clock port")
                failed = True
            elif clock[0] != wanted:
                print(f"chain {chain} holds {flop}, which {clock[0]} clocks")
                failed = True
            elif clock[1] == "fall":
                if last_edge != "rise":
                    where = "at its head" if last_edge is None else "behind another falling-edge flop"
                    print(f"chain {chain} holds the falling-edge flop {flop} {where}")
                    failed = True
                falling.append(flop)
            else:
                rising += 1
            if clock is not None:
                last_edge = clock[1]
        lengths.append(length)
        cycles.append(rising)
        if last_edge == "fall":
            print(f"chain {chain} ends on the falling-edge flop {last}, whose path to {f'scan_out[{chain}]'} has half a cycle")
            failed = True
        falling_ends.extend((chain, flop) for flop in falling)

        port = f"scan_out[{chain}]"
        out_parity = [p for current, p in forward(net, parity, loads, cells)
                      if current == port or port in ports.get(current, [])]
        if not out_parity:
            print(f"chain {chain} ends on {last} and does not reach {port}")
            failed = True
        inversions.append(out_parity[0] if out_parity else 0)

    print("chain lengths " + " ".join(str(length) for length in lengths))
    print("shift cycles " + " ".join(str(count) for count in cycles))
    for chain, flop in falling_ends:
        print(f"chain {chain} holds the falling-edge flop {flop} one place before its end")
    if any(inversions):
        print("inverting chains " + " ".join(str(chain) for chain in range(CHAINS) if inversions[chain]))
    print(f"{len(on_chains & scan_flops)} of {len(scan_flops)} scan flops are on chains")
    if scan_flops - on_chains or min(cycles) == 0:
        failed = True

    # Spare flops: off the chains, scan and data inputs tied low
    spare_faults = []
    for flop in sorted(spare_flops):
        if flop in on_chains:
            spare_faults.append(f"spare flop {flop} is on a chain")
        pins = cells[flop][1]
        for pin in SPARE_TIED_PINS:
            if pins.get(pin) not in tied_low:
                spare_faults.append(f"spare flop {flop} has {pin} on '{pins.get(pin, '')}', not on a tie-low net")
    for fault in spare_faults:
        print(fault)
    if spare_faults:
        failed = True
    else:
        print(f"{len(spare_flops)} spare flops, tied and off the chains")

    with open(plusargs_file, "w") as plusargs:
        for chain in range(CHAINS):
            plusargs.write(f"+chain{chain}_length={cycles[chain]}\n+chain{chain}_inverted={inversions[chain]}\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
