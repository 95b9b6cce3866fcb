#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="sign-off configuration that runs ECO 1's bench and cases on release 1.4's RTL")
    parser.add_argument("--config", type=Path, required=True, help="the ECO's sign-off configuration")
    parser.add_argument("--source", type=Path, required=True, help="the patched copy of the sources")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    config_text = arguments.config.read_text()
    config = tomllib.loads(config_text)
    design_path = Path(config["design"])
    design = json.loads(design_path.read_text())

    # the copy's RTL gives way to the released files of the same names, and the bench stays the copy's
    patched_rtl = arguments.source / "rtl"
    files = []
    for name in design["files"]:
        path = Path(name)
        if path.parent == patched_rtl:
            path = Path("rtl") / path.name
            if not path.exists():
                raise SystemExit(f"eco1_bad_input: {path} is not in the release")
        files.append(path.as_posix())
    if files == design["files"]:
        raise SystemExit(f"eco1_bad_input: no RTL of {patched_rtl} in {design_path}")
    if not all(Path(name).parent == patched_rtl.parent / "tb" for name in design["bench"]["files"]):
        raise SystemExit(f"eco1_bad_input: the bench of {design_path} is not the copy's")
    design["files"] = files
    arguments.output.mkdir(parents=True, exist_ok=True)
    released_design = arguments.output / design_path.name
    released_design.write_text(json.dumps(design, indent=2) + "\n")

    lines = []
    for line in config_text.splitlines():
        if line.startswith("design ="):
            line = f'design = "{released_design.as_posix()}"'
        lines.append(line)
    if lines == config_text.splitlines():
        raise SystemExit(f"eco1_bad_input: no design line in {arguments.config}")
    (arguments.output / arguments.config.name).write_text("\n".join(lines) + "\n")
    print(f"eco1_bad_input: {arguments.output / arguments.config.name}, {len(files)} files of release 1.4's RTL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
