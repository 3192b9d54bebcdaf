import argparse
import collections
import re
import sys


class ReportError(Exception):
    pass


# LEF

def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": None, "size": None, "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                    macro["class"] = words[1]
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] in macros and macros[words[1]] is macro:
                        macro = None
    if not macros:
        raise ReportError("no macro in the LEF files")
    return macros


# DEF

def def_statements(path, section):
    """Yield the statements of one DEF section, each as a list of words."""
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                return
            statement.extend(words)
            if words[-1] == ";":
                yield statement
                statement = []
    if not inside:
        raise ReportError(f"no {section} section in {path}")
    raise ReportError(f"{section} section of {path} does not end")


def read_units(path):
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
            if words[:1] == ["COMPONENTS"]:
                break
    raise ReportError(f"no units in {path}")


def read_components(path):
    components = {}
    for words in def_statements(path, "COMPONENTS"):
        if words[0] != "-":
            raise ReportError("unparsed component: " + " ".join(words[:6]))
        name, macro = words[1], words[2]
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        components[name] = (macro, location)
    return components


def read_ports(path):
    ports = {}
    for words in def_statements(path, "PINS"):
        if words[0] != "-":
            raise ReportError("unparsed pin: " + " ".join(words[:6]))
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
        location = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                location = (int(words[index + 2]), int(words[index + 3]))
        ports[words[1]] = (direction, location)
    return ports


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def route_segments(words):
    """Centre lines of the wires of one net: (layer, x1, y1, x2, y2). Vias and patches have no length."""
    segments = []
    text = " ".join(words)
    for part in re.split(r"\+ ROUTED |\+ FIXED |\+ COVER |\+ NOSHIELD | NEW ", text)[1:]:
        fields = part.split()
        layer = fields[0]
        body = " ".join(fields[1:])
        body = re.split(r" RECT | VIRTUAL | \+ ", " " + body)[0]
        points = POINT.findall(body)
        previous = None
        for x_text, y_text in points:
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous is not None:
                segments.append((layer, previous[0], previous[1], x, y))
            previous = (x, y)
        if previous is None and "RECT" not in part and "VIRTUAL" not in part:
            raise ReportError("unparsed wire: " + part[:80])
    return segments


def read_nets(path):
    nets = {}
    for words in def_statements(path, "NETS"):
        if words[0] != "-":
            raise ReportError("unparsed net: " + " ".join(words[:6]))
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        nets[name] = {"pins": connections, "use": use, "wires": route_segments(words[index:])}
    return nets


# GEOMETRY

def block_boxes(components, macros, block, units):
    if block not in macros or macros[block]["size"] is None:
        raise ReportError(f"no LEF view of {block} with a size")
    boxes = {}
    for name, (macro, location) in components.items():
        if macro != block:
            continue
        view = macros[macro]
        if location is None:
            raise ReportError(f"{name} is not placed")
        x, y, orient = location
        width, height = view["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + round(width * units), y + round(height * units))
    return boxes


def channels_between(boxes):
    """The gaps between blocks stacked south to north, over the width they share."""
    stacked = sorted(boxes.items(), key=lambda item: item[1][1])
    channels = []
    for (lower, low_box), (upper, up_box) in zip(stacked, stacked[1:]):
        left = max(low_box[0], up_box[0])
        right = min(low_box[2], up_box[2])
        if right <= left or up_box[1] <= low_box[3]:
            raise ReportError(f"{lower} and {upper} do not leave a channel between them")
        channels.append((f"{lower}-{upper}", (left, low_box[3], right, up_box[1])))
    return channels


def clipped_length(segment, box):
    _, x1, y1, x2, y2 = segment
    start, end = 0.0, 1.0
    delta_x, delta_y = x2 - x1, y2 - y1
    for step, distance in ((-delta_x, x1 - box[0]), (delta_x, box[2] - x1),
                           (-delta_y, y1 - box[1]), (delta_y, box[3] - y1)):
        if step == 0:
            if distance < 0:
                return 0.0
            continue
        ratio = distance / step
        if step < 0:
            start = max(start, ratio)
        else:
            end = min(end, ratio)
    if end < start:
        return 0.0
    return (end - start) * (delta_x ** 2 + delta_y ** 2) ** 0.5


# CONNECTIVITY

PASS_CELL = re.compile(r"sg13g2_(buf|inv|dlygate|clkbuf|clkinv)")
REGISTER_CELL = re.compile(r"sg13g2_(s?dfr|dfr|dll|dlh|sdl|slgcp|lgcp)")
TIE_CELL = re.compile(r"sg13g2_tie")
DIODE_CELL = re.compile(r"sg13g2_antenna")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "clk", "ring_clk"}
SCAN_PINS = {"SCD", "SCE", "scan_en", "scan_mode"}
RESET_PINS = {"RESET_B", "rst_n", "ring_rst_n"}


def rtl_name(name):
    """A register's RTL name from its instance name: u_unit.signal[bit]."""
    return re.sub(r"\$.*$", "", name).replace("\\", "")


def unescape(name):
    return name.replace("\\", "")


class Netlist:
    def __init__(self, components, ports, nets, macros, block):
        self.components = components
        self.ports = ports
        self.nets = nets
        self.macros = macros
        self.block = block
        self.pin_net = {}
        for name, net in nets.items():
            for instance, pin in net["pins"]:
                self.pin_net[(instance, pin)] = name

    def location(self, instance, pin):
        if instance == "PIN":
            return self.ports[pin][1]
        location = self.components[instance][1]
        return None if location is None else location[:2]

    def cell(self, instance):
        return self.components[instance][0]

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.ports.get(pin)
            if port is None:
                raise ReportError(f"net pin on unknown port {pin}")
            return "OUTPUT" if port[0] == "INPUT" else "INPUT"
        if instance not in self.components:
            raise ReportError(f"net pin on unknown instance {instance}")
        pins = self.macros.get(self.cell(instance), {}).get("pins", {})
        direction = pins.get(unescape(pin)) or pins.get(bare_pin(pin))
        if direction is None:
            raise ReportError(f"no LEF direction for {self.cell(instance)} pin {pin}")
        return direction

    def kind(self, instance):
        if instance == "PIN":
            return "port"
        cell = self.cell(instance)
        if cell == self.block:
            return "block"
        if PASS_CELL.match(cell):
            return "pass"
        if REGISTER_CELL.match(cell):
            return "register"
        if TIE_CELL.match(cell):
            return "tie"
        if DIODE_CELL.match(cell):
            return "diode"
        if cell.startswith("sg13g2_"):
            return "logic"
        return "macro"

    def cell_nets(self, instance, direction):
        nets = []
        for pin in self.macros[self.cell(instance)]["pins"]:
            if self.macros[self.cell(instance)]["pins"][pin] == direction and (instance, pin) in self.pin_net:
                nets.append(self.pin_net[(instance, pin)])
        return nets

    def sources(self, net_name):
        """Registers, macros, block pins, ports and ties that start the paths into a net."""
        found = set()
        seen = set()
        pending = [net_name]
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            for instance, pin in self.nets[name]["pins"]:
                if self.direction(instance, pin) != "OUTPUT":
                    continue
                kind = self.kind(instance)
                if kind in ("pass", "logic"):
                    pending.extend(self.cell_nets(instance, "INPUT"))
                else:
                    found.add((kind, instance, pin))
        return found

    def sinks(self, net_name):
        """Registers, macros, block pins and ports that end the paths out of a net, with the pin reached."""
        found = set()
        seen = set()
        pending = [net_name]
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            for instance, pin in self.nets[name]["pins"]:
                if self.direction(instance, pin) != "INPUT":
                    continue
                kind = self.kind(instance)
                if kind in ("pass", "logic"):
                    pending.extend(self.cell_nets(instance, "OUTPUT"))
                elif kind != "diode":
                    found.add((kind, instance, pin))
        return found


# SIGNAL GROUPS
# Groups follow the top's RTL: its units (u_schedule, u_reorder and so on), the partition ports and the top
# ports. A net is named by the registers, macros and ports at the ends of the paths through it, found across
# buffers and gates, and the first rule that fits decides.

WEST_UNITS = {"u_input", "u_schedule", "u_coef", "u_bist", "u_ring", "u_reset"}
EAST_UNITS = {"u_requant", "u_reorder", "u_framer"}
RING_PORTS = {"ring_si", "ring_so", "ring_shift", "ring_update"}
SCAN_PORTS = {"scan_en", "scan_mode", "scan_in", "scan_out"}
PART_INPUTS = {"smp_data", "smp_valid", "smp_index", "rd_valid", "rd_first", "rd_base", "coef_data", "ctl_run"}
GROUPS = ["clock", "reset", "tie-off", "scan", "ring hops", "ring control and status", "BIST",
          "sweep tags", "FFT outputs", "partition inputs", "top ports", "requant, reorder, framer",
          "input, schedule, coefficients", "other"]


def bare_pin(pin):
    return re.sub(r"\[\d+\]$", "", unescape(pin))


def endpoint_unit(point):
    kind, instance, pin = point
    if kind == "port":
        return "port"
    if kind == "block":
        return "partition"
    if kind == "tie":
        return "tie"
    return rtl_name(instance).split(".")[0]


def signal_name(point):
    kind, instance, pin = point
    if kind == "port":
        return bare_pin(pin)
    if kind == "block":
        return "u_part*/" + bare_pin(pin)
    if kind == "tie":
        return "tie cell"
    name = re.sub(r"\[\d+\]$", "", rtl_name(instance))
    return name if kind == "register" else f"{name}/{bare_pin(pin)}"


def classify(netlist, name):
    net = netlist.nets[name]
    sources = netlist.sources(name)
    sinks = netlist.sinks(name)
    source_pins = {bare_pin(pin) for _, _, pin in sources}
    sink_pins = {bare_pin(pin) for _, _, pin in sinks}
    source_units = {endpoint_unit(point) for point in sources}
    functional = {point for point in sinks if bare_pin(point[2]) not in SCAN_PINS | RESET_PINS | CLOCK_PINS
                  and not (point[0] == "port" and bare_pin(point[2]) in SCAN_PORTS)
                  and not (point[0] == "block" and bare_pin(point[2]) in SCAN_PORTS)}
    sink_units = {endpoint_unit(point) for point in functional}
    block_pins = {bare_pin(pin) for kind, _, pin in sources | sinks if kind == "block"}
    port_pins = {bare_pin(pin) for kind, _, pin in sources | sinks if kind == "port"}

    if net["use"] == "CLOCK" or sink_pins & CLOCK_PINS or "GCLK" in source_pins or port_pins & {"clk", "ring_clk"}:
        group = "clock"
    elif source_units == {"tie"}:
        group = "tie-off"
    elif "u_reset" in source_units or port_pins & {"rst_n", "ring_rst_n"} or (sinks and not functional and sink_pins <= RESET_PINS):
        group = "reset"
    elif port_pins & SCAN_PORTS or block_pins & SCAN_PORTS or (sinks and not functional):
        group = "scan"
    elif block_pins & RING_PORTS or port_pins & RING_PORTS:
        group = "ring hops"
    elif "u_ring" in source_units | sink_units:
        group = "ring control and status"
    elif "u_bist" in source_units | sink_units or any(pin.startswith("bist_") for pin in block_pins):
        group = "BIST"
    elif "u_schedule" in source_units and sink_units & EAST_UNITS:
        group = "sweep tags"
    elif any(pin.startswith("fft_") for pin in block_pins):
        group = "FFT outputs"
    elif block_pins & PART_INPUTS:
        group = "partition inputs"
    elif port_pins:
        group = "top ports"
    elif source_units | sink_units <= EAST_UNITS:
        group = "requant, reorder, framer"
    elif source_units | sink_units <= WEST_UNITS:
        group = "input, schedule, coefficients"
    else:
        group = "other"
    return group, sources, sinks if group in ("clock", "reset", "tie-off", "scan") else functional


# SLACK

def read_slack(path):
    """Worst slack by net from one timing session: mode, corner and check from the first line."""
    slacks = {}
    with open(path) as text:
        header = text.readline().split()
        if len(header) != 4 or header[0] != "#" or header[3] not in ("setup", "hold"):
            raise ReportError(f"{path} does not start with '# MODE CORNER CHECK'")
        for number, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise ReportError(f"{path} line {number} unparsed: {line.strip()}")
            if fields[1] == "INF":
                slacks[fields[0]] = None
                continue
            try:
                slacks[fields[0]] = float(fields[1])
            except ValueError:
                raise ReportError(f"{path} line {number} unparsed: {line.strip()}") from None
    if not slacks:
        raise ReportError(f"{path} holds no net")
    return header[1], header[2], header[3], slacks


def worst(values):
    numbers = [value for value in values if value is not None]
    return min(numbers) if numbers else None


def slack_text(value):
    return "none" if value is None else f"{value:.3f}"


# REPORT

def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", default="pfb_part")
    parser.add_argument("--slack", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    macros = read_lef(options.lef)
    units = read_units(options.def_file)
    components = read_components(options.def_file)
    ports = read_ports(options.def_file)
    nets = read_nets(options.def_file)
    netlist = Netlist(components, ports, nets, macros, options.block)
    boxes = block_boxes(components, macros, options.block, units)
    if len(boxes) < 2:
        raise ReportError(f"{len(boxes)} instances of {options.block}, so no channel")
    channels = channels_between(boxes)
    west_edge = min(box[0] for box in boxes.values())
    east_edge = max(box[2] for box in boxes.values())

    def column(point):
        kind, instance, pin = point
        if kind == "block":
            return None
        location = netlist.location(instance, pin)
        if location is None:
            raise ReportError(f"{unescape(instance)} is not placed")
        if location[0] < west_edge:
            return "west"
        if location[0] >= east_edge:
            return "east"
        return None

    sessions = [read_slack(path) for path in options.slack]
    for mode, corner, check, slacks in sessions:
        missing = [name for name in nets if unescape(name) not in slacks]
        if missing:
            raise ReportError(f"{len(missing)} of {len(nets)} nets have no {mode} {corner} {check} slack, "
                              f"such as {missing[0]}")
    columns = [f"{check} {mode}" for mode, _, check, _ in sessions]

    # WIRE BY NET
    # A net is west-east when the paths through it start or end in both columns.
    everywhere = (-10 ** 12, -10 ** 12, 10 ** 12, 10 ** 12)
    records = []
    for name, net in nets.items():
        inside = {}
        for channel, box in channels:
            by_layer = collections.Counter()
            for segment in net["wires"]:
                length = clipped_length(segment, box)
                if length > 0:
                    by_layer[segment[0]] += length / units
            if by_layer:
                inside[channel] = by_layer
        if not inside:
            continue
        total = sum(clipped_length(segment, everywhere) for segment in net["wires"]) / units
        group, sources, sinks = classify(netlist, name)
        across = {column(point) for point in sources | sinks} >= {"west", "east"}
        slack = [session[3][unescape(name)] for session in sessions]
        for channel, by_layer in inside.items():
            records.append({"channel": channel, "net": unescape(name), "group": group, "across": across,
                            "layers": by_layer, "total": total, "slack": slack,
                            "sources": sorted({signal_name(point) for point in sources}),
                            "sinks": sorted({signal_name(point) for point in sinks})})
    if not records:
        raise ReportError("no routed wire in any channel")
    layers = sorted({layer for record in records for layer in record["layers"]},
                    key=lambda layer: (layer.startswith("Top"), layer))

    # TABLES
    lines = []
    for channel, box in channels:
        chosen = [record for record in records if record["channel"] == channel]
        lines.append(f"CHANNEL {channel}: x {box[0] / units:.2f} to {box[2] / units:.2f} um, "
                     f"y {box[1] / units:.2f} to {box[3] / units:.2f} um, {len(chosen)} nets")
        rows = []
        for group in GROUPS:
            members = [record for record in chosen if record["group"] == group]
            if not members:
                continue
            in_channel = sum(sum(record["layers"].values()) for record in members)
            rows.append([group, len(members), sum(record["across"] for record in members), f"{in_channel:.0f}",
                         f"{sum(record['total'] for record in members):.0f}"]
                        + [f"{sum(record['layers'].get(layer, 0.0) for record in members):.0f}" for layer in layers]
                        + [slack_text(worst(record["slack"][index] for record in members))
                           for index in range(len(sessions))])
        in_channel = sum(sum(record["layers"].values()) for record in chosen)
        rows.append(["all", len(chosen), sum(record["across"] for record in chosen), f"{in_channel:.0f}",
                     f"{sum(record['total'] for record in chosen):.0f}"]
                    + [f"{sum(record['layers'].get(layer, 0.0) for record in chosen):.0f}" for layer in layers]
                    + [slack_text(worst(record["slack"][index] for record in chosen)) for index in range(len(sessions))])
        lines.append(table(rows, ["group", "nets", "west-east", "in channel um", "total um"] + layers + columns))
        lines.append("")

    lines.append("CELLS PLACED IN THE CHANNELS (unit of a gate from the registers that it feeds)")
    placed = collections.Counter()
    for instance, (macro, location) in components.items():
        kind = netlist.kind(instance)
        if location is None or macro.startswith("sg13g2_fill") or kind in ("block", "macro"):
            continue
        for channel, box in channels:
            if box[0] <= location[0] < box[2] and box[1] <= location[1] < box[3]:
                break
        else:
            continue
        outputs = netlist.cell_nets(instance, "OUTPUT")
        if kind == "register":
            what = "registers " + rtl_name(instance).split(".")[0]
        elif kind == "pass" and any(nets[net]["use"] == "CLOCK" for net in outputs):
            what = "clock buffers"
        elif kind == "pass":
            what = "buffers"
        elif kind == "logic":
            units_fed = {endpoint_unit(point) for net in outputs for point in classify(netlist, net)[2]}
            what = "gates " + (units_fed.pop() if len(units_fed) == 1 else "of several units")
        else:
            what = {"tie": "tie cells", "diode": "antenna diodes"}[kind]
        placed[(channel, what)] += 1
    kinds = sorted({what for _, what in placed})
    lines.append(table([[what] + [placed[(channel, what)] for channel, _ in channels] for what in kinds]
                       + [["all"] + [sum(count for (name, _), count in placed.items() if name == channel)
                                     for channel, _ in channels]],
                       ["cells"] + [channel for channel, _ in channels]))
    lines.append("")

    lines.append("SIGNALS BY GROUP (registers, macro pins and ports at the ends of the paths)")
    for group in GROUPS:
        members = [record for record in records if record["group"] == group]
        if not members:
            continue
        lines.append(f"{group}:")
        lines.append("  from " + " ".join(sorted({name for record in members for name in record["sources"]})))
        lines.append("  to " + " ".join(sorted({name for record in members for name in record["sinks"]})))
    report = "\n".join(lines) + "\n"

    with open(f"{options.out}/channels.txt", "w") as out:
        out.write(report)
    with open(f"{options.out}/channel_nets.tsv", "w") as out:
        out.write("\t".join(["channel", "net", "group", "west_east", "in_channel_um", "total_um"] + layers
                            + [column.replace(" ", "_") for column in columns] + ["from", "to"]) + "\n")
        for record in sorted(records, key=lambda record: (record["channel"], -sum(record["layers"].values()))):
            out.write("\t".join([record["channel"], record["net"], record["group"], str(int(record["across"])),
                                 f"{sum(record['layers'].values()):.1f}", f"{record['total']:.1f}"]
                                + [f"{record['layers'].get(layer, 0.0):.1f}" for layer in layers]
                                + [slack_text(value) for value in record["slack"]]
                                + [" ".join(record["sources"]), " ".join(record["sinks"])]) + "\n")
    sys.stdout.write(report.split("SIGNALS BY GROUP")[0])
    print(f"CHANNEL REPORT: {len(records)} nets in {len(channels)} channels, written to {options.out}")


if __name__ == "__main__":
    try:
        main()
    except (ReportError, OSError) as error:
        print(f"channel report: {error}", file=sys.stderr)
        sys.exit(1)
