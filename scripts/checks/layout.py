import re


class CheckError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = []
        self.inputs = []
        self.outputs = []

    def area(self):
        return self.width * self.height

    def is_standard_cell(self):
        return self.kind.startswith("CORE") and self.kind != "CORE SPACER"

    def is_filler(self):
        return self.kind == "CORE SPACER"

    def is_macro(self):
        return self.kind.startswith("BLOCK")

    def is_scan_flop(self):
        return "SCD" in self.inputs and "SCE" in self.inputs

    def is_tie(self):
        return self.is_standard_cell() and not self.inputs and len(self.outputs) == 1


class Component:
    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient

    def size(self):
        if self.orient in ("E", "W", "FE", "FW"):
            return self.master.height, self.master.width
        return self.master.width, self.master.height

    def centre(self):
        width, height = self.size()
        return self.x + width / 2.0, self.y + height / 2.0


class Design:
    def __init__(self):
        self.die = None
        self.rows = []
        self.components = {}
        self.nets = {}
        self.supplies = set()
        self.ports = {}

    def core(self):
        if not self.rows:
            raise CheckError("the DEF has no rows, so the core area is unknown")
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


def plain(name):
    return name.replace("\\", "")


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        master = None
        pin = None
        site = None
        properties = False
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or properties:
                properties = words != ["END", "PROPERTYDEFINITIONS"]
            elif key == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif key == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif key == "SIZE" and site is not None:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif master is None:
                continue
            elif key == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif key == "SIZE" and pin is None:
                master.width = float(words[1])
                master.height = float(words[3])
            elif key == "PIN":
                pin = words[1]
                master.pins.append(pin)
                direction = None
                use = "SIGNAL"
            elif key == "DIRECTION" and pin is not None:
                direction = words[1]
            elif key == "USE" and pin is not None:
                use = words[1]
            elif key == "END" and len(words) > 1 and words[1] == pin:
                if use in ("SIGNAL", "CLOCK"):
                    if direction == "INPUT":
                        master.inputs.append(pin)
                    elif direction == "OUTPUT":
                        master.outputs.append(pin)
                pin = None
            elif key == "END" and len(words) > 1 and words[1] == master.name:
                master = None
    return masters, sites


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {name} section")
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path, masters, sites, with_nets=False):
    text = re.sub(r"^\s*#.*$", "", read_text(path), flags=re.M)
    design = Design()

    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not match:
        raise CheckError(f"{path} has no UNITS line")
    units = float(match.group(1))
    match = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match:
        raise CheckError(f"{path} has no DIEAREA")
    design.die = tuple(int(value) / units for value in match.groups())

    # rows: ROW name site x y orient DO nx BY ny STEP sx sy
    for words in re.findall(r"^\s*ROW\s+([^;]*);", text, re.M):
        words = words.split()
        if words[1] not in sites:
            raise CheckError(f"row {words[0]} uses site {words[1]}, which no LEF defines")
        site_width, site_height = sites[words[1]]
        x = int(words[2]) / units
        y = int(words[3]) / units
        count_x = int(words[6])
        count_y = int(words[8])
        step_x = int(words[10]) / units if len(words) > 10 else 0.0
        step_y = int(words[11]) / units if len(words) > 11 else 0.0
        design.rows.append((x, y, x + (count_x - 1) * step_x + site_width,
                            y + (count_y - 1) * step_y + site_height))

    for words in section(text, "COMPONENTS"):
        if words[0] != "-":
            raise CheckError(f"cannot parse the component {' '.join(words[:4])}")
        name = plain(words[1])
        if words[2] not in masters:
            raise CheckError(f"{name} is a {words[2]}, which no LEF defines")
        place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if not place:
            raise CheckError(f"{name} is not placed")
        index = place[0]
        x = int(words[index + 2]) / units
        y = int(words[index + 3]) / units
        design.components[name] = Component(name, masters[words[2]], x, y, words[index + 5])

    if with_nets:
        if re.search(r"^\s*PINS\s+\d+", text, re.M):
            for words in section(text, "PINS"):
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                design.ports[plain(words[1])] = direction
        for kind in ("NETS", "SPECIALNETS"):
            for words in section(text, kind):
                name = plain(words[1])
                end = words.index("+") if "+" in words else len(words)
                terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:end]))
                design.nets.setdefault(name, []).extend((plain(inst), pin) for inst, pin in terminals)
                if kind == "SPECIALNETS" or "POWER" in words or "GROUND" in words:
                    design.supplies.add(name)
    return design


BOND_SIDES = ("south", "east", "north", "west")


def bond_order(pads, die):
    # Each pad goes to the side of its nearest die edge, and the sides run
    # counter-clockwise from the south-west corner.
    left, bottom, right, top = die
    sides = {side: [] for side in BOND_SIDES}
    for x, y, item in pads:
        distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        side = min(distances, key=distances.get)
        position = {"south": x, "east": y, "north": -x, "west": -y}[side]
        sides[side].append((position, item))
    return {side: [item for position, item in sorted(entries, key=lambda entry: entry[0])]
            for side, entries in sides.items()}


def run(check, body):
    try:
        body()
    except CheckError as error:
        print(f"FAIL {check}: {error}")
        raise SystemExit(1)
    except (ValueError, IndexError, KeyError, ZeroDivisionError) as error:
        print(f"FAIL {check}: cannot parse the input ({type(error).__name__}: {error})")
        raise SystemExit(1)
