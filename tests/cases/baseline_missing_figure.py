#!/usr/bin/env python3
# Baseline figures with one figure left out

import json
import sys
from pathlib import Path

source, figure, out = Path(sys.argv[1]), sys.argv[2], Path(sys.argv[3])
figures = json.loads(source.read_text())
if figure not in figures:
    sys.exit(f"baseline_missing_figure: {source} has no figure {figure} to leave out")
del figures[figure]
out.write_text(json.dumps(figures))
print(f"baseline_missing_figure: {out} written without {figure}")
