import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "floorplan"))
from damage import load, outline_stretched  # noqa: E402

# The other damages of the placement cases trace the clock through the tree
# before it is built, so only the outline is taken over for the routed database.
db, block = load(sys.argv[1])
outline_stretched(block)
odb.write_db(db, sys.argv[2])
print(f"damage: outline_stretched written to {sys.argv[2]}")
