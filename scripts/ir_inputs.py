#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        fail(f"{where}: '{value}' is not a number")
    return float(value)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limits", required=True, help="TOML with [limits] ir_drop_pct")
    parser.add_argument("--sources", help="TOML with [power] sources.VDD and sources.VSS")
    parser.add_argument("--partition-report", help="sign-off report of the partition, for its power_mw figure")
    parser.add_argument("--macros", action="store_true", help="also write [power] macro_mw")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    limits = read_toml(arguments.limits)
    if "ir_drop_pct" not in limits.get("limits", {}):
        fail(f"{arguments.limits} has no [limits] ir_drop_pct")
    limit = number(limits["limits"]["ir_drop_pct"], f"{arguments.limits} ir_drop_pct")
    lines.append(f"set limit_pct {limit}")

    if arguments.macros:
        macros = limits.get("power", {}).get("macro_mw", {})
        if not macros:
            fail(f"{arguments.limits} has no [power] macro_mw")
        pairs = " ".join(f"{name} {number(value, f'macro_mw.{name}')}" for name, value in macros.items())
        lines.append(f"set macro_power_mw {{{pairs}}}")

    # FEED POINTS
    if arguments.sources:
        sources = read_toml(arguments.sources).get("power", {}).get("sources", {})
        points = []
        for net in ("VDD", "VSS"):
            if not sources.get(net):
                fail(f"{arguments.sources} has no [power] sources.{net}")
            for point in sources[net]:
                if len(point) != 3 or not isinstance(point[0], str):
                    fail(f"{arguments.sources} sources.{net}: {point} is not [layer, x, y]")
                x = number(point[1], f"sources.{net}")
                y = number(point[2], f"sources.{net}")
                points.append(f"{{{net} {point[0]} {x:.4f} {y:.4f}}}")
        lines.append("set feed_points {" + " ".join(points) + "}")

    # PARTITION POWER
    if arguments.partition_report:
        try:
            with open(arguments.partition_report) as handle:
                figures = json.load(handle).get("figures", {})
        except (OSError, json.JSONDecodeError) as error:
            fail(f"{arguments.partition_report}: {error}")
        if "power_mw" not in figures:
            fail(f"{arguments.partition_report} has no power_mw figure")
        power = number(figures["power_mw"], "power_mw")
        if power <= 0:
            fail(f"{arguments.partition_report} gives power_mw {power}")
        lines.append(f"set partition_power_mw {power}")

    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
