# Partition models that the hand-off timing check must reject in shift mode: one whose scan_clk
# hold arcs on the forward inputs lie 1.0 ns late, and one without any scan_clk arc. Reads the
# good model in BAD_INPUT and writes hold_late/ and without_shift/ with its name to BAD_OUTPUT.
import os
import re
from pathlib import Path

source = Path(os.environ["BAD_INPUT"])
target = Path(os.environ["BAD_OUTPUT"])
good = source.read_text()


def groups(text, head):
    """Start and end of every group whose header matches head, braces included."""
    for match in re.finditer(head, text):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    yield match, match.start(), index + 1
                    break


def later(match):
    return re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group(0)) + 1.0:.5f}", match.group(0))


def shift_hold_late(pin_text):
    edited = 0
    parts = []
    position = 0
    for _, start, end in groups(pin_text, r"timing\(\)\s*\{"):
        timing = pin_text[start:end]
        if 'related_pin : "scan_clk"' in timing and "timing_type : hold_rising" in timing:
            timing, count = re.subn(r"values\([^)]*\)", later, timing)
            edited += count
        parts.append(pin_text[position:start] + timing)
        position = end
    parts.append(pin_text[position:])
    return "".join(parts), edited


# Hold arcs 1.0 ns late on fwd_iq
pieces = []
position = 0
pins = 0
tables = 0
for match, start, end in groups(good, r'pin\("fwd_iq\[\d+\]"\)\s*\{'):
    text, edited = shift_hold_late(good[start:end])
    pins += edited > 0
    tables += edited
    pieces.append(good[position:start] + text)
    position = end
pieces.append(good[position:])
if pins != 24 or tables != 48:
    raise SystemExit(f"the model has scan_clk hold arcs on {pins} fwd_iq pins in {tables} tables, not 24 in 48")
(target / "hold_late").mkdir(parents=True, exist_ok=True)
(target / "hold_late" / source.name).write_text("".join(pieces))

# Every scan_clk arc removed
pieces = []
position = 0
removed = 0
for _, start, end in groups(good, r"timing\(\)\s*\{"):
    if 'related_pin : "scan_clk"' in good[start:end]:
        pieces.append(good[position:start])
        position = end
        removed += 1
pieces.append(good[position:])
if not removed:
    raise SystemExit("the model has no scan_clk arc")
(target / "without_shift").mkdir(parents=True, exist_ok=True)
(target / "without_shift" / source.name).write_text("".join(pieces))
print(f"scan_clk hold arcs 1.0 ns late on {pins} fwd_iq pins, {removed} scan_clk arcs removed")
