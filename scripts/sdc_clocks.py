"""Commands and clocks of an SDC written by the timer"""

import re


def commands(text):
    """Each command of the file as one line, continuations joined, comments dropped"""
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def words(command):
    """Tcl words of a command, with brackets and braces kept whole"""
    result = []
    depth = 0
    current = ""
    for char in command:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                result.append(current)
            current = ""
        else:
            current += char
    if depth != 0:
        raise ValueError(f"unbalanced brackets in: {command}")
    if current:
        result.append(current)
    return result


def objects(word):
    """Kind and names of [get_ports {a b}], [get_pins {...}], [get_clocks {...}] and their lists"""
    found = []
    pattern = r"\[get_(ports|pins|clocks|cells|lib_cells|nets)\s+(?:\{([^}]*)\}|([^\]\s]+))\]"
    for kind, braced, bare in re.findall(pattern, word):
        found.extend((kind[:-1], name) for name in (braced or bare).split())
    return found


class Clock:
    def __init__(self, command):
        tokens = words(command)
        self.command = command
        self.generated = tokens[0] == "create_generated_clock"
        options = {}
        index = 1
        while index < len(tokens) - 1:
            if tokens[index] in ("-combinational", "-invert", "-add"):
                options[tokens[index]] = True
                index += 1
            else:
                options[tokens[index]] = tokens[index + 1]
                index += 2
        target = objects(tokens[-1])
        if len(target) != 1:
            raise ValueError(f"a clock on {len(target)} objects: {command}")
        self.target_kind, self.target = target[0]
        self.name = options.get("-name", self.target)
        self.period = float(options["-period"]) if "-period" in options else None
        self.source = objects(options["-source"])[0] if "-source" in options else None
        master = objects(options.get("-master_clock", ""))
        self.master = master[0][1] if master else None
        self.divide = int(options.get("-divide_by", 1))
        if "-multiply_by" in options or "-invert" in options or "-edges" in options:
            raise ValueError(f"only divided clocks are read: {command}")

    def master_clock(self, clocks):
        if self.master:
            return clocks.get(self.master)
        for clock in clocks.values():
            if not clock.generated and (clock.target_kind, clock.target) == self.source:
                return clock
        return None

    def root(self, clocks):
        """The clock on an input port that this one comes from, and the whole division"""
        clock = self
        divide = 1
        seen = set()
        while clock is not None and clock.generated:
            if clock.name in seen:
                return None, divide
            seen.add(clock.name)
            divide *= clock.divide
            clock = clock.master_clock(clocks)
        if clock is None or clock.target_kind != "port":
            return None, divide
        return clock, divide


def read_clocks(text):
    clocks = {}
    for command in commands(text):
        if command.startswith(("create_clock ", "create_generated_clock ")):
            clock = Clock(command)
            clocks[clock.name] = clock
    return clocks
