#!/usr/bin/env python3
"""Remove the reset of the ingress skid-valid register from a copy of tapir_ingress.sv."""
import sys

path = sys.argv[1]
lines = open(path).read().split("\n")
for index, line in enumerate(lines):
    if line.strip() == "skid_valid_q <= 1'b0;":
        print(f"drop_reset: removing line {index + 1} of {path}: {line.strip()}")
        del lines[index]
        break
else:
    sys.exit(f"drop_reset: no reset of skid_valid_q found in {path}")
open(path, "w").write("\n".join(lines))
