"""Writes a design.json whose RTL, bench and model are the patched copies."""
import json
import sys
from pathlib import Path

source, copy_dir = Path(sys.argv[1]), Path(sys.argv[2])
design = json.loads(source.read_text())
design["files"] = [str(copy_dir / name) for name in design["files"]]
design["bench"]["files"] = [str(copy_dir / name) for name in design["bench"]["files"]]
design["model"] = str(copy_dir / design["model"])
print(json.dumps(design, indent=2))
