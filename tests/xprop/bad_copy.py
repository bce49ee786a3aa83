#!/usr/bin/env python3
"""Copy atg_issue.sv with the reset of the AR and AW port valid register removed."""

import sys

RESET = """      if (!reset_n || !pin_reset_n)
        valid_q <= 1'b0;
      else if (advance)
"""

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
if text.count(RESET) != 1:
    sys.exit(f"{source}: the valid_q reset was not found exactly once")
open(target, "w").write(text.replace(RESET, "      if (advance)\n"))
