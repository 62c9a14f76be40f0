"""Cuts windows out of a VCD, each with its times counted from its start."""
import re


def cut(path, windows):
    """windows maps each output file to its start and end in ns."""
    with open(path) as vcd:
        header = []
        for line in vcd:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            raise ValueError(f"{path} has no end of definitions")
        match = re.search(r"\$timescale\s*(\d+)\s*(\w+)\s*\$end", "".join(header[:40]))
        if not match:
            raise ValueError(f"{path} gives no timescale")
        per_ns = {"fs": 1000000, "ps": 1000, "ns": 1}[match.group(2)] / int(match.group(1))
        bounds = {name: (round(start * per_ns), round(end * per_ns)) for name, (start, end) in windows.items()}
        files = {}
        for name in windows:
            files[name] = open(name, "w")
            files[name].writelines(header)
        time = 0
        skipping = False
        for line in vcd:
            if line.startswith("#"):
                time = int(line[1:])
                for name, (start, end) in bounds.items():
                    if start <= time < end:
                        files[name].write(f"#{time - start}\n")
                continue
            if line.startswith("$dumpoff"):
                skipping = True
                continue
            if skipping:
                skipping = not line.startswith("$end")
                continue
            if line.startswith("$dumpon"):
                line = "$dumpvars\n"
            for name, (start, end) in bounds.items():
                if start <= time < end:
                    files[name].write(line)
    for name, (start, end) in bounds.items():
        files[name].write(f"#{end - start}\n")
        files[name].close()


def changes(path, variables):
    """Counts the changes of each one-bit variable, given as (scope, name), after its first value."""
    ids = {}
    scope = []
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if words[:1] == ["$scope"]:
                scope.append(words[2])
            elif words[:1] == ["$upscope"]:
                scope.pop()
            elif words[:1] == ["$var"] and (tuple(scope), words[4]) in variables:
                ids[words[3]] = (tuple(scope), words[4])
            elif "$enddefinitions" in line:
                break
        missing = set(variables) - set(ids.values())
        if missing:
            raise ValueError(f"{path} has no variable {sorted(missing)[0]}")
        counts = dict.fromkeys(variables, 0)
        initial = False
        for line in vcd:
            if line.startswith("$dumpvars"):
                initial = True
            elif line.startswith("$end"):
                initial = False
            elif not initial and line[:1] in "01xz" and line[1:].rstrip() in ids:
                counts[ids[line[1:].rstrip()]] += 1
    return counts
