import re


class NetlistError(Exception):
    pass


def netlist_ports(path, module="gusli_cal"):
    """Ports of the netlist's top module as (direction, name, width, split), in port order."""
    head = []
    with open(path) as handle:
        for line in handle:
            head.append(line)
            if re.match(r"\s*(assign\b|[A-Za-z]\w*_ASAP7_75t_|fakeram)", line):
                break
    text = "".join(head)
    if not re.search(rf"^module\s+{module}\b", text, re.M):
        raise NetlistError(f"{path} does not begin with module {module}")
    buses = {}
    order = []
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", text, re.M):
        bit = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
        if msb:
            # A vector port, as written by OpenROAD and Yosys.
            if name in buses:
                raise NetlistError(f"port {name} of {path} is declared twice")
            buses[name] = [direction, abs(int(msb) - int(lsb)) + 1]
            order.append(name)
            continue
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        if base not in buses:
            buses[base] = [direction, set()]
            order.append(base)
        elif isinstance(buses[base][1], int):
            raise NetlistError(f"port {base} of {path} is both a vector and single bits")
        buses[base][1].add(index)
    if not buses:
        raise NetlistError(f"no ports read from {path}")
    ports = []
    for base in order:
        direction, indices = buses[base]
        if isinstance(indices, int):
            ports.append((direction, base, indices, False))
        elif indices == {None}:
            ports.append((direction, base, 1, False))
        elif None in indices or indices != set(range(len(indices))):
            raise NetlistError(f"port {base} of {path} has gaps or mixed bits")
        else:
            ports.append((direction, base, len(indices), True))
    return ports


def port_declarations(ports):
    lines = []
    for direction, name, width, _ in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f"  {direction} logic {vector}{name}")
    return ",\n".join(lines)


def port_connections(ports, bit_level):
    lines = []
    for direction, name, width, split in ports:
        if bit_level and split:
            lines += [f"    .\\{name}[{bit}] ({name}[{bit}])" for bit in range(width)]
        else:
            lines.append(f"    .{name} ({name})")
    return ",\n".join(lines)
