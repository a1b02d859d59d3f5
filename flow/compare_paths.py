import argparse
import heapq
import math
import os
import re
import statistics
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description="Worst setup paths at global route against the same paths on extracted parasitics.")
parser.add_argument("--global-route", required=True, help="path report of the global-route side")
parser.add_argument("--extracted", required=True, help="path report of the final side on sign-off's extraction")
parser.add_argument("--second", help="path report of the final side on the flow's own extraction")
parser.add_argument("--out", required=True, help="table to write")
args = parser.parse_args()


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def read(path):
    try:
        with open(path) as channel:
            return channel.read()
    except OSError as error:
        fail(str(error))


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# session reports

def sections(path):
    text = read(path)
    if not text.rstrip().endswith("compare end"):
        fail(f"{path} is cut short (no closing line)")
    report = {"path": path, "libraries": [], "paths": {}, "weak": []}
    current = None
    for line in text.split("\n"):
        marker = re.match(r"^compare (\S+) ?(.*)$", line)
        if not marker:
            if current is None:
                if line.strip():
                    fail(f"{path}: line outside any section: {line!r}")
                continue
            current.append(line)
            continue
        key, value = marker.groups()
        current = None
        if key in ("side", "database", "parasitics"):
            report[key] = value
        elif key == "library":
            report["libraries"].append(value)
        elif key == "wns":
            report["wns"] = float(value)
        elif key == "path":
            rank, match = value.split()
            entry = {"match": match, "report": [], "nets": {}, "dcalc": {}}
            report["paths"][int(rank)] = entry
            current = entry["report"]
        elif key in ("net", "dcalc"):
            if not report["paths"]:
                fail(f"{path}: a {key} section comes before any path")
            current = []
            entry[key if key == "dcalc" else "nets"][value] = current
        elif key == "weak":
            cell, net, load = value.split()
            report["weak"].append((cell, net, float(load)))
        elif key == "end":
            pass
        else:
            fail(f"{path}: unknown section {key}")
    for key in ("side", "database", "parasitics", "wns"):
        if key not in report:
            fail(f"{path} has no {key} line")
    if not report["paths"]:
        fail(f"{path} holds no path")
    return report


NUMBER = r"-?\d+\.\d+"


def timing_path(lines, where):
    path = {"stages": [], "lines": lines}
    state = "head"
    pending_input = None
    for line in lines:
        text = line.strip()
        if state == "head":
            if text.startswith(("Startpoint:", "Endpoint:")):
                path[text.split(":")[0].lower()] = text.split(":", 1)[1].strip()
                continue
            if text.startswith("Path Group:"):
                path["group"] = text.split(":", 1)[1].strip()
                continue
            if not text or text.startswith(("(", "Path Type: max", "Corner:", "Fanout", "---")):
                continue
            state = "arrival"
        if state == "arrival":
            if re.fullmatch(rf"{NUMBER}\s+{NUMBER}\s+clock \S+ \((rise|fall) edge\)", text):
                continue
            found = re.fullmatch(rf"({NUMBER})\s+{NUMBER}\s+clock network delay \(propagated\)", text)
            if found:
                path["launch"] = float(found.group(1))
                continue
            found = re.fullmatch(rf"({NUMBER})\s+{NUMBER}\s+[\^v] input external delay", text)
            if found:
                path["input_delay"] = float(found.group(1))
                continue
            found = re.fullmatch(rf"(\d+)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+{NUMBER}\s+([\^v]) (\S+) \((\S+)\)", text)
            if found:
                fanout, cap, slew, delay, edge, pin, cell = found.groups()
                stage = {"pin": pin, "cell": cell, "edge": edge, "fanout": int(fanout), "cap": float(cap),
                         "slew": float(slew), "cell_delay": float(delay), "wire": 0.0, "net": None,
                         "input": pending_input}
                pending_input = None
                path["stages"].append(stage)
                continue
            found = re.fullmatch(rf"({NUMBER})\s+({NUMBER})\s+{NUMBER}\s+([\^v]) (\S+) \((\S+)\)", text)
            if found:
                slew, delay, edge, pin, cell = found.groups()
                if path["stages"]:
                    path["stages"][-1]["wire"] = float(delay)
                pending_input = {"pin": pin, "cell": cell, "edge": edge, "slew": float(slew)}
                continue
            found = re.fullmatch(r"(\S+) \(net\)", text)
            if found and path["stages"]:
                path["stages"][-1]["net"] = found.group(1)
                continue
            found = re.fullmatch(rf"({NUMBER})\s+data arrival time", text)
            if found:
                path["arrival"] = float(found.group(1))
                path["end_pin"] = pending_input
                state = "required"
                continue
            fail(f"{where}: cannot read {line!r}")
        if state == "required":
            if not text or text.startswith("---"):
                continue
            if re.fullmatch(rf"{NUMBER}\s+{NUMBER}\s+clock \S+ \((rise|fall) edge\)", text):
                continue
            found = re.fullmatch(rf"({NUMBER})\s+{NUMBER}\s+(clock network delay \(propagated\)|clock uncertainty|"
                                 r"clock reconvergence pessimism|library setup time|output external delay)", text)
            if found:
                key = {"clock network delay (propagated)": "capture", "clock uncertainty": "uncertainty",
                       "clock reconvergence pessimism": "crpr", "library setup time": "setup",
                       "output external delay": "output_delay"}[found.group(2)]
                path[key] = float(found.group(1))
                continue
            if re.fullmatch(rf"{NUMBER} [\^v] \S+ \(\S+\)", text) or re.fullmatch(rf"{NUMBER}\s+data (required|arrival) time", text):
                continue
            found = re.fullmatch(rf"({NUMBER})\s+slack \((MET|VIOLATED)\)", text)
            if found:
                path["slack"] = float(found.group(1))
                state = "done"
                continue
            fail(f"{where}: cannot read {line!r}")
        if state == "done" and text:
            fail(f"{where}: text after the slack: {line!r}")
    for key in ("startpoint", "endpoint", "group", "arrival", "slack"):
        if key not in path:
            fail(f"{where}: the report has no {key}")
    if not path["stages"] or any(stage["net"] is None for stage in path["stages"]):
        fail(f"{where}: a stage has no net")
    return path


def net_report(lines, where):
    text = "\n".join(lines)
    figures = {}
    for key, label in (("pins", "Pin capacitance"), ("wire", "Wire capacitance"), ("total", "Total capacitance"),
                       ("loads", "Number of loads")):
        found = re.search(rf"^ {label}: ([0-9.]+)(?:-([0-9.]+))?$", text, re.M)
        if not found:
            fail(f"{where}: the net report has no {label.lower()}")
        figures[key] = float(found.group(2) or found.group(1))
    return figures


def dcalc_arcs(lines, where):
    arcs = []
    arc = None
    for line in lines:
        found = re.fullmatch(r"(\S+) ([\^v]) -> (\S+) ([\^v])", line.strip())
        if found:
            arc = {"from": found.group(1), "from_edge": found.group(2), "to": found.group(3), "to_edge": found.group(4)}
            arcs.append(arc)
            continue
        if arc is None or "delay" in arc:
            continue
        found = re.match(r"^------- input_net_transition = ([0-9.]+)", line)
        if found and "slew" not in arc:
            arc["slew"] = float(found.group(1))
        found = re.match(r"^\|\s+total_output_net_capacitance = ([0-9.]+)", line)
        if found and "load" not in arc:
            arc["load"] = float(found.group(1))
        found = re.match(r"^Table value = (-?[0-9.]+)", line)
        if found:
            arc["table"] = float(found.group(1))
        found = re.match(r"^Delay = (-?[0-9.]+)", line)
        if found:
            arc["delay"] = float(found.group(1))
    for arc in arcs:
        if not all(key in arc for key in ("slew", "load", "table", "delay")):
            fail(f"{where}: the delay calculation of {arc['from']} to {arc['to']} is incomplete")
    return arcs


# liberty tables

def liberty_groups(path):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"name": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == ":":
            stack[-1]["attrs"][token] = tokens[index + 2].strip('"')
            index += 3
            if index < len(tokens) and tokens[index] == ";":
                index += 1
            continue
        if index + 1 < len(tokens) and tokens[index + 1] == "(":
            close = tokens.index(")", index)
            values = [item.strip('"') for item in tokens[index + 2:close] if item != ","]
            if close + 1 < len(tokens) and tokens[close + 1] == "{":
                group = {"name": token, "args": values, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1]["attrs"].setdefault(token, values)
                index = close + 1 + (close + 1 < len(tokens) and tokens[close + 1] == ";")
            continue
        index += 1
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def liberty_arcs(paths):
    arcs = defaultdict(list)
    for path in paths:
        for library in liberty_groups(path)["groups"]:
            templates = {group["args"][0]: group for group in library["groups"] if group["name"] == "lu_table_template"}
            for cell in (group for group in library["groups"] if group["name"] == "cell"):
                for pin in (group for group in cell["groups"] if group["name"] == "pin"):
                    for timing in (group for group in pin["groups"] if group["name"] == "timing"):
                        related = timing["attrs"].get("related_pin", "")
                        kind = timing["attrs"].get("timing_type", "combinational")
                        if kind not in ("combinational", "rising_edge", "falling_edge"):
                            continue
                        for table in (group for group in timing["groups"] if group["name"] in ("cell_rise", "cell_fall")):
                            template = templates.get(table["args"][0], {"attrs": {}})
                            index_1 = numbers(table["attrs"].get("index_1", template["attrs"].get("index_1", [])))
                            index_2 = numbers(table["attrs"].get("index_2", template["attrs"].get("index_2", [])))
                            variable = template["attrs"].get("variable_1", "input_net_transition")
                            values = numbers(table["attrs"].get("values", []))
                            if len(index_1) < 2 or len(index_2) < 2:
                                continue
                            if len(values) != len(index_1) * len(index_2):
                                fail(f"{path}: table of {cell['args'][0]} {related} to {pin['args'][0]} has the wrong size")
                            rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
                            if variable != "input_net_transition":
                                index_1, index_2 = index_2, index_1
                                rows = [list(column) for column in zip(*rows)]
                            for name in related.split():
                                arcs[(cell["args"][0], name, pin["args"][0], table["name"])].append(
                                    (timing["attrs"].get("timing_sense", "non_unate"), kind, index_1, index_2, rows))
    return arcs


def interval(axis, value):
    position = 0
    while position < len(axis) - 2 and value > axis[position + 1]:
        position += 1
    return position


def lookup(table, slew, load):
    _, _, axis_1, axis_2, rows = table
    row = interval(axis_1, slew)
    column = interval(axis_2, load)
    x0, x1, y0, y1 = axis_1[row], axis_1[row + 1], axis_2[column], axis_2[column + 1]
    u = (slew - x0) / (x1 - x0)
    v = (load - y0) / (y1 - y0)
    return ((1 - u) * (1 - v) * rows[row][column] + u * (1 - v) * rows[row + 1][column]
            + (1 - u) * v * rows[row][column + 1] + u * v * rows[row + 1][column + 1])


def arc_delay(arcs, cell, source, source_edge, target, target_edge):
    tables = arcs.get((cell, source, target, "cell_rise" if target_edge == "^" else "cell_fall"), [])
    same = source_edge == target_edge
    chosen = [table for table in tables if table[1] != "combinational" or table[0] == "non_unate"
              or (table[0] == "positive_unate") == same]
    if not chosen:
        return None
    return lambda slew, load: max(lookup(table, slew, load) for table in chosen)


# parasitics

def spef_resistance(path, wanted):
    text = read(path)
    if "*D_NET" not in text:
        fail(f"{path} holds no net")
    head, body = text.split("*D_NET", 1)
    body = "*D_NET" + body
    names = {}
    if "*NAME_MAP" in head:
        section = head.split("*NAME_MAP", 1)[1].split("*PORTS", 1)[0]
        names = {key: plain(value) for key, value in re.findall(r"^(\*\d+) (\S+)", section, re.M)}

    def name(node):
        if ":" in node:
            owner, pin = node.rsplit(":", 1)
            return f"{names.get(owner, plain(owner))}:{pin}"
        return names.get(node, plain(node))

    found = {}
    for block in ("\n" + body).split("\n*D_NET ")[1:]:
        title, _, content = block.partition("\n")
        net = name(title.split()[0])
        if net not in wanted:
            continue
        if not re.search(r"^\*END\s*$", content, re.M):
            fail(f"{path}: net {net} is cut short")
        driver = None
        for kind, node, direction in re.findall(r"^\*([IP]) (\S+) ([IOB])", content, re.M):
            if direction == "O" and kind == "I" or direction == "I" and kind == "P":
                driver = name(node)
        graph = defaultdict(list)
        total = 0.0
        resistances = content.split("*RES", 1)[1] if "*RES" in content else ""
        for first, second, value in re.findall(r"^\d+ (\S+) (\S+) ([0-9.eE+-]+)", resistances, re.M):
            first, second, value = name(first), name(second), float(value)
            graph[first].append((second, value))
            graph[second].append((first, value))
            total += value
        distance = {driver: 0.0}
        queue = [(0.0, driver)]
        while queue:
            length, node = heapq.heappop(queue)
            if length > distance.get(node, math.inf):
                continue
            for other, value in graph[node]:
                if length + value < distance.get(other, math.inf):
                    distance[other] = length + value
                    heapq.heappush(queue, (length + value, other))
        found[net] = {"total": total, "distance": distance}
    missing = sorted(set(wanted) - set(found))
    if missing:
        fail(f"{path} has no parasitics for {len(missing)} path nets, such as {missing[0]}")
    return found


def load_resistance(parasitics, stage, load):
    if load is None:
        return None
    owner, _, pin = load["pin"].rpartition("/")
    return parasitics[stage["net"]]["distance"].get(f"{owner}:{pin}" if owner else pin)


# joining

def side_paths(report):
    paths = {}
    for rank, entry in report["paths"].items():
        where = f"{report['path']} path {rank}"
        path = timing_path(entry["report"], where)
        path["match"] = entry["match"]
        for stage in path["stages"]:
            if stage["cell"] == "in":
                continue
            if stage["pin"] not in entry["nets"] or stage["pin"] not in entry["dcalc"]:
                fail(f"{where}: no net report or delay calculation for {stage['pin']}")
            stage["net_figures"] = net_report(entry["nets"][stage["pin"]], f"{where} {stage['pin']}")
            stage["arcs"] = dcalc_arcs(entry["dcalc"][stage["pin"]], f"{where} {stage['pin']}")
        paths[rank] = path
    return paths


def chosen_arc(stage, where):
    source = stage["input"]
    source_pin = source["pin"].rsplit("/", 1)[1]
    target_pin = stage["pin"].rsplit("/", 1)[1]
    arcs = [arc for arc in stage["arcs"] if arc["from"] == source_pin and arc["to"] == target_pin
            and arc["from_edge"] == source["edge"] and arc["to_edge"] == stage["edge"]]
    if not arcs:
        fail(f"{where}: no delay calculation of {source_pin} {source['edge']} to {target_pin} {stage['edge']}")
    return max(arcs, key=lambda arc: arc["delay"])


def stage_parts(arcs, early, late, where):
    change = late["cell_delay"] - early["cell_delay"]
    if early["cell"] == "in" or early["input"] is None:
        return {"capacitance": 0.0, "resistance": late["wire"] - early["wire"], "slope": 0.0, "rest": change}
    first, second = chosen_arc(early, where), chosen_arc(late, where)
    source_pin = early["input"]["pin"].rsplit("/", 1)[1]
    delay = arc_delay(arcs, early["cell"], source_pin, early["input"]["edge"], early["pin"].rsplit("/", 1)[1], early["edge"])
    if delay is None:
        fail(f"{where}: the libraries hold no table for {early['cell']} {source_pin} to {early['pin']}")
    for arc in (first, second):
        value = delay(arc["slew"], arc["load"])
        if abs(value - arc["table"]) > 0.002 + 0.01 * abs(arc["table"]):
            fail(f"{where}: the table of {early['cell']} gives {value:.4f} ns where the timer found {arc['table']:.4f} ns")
    derate = statistics.mean([early["cell_delay"] / first["table"] if first["table"] else 1.0,
                              late["cell_delay"] / second["table"] if second["table"] else 1.0])
    scaled = first["load"] * late["cap"] / early["cap"] if early["cap"] else first["load"]
    capacitance = derate * (delay(first["slew"], scaled) - delay(first["slew"], first["load"]))
    shielding = derate * (delay(first["slew"], second["load"]) - delay(first["slew"], scaled))
    slope = derate * (delay(second["slew"], second["load"]) - delay(first["slew"], second["load"]))
    return {"capacitance": capacitance, "resistance": shielding + late["wire"] - early["wire"], "slope": slope,
            "rest": change - capacitance - shielding - slope}


def same_cells(early, late):
    return [(stage["pin"], stage["cell"], stage["edge"]) for stage in early["stages"]] == \
        [(stage["pin"], stage["cell"], stage["edge"]) for stage in late["stages"]]


def main():
    global_report = sections(args.global_route)
    extracted_report = sections(args.extracted)
    second_report = sections(args.second) if args.second else None
    if extracted_report["side"] != "final":
        fail(f"{args.extracted} is not a final-side report")
    early = side_paths(global_report)
    late = side_paths(extracted_report)
    second = side_paths(second_report) if second_report else {}
    for rank in early:
        if rank not in late:
            fail(f"path {rank} is missing from {args.extracted}")
        if second_report and rank not in second:
            fail(f"path {rank} is missing from {args.second}")

    arcs = liberty_arcs(global_report["libraries"])
    wanted = {stage["net"] for path in early.values() for stage in path["stages"]}
    final_wanted = {stage["net"] for path in late.values() for stage in path["stages"]}
    estimate_r = spef_resistance(global_report["parasitics"], wanted)
    extracted_r = spef_resistance(extracted_report["parasitics"], final_wanted)

    lines = []
    lines.append("Worst setup paths at global route against the same paths on extracted parasitics (slow corner, func mode)")
    lines.append(f"global route: {global_report['database']}, estimate {global_report['parasitics']}, WNS {global_report['wns']:.3f} ns")
    lines.append(f"extracted: {extracted_report['database']}, {extracted_report['parasitics']}, WNS {extracted_report['wns']:.3f} ns")
    if second_report:
        lines.append(f"flow extraction: {second_report['parasitics']}, WNS {second_report['wns']:.3f} ns")
    lines.append("Parts are contributions to the slack difference (extracted minus global route), ns: capacitance is the")
    lines.append("cell delay change from the total net capacitance, resistance the wire delay change and the shielding of")
    lines.append("the load by the net resistance, slope the cell delay change from the input slew, clock the launch and")
    lines.append("capture latencies with reconvergence, setup the library setup time, rest what the tables leave.")
    lines.append("")

    header = (f"{'path':>4} {'match':>7} {'cells':>5} {'slack gr':>8} {'slack ex':>8} {'diff':>7} {'cap':>7} {'res':>7} "
              f"{'slope':>7} {'clock':>7} {'setup':>7} {'rest':>7}" + (f" {'flow ex':>8}" if second_report else "") + "  endpoint")
    summary = [header, "-" * len(header)]
    totals = defaultdict(float)
    exact = 0
    detail = []
    weak_stages = []
    for rank in sorted(early):
        first, last = early[rank], late[rank]
        where = f"path {rank}"
        identical = last["match"] == "through" and same_cells(first, last)
        exact += identical
        parts = defaultdict(float)
        rows = []
        pairs = list(zip(first["stages"], last["stages"])) if identical else []
        for index, (stage, other) in enumerate(pairs):
            share = stage_parts(arcs, stage, other, f"{where} {stage['pin']}")
            for key, value in share.items():
                parts[key] -= value
            rows.append((index, stage, other, share))
        parts["clock"] = ((last.get("capture", 0) - first.get("capture", 0)) + (last.get("crpr", 0) - first.get("crpr", 0))
                          - (last.get("launch", 0) - first.get("launch", 0)))
        parts["setup"] = last.get("setup", 0) - first.get("setup", 0)
        difference = last["slack"] - first["slack"]
        if identical:
            closing = sum(parts.values()) - difference
            if abs(closing) > 0.003:
                fail(f"{where}: the parts leave {closing:.4f} ns of the slack difference unexplained")
        else:
            parts = defaultdict(float, {"rest": difference})
        for key in ("capacitance", "resistance", "slope", "clock", "setup", "rest"):
            totals[key] += parts[key]
        totals["difference"] += difference
        flow = f" {second[rank]['slack']:8.3f}" if second_report else ""
        summary.append(f"{rank:>4} {last['match']:>7} {'same' if identical else 'diff':>5} {first['slack']:8.3f} {last['slack']:8.3f} "
                       f"{difference:+7.3f} {parts['capacitance']:+7.3f} {parts['resistance']:+7.3f} {parts['slope']:+7.3f} "
                       f"{parts['clock']:+7.3f} {parts['setup']:+7.3f} {parts['rest']:+7.3f}{flow}  {first['endpoint']}")

        detail.append("")
        detail.append(f"path {rank}: {first['startpoint']} to {first['endpoint']} (group {first['group']}), "
                      f"slack {first['slack']:.3f} ns at global route, {last['slack']:.3f} ns extracted, "
                      f"difference {difference:+.3f} ns, {'same cells' if identical else 'cells differ, stages not compared'}")
        if not identical:
            continue
        head = (f"{'stage':>5} {'driver':<28} {'cell':<16} {'fo':>2} {'net':<22} {'wire fF':>13} {'pins fF':>11} "
                f"{'total fF':>13} {'R path ohm':>11} {'R total ohm':>11} {'slew in ns':>13} {'delay ns':>13}"
                + (f" {'flow':>6}" if second_report else "") + f" {'change':>7} {'cap':>7} {'res':>7} {'slope':>7}")
        detail.append(head)
        for index, stage, other, share in rows:
            load = first["stages"][index + 1]["input"] if index + 1 < len(first["stages"]) else first.get("end_pin")
            r_early = load_resistance(estimate_r, stage, load)
            r_late = load_resistance(extracted_r, other, load)
            if load is not None and (r_early is None or r_late is None):
                fail(f"{where}: no resistive path from {stage['pin']} to {load['pin']} in the parasitics")
            if stage["cell"] == "in":
                figures_early = figures_late = {"wire": 0.0, "pins": 0.0}
            else:
                figures_early, figures_late = stage["net_figures"], other["net_figures"]
            slew_early = stage["input"]["slew"] if stage["input"] else 0.0
            slew_late = other["input"]["slew"] if other["input"] else 0.0
            delay_early = stage["cell_delay"] + stage["wire"]
            delay_late = other["cell_delay"] + other["wire"]
            flow_delay = ""
            if second_report:
                third = second[rank]["stages"][index]
                flow_delay = f" {third['cell_delay'] + third['wire']:6.3f}"
            detail.append(
                f"{index:>5} {stage['pin'][-28:]:<28} {stage['cell']:<16} {stage['fanout']:>2} {stage['net'][-22:]:<22} "
                f"{figures_early['wire'] * 1000:6.1f} {figures_late['wire'] * 1000:6.1f} "
                f"{figures_early['pins'] * 1000:5.1f} {figures_late['pins'] * 1000:5.1f} "
                f"{stage['cap'] * 1000:6.1f} {other['cap'] * 1000:6.1f} "
                f"{(r_early or 0):5.0f} {(r_late or 0):5.0f} "
                f"{estimate_r[stage['net']]['total']:5.0f} {extracted_r[other['net']]['total']:5.0f} "
                f"{slew_early:6.3f} {slew_late:6.3f} {delay_early:6.3f} {delay_late:6.3f}{flow_delay} "
                f"{delay_late - delay_early:+7.3f} {share['capacitance']:+7.3f} {share['resistance']:+7.3f} {share['slope']:+7.3f}")
            if stage["cell"].endswith("_1") and stage["cap"] > 0.1:
                weak_stages.append((rank, stage["pin"], stage["cell"], stage["cap"], other["cap"],
                                    delay_early, delay_late))

    count = len(early)
    summary.append("-" * len(header))
    summary.append(f"{'sum':>4} {'':>7} {'':>5} {'':>8} {'':>8} {totals['difference']:+7.3f} {totals['capacitance']:+7.3f} "
                   f"{totals['resistance']:+7.3f} {totals['slope']:+7.3f} {totals['clock']:+7.3f} {totals['setup']:+7.3f} "
                   f"{totals['rest']:+7.3f}")
    kinds = ("capacitance", "resistance", "slope")
    dominant = max(kinds, key=lambda key: abs(totals[key]))
    lines.append(f"{exact} of {count} paths have the same pins, cells and transitions on both sides.")
    lines.append(f"Over the {count} paths, {dominant} gives the largest share of the slack difference "
                 f"({totals[dominant]:+.3f} of {totals['difference']:+.3f} ns; capacitance {totals['capacitance']:+.3f}, "
                 f"resistance {totals['resistance']:+.3f}, slope {totals['slope']:+.3f}, clock {totals['clock']:+.3f} ns).")
    lines.append("")
    lines.extend(summary)
    lines.append("")
    lines.append("Stages: each pair of columns is global route, then extracted. R path is the resistance from the driver to")
    lines.append("the load on the path, from the SPEF files. Delay is the cell delay plus the wire delay to that load, flow")
    lines.append("the same on the flow's extraction. Change and its parts are delay changes, extracted minus global route.")
    lines.extend(detail)

    lines.append("")
    lines.append("Drivers of drive strength 1 into nets over 0.1 pF on these paths (total capacitance at global route, extracted)")
    lines.append(f"{'path':>4} {'driver':<40} {'cell':<16} {'C gr pF':>8} {'C ex pF':>8} {'delay gr':>8} {'delay ex':>8}")
    for rank, pin, cell, load_early, load_late, delay_early, delay_late in weak_stages:
        lines.append(f"{rank:>4} {pin:<40} {cell:<16} {load_early:8.4f} {load_late:8.4f} {delay_early:8.3f} {delay_late:8.3f}")

    lines.append("")
    if global_report["side"] != "global":
        lines.append("The global-route side was read from a SPEF, so the nets behind weak cells were not counted.")
        write(lines, early, late, exact, count, dominant, totals)
        return
    lines.append(f"Nets over 0.1 pF behind a cell of drive strength 1 in the whole design at global route: {len(global_report['weak'])}")
    lines.append(f"{'cell':<20} {'nets':>5} {'median pF':>9} {'largest pF':>10}")
    by_cell = defaultdict(list)
    for cell, _, load in global_report["weak"]:
        by_cell[cell].append(load)
    for cell, loads in sorted(by_cell.items(), key=lambda item: (-len(item[1]), item[0])):
        lines.append(f"{cell:<20} {len(loads):>5} {statistics.median(loads):9.3f} {max(loads):10.3f}")

    write(lines, early, late, exact, count, dominant, totals)


def write(lines, early, late, exact, count, dominant, totals):
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"compare paths: {exact} of {count} paths matched exactly, worst slack {early[1]['slack']:.3f} ns at global route "
          f"and {late[1]['slack']:.3f} ns extracted; {dominant} dominates ({totals[dominant]:+.3f} of "
          f"{totals['difference']:+.3f} ns over {count} paths); table in {args.out}")


try:
    main()
except Failure as error:
    print(f"compare paths: {error}")
    sys.exit(2)
