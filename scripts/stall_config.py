#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(
        description="sign-off configuration whose bench shuts the workload's input port at the last band switch")
    parser.add_argument("--config", type=Path, required=True, help="the macro's sign-off configuration")
    parser.add_argument("--cycles", type=int, required=True, help="cycles the port stays shut")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()
    if arguments.cycles <= 0:
        raise SystemExit("stall_config: the port must be shut for at least one cycle")

    config_text = arguments.config.read_text()
    config = tomllib.loads(config_text)
    design_path = Path(config["design"])
    design = json.loads(design_path.read_text())

    # only the workload prints the rate figures
    bench = design["bench"]
    bench["defines"] = bench.get("defines", []) + [f"BENCH_STALL_CYCLES={arguments.cycles}"]
    bench["plusargs"] = ["+test=workload"]
    arguments.output.mkdir(parents=True, exist_ok=True)
    stalled_design = arguments.output / design_path.name
    stalled_design.write_text(json.dumps(design, indent=2) + "\n")

    lines = []
    for line in config_text.splitlines():
        if line.startswith("design ="):
            line = f'design = "{stalled_design.as_posix()}"'
        lines.append(line)
    if lines == config_text.splitlines():
        raise SystemExit(f"stall_config: no design line in {arguments.config}")
    (arguments.output / arguments.config.name).write_text("\n".join(lines) + "\n")
    print(f"stall_config: {arguments.output / arguments.config.name}, port shut for {arguments.cycles} cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
