# Verilog netlist reader

import re


class NetlistError(Exception):
    pass


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].rstrip()
    return token


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        raise NetlistError("no module %s in %s" % (top, path))

    # Split the body into statements, keeping escaped names whole
    statements = []
    current = []
    for token in re.finditer(r"\\\S+\s|;|[^\\;]+", match.group(2)):
        piece = token.group(0)
        if piece == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(piece)
    if "".join(current).strip():
        raise NetlistError("text after the last statement of %s" % top)

    ports = {}
    instances = {}
    aliases = {}
    pin_pattern = r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)"
    for statement in statements:
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "inout"):
            declared = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+\s|\S+)$", statement)
            if not declared:
                raise NetlistError("unread port declaration '%s'" % statement[:80])
            direction, high, low, name = declared.groups()
            if high is None:
                ports[net_name(name)] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports["%s[%d]" % (net_name(name), bit)] = direction
            continue
        if head == "wire":
            if not re.match(r"^wire\s+(?:\[\d+:\d+\]\s*)?(\\\S+\s|\S+)$", statement):
                raise NetlistError("unread wire declaration '%s'" % statement[:80])
            continue
        if head == "assign":
            assigned = re.match(r"^assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)$", statement)
            if not assigned:
                raise NetlistError("unread assignment '%s'" % statement[:80])
            aliases[net_name(assigned.group(1))] = net_name(assigned.group(2))
            continue
        instance = re.match(r"^(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise NetlistError("unread statement '%s'" % " ".join(statement.split())[:80])
        master, name, connections = instance.groups()
        if re.sub(pin_pattern, "", connections).strip(", \n\t"):
            raise NetlistError("unread connections of %s" % net_name(name))
        pins = {}
        for pin, nets in re.findall(pin_pattern, connections):
            nets = nets.strip()
            if nets.startswith("{"):
                pins[pin] = [net_name(n) for n in re.findall(r"\\\S+\s|[^,\s{}]+", nets)]
            elif nets:
                pins[pin] = [net_name(nets)]
            else:
                pins[pin] = []
        instances[net_name(name)] = (master, pins)
    return ports, instances, aliases

