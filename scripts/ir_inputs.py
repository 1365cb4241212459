#!/usr/bin/env python3
import argparse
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

    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
