# DEF, LEF, Liberty and netlist readers
import glob
import gzip
import os
import re


class CheckError(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file: {path}")
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def plain_name(name):
    return name.replace("\\", "")


def kit_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    platform = os.path.join(flow_home, "platforms", "asap7")
    if not os.path.isdir(platform):
        raise CheckError(f"missing platform folder: {platform}")
    return platform


# Split a file into statements ending in ';'
def statements(path):
    tokens = []
    with open_text(path) as stream:
        for line_number, line in enumerate(stream, 1):
            if "#" in line:
                line = line.split("#", 1)[0]
            if '"' in line:
                parts = re.findall(r'"[^"]*"|[^\s"]+', line)
            else:
                parts = line.split()
            for part in parts:
                if part == ";":
                    yield tokens, line_number
                    tokens = []
                elif part.endswith(";") and not part.startswith('"'):
                    tokens.append(part[:-1])
                    yield tokens, line_number
                    tokens = []
                else:
                    tokens.append(part)
            if tokens and tokens[0] == "END" and len(tokens) == 2:
                yield tokens, line_number
                tokens = []
    if tokens:
        yield tokens, -1


# LEF macros, sites, layers and vias
class Lef:
    def __init__(self):
        self.macros = {}
        self.sites = {}
        self.layers = []
        self.layer_types = {}
        self.vias = {}

    def read(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF: {path}")
        block = None
        name = None
        pin = None
        with open_text(path) as stream:
            for raw in stream:
                words = raw.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if block is None:
                    if key == "MACRO" and len(words) > 1:
                        block, name = "MACRO", words[1]
                        self.macros[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
                    elif key == "SITE" and len(words) > 1:
                        block, name = "SITE", words[1]
                    elif key == "LAYER" and len(words) > 1:
                        block, name = "LAYER", words[1]
                        if name not in self.layer_types:
                            self.layers.append(name)
                            self.layer_types[name] = ""
                    elif key == "VIA" and len(words) > 1:
                        block, name = "VIA", words[1]
                        self.vias[name] = set()
                    elif key in ("VIARULE", "NONDEFAULTRULE", "PROPERTYDEFINITIONS", "UNITS"):
                        block, name = key, words[1] if len(words) > 1 else key
                    continue
                if key == "END" and len(words) > 1 and words[1] == name and pin is None:
                    block = name = None
                    continue
                if block == "MACRO":
                    macro = self.macros[name]
                    if pin is not None:
                        if key == "END" and len(words) > 1 and words[1] == pin:
                            pin = None
                        elif key == "END" and pin == "OBS_":
                            pin = None
                        elif key == "DIRECTION":
                            macro["pins"][pin]["direction"] = words[1]
                        elif key == "USE":
                            macro["pins"][pin]["use"] = words[1]
                        continue
                    if key == "CLASS":
                        macro["class"] = " ".join(words[1:])
                    elif key == "SIZE" and len(words) >= 4:
                        macro["size"] = (float(words[1]), float(words[3]))
                    elif key == "PIN" and len(words) > 1:
                        pin = words[1]
                        macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                    elif key == "OBS":
                        pin = "OBS_"
                        macro["pins"].setdefault(pin, {"direction": "", "use": "OBS"})
                elif block == "SITE":
                    if key == "SIZE" and len(words) >= 4:
                        self.sites[name] = (float(words[1]), float(words[3]))
                elif block == "LAYER":
                    if key == "TYPE" and len(words) > 1 and not self.layer_types.get(name):
                        self.layer_types[name] = words[1]
                elif block == "VIA":
                    if key == "LAYER" and len(words) > 1:
                        self.vias[name].add(words[1])
        if block is not None:
            raise CheckError(f"LEF {path} ends inside {block} {name}")

    def routing_layers(self):
        return [layer for layer in self.layers if self.layer_types.get(layer) == "ROUTING"]

    def signal_pins(self, master, direction):
        pins = self.macros[master]["pins"]
        return [pin for pin, info in pins.items()
                if info["use"] not in ("POWER", "GROUND", "OBS") and info["direction"] == direction]


def kit_lef(extra=()):
    lef = Lef()
    lef_dir = os.path.join(kit_dir(), "lef")
    lef.read(os.path.join(lef_dir, "asap7_tech_1x_201209.lef"))
    for flavor in ("L", "R", "SL"):
        lef.read(os.path.join(lef_dir, f"asap7sc7p5t_28_{flavor}_1x_220121a.lef"))
    for multibit in ("DFFHQNH2V2X", "DFFHQNV2X", "DFFHQNV4X"):
        lef.read(os.path.join(lef_dir, f"asap7sc7p5t_{multibit}.lef"))
    for macro in ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64", "fakeregfile_128x64"):
        lef.read(os.path.join(lef_dir, f"{macro}.lef"))
    for path in extra:
        lef.read(path)
    return lef


ORIENT_OFFSET = {
    "N": lambda dx, dy: (dx, dy),
    "S": lambda dx, dy: (-dx, -dy),
    "W": lambda dx, dy: (-dy, dx),
    "E": lambda dx, dy: (dy, -dx),
    "FN": lambda dx, dy: (-dx, dy),
    "FS": lambda dx, dy: (dx, -dy),
    "FW": lambda dx, dy: (dy, dx),
    "FE": lambda dx, dy: (-dy, -dx),
}


def points(tokens, start):
    values = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values.append(tokens[index + 1:close])
        index = close + 1
    return values, index


# DEF sections that the checks read
class Def:
    def __init__(self, path, lef, keep_routing=True):
        self.path = path
        self.lef = lef
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_nets = {}
        self.vias = {}
        self.scan_chains = []
        self.blockages = 0
        self.sections_seen = set()
        self.keep_routing = keep_routing
        self.read()

    def read(self):
        section = None
        for tokens, line in statements(self.path):
            if not tokens:
                continue
            head = tokens[0]
            if head == "END":
                if len(tokens) > 1 and tokens[1] == section:
                    section = None
                    continue
                if len(tokens) > 1 and tokens[1] == "DESIGN":
                    self.sections_seen.add("END DESIGN")
                    continue
                raise CheckError(f"{self.path}:{line}: unexpected END {' '.join(tokens[1:])}")
            if section is None:
                if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "SCANCHAINS",
                            "BLOCKAGES", "GROUPS", "REGIONS", "PROPERTYDEFINITIONS", "NONDEFAULTRULES",
                            "PINPROPERTIES", "FILLS", "STYLES"):
                    section = head
                    self.sections_seen.add(head)
                    continue
                if head == "UNITS":
                    self.units = int(float(tokens[3]))
                elif head == "DIEAREA":
                    corners, _ = points(tokens, 1)
                    xs = [int(float(c[0])) for c in corners]
                    ys = [int(float(c[1])) for c in corners]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
                elif head == "ROW":
                    self.rows.append(tokens)
                continue
            if section == "PROPERTYDEFINITIONS":
                continue
            if head != "-":
                raise CheckError(f"{self.path}:{line}: unparsed statement in {section}: {' '.join(tokens[:6])}")
            handler = getattr(self, "read_" + section.lower(), None)
            if handler is not None:
                try:
                    handler(tokens)
                except (ValueError, IndexError) as error:
                    raise CheckError(f"{self.path}:{line}: unparsed {section} statement ({error}): {' '.join(tokens[:8])}")
        if self.units is None:
            raise CheckError(f"{self.path}: no UNITS statement")
        if self.die is None:
            raise CheckError(f"{self.path}: no DIEAREA statement")
        if "END DESIGN" not in self.sections_seen:
            raise CheckError(f"{self.path}: no END DESIGN, file cut short")

    def read_components(self, tokens):
        name = plain_name(tokens[1])
        master = tokens[2]
        entry = {"master": master, "status": "UNPLACED", "x": 0, "y": 0, "orient": "N", "halo": None}
        index = 3
        while index < len(tokens):
            word = tokens[index]
            if word == "+" and index + 1 < len(tokens):
                key = tokens[index + 1]
                if key in ("PLACED", "FIXED", "COVER"):
                    entry["status"] = key
                    entry["x"] = int(float(tokens[index + 3]))
                    entry["y"] = int(float(tokens[index + 4]))
                    entry["orient"] = tokens[index + 6]
                    index += 7
                    continue
                if key == "HALO":
                    values = tokens[index + 2:index + 7]
                    if values and values[0] == "SOFT":
                        values = values[1:]
                    entry["halo"] = tuple(int(float(v)) for v in values[:4])
            index += 1
        self.components[name] = entry

    def read_pins(self, tokens):
        name = plain_name(tokens[1])
        entry = {"net": None, "direction": "", "use": "SIGNAL", "layers": set(), "rects": [],
                 "status": "UNPLACED", "x": 0, "y": 0, "orient": "N", "places": []}
        index = 2
        rect = None
        while index < len(tokens):
            if tokens[index] != "+":
                index += 1
                continue
            key = tokens[index + 1]
            if key == "NET":
                entry["net"] = plain_name(tokens[index + 2])
            elif key == "DIRECTION":
                entry["direction"] = tokens[index + 2]
            elif key == "USE":
                entry["use"] = tokens[index + 2]
            elif key == "LAYER":
                layer = tokens[index + 2]
                entry["layers"].add(layer)
                start = index + 3
                while tokens[start] != "(":
                    start += 2
                corners, _ = points(tokens, start)
                rect = [int(float(corners[0][0])), int(float(corners[0][1])),
                        int(float(corners[1][0])), int(float(corners[1][1]))]
                entry["rects"].append(rect)
            elif key in ("PLACED", "FIXED", "COVER"):
                x = int(float(tokens[index + 3]))
                y = int(float(tokens[index + 4]))
                orient = tokens[index + 6]
                entry["status"] = key
                entry["x"], entry["y"], entry["orient"] = x, y, orient
                if rect is not None:
                    offset = ORIENT_OFFSET[orient]((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
                    entry["places"].append((x + offset[0], y + offset[1]))
                else:
                    entry["places"].append((x, y))
            index += 2
        self.pins[name] = entry

    def read_nets(self, tokens, special=False):
        name = plain_name(tokens[1])
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            inside = tokens[index + 1:close]
            if len(inside) >= 2:
                connections.append((plain_name(inside[0]), plain_name(inside[1])))
            index = close + 1
        use = "SIGNAL"
        layers = set()
        vias = set()
        routed = False
        if not self.keep_routing:
            if "USE" in tokens[index:]:
                use = tokens[tokens.index("USE", index) + 1]
            tokens = tokens[:index + 1]
        for position in range(index, len(tokens) - 1):
            word = tokens[position]
            after = tokens[position + 1]
            if word == "+" and after in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layers.add(tokens[position + 2])
                routed = True
            elif word == "NEW":
                layers.add(after)
            elif word == "+" and after in ("RECT", "POLYGON") and special:
                layers.add(tokens[position + 2])
            elif word == "+" and after == "USE":
                use = tokens[position + 2]
            elif word in self.vias or word in self.lef.vias:
                vias.add(word)
        if self.keep_routing and (tokens[-1] in self.vias or tokens[-1] in self.lef.vias):
            vias.add(tokens[-1])
        target = self.special_nets if special else self.nets
        entry = {"connections": connections, "use": use, "layers": layers, "vias": vias, "routed": routed}
        if name in target:
            target[name]["layers"] |= layers
            target[name]["vias"] |= vias
            target[name]["routed"] |= routed
        else:
            target[name] = entry

    def read_specialnets(self, tokens):
        self.read_nets(tokens, special=True)

    def read_vias(self, tokens):
        name = tokens[1]
        layers = set()
        for position, word in enumerate(tokens):
            if word == "LAYERS" and tokens[position - 1] == "+":
                layers.update(tokens[position + 1:position + 4])
            elif word in ("RECT", "POLYGON") and tokens[position - 1] == "+":
                layers.add(tokens[position + 1])
        if "VIARULE" in tokens and not layers:
            raise CheckError(f"{self.path}: via {name} names no layers")
        self.vias[name] = layers

    def read_scanchains(self, tokens):
        chain = {"name": tokens[1], "start": None, "stop": None, "instances": []}
        mode = None
        depth = 0
        index = 2
        while index < len(tokens):
            word = tokens[index]
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif word == "+" and depth == 0:
                mode = tokens[index + 1]
                if mode in ("START", "STOP"):
                    chain[mode.lower()] = plain_name(tokens[index + 2])
                index += 2
                continue
            elif depth == 0 and mode in ("FLOATING", "ORDERED"):
                chain["instances"].append(plain_name(word))
            index += 1
        self.scan_chains.append(chain)

    def read_blockages(self, tokens):
        self.blockages += 1

    def via_layers(self, via):
        if via in self.vias:
            return self.vias[via]
        return self.lef.vias.get(via, set())

    def core_box(self):
        boxes = []
        for row in self.rows:
            site = row[2]
            x, y = int(float(row[3])), int(float(row[4]))
            count_x, count_y, step_x, step_y = 1, 1, 0, 0
            if "DO" in row:
                at = row.index("DO")
                count_x, count_y = int(row[at + 1]), int(row[at + 3])
                if "STEP" in row:
                    step = row.index("STEP")
                    step_x, step_y = int(float(row[step + 1])), int(float(row[step + 2]))
            if site not in self.lef.sites:
                raise CheckError(f"row site {site} not in the LEF")
            width = round(self.lef.sites[site][0] * self.units)
            height = round(self.lef.sites[site][1] * self.units)
            boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
        if not boxes:
            return None
        return (min(b[0] for b in boxes), min(b[1] for b in boxes),
                max(b[2] for b in boxes), max(b[3] for b in boxes))

    def component_box(self, name):
        entry = self.components[name]
        width, height = self.lef.macros[entry["master"]]["size"]
        width = round(width * self.units)
        height = round(height * self.units)
        if entry["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


# Connectivity: drivers and loads of each net
class Netlist:
    def __init__(self, design):
        self.design = design
        self.lef = design.lef
        self.pin_net = {}
        self.drivers = {}
        self.loads = {}
        for net, entry in design.nets.items():
            for instance, pin in entry["connections"]:
                if instance == "PIN":
                    top = design.pins.get(pin)
                    direction = top["direction"] if top else ""
                    if direction == "INPUT":
                        self.drivers.setdefault(net, []).append(("PIN", pin))
                    else:
                        self.loads.setdefault(net, []).append(("PIN", pin))
                    continue
                component = design.components.get(instance)
                if component is None:
                    raise CheckError(f"net {net} names unknown instance {instance}")
                master = self.lef.macros.get(component["master"])
                if master is None:
                    raise CheckError(f"instance {instance} has master {component['master']} with no LEF")
                info = master["pins"].get(pin)
                if info is None:
                    raise CheckError(f"net {net} names pin {pin} that {component['master']} lacks")
                self.pin_net[(instance, pin)] = net
                if info["direction"] == "OUTPUT":
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.design.components[instance]["master"]

    def single_path(self, instance):
        master = self.master(instance)
        inputs = self.lef.signal_pins(master, "INPUT")
        outputs = self.lef.signal_pins(master, "OUTPUT")
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None

    def inverting(self, instance):
        master = self.master(instance)
        if master.startswith(("INV", "CKINV")):
            return True
        if master.startswith(("BUF", "HB", "CKBUF")):
            return False
        raise CheckError(f"{instance} ({master}) has one input and one output but is no known buffer or inverter")


def is_scan_master(lef, master):
    pins = lef.macros.get(master, {}).get("pins", {})
    return "SI" in pins and "SE" in pins and "CLK" in pins


def scan_output_pin(lef, master):
    outputs = lef.signal_pins(master, "OUTPUT")
    if len(outputs) != 1:
        raise CheckError(f"scan cell {master} has outputs {outputs}")
    return outputs[0], outputs[0].endswith("N")


# Follow each chain from scan_in[i] through flops and buffers to a scan_out
def trace_chains(netlist, chain_count, max_buffers=64):
    design = netlist.design
    chains = []
    used = set()
    for index in range(chain_count):
        start_pin = f"scan_in[{index}]"
        if start_pin not in design.pins:
            raise CheckError(f"no pin {start_pin}")
        net = design.pins[start_pin]["net"]
        flops = []
        inverted_before = []
        inversion = False
        end = None
        while True:
            found = follow_to_scan_input(netlist, net, max_buffers)
            if len(found) != 1:
                where = flops[-1] if flops else start_pin
                names = ", ".join(f"{a}/{b}" for a, b, _ in found) or "nothing"
                raise CheckError(f"chain {index}: after {where} the scan path reaches {names}")
            instance, pin, flipped = found[0]
            inversion ^= flipped
            if instance == "PIN":
                end = pin
                break
            if instance in used:
                raise CheckError(f"chain {index}: {instance} is reached twice")
            used.add(instance)
            flops.append(instance)
            inverted_before.append(inversion)
            output, output_inverts = scan_output_pin(netlist.lef, netlist.master(instance))
            inversion ^= output_inverts
            net = netlist.pin_net.get((instance, output))
            if net is None:
                raise CheckError(f"chain {index}: {instance}/{output} is unconnected")
        chains.append({"index": index, "flops": flops, "end": end,
                       "inversion": inversion, "inverted_before": inverted_before})
    return chains


def follow_to_scan_input(netlist, net, max_buffers):
    found = []
    pending = [(net, False, 0)]
    seen = set()
    while pending:
        current, inversion, depth = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.loads.get(current, []):
            if instance == "PIN":
                if pin.startswith("scan_out["):
                    found.append(("PIN", pin, inversion))
                continue
            master = netlist.master(instance)
            if is_scan_master(netlist.lef, master):
                if pin == "SI":
                    found.append((instance, pin, inversion))
                continue
            path = netlist.single_path(instance)
            if path is None or pin != path[0]:
                continue
            if depth >= max_buffers:
                raise CheckError(f"more than {max_buffers} buffers in a row after net {net}")
            next_net = netlist.pin_net.get((instance, path[1]))
            if next_net is not None:
                pending.append((next_net, inversion ^ netlist.inverting(instance), depth + 1))
    return found


# Trace a pin back through buffers and clock gates to a top port
def trace_back(netlist, net, memo, through_gates=True, limit=256):
    route = []
    current = net
    for _ in range(limit):
        if current in memo:
            result = memo[current]
            break
        drivers = netlist.drivers.get(current, [])
        if len(drivers) != 1:
            result = ("UNDRIVEN" if not drivers else "MULTIPLE", current)
            break
        instance, pin = drivers[0]
        if instance == "PIN":
            result = ("PIN", pin)
            break
        master = netlist.master(instance)
        path = netlist.single_path(instance)
        if path is not None:
            netlist.inverting(instance)
            route.append(current)
            current = netlist.pin_net.get((instance, path[0]))
            continue
        if through_gates and master.startswith("ICG"):
            route.append(current)
            current = netlist.pin_net.get((instance, "CLK"))
            continue
        result = ("CELL", f"{instance} ({master})")
        break
    else:
        raise CheckError(f"trace from net {net} runs past {limit} stages")
    for step in route:
        memo[step] = result
    memo[current] = result
    return result


# Liberty cell names, flops and clock gates
LIBERTY_EVENTS = re.compile(r'^[ \t]*(?:cell\s*\(\s*"?([\w$]+)"?\s*\)|(ff|latch)(?:_bank)?\s*\(|'
                            r'(clock_gating_integrated_cell)|(clear|preset)\s*:)', re.M)


def liberty_cells(paths):
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        current = None
        for match in LIBERTY_EVENTS.finditer(text):
            name, storage, gate, asynchronous = match.groups()
            if name:
                current = {"kind": "logic", "file": path}
                cells[name] = current
            elif current is None:
                continue
            elif gate:
                current["kind"] = "clock_gate"
            elif storage == "ff":
                current["kind"] = "flop"
            elif storage == "latch" and current["kind"] == "logic":
                current["kind"] = "latch"
            elif asynchronous and current["kind"] == "flop":
                current["asynchronous"] = True
    return cells


def kit_liberty_files(corner="SS"):
    lib_dir = os.path.join(kit_dir(), "lib", "NLDM")
    files = []
    for group in ("AO", "INVBUF", "OA", "SIMPLE"):
        for flavor in ("LVT", "RVT", "SLVT", "SRAM"):
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_*.lib*")))
            if not found:
                raise CheckError(f"no Liberty for {group} {flavor} {corner} in {lib_dir}")
            files.append(found[0])
    for flavor in ("LVT", "RVT", "SLVT", "SRAM"):
        found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{flavor}_{corner}_nldm_*.lib")))
        if not found:
            raise CheckError(f"no sequential Liberty for {flavor} {corner}")
        files.append(found[0])
    files += sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_DFFHQN*_{corner}_nldm_FAKE.lib")))
    return files


# Make-style settings: NAME = value, with $(NAME) references
def read_settings(paths):
    values = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing settings file: {path}")
        pending = ""
        with open(path) as stream:
            for raw in stream:
                line = raw.split("#", 1)[0].rstrip("\n")
                if line.endswith("\\"):
                    pending += line[:-1] + " "
                    continue
                line = (pending + line).strip()
                pending = ""
                if not line:
                    continue
                match = re.match(r"^(?:export\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
                if not match:
                    continue
                name, operator, value = match.groups()
                value = expand(value.strip(), values)
                if operator == "?=" and name in values and values[name][1] != path:
                    continue
                if operator == "+=" and name in values:
                    value = values[name][0] + " " + value
                values[name] = (value, path)
    return {name: entry[0] for name, entry in values.items()}


def expand(text, values):
    def replace(match):
        name = match.group(1) or match.group(2)
        return values.get(name, ("", ""))[0] if name in values else os.environ.get(name, match.group(0))
    return re.sub(r"\$\(([A-Za-z_][A-Za-z0-9_]*)\)|\$\{([A-Za-z_][A-Za-z0-9_]*)\}", replace, text)


# Cell counts of a structural Verilog netlist, flattened from its top
def netlist_cell_counts(path, known_cells):
    modules = {}
    current = None
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
                "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "always",
                "initial", "generate", "endgenerate", "function", "endfunction", "specify", "endspecify"}
    instance_pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\(")
    text_statement = ""
    with open_text(path) as stream:
        for line in stream:
            line = line.split("//", 1)[0]
            stripped = line.strip()
            if not stripped:
                continue
            if stripped.startswith("module "):
                name = stripped.split()[1].split("(")[0].rstrip(";")
                current = {"cells": {}, "children": {}}
                modules[name] = current
                continue
            if stripped.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            first = stripped.split()[0].split("(")[0]
            if first in keywords:
                continue
            match = instance_pattern.match(line)
            if match:
                master = match.group(1)
                if master in known_cells:
                    current["cells"][master] = current["cells"].get(master, 0) + 1
                else:
                    current["children"][master] = current["children"].get(master, 0) + 1
    if not modules:
        raise CheckError(f"{path}: no module found")
    instantiated = {child for module in modules.values() for child in module["children"]}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one top module, found {tops}")
    unknown = sorted(child for child in instantiated if child not in modules)
    if unknown:
        raise CheckError(f"{path}: instances of unknown cells or modules: {', '.join(unknown[:10])}")
    totals = {}

    def add(name, factor, depth):
        if depth > 64:
            raise CheckError(f"{path}: hierarchy deeper than 64 levels")
        for master, count in modules[name]["cells"].items():
            totals[master] = totals.get(master, 0) + count * factor
        for child, count in modules[name]["children"].items():
            add(child, factor * count, depth + 1)

    add(tops[0], 1, 0)
    return tops[0], totals
