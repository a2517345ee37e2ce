# ==============================================================================
# activity.py
# Net dump turned into a dump of cell pins
# ==============================================================================

import os
import re

import netlist


class ActivityError(Exception):
    pass


TAIL_BYTES = 16 << 20


# Header lines, codes of the one-bit nets in the scope, and where the body starts.
def read_header(file, scope):
    header = []
    codes = {}
    depth = []
    for raw in file:
        line = raw.decode()
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            depth.append(words[2])
            continue
        if words[0] == "$upscope":
            depth.pop()
            continue
        if words[0] == "$enddefinitions":
            return header, codes, file.tell()
        if words[0] == "$var":
            if depth == scope:
                header.append(line)
                if words[2] == "1" and len(words) == 6:
                    codes[words[4].lstrip("\\")] = words[3]
        elif not depth:
            header.append(line)
    raise ActivityError("no $enddefinitions")


# The window ends at the last time stamp before $dumpoff, or at the file's end.
def find_end(file, body):
    size = os.fstat(file.fileno()).st_size
    start = max(body, size - TAIL_BYTES)
    file.seek(start)
    tail = file.read()
    stop = tail.rfind(b"\n$dumpoff")
    cut = start + stop + 1 if stop >= 0 else size
    stamps = re.findall(rb"^#(\d+)\s*$", tail[:stop + 1] if stop >= 0 else tail, re.MULTILINE)
    if not stamps:
        raise ActivityError("no time stamp near the end")
    return cut, int(stamps[-1])


def find_start(file, body):
    file.seek(body)
    for raw in file:
        if raw.startswith(b"#"):
            return int(raw[1:])
    raise ActivityError("no time stamp")


# Each cell pin becomes a variable that shares the code of its net, so the
# power tool reads the nets' changes as pin activity.
def pin_dump(source, target, design, scope):
    with open(source, "rb") as file:
        header, codes, body = read_header(file, scope)
        if not codes:
            raise ActivityError(f"{source}: no nets in scope {'/'.join(scope)}")
        start = find_start(file, body)
        cut, end = find_end(file, body)

        skipped = []
        with open(target, "w") as out:
            out.writelines(line for line in header if not line.startswith("$var"))
            out.writelines(f"$scope module {level} $end\n" for level in scope)
            out.writelines(line for line in header if line.startswith("$var"))
            for instance in design.instances:
                lines = []
                for pin, net in instance.pins.items():
                    code = codes.get(net)
                    if code is None:
                        skipped.append(f"{instance.name}/{pin}")
                        continue
                    base, index = netlist.bus_bits(pin)
                    name = pin if index is None else f"{base} [{index}]"
                    lines.append(f"$var wire 1 {code} {name} $end\n")
                if lines:
                    out.write(f"$scope module {instance.name} $end\n")
                    out.writelines(lines)
                    out.write("$upscope $end\n")
            out.write("$upscope $end\n" * len(scope))
            out.write("$enddefinitions $end\n")

        with open(target, "ab") as out:
            file.seek(body)
            left = cut - body
            while left > 0:
                block = file.read(min(left, 16 << 20))
                if not block:
                    break
                out.write(block)
                left -= len(block)
    return start, end, skipped
