"""Tables of the buffers that placement and repair inserted in a DEF, by the net that each
buffer tree serves: the step that inserted it, the original driver's strength, fanout, wire
extent, the kind of sink and the unit.

python3 scripts/buffer_causes.py LAYOUT.def LEF..."""
import collections
import re
import sys

# STEPS
# Inserted cells are told apart by the names that each step gives them.
STEPS = [
    ("global placement", re.compile(r"rebuffer\d+$")),
    ("design repair", re.compile(r"load_slew\d+$")),
    ("port buffers", re.compile(r"(input|output)\d+$")),
    ("repair after the tree", re.compile(r"(remap|split|gate_clone|rebuffer_post)\w*$")),
    ("hold repair", re.compile(r"hold\d+$")),
]


def step_of(name):
    for step, pattern in STEPS:
        if pattern.match(name):
            return step
    return None


def read_lefs(paths):
    sizes, outputs = {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, outputs


def read_def(path):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters, places = {}, {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(?:.*?\( (-?\d+) (-?\d+) \))?", components, re.M):
        name = match.group(1).replace("\\", "")
        masters[name] = match.group(2)
        if match.group(3):
            places[name] = (int(match.group(3)), int(match.group(4)))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = {}
    pin_section = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in re.split(r"\n\s*- ", pin_section)[1:]:
        match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if match:
            pins[entry.split()[0].replace("\\", "")] = (int(match.group(1)), int(match.group(2)))
    nets = []
    net_section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in re.split(r"\n\s*- ", net_section)[1:]:
        head = entry.split("+", 1)[0]
        head = head.split(";", 1)[0]
        words = head.split()
        name = words[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        nets.append((name, [(inst.replace("\\", ""), pin) for inst, pin in connections]))
    return masters, places, pins, nets, units


def cell_of(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


def unit_of(name):
    match = re.match(r"(u_[a-z_]+)", name)
    return match.group(1) if match else None


def sink_kind(master, pin):
    if master.startswith("fake"):
        return "macro input"
    if pin == "SE":
        return "scan enable"
    if pin in ("RESETN", "SETN", "RESET", "SET"):
        return "reset"
    if pin in ("ENA", "SE") and master.startswith("ICG"):
        return "clock gate enable"
    if pin == "SI":
        return "scan data"
    return "data"


def bin_of(value, edges, unit):
    for low, high in zip(edges, edges[1:]):
        if value < high:
            return f"{low} to {high} {unit}"
    return f"{edges[-1]} {unit} and more"


def main():
    def_path, lef_paths = sys.argv[1], sys.argv[2:]
    sizes, outputs = read_lefs(lef_paths)
    masters, places, pins, nets, units = read_def(def_path)
    unknown = sorted({master for master in masters.values() if master not in sizes})
    if unknown:
        sys.exit(f"buffer_causes: no LEF gives the size of {', '.join(unknown[:5])}")

    # NET GRAPH
    driver_of, loads_of = {}, {}
    for name, connections in nets:
        driver, loads = None, []
        for inst, pin in connections:
            if inst == "PIN":
                loads.append(("PIN", pin))
            elif pin in outputs.get(masters.get(inst, ""), ()):
                driver = (inst, pin)
            else:
                loads.append((inst, pin))
        if driver is None:
            ports = [load for load in loads if load[0] == "PIN"]
            if ports:
                driver = ports[0]
                loads = [load for load in loads if load[0] != "PIN"]
        driver_of[name] = driver
        loads_of[name] = loads
    output_net = {}
    input_net = {}
    for name, connections in nets:
        driver = driver_of[name]
        if driver and driver[0] != "PIN":
            output_net[driver[0]] = name
        for inst, pin in loads_of[name]:
            if inst != "PIN":
                input_net.setdefault(inst, name)

    def inserted(inst):
        return inst != "PIN" and step_of(inst) in ("global placement", "design repair", "port buffers")

    # TREES
    # A tree is rooted at the first driver that no step inserted. Its sinks are the loads that
    # are not inserted buffers, its extent the half perimeter over the driver and those sinks.
    trees = {}
    for inst in masters:
        if not inserted(inst) or inst not in input_net:
            continue
        net = input_net[inst]
        seen = 0
        while driver_of.get(net) and inserted(driver_of[net][0]) and seen < 64:
            net = input_net.get(driver_of[net][0], net)
            seen += 1
        trees.setdefault(net, []).append(inst)

    def sinks(net, depth=0):
        found = []
        for inst, pin in loads_of.get(net, []):
            if inserted(inst) and inst in output_net and depth < 64:
                found += sinks(output_net[inst], depth + 1)
            else:
                found.append((inst, pin))
        return found

    def place(end):
        inst, pin = end
        if inst == "PIN":
            return pins.get(pin)
        return places.get(inst)

    rows = []
    for net, buffers in trees.items():
        driver = driver_of.get(net)
        ends = sinks(net)
        points = [point for point in [place(driver)] + [place(end) for end in ends] if point]
        extent = 0.0
        if points:
            xs = [point[0] for point in points]
            ys = [point[1] for point in points]
            extent = (max(xs) - min(xs) + max(ys) - min(ys)) / units
        kinds = collections.Counter(
            "output port" if inst == "PIN" else sink_kind(masters.get(inst, ""), pin) for inst, pin in ends)
        kind = kinds.most_common(1)[0][0] if kinds else "none"
        unit_votes = collections.Counter(unit_of(inst) for inst, _ in ends if unit_of(inst))
        driver_name = driver[0] if driver else "-"
        unit = unit_of(driver_name) or (unit_votes.most_common(1)[0][0] if unit_votes else "glue")
        driver_master = "input port" if driver_name == "PIN" else masters.get(driver_name, "-")
        for inst in buffers:
            rows.append({
                "step": step_of(inst),
                "driver": "input port" if driver_name == "PIN" else cell_of(driver_master),
                "fanout": bin_of(len(ends), [1, 2, 5, 9, 17, 33], "sinks"),
                "extent": bin_of(extent, [0, 10, 25, 50, 100, 200], "um"),
                "sink": kind,
                "unit": unit,
                "net": net,
                "area": sizes[masters[inst]],
            })

    # TABLES
    print(f"Buffers by cause in {def_path}")
    print(f"FIGURE buffers {len(rows)}")
    print(f"FIGURE buffer_area_um2 {sum(row['area'] for row in rows):.1f}")
    print(f"FIGURE buffered_nets {len(trees)}")
    for column in ("step", "driver", "fanout", "extent", "sink", "unit"):
        count, area, served = collections.Counter(), collections.Counter(), collections.defaultdict(set)
        for row in rows:
            count[row[column]] += 1
            area[row[column]] += row["area"]
            served[row[column]].add(row["net"])
        print()
        print(f"{column:28s} {'nets':>7s} {'buffers':>8s} {'um2':>8s}")
        keys = sorted(count, key=lambda key: -area[key])
        for key in keys[:12]:
            print(f"{key:28s} {len(served[key]):7d} {count[key]:8d} {area[key]:8.1f}")
        rest = keys[12:]
        if rest:
            nets_rest = len(set().union(*(served[key] for key in rest)))
            print(f"{'others':28s} {nets_rest:7d} {sum(count[key] for key in rest):8d} {sum(area[key] for key in rest):8.1f}")


if __name__ == "__main__":
    main()
