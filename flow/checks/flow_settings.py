"""Plain `set NAME VALUE` lines of flow/settings.tcl, for the checks."""

import re
from pathlib import Path

SETTINGS = Path(__file__).resolve().parent.parent / "settings.tcl"


def read_settings(path=SETTINGS):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    return values


def number(settings, name):
    text = settings.get(name, "")
    try:
        return float(text)
    except ValueError:
        raise SystemExit(f"FAIL settings: {name} is '{text}', not a number")
