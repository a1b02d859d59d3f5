#!/usr/bin/env python3
# usage: chains.py NETLIST CHAIN_RECORD PLUSARG_FILE MODEL...

import re
import sys

CLOCKS = ["clk"] * 7 + ["hclk"]

instance_pattern = re.compile(r"^ (\w+) (\\\S+ |\w+) +\((.*)\);$", re.S)
pin_pattern = re.compile(r"\.(\w+)\((\\\S+ |[^(){}]*|\{[^}]*\})\)")
port_pattern = re.compile(r"\b(input|output)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^]]*\]\s*)?(\w+)")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_directions(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            for block in re.split(r"\bmodule\s+", handle.read())[1:]:
                name = re.match(r"\w+", block).group(0)
                body = block.split("endmodule")[0]
                outputs[name] = {pin for kind, pin in port_pattern.findall(body) if kind == "output"}
    return outputs


def read_netlist(path, outputs):
    cells = {}
    inputs = set()
    statement = ""
    with open(path) as handle:
        for line in handle:
            if not statement:
                match = re.match(r"^ input (?:\[(\d+):(\d+)\] )?(\w+);", line)
                if match:
                    high, low, name = match.groups()
                    if high is None:
                        inputs.add(name)
                    else:
                        inputs.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + 1))
                    continue
                if line.startswith(" assign "):
                    raise ValueError(f"assignments are not traced: {line.strip()}")
                if not re.match(r"^ \w+ (\\\S+ |\w+) +\(", line):
                    continue
            statement += line
            if line.rstrip().endswith(");"):
                match = instance_pattern.match(statement.rstrip())
                statement = ""
                if not match:
                    raise ValueError(f"unparsed statement: {line.strip()}")
                master, name, body = match.groups()
                if master not in outputs:
                    if master.startswith("sg13g2_"):
                        raise ValueError(f"no model for {master}")
                    continue
                pins = {pin: net_name(net) for pin, net in pin_pattern.findall(body)}
                cells[net_name(name)] = (master, pins)
    if statement:
        raise ValueError("netlist ends inside a statement")
    return cells, inputs


def read_record(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+) (\w+) (\d+) (.*)$", line.strip())
            if not match:
                raise ValueError(f"unparsed record line: {line.strip()[:80]}")
            index, clock, length, names = match.groups()
            flops = [(braced or bare).replace("\\[", "[").replace("\\]", "]")
                     for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", names)]
            if int(index) != len(chains) or int(length) != len(flops):
                raise ValueError(f"record line of chain {index} is inconsistent")
            chains.append((clock, flops))
    if len(chains) != len(CLOCKS):
        raise ValueError(f"record has {len(chains)} chains, expected {len(CLOCKS)}")
    return chains


def main():
    netlist, record_path, plusarg_path = sys.argv[1:4]
    record = read_record(record_path)

    # The lengths go to the shift simulation before the trace, so that it
    # still runs on a netlist whose trace fails.
    with open(plusarg_path, "w") as handle:
        handle.write(" ".join(f"+length{index}={len(flops)}" for index, (_, flops) in enumerate(record)) + "\n")

    outputs = read_directions(sys.argv[4:])
    cells, ports = read_netlist(netlist, outputs)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin in outputs[master]:
            if pin in pins:
                driver[pins[pin]] = name
    flops = {name for name, (master, pins) in cells.items() if "SCD" in pins}
    failures = []

    # buffers and inverters are passed; an odd count inverts the data
    def through_buffers(net):
        inverted = False
        while net in driver:
            master, pins = cells[driver[net]]
            if re.match(r"sg13g2_(buf|dlygate4sd\d)_", master):
                net = pins["A"]
            elif master.startswith("sg13g2_inv_"):
                net = pins["A"]
                inverted = not inverted
            else:
                break
        return net, inverted

    def source_port(net):
        for _ in range(64):
            net, _ = through_buffers(net)
            if net in ports:
                return net
            if net not in driver or cells[driver[net]][0] != "sg13g2_slgcp_1":
                return None
            net = cells[driver[net]][1]["CLK"]
        return None

    # chains from scan_out back to scan_in
    traced = set()
    for index, (clock, expected) in enumerate(record):
        order = []
        inverted = False
        complete = False
        net = f"scan_out[{index}]"
        while True:
            net, flip = through_buffers(net)
            inverted ^= flip
            if net == f"scan_in[{index}]":
                complete = True
                break
            flop = driver.get(net)
            if flop not in flops or cells[flop][1].get("Q") != net:
                failures.append(f"chain {index}: {len(order)} flops back from scan_out, net {net} "
                                "is not driven by a scan flop")
                break
            if flop in order:
                failures.append(f"chain {index}: {len(order)} flops back from scan_out, a loop closes at {flop}")
                break
            order.append(flop)
            net = cells[flop][1]["SCD"]
        order.reverse()
        traced.update(order)
        if inverted:
            failures.append(f"chain {index}: data is inverted on the way")
        if clock != CLOCKS[index]:
            failures.append(f"chain {index}: record gives clock {clock}, expected {CLOCKS[index]}")
        if complete and order != expected:
            position = next((position for position, (found, recorded) in enumerate(zip(order, expected))
                             if found != recorded), min(len(order), len(expected)))
            failures.append(f"chain {index}: netlist has {len(order)} flops, record {len(expected)}, "
                            f"first difference at position {position}")
        for flop in order:
            port = source_port(cells[flop][1]["CLK"])
            if port != CLOCKS[index]:
                failures.append(f"chain {index}: {flop} is clocked from {port}")
            enable, flip = through_buffers(cells[flop][1]["SCE"])
            if enable != "scan_en" or flip:
                failures.append(f"chain {index}: scan enable of {flop} comes from {enable}")
        print(f"chain {index} {CLOCKS[index]:4} record {len(expected):5} netlist {len(order):5}")

    # spare flops: scan enable tied low, and so every pin but the clock
    def tied_low(net):
        return net in driver and cells[driver[net]][0] == "sg13g2_tielo"

    spares = {flop for flop in flops - traced if tied_low(cells[flop][1].get("SCE"))}
    for flop in sorted(spares):
        loose = [pin for pin in ("D", "SCD", "RESET_B") if not tied_low(cells[flop][1].get(pin))]
        if loose:
            failures.append(f"spare flop {flop}: {', '.join(loose)} not tied low")
    left = sorted(flops - traced - spares)
    if left:
        failures.append(f"{len(left)} scan flops are on no chain, first {left[0]}")
    print(f"scan flops: {len(flops) - len(spares)}, on chains: {len(traced)}, spare flops with tied pins: {len(spares)}")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if len(failures) > 40:
        print(f"FAIL and {len(failures) - 40} more")
    print("structure: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
