import argparse
import re
import sys


def fail(text):
    sys.exit(f"FAIL  {text}")


def sections(path):
    text = open(path).read()
    vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS\n", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not nets:
        fail(f"{path} has no NETS section")
    return text, vias, nets


def entries(body):
    found = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.S | re.M):
        found[match.group(1)] = match.group(0)
    return found


def via_definitions(match):
    if not match:
        return {}
    return {name: definition for name, definition in
            ((m.group(1), m.group(0)) for m in re.finditer(r"^    - (\S+) .*?;\n", match.group(1), re.S | re.M))}


parser = argparse.ArgumentParser()
parser.add_argument("--layout", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--start", help="the layout before the change, for the old wiring's layers")
parser.add_argument("--layers", help="list of each touched net's layers before and after")
arguments = parser.parse_args()

names = [line.strip() for line in open(arguments.nets) if line.strip()]
layout, layout_vias, layout_nets = sections(arguments.layout)
routed, routed_vias, routed_nets = sections(arguments.routed)
old = entries(layout_nets.group(1))
before_change = entries(sections(arguments.start)[2].group(1)) if arguments.start else old
new = entries(routed_nets.group(1))

# vias that the router defined for the new wiring
known = via_definitions(layout_vias)
added = []
for name, definition in via_definitions(routed_vias).items():
    if name not in known:
        added.append(definition)
    elif known[name] != definition:
        fail(f"via {name} is defined differently in the two layouts")

def layers(entry):
    return set(re.findall(r"\b(Metal\d|TopMetal\d)\b", entry)) | set(re.findall(r"\b(Via\d|TopVia\d)_?\w*", entry))


body = layout_nets.group(1)
changed = set()
report = []
for name in names:
    if name not in old or name not in new:
        fail(f"net {name} is missing from {'the layout' if name not in old else 'the routed nets'}")
    if "+ ROUTED" not in new[name] and new[name].count(" ( ") > 1:
        fail(f"net {name} has no wiring in the routed nets")
    if old[name].split("+")[0] != new[name].split("+")[0]:
        fail(f"net {name} connects other pins in the two layouts")
    body = body.replace(old[name], new[name], 1)
    before = layers(before_change.get(name, ""))
    changed |= before | layers(new[name])
    report.append(f"{name} {','.join(sorted(before)) or '-'} {','.join(sorted(layers(new[name]))) or '-'}")

start, end = layout_nets.span(1)
text = layout[:start] + body + layout[end:]
if added:
    vias_start = re.search(r"^VIAS (\d+) ;\n", text, re.M)
    count = int(vias_start.group(1)) + len(added)
    end_vias = text.index("END VIAS\n")
    text = text[:end_vias] + "".join(added) + text[end_vias:]
    text = text[:vias_start.start()] + f"VIAS {count} ;\n" + text[vias_start.end():]
open(arguments.output, "w").write(text)
if arguments.layers:
    with open(arguments.layers, "w") as stream:
        stream.write("# net, layers of the old wiring, layers of the new wiring\n")
        stream.write("\n".join(report) + "\n")
print(f"spliced the wiring of {len(names)} nets, {len(added)} new vias")
print(f"layers changed: {' '.join(sorted(changed))}")
