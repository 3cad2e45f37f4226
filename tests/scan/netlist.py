import re

TOKEN = re.compile(r"\(\*.*?\*\)|/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][\w$]*|\d+'[bBdDhH][0-9a-fA-FxXzZ_]+|\d+|\S", re.DOTALL)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []

    # net bits, most significant first, with constant bits as '0, '1, 'x or 'z
    def bits(self, name, select=None):
        if name.startswith("\\"):
            return [name]
        if select is None and name in self.widths:
            select = self.widths[name]
        if select is None:
            return [name]
        if not isinstance(select, tuple):
            return [f"{name}[{select}]"]
        high, low = select
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(digit * 4 if digit in "xz" else f"{int(digit, 16):04b}" for digit in digits)
    else:
        text = f"{int(digits):b}"
    width = int(size)
    return [f"'{bit}" for bit in text.rjust(width, "0")[-width:]]


class Reader:
    def __init__(self, path):
        self.path = path
        with open(path) as text:
            self.items = [token for token in TOKEN.findall(text.read()) if token[:2] not in ("(*", "/*", "//")]
        self.at = 0

    def take(self):
        token = self.items[self.at]
        self.at += 1
        return token

    def expect(self, token):
        found = self.take()
        if found != token:
            raise ValueError(f"{self.path}: expected '{token}', found '{found}' at token {self.at - 1}")

    def expression(self, module):
        token = self.take()
        if token == "{":
            result = []
            while True:
                result += self.expression(module)
                if self.take() == "}":
                    return result
        if "'" in token:
            return constant_bits(token)
        if self.items[self.at] != "[":
            return module.bits(token)
        self.at += 1
        high = int(self.take())
        if self.items[self.at] == ":":
            self.at += 1
            low = int(self.take())
            self.expect("]")
            return module.bits(token, (high, low))
        self.expect("]")
        return module.bits(token, high)

    def declaration(self, module, kind):
        width = None
        if self.items[self.at] == "[":
            width = (int(self.items[self.at + 1]), int(self.items[self.at + 3]))
            self.at += 5
        while True:
            name = self.take()
            if width is not None:
                module.widths[name] = width
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        name = self.take().lstrip("\\")
        self.expect("(")
        pins = {}
        while self.items[self.at] != ")":
            if self.items[self.at] == ",":
                self.at += 1
                continue
            self.expect(".")
            pin = self.take()
            self.expect("(")
            pins[pin] = [] if self.items[self.at] == ")" else self.expression(module)
            self.expect(")")
        self.at += 1
        self.expect(";")
        module.instances[name] = (master, pins)

    def read(self, modules):
        module = None
        while self.at < len(self.items):
            token = self.take()
            if token == "module":
                module = Module(self.take())
                modules[module.name] = module
                self.expect("(")
                while self.items[self.at] != ")":
                    port = self.take()
                    if port != ",":
                        module.ports.append(port)
                self.at += 1
                self.expect(";")
            elif token == "endmodule":
                module = None
            elif token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                module.assigns.append((left, right))
            elif module is not None:
                self.instance(module, token)
            else:
                raise ValueError(f"{self.path}: '{token}' outside a module")
        return modules


def read(paths, modules=None):
    modules = {} if modules is None else modules
    for path in paths:
        Reader(path).read(modules)
    return modules


# ports of the SRAM models, from their ANSI headers
def read_models(paths, modules):
    for path in paths:
        with open(path) as text:
            source = text.read()
        for name, header in re.findall(r"module\s+(\w+)\s*\((.*?)\);", source, flags=re.DOTALL):
            module = Module(name)
            for direction, high, low, port in re.findall(
                    r"(input|output)\s+(?:logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", header):
                module.ports.append(port)
                module.directions[port] = direction
                if high:
                    module.widths[port] = (int(high), int(low))
            modules[name] = module
    return modules
