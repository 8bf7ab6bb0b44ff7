# Timing model OCV margins
import os
import re
import sys

liberty_file, ocv_file = sys.argv[1:3]


def give_up(message):
    print("Error: %s" % message)
    sys.exit(1)


# Read the loss of slack of each port
losses = {}
with open(ocv_file) as handle:
    for line in handle:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 7:
            give_up("%s: can't read the line '%s'" % (ocv_file, line.strip()))
        losses[fields[0]] = {"setup": float(fields[3]), "hold": float(fields[6])}
if not losses:
    give_up("%s lists no port" % ocv_file)
print("Read the losses of %d ports from %s" % (len(losses), ocv_file))

group_start = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
values = re.compile(r"(values\s*\()([^;]*)(\)\s*;)")
number = re.compile(r"-?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?")


def add_loss(text, loss):
    def shift(match):
        table = number.sub(lambda value: "%.5f" % (float(value.group(0)) + loss), match.group(2))
        return match.group(1) + table + match.group(3)

    return values.sub(shift, text)


# Add each pin's loss to every value of its setup and hold constraint tables
groups = []
checks = {}
applied = {"setup": [], "hold": []}
output = []
timing = None
with open(liberty_file) as handle:
    for line in handle:
        if timing is not None:
            timing.append(line)
            depth += line.count("{") - line.count("}")
            if depth > 0:
                continue
            text = "".join(timing)
            timing = None
            timing_type = re.search(r"timing_type\s*:\s*(\w+)\s*;", text)
            kind = timing_type.group(1).split("_")[0] if timing_type else ""
            if kind in ("setup", "hold"):
                if not groups or groups[-1][0] != "pin":
                    give_up("a %s check outside a pin group" % kind)
                pin = groups[-1][1]
                if pin not in losses:
                    give_up("pin %s has a %s check but no loss in %s" % (pin, kind, ocv_file))
                loss = losses[pin][kind]
                text = add_loss(text, loss)
                checks.setdefault(pin, set()).add(kind)
                applied[kind].append(loss)
            output.append(text)
            continue
        start = group_start.match(line)
        if start and start.group(1) == "timing":
            timing = [line]
            depth = line.count("{") - line.count("}")
            continue
        if start:
            groups.append((start.group(1), start.group(2)))
        else:
            for _ in range(line.count("}")):
                if groups:
                    groups.pop()
        output.append(line)
if timing is not None or groups:
    give_up("%s ends inside a group" % liberty_file)

# Fail on a port that loses slack to the derates but has no check to carry it
misses = 0
for port, loss in sorted(losses.items()):
    for kind in ("setup", "hold"):
        if loss[kind] != 0.0 and kind not in checks.get(port, set()):
            print("miss: port %s loses %.3f ps of %s slack to the derates but has no %s check in %s" % (port, loss[kind], kind, kind, liberty_file))
            misses += 1
if misses:
    give_up("%d losses of slack have no check to carry them" % misses)

# Replace the model
with open(liberty_file + ".new", "w") as handle:
    handle.write("".join(output))
os.replace(liberty_file + ".new", liberty_file)
for kind in ("setup", "hold"):
    if applied[kind]:
        print("Added %.1f ps to %.1f ps to %d %s checks" % (min(applied[kind]), max(applied[kind]), len(applied[kind]), kind))
print("Wrote %s with the OCV of %d pins" % (liberty_file, len(checks)))
