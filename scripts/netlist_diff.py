import argparse

import netlist as netlists

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True)
parser.add_argument("--after", required=True)
parser.add_argument("--lef", required=True, nargs="+")
arguments = parser.parse_args()

before = netlists.read(arguments.before, arguments.lef)
after = netlists.read(arguments.after, arguments.lef)

# cells by name, then each pin whose net changed
added = sorted(set(after.instances) - set(before.instances))
removed = sorted(set(before.instances) - set(after.instances))
resized = sorted(name for name in set(before.instances) & set(after.instances)
                 if before.instances[name][0] != after.instances[name][0])
print(f"cells: {len(before.instances)} before, {len(after.instances)} after, {len(added)} added, "
      f"{len(removed)} removed, {len(resized)} of another cell")
for name in added + removed + resized:
    print(f"  {'added' if name in added else 'removed' if name in removed else 'resized'} {name}")

changed = 0
for name in sorted(set(before.instances) & set(after.instances)):
    cell, old = before.instances[name]
    new = after.instances[name][1]
    for pin in sorted(set(old) | set(new)):
        if old.get(pin) != new.get(pin):
            changed += 1
            print(f"  {name} ({cell}) {pin}: {old.get(pin, '-')} -> {new.get(pin, '-')}")
print(f"pins moved to another net: {changed}")
