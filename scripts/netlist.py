"""Flat structural netlist reader"""

import re

STATEMENT_END = re.compile(r";")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")
REPEATER = re.compile(r"^(BUF|INV|HB\d|CKINV|CKBUF)")
INVERTING = re.compile(r"^(INV|CKINV)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


class Netlist:
    """Instances, their pin connections, and the loads of every net"""

    def __init__(self, path, top=None):
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.ports = {}
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % (re.escape(top) if top else r"\w+"), text, re.S)
        if not module:
            raise ValueError("no module %s in %s" % (top or "", path))
        body = module.group(1)
        header, _, body = body.partition(";")
        for statement in STATEMENT_END.split(body):
            if not statement.strip():
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                if declaration.group(1) != "wire":
                    self.read_port(declaration.group(1), statement)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ValueError("unread statement in %s: %s" % (path, " ".join(statement.split())[:120]))
            master, name, pins = instance.group(1), net_name(instance.group(2)), instance.group(3)
            connections = {pin: net_name(net) for pin, net in CONNECTION.findall(pins + " ")}
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                if not net:
                    continue
                if self.is_output(master, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for alias, net in self.aliases.items():
            self.loads.setdefault(net, []).append(("assign", alias))

    def read_port(self, direction, statement):
        words = statement.replace(",", " ").split()[1:]
        width = 1
        if words and words[0].startswith("["):
            high, low = (int(value) for value in re.findall(r"-?\d+", words[0]))
            width = abs(high - low) + 1
            words = words[1:]
            for word in words:
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports["%s[%d]" % (word, bit)] = direction
        else:
            for word in words:
                self.ports[net_name(word)] = direction
        return width

    @staticmethod
    def is_output(master, pin):
        return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L") or pin.endswith("_out")

    def master(self, name):
        return self.instances[name][0]

    def net(self, name, pin):
        return self.instances[name][1].get(pin)
