# Layout DEF and LEF reading

import re


class FormatError(Exception):
    pass


COMPONENT = re.compile(r"^- (\S+) ([^\s+]\S*)(?: \+ .*)? ;$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def section_lines(path, name):
    """Yield the statements of one DEF section, each joined onto one line."""
    inside = False
    statement = []
    found = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not inside:
                if text.startswith(name + " ") and text.endswith(";"):
                    inside = True
                    found = True
                continue
            if text == "END " + name:
                if statement:
                    raise FormatError(f"{path}:{number}: {name} ends inside an entry")
                return
            if not text:
                continue
            statement.append(text)
            if text.endswith(";"):
                yield number, " ".join(statement)
                statement = []
    if not found:
        raise FormatError(f"{path}: no {name} section")
    raise FormatError(f"{path}: {name} section has no end")


def read_components(path):
    """Return (name, master, source) for every COMPONENTS entry."""
    components = []
    for number, statement in section_lines(path, "COMPONENTS"):
        match = COMPONENT.match(statement)
        if not match:
            raise FormatError(f"{path}:{number}: unparsed component: {statement[:120]}")
        source = re.search(r"\+ SOURCE (\S+)", statement)
        components.append((match.group(1), match.group(2), source.group(1) if source else ""))
    return components


def read_nets(path):
    """Return {net: (use, [(instance or PIN, pin), ...])} from NETS."""
    nets = {}
    inside = False
    name = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not inside:
                if text.startswith("NETS ") and text.endswith(";"):
                    inside = True
                continue
            if text == "END NETS":
                return nets
            if text.startswith("- "):
                head, _, rest = text[2:].partition(" ")
                if not head:
                    raise FormatError(f"{path}:{number}: unparsed net: {text[:120]}")
                name = head
                nets[name] = ["SIGNAL", []]
                collecting = True
                text = rest
            elif name is None or not (collecting or text.startswith(("+", "NEW "))):
                raise FormatError(f"{path}:{number}: unparsed line in NETS: {text[:120]}")
            # Connections come first, then the net's + attributes
            if collecting:
                attributes = text.find("+")
                connections = text if attributes < 0 else text[:attributes]
                nets[name][1].extend(CONNECTION.findall(connections))
                leftover = CONNECTION.sub("", connections).strip().rstrip(";").strip()
                if leftover:
                    raise FormatError(f"{path}:{number}: unparsed connection in {name}: {leftover[:120]}")
                if attributes >= 0 or text.endswith(";"):
                    collecting = False
            use = re.search(r"\+ USE (\S+)", text)
            if use:
                nets[name][0] = use.group(1)
    if not inside:
        raise FormatError(f"{path}: no NETS section")
    raise FormatError(f"{path}: NETS section has no end")


def read_pin_directions(paths):
    """Return {master: {pin: direction}} from LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    masters[master][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    return masters


def read_port_directions(path):
    """Return {port: direction} from PINS."""
    ports = {}
    for number, statement in section_lines(path, "PINS"):
        name = re.match(r"^- (\S+) ", statement)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        if not name or not direction:
            raise FormatError(f"{path}:{number}: unparsed pin: {statement[:120]}")
        ports[name.group(1)] = direction.group(1)
    return ports
