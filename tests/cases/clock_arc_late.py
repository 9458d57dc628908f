# A fast block model whose lane_clk2 maximum falling clock tree arc lies 50 ps late, for the
# clock arc check to reject. Reads BAD_INPUT, writes BAD_OUTPUT.
import os
import re
from pathlib import Path

text = Path(os.environ["BAD_INPUT"]).read_text()
pattern = (r'(pin\("lane_clk2"\) \{(?:(?!\n    \}).)*?timing_type : max_clock_tree_path;'
           r'(?:(?!\n      \}).)*?cell_fall\(scalar\) \{\s*values\(")([^"]+)')


def later(match):
    return f"{match.group(1)}{float(match.group(2)) + 0.050:.5f}"


text, count = re.subn(pattern, later, text, count=1, flags=re.S)
if count != 1:
    raise SystemExit("the model has no maximum falling clock tree arc on lane_clk2")
Path(os.environ["BAD_OUTPUT"]).write_text(text)
