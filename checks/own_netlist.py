import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.S | re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
CONNECTION = re.compile(r"\.([A-Za-z_][\w$]*)\s*\((.*?)\)\s*(?:,|$)", re.S)


class NetlistError(Exception):
    pass


def net_name(token):
    token = token.strip()
    if not token:
        return None
    if re.fullmatch(r"\d*'[bh][0-9a-fA-FxXzZ]+", token):
        return None
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def split_bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise NetlistError(f"unclosed concatenation: {expression[:60]}")
        parts = [part for part in re.split(r",\s*", expression[1:-1].strip())]
        return [net_name(part) for part in parts]
    return [net_name(expression)]


class Module:
    def __init__(self, name, text):
        self.name = name
        self.ports = {}
        for direction, msb, lsb, port in PORT.findall(text):
            port = net_name(port)
            self.ports[port] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        body = text[text.index(";") + 1:]
        for cell, instance, pins in INSTANCE.findall(body):
            if cell in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
                continue
            instance = net_name(instance)
            connections = {}
            for pin, expression in CONNECTION.findall(pins + ","):
                connections[pin] = split_bits(expression)
            self.instances[instance] = (cell, connections)
        if not self.instances:
            raise NetlistError(f"module {name} has no instances")

    def port_bits(self, port):
        direction, msb, lsb = self.ports[port]
        if msb is None:
            return [port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]

    def index(self, outputs):
        for instance, (cell, connections) in self.instances.items():
            for pin, bits in connections.items():
                for position, net in enumerate(bits):
                    if net is None:
                        continue
                    target = self.drivers if outputs(cell, pin) else self.loads
                    target.setdefault(net, []).append((instance, pin, position))


def read(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        modules[match.group(1)] = Module(match.group(1), match.group(0))
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules
